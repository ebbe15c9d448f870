from melaka_model.rules import Schedule, decide, field, noise, tile_seed, xorshift_step


def test_xorshift_known_step():
    assert xorshift_step(1) == 270369
    assert xorshift_step(0) == 0


def test_tile_keys():
    assert [tile_seed(0, t) for t in range(4)] == [0, 0x9E3779B9, 0x3C6EF372, 0xDAA66D2B]
    assert tile_seed(0xFFFFFFFF, 1) == 0x61C88646


def test_noise_rounds_down():
    assert noise(0xFF, 1) == -1
    assert noise(0x80, 255) == -2040
    assert noise(0x7F, 255) == 2024
    assert noise(0x1234_5607, 16) == 7


def test_zero_field_keeps_state():
    assert field([(5, 1), (3, 0)], -2, 0, 1, 0) == 0
    assert decide(0, 1) == 1
    assert decide(0, 0) == 0
    assert decide(1, 0) == 1
    assert decide(-1, 1) == 0


def test_penalty_term_follows_own_state():
    assert field([], 0, 7, 1, 0) == 7
    assert field([], 0, 7, 0, 0) == -7


def test_penalty_rises_with_fraction_bits():
    schedule = Schedule(0, 0, 20, 12)
    seen = []
    for _ in range(4):
        schedule.step()
        seen.append(schedule.penalty)
    assert seen == [20, 21, 22, 24]


def test_temperature_survives_155_steps():
    schedule = Schedule(255, 253, 0, 0)
    for _ in range(155):
        schedule.step()
    assert schedule.temperature == 40


def test_penalty_increment_at_least_one():
    schedule = Schedule(0, 0, 0, 1)
    for _ in range(256):
        schedule.step()
    assert schedule.p == 256
    assert schedule.penalty == 1


def test_penalty_saturates():
    schedule = Schedule(0, 0, 4095, 255)
    schedule.step()
    assert schedule.p == 0xFFFFF
    assert schedule.penalty == 4095
