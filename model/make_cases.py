#!/usr/bin/env python3
import argparse
import itertools
from pathlib import Path

from cases import (CHECK_CREDITS, CORE_PIN, EXPECT, EXPECT_PREFIX, FIGURE_SWEEPS, HOST_PIN,
                   OUT_FREE, OUT_GRANT, OUT_HOLD, OUT_TRICKLE, POWER_FROM, POWER_TO, PREFIX_FIRST,
                   REQUIRE_SPREAD, Session, dense_tile, differs, random_state,
                   read_after_unknown_run, run_states, sparse_tile, spin_rows, state_table_rows)
from melaka_model import packets
from melaka_model.chip import (CHIP_ID, LIST_ROWS, PENALTY_NOW, RUN_CYCLES_HIGH, RUN_CYCLES_LOW,
                               STATE_HEADER, STATUS, SWEEP_COUNT, SWEEPS_DONE, TEMPERATURE_NOW,
                               WRITABLE, state_words)
from melaka_model.lists import entry, header
from melaka_model.rules import Schedule
from melaka_model.run import Run, RunParameters

ROOT = Path(__file__).resolve().parents[1]
RESULT_REGISTERS = (STATUS, SWEEP_COUNT, SWEEPS_DONE, RUN_CYCLES_LOW, RUN_CYCLES_HIGH,
                    TEMPERATURE_NOW, PENALTY_NOW)
ALL_REGISTERS = tuple(range(0x00, 0x15)) + (CHIP_ID,)


def open_link(session):
    session.mark("link opens with sixteen credits")
    session.script.op(CHECK_CREDITS, c=16)


def final_state(chip, parameters=None, state=None, lists=None):
    parameters = parameters or chip.parameters()
    return run_states(chip, parameters.sweep_count, state, parameters, lists)[-1][0]


def read_results(session):
    session.read_registers(RESULT_REGISTERS)
    session.read_state()


def altered_lists(chip, tile, bank, row, words):
    lists = chip.lists.copy()
    lists.write_bank(tile, bank, row, words)
    return lists


def workload(folder):
    s = Session("workload", 101)
    open_link(s)

    s.mark("lists of degree 31 on every tile")
    for tile in range(4):
        s.write_rows(tile, dense_tile(s.rng, tile, 128))
    s.configure(sweep_count=16, sweeps_per_step=2, temperature=60, temperature_scale=240,
                penalty=8, penalty_scale=40, seed=0x2468ACE1, list_rows=[256] * 4)
    s.write_state(random_state(s.rng))
    s.sync()

    s.mark("full run")
    s.start()
    s.wait_sent()
    s.figure_time(POWER_FROM)
    parameters = s.chip.run.parameters
    s.wait_core(parameters.run_cycles(parameters.sweep_count))
    s.figure_time(POWER_TO)
    s.poll_done()
    s.chip.finish_run()

    s.mark("sweep cycles and final state")
    s.read_register(STATUS)
    s.read_register(SWEEP_COUNT, capture=0)
    s.read_register(SWEEPS_DONE)
    s.read_register(RUN_CYCLES_LOW, capture=1)
    s.read_register(RUN_CYCLES_HIGH, capture=2)
    s.script.op(FIGURE_SWEEPS, 0, 1, 2)
    s.read_registers((TEMPERATURE_NOW, PENALTY_NOW))
    s.read_state()
    s.sync()
    s.write(folder)


def half_load(folder):
    s = Session("half_load", 202)
    open_link(s)

    s.mark("lists: tiles 0 and 1 full, tiles 2 and 3 read neighbours in tiles 0 and 1")
    for tile in (0, 1):
        s.write_rows(tile, dense_tile(s.rng, tile, 128))
    for tile in (2, 3):
        s.write_rows(tile, dense_tile(s.rng, tile, 16, neighbours=range(256)))
    s.configure(sweep_count=16, sweeps_per_step=2, temperature=60, temperature_scale=240,
                penalty=8, penalty_scale=40, seed=0x13579BDF, list_rows=[256, 256, 0, 0])
    written = random_state(s.rng)
    s.write_state(written)
    s.sync()

    s.mark("half-load run on tiles 0 and 1")
    s.start()
    s.wait_sent()
    s.figure_time(POWER_FROM)
    parameters = s.chip.run.parameters
    s.wait_core(parameters.run_cycles(parameters.sweep_count))
    s.figure_time(POWER_TO)
    s.poll_done()
    s.chip.finish_run()
    s.read_registers(ALL_REGISTERS)
    s.read_state()
    s.sync()

    s.mark("full run without a state write")
    s.configure(list_rows=[256, 256, 32, 32])
    half = list(s.chip.state)
    parameters = s.chip.parameters()
    stale = Run(s.chip.lists, parameters, half)
    stale.step(views=[half, half, written, written])
    stale.history(parameters.sweep_count - 1)
    s.run_to_end()
    differs(stale.state, s.chip.state, "idle tiles that missed the half-load run")
    s.read_registers(ALL_REGISTERS)
    s.read_state()
    s.sync()
    s.write(folder)


