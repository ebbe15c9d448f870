from .chip import LIST_WRITE, REGISTER_READ, REGISTER_WRITE, START, STATE_READ, STATE_WRITE, STOP, state_words


def nop(extra=0):
    return [extra & 0x0FFF]


def register_write(address, value, extra=0):
    return [(REGISTER_WRITE << 12) | (extra & 0xF00) | (address & 0xFF), value & 0xFFFF]


def register_read(address, extra=0):
    return [(REGISTER_READ << 12) | (extra & 0xF00) | (address & 0xFF)]


def list_write(tile, bank, row, words, extra=0):
    head = (LIST_WRITE << 12) | (extra & 0xFE0) | ((tile & 3) << 3) | (bank & 7)
    return [head, row & 0xFF] + [w & 0xFFFF for w in words]


def state_write(state):
    return [STATE_WRITE << 12] + state_words(state)


def start(extra=0):
    return [(START << 12) | (extra & 0xFFF)]


def stop(extra=0):
    return [(STOP << 12) | (extra & 0xFFF)]


def state_read(extra=0):
    return [(STATE_READ << 12) | (extra & 0xFFF)]
