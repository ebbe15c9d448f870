import pytest

from melaka_model.lists import ListMemory, entry, header, tile_spins
from melaka_model.run import Run, RunParameters


def memory_with(rows, tile=0):
    memory = ListMemory()
    for r, lanes in enumerate(rows):
        memory.write_row(tile, r, list(lanes) + [0] * (16 - len(lanes)))
    return memory


def parameters(rows, sweeps=1, temperature=0, seed=1):
    return RunParameters(sweeps, 1, temperature, 0, 0, 0, seed, rows)


def test_two_row_list():
    memory = memory_with([[header(3, True), entry(5, -2)], [entry(6, 4)] + [entry(7, 1)] * 15])
    spins = list(tile_spins(memory, 0, 2))
    assert len(spins) == 1
    local, bias, terms = spins[0]
    assert (local, bias) == (0, 3)
    assert terms[:2] == [(5, -2), (6, 4)]
    assert len(terms) == 17


def test_continuation_lane_zero_is_no_header():
    memory = memory_with([[header(0, True)], [header(9, True)], [header(1)]])
    assert [s[0] for s in tile_spins(memory, 0, 3)] == [0, 1]


def test_header_on_last_row_stands_alone():
    memory = memory_with([[header(0)], [header(-5, True), entry(3, 1)], [entry(4, 60)]])
    spins = list(tile_spins(memory, 0, 2))
    assert spins[1][1:] == (-5, [(3, 1)])


def test_zero_weight_adds_nothing():
    memory = memory_with([[header(0), entry(17, 0), entry(18, 0)]])
    assert list(tile_spins(memory, 0, 1))[0][2] == []


def test_headers_past_128_are_ignored():
    rows = [[header(1)]] * 128 + [[header(-1, True)], [entry(0, 5)], [header(2)]]
    memory = memory_with(rows)
    spins = list(tile_spins(memory, 0, 131))
    assert len(spins) == 128
    assert spins[-1][0] == 127


def test_ignored_headers_leave_generator_alone():
    noisy = [[header(0)]] * 128
    with_extra = memory_with(noisy + [[header(0)]] * 20)
    without = memory_with(noisy)
    state = [0] * 512
    first = Run(with_extra, parameters([148, 0, 0, 0], temperature=200), state)
    second = Run(without, parameters([128, 0, 0, 0], temperature=200), state)
    first.history(3)
    second.history(3)
    assert first.generators == second.generators
    assert first.state == second.state


def test_unwritten_row_is_an_error():
    memory = memory_with([[header(0)]])
    with pytest.raises(ValueError):
        list(tile_spins(memory, 0, 2))


def test_list_rows_above_256_read_256():
    assert parameters([300, 0, 0, 0]).list_rows[0] == 256
    assert parameters([300, 0, 0, 0]).run_cycles(3) == 3 * 264 + 2


def test_spin_uses_the_generator_after_its_own_step():
    memory = memory_with([[header(-500)]])
    run = Run(memory, RunParameters(1, 1, 255, 0, 0, 0, 1, [1, 0, 0, 0]), [0] * 512)
    run.step()
    assert run.generators[0] == 270369
    assert run.state[0] == 1