def idle(folder):
    s = Session("idle", 303)
    open_link(s)

    s.mark("reset value at every address")
    s.read_registers(range(256))

    s.mark("all ones to every address")
    for address in range(256):
        s.write_register(address, 0xFFFF)
    s.read_registers(range(256))

    s.mark("alternating patterns")
    for pattern in (0xA5A5, 0x5A5A, 0x0000):
        for address in WRITABLE:
            s.write_register(address, pattern)
        s.read_registers(WRITABLE)

    s.mark("no operation and ignored header bits")
    s.packet(packets.nop(0xABC) + packets.nop())
    s.packet(packets.register_read(CHIP_ID, extra=0xF00))
    s.packet(packets.register_write(SWEEP_COUNT, 0x1234, extra=0xE00))
    s.read_register(SWEEP_COUNT)
    s.sync()

    s.mark("idle traffic")
    s.figure_time(POWER_FROM)
    for _ in range(600):
        s.read_register(s.rng.choice((STATUS, CHIP_ID, SWEEP_COUNT, SWEEPS_DONE, 0x07, 0x0A)))
    s.wait_responses()
    s.figure_time(POWER_TO)
    s.sync()
    s.write(folder)


def lists(folder):
    s = Session("lists", 404)
    open_link(s)
    chip = s.chip

    s.mark("start with every list_rows at zero is refused")
    s.start()
    s.read_registers((STATUS, SWEEPS_DONE))
    s.write_register(STATUS, 0x0002)
    s.read_register(STATUS)
    s.configure(sweep_count=0, list_rows=[1, 0, 0, 0])
    s.start()
    s.read_register(STATUS)
    s.write_register(STATUS, 0x001E)

    s.mark("state read straight after a state write")
    s.write_state(random_state(s.rng))
    s.read_state()
    s.write_state(random_state(s.rng))
    s.read_register(CHIP_ID)
    s.read_state()
    s.sync()

    s.mark("tile 0: more than 128 headers, the ignored ones with strong lists")
    rows = sparse_tile(s.rng, 0, 118)
    for local in range(118, 128):
        rows += spin_rows(s.rng, s.rng.randint(-100, 100), [(s.rng.randrange(512), 40)], True)
    for _ in range(8):
        rows += spin_rows(s.rng, s.rng.choice((-2000, 2000)), [], False)
    rows += spin_rows(s.rng, 0, [(i, 64) for i in range(31)], True)
    rows += spin_rows(s.rng, -1999, [], False)
    s.write_rows(0, rows)
    tile0_rows = len(rows)

    s.mark("tile 1: two-row header on the last row")
    rows = sparse_tile(s.rng, 1, 20)
    rows += spin_rows(s.rng, 3, [(s.rng.randrange(512), s.rng.choice((-5, 5))) for _ in range(15)], True)[:1]
    tile1_rows = len(rows)
    s.write_rows(1, rows)

    s.mark("tile 2: 256 rows with list_rows above 256, and 196 headers")
    rows = dense_tile(s.rng, 2, 60)
    rows += sparse_tile(s.rng, 2, 136)
    s.write_rows(2, rows)

    s.mark("tile 3: ignored header bits, zero weights, one two-row list")
    rows = sparse_tile(s.rng, 3, 5)
    terms = [(7, 30), (300, -20)] + [(s.rng.randrange(512), 9) for _ in range(20)]
    rows += spin_rows(s.rng, -40, terms, True)
    rows += sparse_tile(s.rng, 3, 5)
    for index in (1, 4, 7):
        rows[index][0] |= 0xE000
    rows[9][3] = entry(55, 0)
    s.write_rows(3, rows)

    s.mark("list writes to banks 4 to 7 change nothing")
    row_rows = [tile0_rows, tile1_rows, 300, len(rows)]
    s.configure(sweep_count=5, sweeps_per_step=1, temperature=30, temperature_scale=240,
                penalty=2, penalty_scale=30, seed=0, list_rows=row_rows)
    state = random_state(s.rng)
    base = final_state(chip, state=state)
    for tile, bank, row in ((0, 4, 0), (3, 5, 1), (2, 7, 3), (1, 6, 20)):
        choices = []
        for _ in range(20):
            words = [entry(s.rng.randrange(512), s.rng.choice((-64, 63))) for _ in range(4)]
            if bank & 3 == 0:
                words[0] = header(s.rng.choice((-2048, 2047)))
            choices.append(words)
        words = next((w for w in choices
                      if final_state(chip, state=state, lists=altered_lists(chip, tile, bank & 3, row, w))
                      != base), None)
        if words is None:
            raise AssertionError(f"the case cannot tell a write to bank {bank} taken as bank {bank & 3}")
        s.packet(packets.list_write(tile, bank, row, words))

    s.mark("the row after tile 1's last row would flip its last spin")
    longer = RunParameters(5, 1, 30, 240, 2, 30, 0, [tile0_rows, tile1_rows + 1, 256, len(rows)])
    for _ in range(20):
        beyond = [entry(s.rng.randrange(512), s.rng.choice((-64, 63))) for _ in range(16)]
        lists_beyond = chip.lists.copy()
        lists_beyond.write_row(1, tile1_rows, beyond)
        if final_state(chip, state=state, parameters=longer, lists=lists_beyond) != base:
            break
    else:
        raise AssertionError("the case cannot tell a two-row header on the last row reading one row on")
    s.write_rows(1, [beyond], first=tile1_rows)

    s.mark("run with seed zero")
    differs(final_state(chip, state=state, parameters=RunParameters(
        5, 1, 30, 240, 2, 30, 0, [tile0_rows, tile1_rows, 300 & 0xFF, len(rows)])), base,
        "list_rows 300 taken as 44")
    s.write_state(state)
    s.run_to_end()
    read_results(s)
    s.read_registers(LIST_ROWS)
    s.sync()

    s.mark("second run from the last state, tile 1 seeded to zero, no schedule steps")
    s.configure(sweep_count=3, sweeps_per_step=0, seed=0x9E3779B9)
    s.run_to_end()
    read_results(s)
    s.sync()

    s.mark("refused start after a run leaves the state")
    s.write_register(STATUS, 0x001E)
    s.configure(list_rows=[0, 0, 0, 0])
    s.start()
    s.read_register(STATUS)
    s.read_state()
    s.sync()
    s.write(folder)


