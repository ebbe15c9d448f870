from melaka_model import packets
from melaka_model.chip import Chip, state_words
from melaka_model.lists import entry, header


def send(chip, words):
    responses = []
    for word in words:
        responses += chip.receive(word)
    return responses


def values(responses):
    assert all(r.mask == 0xFFFF and r.low is None for r in responses)
    return [r.value for r in responses]


def read(chip, address):
    return values(send(chip, packets.register_read(address)))[1]


def one_spin_chip():
    chip = Chip()
    for bank in range(4):
        words = [header(100), entry(1, 0), 0, 0] if bank == 0 else [0, 0, 0, 0]
        send(chip, packets.list_write(0, bank, 0, words))
    send(chip, packets.register_write(0x09, 1))
    return chip


def test_reset_values_and_masks():
    chip = Chip()
    expected = {0x00: 0, 0x01: 1, 0x02: 1, 0x07: 1, 0x1F: 0x5CA1, 0x0D: 0, 0x20: 0, 0x3F: 0}
    for address, value in expected.items():
        assert read(chip, address) == value
    send(chip, packets.register_write(0x03, 0xFFFF) + packets.register_write(0x09, 0xFFFF))
    assert read(chip, 0x03) == 0xFF
    assert read(chip, 0x09) == 0x1FF
    send(chip, packets.register_write(0x1F, 0) + packets.register_write(0x10, 5))
    assert read(chip, 0x1F) == 0x5CA1
    assert read(chip, 0x10) == 0


def test_register_read_response_header():
    chip = Chip()
    assert values(send(chip, packets.register_read(0x1F, extra=0xF00))) == [0x2001, 0x5CA1]


def test_refused_start():
    chip = Chip()
    send(chip, packets.start())
    assert read(chip, 0x00) == 0x02
    chip = one_spin_chip()
    send(chip, packets.register_write(0x01, 0) + packets.start())
    assert not chip.running
    assert read(chip, 0x00) == 0x02


def test_run_flips_spin_and_counts_cycles():
    chip = one_spin_chip()
    send(chip, packets.register_write(0x01, 3) + packets.start())
    assert chip.running
    chip.finish_run()
    assert chip.state[0] == 1
    assert read(chip, 0x00) == 0x10
    assert read(chip, 0x10) == 3
    assert read(chip, 0x11) == 3 * 9 + 2


def test_state_read_after_state_write():
    chip = Chip()
    state = [(i * 7) % 3 == 0 for i in range(512)]
    responses = send(chip, packets.state_write(state) + packets.state_read())
    assert values(responses) == [0x7020] + state_words(state)


def test_packets_during_run():
    chip = one_spin_chip()
    send(chip, packets.register_write(0x01, 5) + packets.start())
    responses = send(chip, packets.state_read() + packets.start())
    assert values(responses) == [0xE000]
    assert chip.flags == 0x08
    send(chip, packets.state_write([1] * 512))
    send(chip, packets.list_write(0, 0, 0, [header(-100), 0, 0, 0]))
    send(chip, packets.register_write(0x01, 2))
    chip.finish_run()
    assert chip.state[0] == 1 and sum(chip.state) == 1
    assert read(chip, 0x00) == 0x18
    assert read(chip, 0x10) == 5
    assert read(chip, 0x01) == 2


def test_bad_opcode_drops_one_word():
    chip = Chip()
    responses = send(chip, [0x8000, 0xF2FF] + packets.register_read(0x1F))
    assert values(responses) == [0x2001, 0x5CA1]
    assert read(chip, 0x00) == 0x04
    send(chip, packets.register_write(0x00, 0xFFFF))
    assert read(chip, 0x00) == 0


def test_list_write_to_bank_four_changes_nothing():
    chip = one_spin_chip()
    send(chip, packets.list_write(0, 4, 0, [header(-100), 0, 0, 0]))
    send(chip, packets.start())
    chip.finish_run()
    assert chip.state[0] == 1


def test_core_reset_clears_state_keeps_lists():
    chip = one_spin_chip()
    send(chip, packets.state_write([1] * 512))
    send(chip, packets.list_write(0, 0, 0, [header(-100), 0])[:4])
    chip.reset_core()
    assert chip.state == [0] * 512
    assert read(chip, 0x09) == 0
    send(chip, packets.register_write(0x09, 1) + packets.start())
    chip.finish_run()
    assert chip.state[0] == 1


def test_host_reset_keeps_taken_state_words():
    chip = Chip()
    send(chip, packets.state_write([1] * 512)[:4])
    chip.reset_host()
    assert state_words(chip.state)[:4] == [0xFFFF] * 3 + [0]
    assert values(send(chip, packets.register_read(0x1F))) == [0x2001, 0x5CA1]


def test_temperature_now_is_the_last_sweeps():
    chip = one_spin_chip()
    send(chip, packets.register_write(0x01, 3) + packets.register_write(0x03, 100))
    send(chip, packets.register_write(0x04, 128) + packets.start())
    chip.finish_run()
    assert read(chip, 0x13) == 25
