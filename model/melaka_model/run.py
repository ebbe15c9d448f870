from .lists import ROWS, TILES, SPINS_PER_TILE, tile_spins
from .rules import Schedule, decide, field, noise, tile_seed, xorshift_step

SPINS = TILES * SPINS_PER_TILE
PIPELINE_CYCLES = 8


class RunParameters:
    def __init__(self, sweep_count, sweeps_per_step, temperature, temperature_scale,
                 penalty, penalty_scale, seed, list_rows):
        self.sweep_count = sweep_count & 0xFFFF
        self.sweeps_per_step = sweeps_per_step & 0xFFFF
        self.temperature = temperature & 0xFF
        self.temperature_scale = temperature_scale & 0xFF
        self.penalty = penalty & 0xFFF
        self.penalty_scale = penalty_scale & 0xFF
        self.seed = seed & 0xFFFFFFFF
        self.list_rows = [min(rows & 0x1FF, ROWS) for rows in list_rows]

    @property
    def longest(self):
        return max(self.list_rows)

    @property
    def sweep_cycles(self):
        return self.longest + PIPELINE_CYCLES

    def run_cycles(self, sweeps):
        return sweeps * self.sweep_cycles + 2


def sweep(memory, list_rows, state, generators, temperature, penalty, views=None):
    # views, when given, holds the state that each tile reads instead of state
    updated = list(state)
    for tile in range(TILES):
        seen = views[tile] if views else state
        x = generators[tile]
        for local, bias, terms in tile_spins(memory, tile, list_rows[tile]):
            x = xorshift_step(x)
            spin = SPINS_PER_TILE * tile + local
            products = [(weight, seen[index]) for index, weight in terms]
            total = field(products, bias, penalty, seen[spin], noise(x, temperature))
            updated[spin] = decide(total, seen[spin])
        generators[tile] = x
    return updated


class Run:
    def __init__(self, memory, parameters, state):
        self.memory = memory.copy()
        self.parameters = parameters
        self.state = list(state)
        self.generators = [tile_seed(parameters.seed, tile) for tile in range(TILES)]
        self.schedule = Schedule(parameters.temperature, parameters.temperature_scale,
                                 parameters.penalty, parameters.penalty_scale)
        self.sweeps_done = 0
        self.temperature = self.schedule.temperature
        self.penalty = self.schedule.penalty

    def step(self, views=None):
        every = self.parameters.sweeps_per_step
        if self.sweeps_done and every and self.sweeps_done % every == 0:
            self.schedule.step()
        self.temperature = self.schedule.temperature
        self.penalty = self.schedule.penalty
        self.state = sweep(self.memory, self.parameters.list_rows, self.state, self.generators,
                           self.temperature, self.penalty, views)
        self.sweeps_done += 1
        return self.state

    def history(self, sweeps):
        rows = []
        for _ in range(sweeps):
            self.step()
            rows.append((list(self.state), self.temperature, self.penalty))
        return rows