def schedule_tile(rng, tile):
    # eight antiphase pairs that freeze once the penalty reaches their weight, and eight noise spins
    rows = []
    for pair in range(4):
        a = 128 * tile + 2 * pair
        weight = -(21 + 2 * pair + tile % 2)
        rows += spin_rows(rng, 0, [(a + 1, weight)], False)
        rows += spin_rows(rng, 0, [(a, weight)], False)
    for local in range(8, 16):
        rows += spin_rows(rng, rng.choice((0, 0, 1, -1, 3, -3)), [], False)
    return rows


def schedule(folder):
    s = Session("schedule", 505)
    open_link(s)
    chip = s.chip
    for tile in range(4):
        s.write_rows(tile, schedule_tile(s.rng, tile))

    plans = [
        ("penalty 20 with scale 12 rises", dict(sweep_count=8, sweeps_per_step=1, temperature=0,
                                                temperature_scale=0, penalty=20, penalty_scale=12)),
        ("temperature 255 with scale 253 lasts 155 steps", dict(sweep_count=156, sweeps_per_step=1,
                                                                temperature=255, temperature_scale=253,
                                                                penalty=0, penalty_scale=0)),
        ("a step every third sweep", dict(sweep_count=10, sweeps_per_step=3, temperature=200,
                                          temperature_scale=200, penalty=100, penalty_scale=100)),
        ("sweeps_per_step zero never steps", dict(sweep_count=4, sweeps_per_step=0, temperature=90,
                                                  temperature_scale=10, penalty=30, penalty_scale=200)),
        ("penalty saturates, temperature drops to zero", dict(sweep_count=3, sweeps_per_step=1,
                                                              temperature=255, temperature_scale=0,
                                                              penalty=4095, penalty_scale=255)),
        ("penalty scale zero holds the penalty", dict(sweep_count=5, sweeps_per_step=1, temperature=77,
                                                      temperature_scale=255, penalty=50, penalty_scale=0)),
        ("penalty zero grows through the one-unit floor", dict(sweep_count=24, sweeps_per_step=1,
                                                               temperature=40, temperature_scale=250,
                                                               penalty=0, penalty_scale=200)),
        ("a run of more than 65535 cycles with rare steps", dict(sweep_count=7300, sweeps_per_step=2500,
                                                                 temperature=200, temperature_scale=100,
                                                                 penalty=7, penalty_scale=90,
                                                                 list_rows=[1, 1, 1, 1])),
    ]
    for number, (title, settings) in enumerate(plans):
        s.mark(title)
        s.configure(seed=0xC0FFEE + number, list_rows=settings.pop("list_rows", [16] * 4), **settings)
        state = [1] * 512 if number == 0 else random_state(s.rng)
        s.write_state(state)
        s.run_to_end()
        read_results(s)
        s.sync()
        if number == 0:
            assert chip.penalty_now > 20
            check_schedule_matters(chip, state)
        if number == 1:
            assert chip.temperature_now > 0
            check_schedule_matters(chip, state)
        if number == 6:
            assert chip.penalty_now > 0
    s.write(folder)


