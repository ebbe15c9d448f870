from .rules import signed

TILES = 4
ROWS = 256
LANES = 16
BANKS = LANES // 4
HEADERS = 128
SPINS_PER_TILE = 128
CONTINUE_BIT = 1 << 12


def entry(index, weight):
    return ((index & 0x1FF) << 7) | (weight & 0x7F)


def header(bias, continues=False):
    return (bias & 0xFFF) | (CONTINUE_BIT if continues else 0)


def entry_fields(word):
    return (word >> 7) & 0x1FF, signed(word, 7)


# the banks start unknown, so reading a row that was never written is an error
class ListMemory:

    def __init__(self):
        self.rows = [[[0] * LANES for _ in range(ROWS)] for _ in range(TILES)]
        self.written = [[[False] * BANKS for _ in range(ROWS)] for _ in range(TILES)]

    def copy(self):
        other = ListMemory()
        other.rows = [[list(row) for row in tile] for tile in self.rows]
        other.written = [[list(row) for row in tile] for tile in self.written]
        return other

    def write_bank(self, tile, bank, row, words):
        if bank >= BANKS:
            return
        for lane in range(4):
            self.rows[tile][row][4 * bank + lane] = words[lane] & 0xFFFF
        self.written[tile][row][bank] = True

    def write_row(self, tile, row, lanes):
        for bank in range(BANKS):
            self.write_bank(tile, bank, row, lanes[4 * bank:4 * bank + 4])

    def row(self, tile, row):
        if not all(self.written[tile][row]):
            raise ValueError(f"tile {tile} row {row} read before it was written")
        return self.rows[tile][row]


def tile_spins(memory, tile, row_count):
    # yields (local spin, bias, terms) in list order, zero weights left out
    row_count = min(row_count, ROWS)
    count = 0
    r = 0
    while r < row_count:
        first = memory.row(tile, r)
        lanes = list(first[1:])
        continues = bool(first[0] & CONTINUE_BIT)
        if continues and r + 1 < row_count:
            lanes += memory.row(tile, r + 1)
            r += 2
        else:
            r += 1
        if count < HEADERS:
            terms = [entry_fields(word) for word in lanes]
            yield count, signed(first[0], 12), [(i, w) for i, w in terms if w != 0]
        count += 1
