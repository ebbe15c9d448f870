# stochastic cellular automaton annealing as in Research on Annealing Processors
# for Large-Scale Combinatorial Optimization Problems, sections 5.2 and 6.2, with
# the fixed-point formats of the interface manual

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
P_MAX = 0xFFFFF

TILE_KEYS = (0x00000000, 0x9E3779B9, 0x3C6EF372, 0xDAA66D2B)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap16(value):
    return signed(value, 16)


def xorshift_step(x):
    x &= MASK32
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def tile_seed(seed, tile):
    return (seed ^ TILE_KEYS[tile]) & MASK32


def noise(x, temperature):
    # python's >> on a negative int floors, which is the arithmetic shift
    return (signed(x, 8) * (temperature & 0xFF)) >> 4


def spin_sign(bit):
    return 1 if bit else -1


def field(terms, bias, penalty, own_state, noise_value):
    total = 0
    for weight, neighbour_state in terms:
        total = wrap16(total + weight * spin_sign(neighbour_state))
    total = wrap16(total + bias)
    total = wrap16(total + penalty * spin_sign(own_state))
    total = wrap16(total + noise_value)
    return total


def decide(field_value, own_state):
    if field_value > 0:
        return 1
    if field_value < 0:
        return 0
    return own_state


class Schedule:
    def __init__(self, temperature, temperature_scale, penalty, penalty_scale):
        self.t = (temperature & 0xFF) << 8
        self.p = (penalty & 0xFFF) << 8
        self.temperature_scale = temperature_scale & 0xFF
        self.penalty_scale = penalty_scale & 0xFF

    @property
    def temperature(self):
        return (self.t >> 8) & 0xFF

    @property
    def penalty(self):
        return (self.p >> 8) & 0xFFF

    def step(self):
        self.t = (self.t * self.temperature_scale) >> 8
        increment = (self.p * self.penalty_scale) >> 8
        if self.penalty_scale != 0 and increment == 0:
            increment = 1
        self.p = min(self.p + increment, P_MAX)