class IntegerSchedule(Schedule):
    def step(self):
        temperature = (self.temperature * self.temperature_scale) >> 8
        penalty = min(self.penalty + ((self.penalty * self.penalty_scale) >> 8), 4095)
        self.t = temperature << 8
        self.p = penalty << 8


def check_schedule_matters(chip, state):
    parameters = chip.parameters()
    run = Run(chip.lists, parameters, state)
    run.schedule = IntegerSchedule(parameters.temperature, parameters.temperature_scale,
                                   parameters.penalty, parameters.penalty_scale)
    run.history(parameters.sweep_count)
    differs(run.state, chip.state, "a schedule without fraction bits")


def small_problem(s, rows_per_tile=8):
    for tile in range(4):
        s.write_rows(tile, sparse_tile(s.rng, tile, rows_per_tile))


def cut_list_write(s, tile, bank, row, words, taken):
    full = packets.list_write(tile, bank, row, words)
    s.send_only(full[:taken])
    s.wait_sent()
    s.wait_host(3)


def held_state_reads(s):
    # two state reads against 63 credits, so the second stops after 30 of its words
    s.out_credits(OUT_HOLD)
    words = [STATE_HEADER] + state_words(s.chip.state)
    s.send_only(packets.state_read() + packets.state_read())
    for word in (words + words)[:63]:
        s.script.op(EXPECT, b=0xFFFF, c=word)
    s.wait_responses()
    s.wait_host(30)


def reset_core(folder):
    s = Session("reset_core", 606)
    open_link(s)
    chip = s.chip
    small_problem(s)
    settings = dict(sweep_count=6, sweeps_per_step=1, temperature=60, temperature_scale=250,
                    penalty=3, penalty_scale=20, seed=0x0BADF00D, list_rows=[8] * 4)
    s.configure(**settings)
    s.write_state(random_state(s.rng))
    s.sync()

    s.mark("rst_n during a list write")
    words = [header(-2048), entry(1, 63), entry(2, 63), entry(3, 63)]
    lists_after = altered_lists(chip, 0, 0, 0, words)
    cut_list_write(s, 0, 0, 0, words, 4)
    s.reset(CORE_PIN)
    s.read_state()
    s.read_registers((STATUS, SWEEP_COUNT, LIST_ROWS[0], SWEEPS_DONE, CHIP_ID))
    s.sync()

    s.mark("rst_n during a register write and during a state write")
    s.send_only(packets.register_write(SWEEP_COUNT, 77)[:1])
    s.wait_sent()
    s.wait_host(3)
    s.reset(CORE_PIN)
    s.read_registers((SWEEP_COUNT, STATUS))
    s.sync()
    s.write_state(random_state(s.rng))
    s.sync()
    s.send_only(packets.state_write(random_state(s.rng))[:12])
    s.wait_sent()
    s.wait_host(3)
    s.reset(CORE_PIN)
    s.read_state()
    s.sync()

    s.mark("lists kept: run from the cleared state")
    s.configure(**settings)
    differs(final_state(chip, lists=lists_after), final_state(chip), "a cut list write")
    s.run_to_end()
    read_results(s)
    s.sync()

    s.mark("rst_n during a state-read response")
    s.write_state(random_state(s.rng))
    s.sync()
    held_state_reads(s)
    s.reset(CORE_PIN)
    s.out_credits(OUT_FREE)
    s.read_state()
    s.read_registers((STATUS, LIST_ROWS[0]))
    s.sync()

    s.mark("rst_n during a run")
    s.configure(**dict(settings, sweep_count=200))
    s.write_state(random_state(s.rng))
    s.sync()
    s.start()
    s.wait_core(300)
    s.reset(CORE_PIN)
    s.read_registers((STATUS, SWEEPS_DONE, RUN_CYCLES_LOW, RUN_CYCLES_HIGH, TEMPERATURE_NOW, PENALTY_NOW))
    s.read_state()
    s.wait_core(3500)
    s.read_registers((STATUS, SWEEPS_DONE))
    s.read_state()
    s.sync()

    s.mark("normal run after the resets")
    s.configure(**settings)
    s.write_state(random_state(s.rng))
    s.run_to_end()
    read_results(s)
    s.sync()
    s.write(folder)


