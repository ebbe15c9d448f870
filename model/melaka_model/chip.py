from .lists import BANKS, ListMemory
from .run import SPINS, Run, RunParameters

STATUS = 0x00
SWEEP_COUNT = 0x01
SWEEPS_PER_STEP = 0x02
TEMPERATURE = 0x03
TEMPERATURE_SCALE = 0x04
PENALTY = 0x05
PENALTY_SCALE = 0x06
SEED_LOW = 0x07
SEED_HIGH = 0x08
LIST_ROWS = (0x09, 0x0A, 0x0B, 0x0C)
SWEEPS_DONE = 0x10
RUN_CYCLES_LOW = 0x11
RUN_CYCLES_HIGH = 0x12
TEMPERATURE_NOW = 0x13
PENALTY_NOW = 0x14
CHIP_ID = 0x1F

# address: (mask, reset value)
WRITABLE = {
    SWEEP_COUNT: (0xFFFF, 1),
    SWEEPS_PER_STEP: (0xFFFF, 1),
    TEMPERATURE: (0xFF, 0),
    TEMPERATURE_SCALE: (0xFF, 0),
    PENALTY: (0xFFF, 0),
    PENALTY_SCALE: (0xFF, 0),
    SEED_LOW: (0xFFFF, 1),
    SEED_HIGH: (0xFFFF, 0),
    LIST_ROWS[0]: (0x1FF, 0),
    LIST_ROWS[1]: (0x1FF, 0),
    LIST_ROWS[2]: (0x1FF, 0),
    LIST_ROWS[3]: (0x1FF, 0),
}
READ_ONLY = (SWEEPS_DONE, RUN_CYCLES_LOW, RUN_CYCLES_HIGH, TEMPERATURE_NOW, PENALTY_NOW, CHIP_ID)
CHIP_ID_VALUE = 0x5CA1

RUNNING = 1 << 0
START_ERROR = 1 << 1
BAD_OPCODE = 1 << 2
REJECTED = 1 << 3
DONE = 1 << 4
STICKY = START_ERROR | BAD_OPCODE | REJECTED | DONE

NOP, REGISTER_WRITE, REGISTER_READ, LIST_WRITE, STATE_WRITE, START, STOP, STATE_READ = range(8)
PAYLOAD = {REGISTER_WRITE: 1, LIST_WRITE: 5, STATE_WRITE: 32}

READ_HEADER = 0x2001
STATE_HEADER = 0x7020
BUSY_HEADER = 0xE000


class Expect:
    def __init__(self, value, mask=0xFFFF, low=None, high=None):
        self.value = value & 0xFFFF
        self.mask = mask
        self.low = low
        self.high = high

    @classmethod
    def between(cls, low, high):
        return cls(0, 0, low, high)

    def matches(self, word):
        if self.low is not None:
            return self.low <= word <= self.high
        return (word ^ self.value) & self.mask == 0

    def __repr__(self):
        if self.low is not None:
            return f"Expect({self.low:#06x}..{self.high:#06x})"
        return f"Expect({self.value:#06x}/{self.mask:#06x})"


def state_words(state):
    return [sum(state[16 * w + b] << b for b in range(16)) for w in range(32)]