def reset_host(folder):
    s = Session("reset_host", 707)
    open_link(s)
    chip = s.chip
    small_problem(s)
    settings = dict(sweep_count=6, sweeps_per_step=2, temperature=70, temperature_scale=240,
                    penalty=4, penalty_scale=25, seed=0x600DCAFE, list_rows=[8] * 4)
    s.configure(**settings)
    kept = random_state(s.rng)
    s.write_state(kept)
    s.sync()

    s.mark("host_rst_n during a list write")
    words = [header(2047), entry(129, -63), entry(130, -63), entry(131, -63)]
    lists_after = altered_lists(chip, 1, 0, 2, words)
    cut_list_write(s, 1, 0, 2, words, 5)
    s.reset(HOST_PIN)
    s.read_registers((LIST_ROWS[0], SWEEP_COUNT, STATUS))
    s.read_state()
    s.sync()

    s.mark("host_rst_n during a register write")
    s.send_only(packets.register_write(LIST_ROWS[0], 3)[:1])
    s.wait_sent()
    s.wait_host(3)
    s.reset(HOST_PIN)
    s.read_registers((LIST_ROWS[0], STATUS))
    s.sync()

    s.mark("host_rst_n during a state-read response")
    held_state_reads(s)
    s.reset(HOST_PIN)
    s.out_credits(OUT_FREE)
    s.read_state()
    s.read_registers((LIST_ROWS[3], CHIP_ID))
    s.sync()

    s.mark("host_rst_n during a state write")
    new = [1 - bit for bit in kept]
    old_words = state_words(kept)
    new_words = state_words(new)
    taken = 20
    s.send_only(packets.state_write(new)[:1 + taken])
    s.wait_sent()
    s.wait_host(4)
    s.reset(HOST_PIN)
    s.send_only(packets.state_read())
    s.script.op(EXPECT, b=0xFFFF, c=STATE_HEADER)
    for index in range(32):
        if index < taken:
            first = PREFIX_FIRST if index == 0 else 0
            s.script.op(EXPECT_PREFIX, first, b=old_words[index], c=new_words[index])
        else:
            s.script.op(EXPECT, b=0xFFFF, c=old_words[index])
    s.sync()
    s.write_state(kept)
    s.read_state()
    s.sync()

    s.mark("host_rst_n during a run")
    s.configure(sweep_count=60)
    s.start()
    s.wait_core(200)
    s.reset(HOST_PIN)
    chip.settle()
    s.read_register(STATUS)
    s.wait_run()
    read_results(s)
    s.sync()

    s.mark("second run on the kept lists and state")
    s.configure(sweep_count=4)
    differs(final_state(chip, lists=lists_after), final_state(chip), "a cut list write")
    s.run_to_end()
    read_results(s)
    s.sync()
    s.write(folder)


def credits(folder):
    s = Session("credits", 808)
    open_link(s)
    small_problem(s, 12)
    s.configure(sweep_count=5, sweeps_per_step=1, temperature=90, temperature_scale=230,
                penalty=6, penalty_scale=16, seed=0x00C0FFEE, list_rows=[12] * 4)
    s.write_state(random_state(s.rng))
    s.sync()

    s.mark("host withholds output credits until the chip stops taking words")
    s.out_credits(OUT_HOLD)
    for _ in range(200):
        s.read_register(s.rng.choice((CHIP_ID, SWEEP_COUNT, LIST_ROWS[2])))
    s.wait_host(800)
    s.script.op(CHECK_CREDITS, c=0)
    s.out_credits(OUT_TRICKLE, 3)
    s.wait_responses()
    s.out_credits(OUT_FREE)
    s.sync()

    s.mark("state reads held behind a few credits")
    s.out_credits(OUT_HOLD)
    for _ in range(3):
        s.read_state()
        s.read_register(STATUS)
    for index in range(40):
        s.write_register(0x07, index)
    s.wait_host(300)
    s.out_credits(OUT_GRANT, 10)
    s.wait_host(100)
    s.out_credits(OUT_TRICKLE, 7)
    s.wait_host(300)
    s.out_credits(OUT_FREE)
    s.sync()

    s.mark("back-to-back state reads with the full credit window")
    for _ in range(4):
        s.read_state()
        s.read_register(0x07)
    s.sync()

    s.mark("input with gaps")
    s.in_gaps(96)
    small_problem(s, 12)
    s.write_state(random_state(s.rng))
    s.read_state()
    s.in_gaps(0)
    s.sync()

    s.mark("run after the back-pressure")
    s.run_to_end()
    read_results(s)
    s.sync()
    s.write(folder)


def run_packets(folder):
    s = Session("run_packets", 909)
    open_link(s)
    chip = s.chip
    small_problem(s, 16)
    s.configure(sweep_count=60, sweeps_per_step=2, temperature=100, temperature_scale=240,
                penalty=5, penalty_scale=30, seed=0xFEEDBEEF, list_rows=[16] * 4)
    state = random_state(s.rng)
    s.write_state(state)
    s.sync()

    s.mark("packets straight after a start")
    s.start()
    history = Run(chip.lists, chip.run.parameters, state).history(60)
    base = s.script.add_table(state_table_rows(history))
    for k in range(1, 25):
        differs(history[k - 1][0], history[k][0], f"sweep {k} from sweep {k + 1}")
    later_state = random_state(s.rng)
    later = chip.run.parameters
    later = RunParameters(7, later.sweeps_per_step, 33, later.temperature_scale, later.penalty,
                          later.penalty_scale, later.seed, later.list_rows)
    later_final = final_state(chip, state=later_state, parameters=later)
    for bias in (2047, -2048):
        words = [header(bias), entry(0, 63), entry(1, 63), entry(2, 63)]
        lists_after = altered_lists(chip, 0, 0, 0, words)
        if final_state(chip, state=later_state, parameters=later, lists=lists_after) != later_final:
            break
    else:
        raise AssertionError("the case cannot tell a list write during a run")
    s.write_state([1 - bit for bit in state])
    s.read_register(STATUS)
    s.write_register(STATUS, 0x0008)
    s.packet(packets.list_write(0, 0, 0, words))
    s.read_register(STATUS)
    s.write_register(STATUS, 0x0008)
    s.start()
    s.read_register(STATUS)
    s.write_register(STATUS, 0x0008)
    s.read_state()
    s.write_register(SWEEP_COUNT, 7)
    s.write_register(0x03, 33)
    s.read_register(SWEEP_COUNT)
    s.packet([0xB000])
    s.read_register(STATUS)
    s.packet(packets.start())
    s.packet(packets.nop())

    s.mark("status and counts during the run")
    s.wait_core(150)
    chip.settle()
    s.read_registers((STATUS, SWEEPS_DONE, CHIP_ID))
    s.read_state()

    s.mark("stop ends the run at a sweep's end")
    parameters = chip.run.parameters
    s.packet(packets.stop())
    s.wait_host(10)
    s.poll_done()
    chip.abandon_run()
    read_after_unknown_run(s, parameters, base)
    s.read_register(STATUS)
    s.sync()

    s.mark("status bits clear one at a time by writing ones")
    s.configure(sweep_count=0)
    s.start()
    s.configure(sweep_count=7)
    s.read_register(STATUS)
    for bit in (0x0001, 0x0010, 0x0008, 0x0002, 0x0004):
        s.write_register(STATUS, bit)
        s.read_register(STATUS)

    s.mark("stop outside a run does nothing")
    s.packet(packets.stop())
    s.wait_host(20)
    s.write_state(later_state)
    assert final_state(chip) == later_final
    s.run_to_end()
    read_results(s)
    s.sync()

    s.mark("bad opcodes drop one word each")
    for opcode in range(8, 16):
        s.packet([(opcode << 12) | 0x01F])
        s.packet(packets.register_read(CHIP_ID))
    s.packet([0x8000] + packets.register_write(0x07, 0x1357))
    s.read_registers((0x07, STATUS))
    s.write_register(STATUS, 0x0004)
    s.read_register(STATUS)
    s.sync()

    s.mark("header bits that are not named are ignored")
    s.packet(packets.register_write(SWEEP_COUNT, 2, extra=0xF00))
    s.packet(packets.register_read(SWEEP_COUNT, extra=0xA00))
    s.packet(packets.start(extra=0xABC))
    s.wait_run()
    s.packet(packets.state_read(extra=0xFFF))
    s.read_registers((STATUS, SWEEPS_DONE))
    s.sync()

    s.mark("stop straight after a start")
    s.configure(sweep_count=5)
    state = random_state(s.rng)
    s.write_state(state)
    s.sync()
    s.start()
    parameters = chip.run.parameters
    base = s.script.add_table(state_table_rows(Run(chip.lists, parameters, state).history(5)))
    s.packet(packets.stop())
    s.wait_host(10)
    s.poll_done()
    chip.abandon_run()
    read_after_unknown_run(s, parameters, base)
    s.sync()
    s.write(folder)


def stop_sweep(folder):
    s = Session("stop_sweep", 1010)
    open_link(s)
    chip = s.chip
    small_problem(s, 8)
    s.configure(sweep_count=40, sweeps_per_step=1, temperature=150, temperature_scale=245,
                penalty=4, penalty_scale=20, seed=0x5EED5EED, list_rows=[8] * 4)
    state = random_state(s.rng)
    history = Run(chip.lists, chip.parameters(), state).history(40)
    for k in range(1, 12):
        differs(history[k - 1][0], history[k][0], f"sweep {k} from sweep {k + 1}")
    base = s.script.add_table(state_table_rows(history))
    s.sync()

    for offset in range(26):
        s.mark(f"stop {offset} host cycles after the start")
        s.write_register(STATUS, 0x001E)
        s.write_state(state)
        s.read_register(CHIP_ID)
        s.wait_responses()
        s.start()
        parameters = chip.run.parameters
        s.wait_sent()
        s.wait_host(6 + offset)
        s.packet(packets.stop())
        s.wait_host(8)
        s.poll_done()
        chip.abandon_run()
        read_after_unknown_run(s, parameters, base)
        s.read_register(STATUS)
        s.wait_responses()

    s.mark("stops straddle sweep boundaries in order")
    s.script.op(REQUIRE_SPREAD)
    s.sync()
    s.write(folder)