# a run does not advance by itself, because only the caller knows how much time
# has passed; until finish_run or abandon_run ends it, values that move during a
# run read as don't care
class Chip:
    def __init__(self):
        self.lists = ListMemory()
        self.reset_core()

    # resets

    def reset_core(self):
        self.registers = {address: reset for address, (_, reset) in WRITABLE.items()}
        self.flags = 0
        self.sweeps_done = 0
        self.run_cycles = 0
        self.temperature_now = 0
        self.penalty_now = 0
        self.state = [0] * SPINS
        self.run = None
        self.settled = False
        self.link_reset()

    def reset_host(self):
        self.link_reset()

    def link_reset(self):
        self.opcode = None
        self.payload = []
        self.header_word = 0

    # run control

    @property
    def running(self):
        return self.run is not None

    def parameters(self):
        r = self.registers
        return RunParameters(
            r[SWEEP_COUNT], r[SWEEPS_PER_STEP], r[TEMPERATURE], r[TEMPERATURE_SCALE],
            r[PENALTY], r[PENALTY_SCALE], (r[SEED_HIGH] << 16) | r[SEED_LOW],
            [r[address] for address in LIST_ROWS])

    def start(self):
        if self.running:
            self.flags |= REJECTED
            return
        parameters = self.parameters()
        if parameters.sweep_count == 0 or parameters.longest == 0:
            self.flags |= START_ERROR
            return
        self.run = Run(self.lists, parameters, self.state)
        self.flags &= ~DONE
        self.sweeps_done = 0
        self.temperature_now = parameters.temperature
        self.penalty_now = parameters.penalty
        self.settled = False

    def settle(self):
        # from here on the run is surely under way and running reads as 1
        self.settled = True

    def finish_run(self, sweeps=None):
        run = self.run
        count = run.parameters.sweep_count if sweeps is None else sweeps
        if not 1 <= count <= run.parameters.sweep_count:
            raise ValueError(f"a run of {run.parameters.sweep_count} sweeps cannot end after {count}")
        while run.sweeps_done < count:
            run.step()
        self.state = list(run.state)
        self.sweeps_done = count
        self.run_cycles = run.parameters.run_cycles(count)
        self.temperature_now = run.temperature
        self.penalty_now = run.penalty
        self.flags |= DONE
        self.run = None

    def abandon_run(self):
        # the chip alone knows the sweep count, so the state and the counts stay
        # unknown until the next state write and start
        self.run = None
        self.flags |= DONE
        self.state = None
        self.sweeps_done = None
        self.run_cycles = None
        self.temperature_now = None
        self.penalty_now = None

    # registers

    def status(self):
        return self.flags | (RUNNING if self.running else 0)

    def read_register(self, address):
        address &= 0xFF
        if self.running:
            if address == STATUS:
                return Expect(self.status(), 0xFFFF if self.settled else 0xFFFE)
            if address == SWEEPS_DONE:
                return Expect.between(0, self.run.parameters.sweep_count)
            if address in (RUN_CYCLES_LOW, RUN_CYCLES_HIGH, TEMPERATURE_NOW, PENALTY_NOW):
                return Expect(0, 0)
        return Expect(self.register_value(address))

    def register_value(self, address):
        if address == STATUS:
            return self.status()
        if address in WRITABLE:
            return self.registers[address]
        if address == SWEEPS_DONE:
            return self.sweeps_done
        if address == RUN_CYCLES_LOW:
            return self.run_cycles & 0xFFFF
        if address == RUN_CYCLES_HIGH:
            return (self.run_cycles >> 16) & 0xFFFF
        if address == TEMPERATURE_NOW:
            return self.temperature_now
        if address == PENALTY_NOW:
            return self.penalty_now
        if address == CHIP_ID:
            return CHIP_ID_VALUE
        return 0

    def write_register(self, address, value):
        address &= 0xFF
        value &= 0xFFFF
        if address == STATUS:
            self.flags &= ~(value & STICKY)
        elif address in WRITABLE:
            mask = WRITABLE[address][0]
            self.registers[address] = value & mask

    # packets

    def receive(self, word):
        word &= 0xFFFF
        if self.opcode is None:
            return self.decode(word)
        self.payload.append(word)
        if self.opcode == STATE_WRITE and not self.running:
            index = len(self.payload) - 1
            for bit in range(16):
                self.state[16 * index + bit] = (word >> bit) & 1
        if len(self.payload) == PAYLOAD[self.opcode]:
            self.complete()
        return []

    def decode(self, word):
        opcode = word >> 12
        if opcode in PAYLOAD:
            if opcode == STATE_WRITE and self.state is None and not self.running:
                self.state = [None] * SPINS
            self.opcode = opcode
            self.header_word = word
            self.payload = []
            return []
        if opcode == NOP:
            return []
        if opcode == REGISTER_READ:
            return [Expect(READ_HEADER), self.read_register(word & 0xFF)]
        if opcode == START:
            self.start()
            return []
        if opcode == STOP:
            return []
        if opcode == STATE_READ:
            if self.running:
                return [Expect(BUSY_HEADER)]
            return [Expect(STATE_HEADER)] + [Expect(w) for w in state_words(self.state)]
        self.flags |= BAD_OPCODE
        return []

    def complete(self):
        opcode = self.opcode
        header = self.header_word
        payload = self.payload
        self.opcode = None
        self.payload = []
        if opcode == REGISTER_WRITE:
            self.write_register(header & 0xFF, payload[0])
        elif self.running:
            self.flags |= REJECTED
        elif opcode == LIST_WRITE:
            tile = (header >> 3) & 3
            bank = header & 7
            if bank < BANKS:
                self.lists.write_bank(tile, bank, payload[0] & 0xFF, payload[1:5])