# crossbar lists
# each spin reads 30 neighbours at weight +-1 and itself at -29, signed so that
# the written state and its inverse are fixed points and one wrong read flips it

CROSSBAR_SETS = 4
NEIGHBOURS = 30
SELF_WEIGHT = -(NEIGHBOURS - 1)
SLOTS = [(0, lane) for lane in range(1, 16)] + [(1, lane) for lane in range(16)]
LANE_ZERO_SLOT = SLOTS.index((1, 0))
FULL_LIST_ROWS = 2 * 128


def self_slot(local, list_set):
    return (local + list_set) % 15


def group_bits(odd):
    bits = [b for b in range(16) if (b % 2 == 1 or b == 15) == odd]
    return [128 * port + 16 * word + b for port in range(4) for word in range(8) for b in bits]


def crossbar_plan(rng, tile):
    # plan[set][local] holds a spin's slots: a neighbour, or None for the spin itself
    needed = [set(range(512)) for _ in range(16)]
    plan = [[[None] * len(SLOTS) for _ in range(128)] for _ in range(CROSSBAR_SETS)]

    def open_slots(list_set, local):
        entries = plan[list_set][local]
        return [k for k in range(len(SLOTS))
                if entries[k] is None and k != LANE_ZERO_SLOT and k != self_slot(local, list_set)]

    # lane 0 exists only in continuation rows, so it takes every set to cover it
    for list_set in range(CROSSBAR_SETS):
        for local in range(128):
            j = 128 * list_set + (local + 1) % 128
            plan[list_set][local][LANE_ZERO_SLOT] = j
            needed[0].discard(j)

    # set 0 also serves the partial sweeps: its first 15 spins read the odd bits
    # and bit 15 of every group, the next 16 the even bits
    for first, count, odd in ((0, 15, True), (15, 16, False)):
        spins = group_bits(odd)
        rng.shuffle(spins)
        for n in range(count):
            free = open_slots(0, first + n)
            for j in spins[n::count]:
                k = next((k for k in free if j in needed[SLOTS[k][1]]), free[0])
                free.remove(k)
                plan[0][first + n][k] = j
                needed[SLOTS[k][1]].discard(j)

    for list_set in range(CROSSBAR_SETS):
        for local in range(128):
            for k in open_slots(list_set, local):
                lane = SLOTS[k][1]
                if needed[lane]:
                    j = rng.choice(sorted(needed[lane]))
                    needed[lane].discard(j)
                else:
                    j = rng.randrange(512)
                plan[list_set][local][k] = j

    if any(needed):
        raise AssertionError(f"the crossbar lists of tile {tile} miss a spin on some lane")
    return plan


def crossbar_rows(entries_by_spin, tile, state):
    rows = []
    for local, entries in enumerate(entries_by_spin):
        spin = 128 * tile + local
        sign = 1 if state[spin] else -1
        words = [entry(spin, SELF_WEIGHT) if j is None else entry(j, sign if state[j] else -sign)
                 for j in entries]
        rows.append([header(0, True)] + words[:15])
        rows.append(words[15:])
    return rows


def list_reads(entries_by_spin, active):
    # (neighbour, lane) of every read that flips its spin when wrong
    return [(j, SLOTS[k][1]) for entries in entries_by_spin[:active] for k, j in enumerate(entries)
            if j is not None]


# faults of one group of 16 spins of one port in one tile's next buffer: a
# clock gate that is always open, or one held bit that inverts on every write
# to the group's other bits

class GroupFault:
    def __init__(self, tile, port, word, bit=None):
        self.tile = tile
        self.port = port
        self.word = word
        self.bit = bit
        self.base = 128 * port + 16 * word
        self.group = None

    def write(self, local, value):
        if self.bit is None:
            self.group[local % 16] = value
        elif local // 16 == self.word:
            if local % 16 != self.bit:
                self.group[self.bit] ^= 1
            self.group[local % 16] = value

    def wrong(self, state):
        return {self.base + b for b in range(16) if self.group[b] != state[self.base + b]}

    def caught(self, runs):
        # runs: (state written before the run or None, state, list rows, reads per tile)
        for written, state, rows, reads in runs:
            if written is not None:
                if self.group is None:
                    self.group = written[self.base:self.base + 16]
                for local in range(128):
                    self.write(local, written[128 * self.port + local])
            wrong = self.wrong(state)
            if any(j in wrong for j, _ in reads[self.tile]):
                return True
            for local in range(rows[self.port] // 2):
                self.write(local, state[128 * self.port + local])
            if self.tile == self.port and self.wrong(state):
                return True
        return False


def check_crossbar(runs, full_runs):
    for tile, port, word in itertools.product(range(4), range(4), range(8)):
        if not GroupFault(tile, port, word).caught(runs):
            raise AssertionError(f"the case cannot tell tile {tile}, port {port}, group {word} always written")
        for bit in range(16):
            if not GroupFault(tile, port, word, bit).caught(runs):
                raise AssertionError(f"the case cannot tell tile {tile}, port {port}, group {word}, "
                                     f"bit {bit} inverted while held")
    for tile, value in itertools.product(range(4), (0, 1)):
        seen = {(j, lane) for state, reads in full_runs for j, lane in reads[tile] if state[j] != value}
        if len(seen) != 512 * 16:
            raise AssertionError(f"the case cannot tell a gather input of tile {tile} stuck at {value}")


def crossbar(folder):
    s = Session("crossbar", 1111)
    open_link(s)
    chip = s.chip
    plans = [crossbar_plan(s.rng, tile) for tile in range(4)]
    runs = []
    full_runs = []

    # the second run starts without a state write, so it gathers whatever the
    # first one left in each tile's next buffer
    def run_twice(state, rows, reads):
        s.write_state(state)
        for again in (False, True):
            s.run_to_end()
            if chip.state != state:
                raise AssertionError("the crossbar state is not a fixed point")
            s.read_state()
            runs.append((None if again else state, state, rows, reads))
        s.sync()

    # the last set holds all ones, so that all zeros, the reset state, is a fixed point too
    for list_set in range(CROSSBAR_SETS):
        s.mark(f"crossbar list set {list_set}, a state and its inverse")
        state = random_state(s.rng) if list_set < CROSSBAR_SETS - 1 else [1] * 512
        inverse = [1 - bit for bit in state]
        for tile in range(4):
            s.write_rows(tile, crossbar_rows(plans[tile][list_set], tile, state))
        s.configure(sweep_count=1, sweeps_per_step=1, temperature=0, temperature_scale=0, penalty=0,
                    penalty_scale=0, seed=0x1111 * (list_set + 1), list_rows=[FULL_LIST_ROWS] * 4)
        reads = [list_reads(plans[tile][list_set], 128) for tile in range(4)]
        for written in (state, inverse):
            run_twice(written, [FULL_LIST_ROWS] * 4, reads)
            full_runs.append((written, reads))

        if list_set != 0:
            continue
        for word in range(8):
            s.mark(f"partial sweeps ending inside group {word}")
            active = 16 * word + 15
            s.configure(list_rows=[2 * active] * 4)
            partial = [list_reads(plans[tile][0], active) for tile in range(4)]
            run_twice(inverse if word % 2 else state, [2 * active] * 4, partial)
        s.configure(list_rows=[FULL_LIST_ROWS] * 4)

    check_crossbar(runs, full_runs)

    s.mark("rst_n clears every tile's next buffer: a run from the reset state")
    s.write_state([1] * 512)
    s.sync()
    s.reset(CORE_PIN)
    open_link(s)
    s.read_state()
    s.configure(sweep_count=1, list_rows=[FULL_LIST_ROWS] * 4)
    s.run_to_end()
    s.read_state()
    s.sync()
    last_set = [list_reads(plans[tile][CROSSBAR_SETS - 1], 128) for tile in range(4)]
    for tile, port, word in itertools.product(range(4), range(4), range(8)):
        group = range(128 * port + 16 * word, 128 * port + 16 * word + 16)
        if tile != port and not any(j in group for j, _ in last_set[tile]):
            raise AssertionError(f"the case cannot tell tile {tile}, port {port}, group {word} left out of the reset")
    s.write(folder)


def capture(folder):
    s = Session("capture", 1212)
    s.mark("test mode: host side on clk, resets past their synchronizers")
    s.mode(test=True)
    open_link(s)
    small_problem(s, 12)
    s.configure(sweep_count=6, sweeps_per_step=1, temperature=80, temperature_scale=240,
                penalty=5, penalty_scale=24, seed=0x7E57C10C, list_rows=[12] * 4)
    s.write_state(random_state(s.rng))
    s.read_state()
    s.sync()

    s.mark("run in test mode")
    s.run_to_end()
    read_results(s)
    s.read_registers(ALL_REGISTERS)
    s.sync()

    s.mark("rst_n alone in test mode, then a run from the cleared state")
    s.reset(CORE_PIN)
    open_link(s)
    s.read_state()
    s.configure(sweep_count=3, list_rows=[12] * 4)
    s.run_to_end()
    read_results(s)
    s.sync()

    s.mark("back to functional use")
    s.mode(test=False)
    open_link(s)
    s.read_registers((STATUS, CHIP_ID, LIST_ROWS[0]))
    s.sync()
    s.write(folder)


RUNS = {
    "workload": workload,
    "half_load": half_load,
    "idle": idle,
    "lists": lists,
    "schedule": schedule,
    "reset_core": reset_core,
    "reset_host": reset_host,
    "credits": credits,
    "run_packets": run_packets,
    "stop_sweep": stop_sweep,
    "crossbar": crossbar,
    "capture": capture,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        RUNS[name](folder)


if __name__ == "__main__":
    main()
