#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tb" / "scan_shift_tb.sv"
TOP = "scan_shift_tb"

PASSED = 0
FAILED = 1
NOT_RUN = 2

LEVELS = {
    "tile": {"top": "sca_tile", "chains": 1, "define": None},
    "chip": {"top": "sca_chip", "chains": 4, "define": "SCAN_CHIP"},
}

SCAN_EN = 1 << 4
TEST_MODE = 1 << 5
RESET_HIGH = 1 << 6
WATCH = 1 << 7

REPORT_LIMIT = 10


class CannotRun(Exception):
    pass


# chains in the netlist

def port_names(level, chain):
    if LEVELS[level]["chains"] == 1:
        return "scan_in", "scan_out"
    return f"scan_in[{chain}]", f"scan_out[{chain}]"


def follow(design, scope, net):
    """chain elements reached from a net through buffers, inverters, pads and ports"""
    found = []
    queue = [(scope, net, 0)]
    seen = set()
    while queue:
        scope, net, parity = queue.pop()
        if (scope, net) in seen:
            continue
        seen.add((scope, net))
        for load in design.loads.get((scope, net), []):
            if load.direction == "assign":
                queue.append((scope, load.pin, parity))
                continue
            if (scope, load.instance) in design.children:
                queue.append((design.children[(scope, load.instance)], load.pin, parity))
                continue
            cell = design.cell_of(scope, load.instance)
            if cell is None:
                continue
            if cell.flop and load.pin == cell.scan_data:
                found.append(("flop", scope, load.instance, parity))
            elif cell.latch and load.pin == cell.latch.get("data_in"):
                found.append(("latch", scope, load.instance, parity))
            else:
                follower = cell.follower()
                if follower and follower[0] == load.pin:
                    out = design.pin_net(scope, load.instance, follower[1])
                    if out is not None and out not in "01x":
                        queue.append((scope, out, parity ^ follower[2]))
        module = design.module(scope)
        if net in module.port_bits() and module.directions.get(net.split("[")[0]) == "output":
            if scope:
                upper = design.up(scope, net)
                if upper:
                    queue.append((upper[0], upper[1], parity))
            else:
                found.append(("port", scope, net, parity))
    return found


def element_outputs(design, scope, name):
    """output nets of a flop or latch with the inversion of each against its state"""
    cell = design.cell_of(scope, name)
    names = cell.flop or cell.latch
    state, state_inverted = names["state"], names["state_inverted"]
    outputs = []
    for pin, function in cell.functions.items():
        term = function.replace(" ", "").strip("()")
        if term == state:
            inverted = 0
        elif term in (f"!{state}", f"{state}'", state_inverted):
            inverted = 1
        else:
            continue
        net = design.pin_net(scope, name, pin)
        if net is not None and net not in "01x":
            outputs.append((net, inverted))
    return outputs


def trace_chain(design, level, chain):
    start, end = port_names(level, chain)
    if not design.loads.get(((), start)):
        raise CannotRun(f"port {start} drives nothing in {design.top}")
    elements = []
    seen = set()
    scope, parity = (), 0
    heads = [(start, 0)]
    while True:
        reached = []
        for net, inverted in heads:
            # functional outputs that a flop drives through buffers are no part of the chain
            reached.extend((kind, where, name, (parity ^ inverted ^ step) & 1)
                           for kind, where, name, step in follow(design, scope, net)
                           if kind != "port" or name == end)
        if not reached:
            last = elements[-1][2] if elements else start
            raise CannotRun(f"chain {chain} stops after {last}")
        if len(reached) > 1:
            names = ", ".join(netlist.path_name(where, name) for _, where, name, _ in reached[:4])
            raise CannotRun(f"chain {chain} forks after {len(elements)} elements, into {names}")
        kind, where, name, parity = reached[0]
        if kind == "port":
            return elements, parity
        if (where, name) in seen:
            raise CannotRun(f"chain {chain} closes a loop at {netlist.path_name(where, name)}")
        seen.add((where, name))
        elements.append((kind, where, name, parity))
        scope = where
        heads = element_outputs(design, where, name)


# reset synchronizers

def reset_nets(design):
    nets = set()
    for scope, instance in design.leaf_cells():
        cell = design.cells[instance.master]
        for pin in cell.async_pins:
            bits = instance.pins.get(pin, [])
            if len(bits) == 1 and bits[0] not in "01x":
                nets.add((scope, bits[0]))
    return nets


def driving_flops(design, start, through_logic):
    """flops whose outputs reach these nets through logic (or through buffers alone)"""
    flops = set()
    queue = list(start)
    seen = set()
    while queue:
        scope, net = queue.pop()
        if (scope, net) in seen:
            continue
        seen.add((scope, net))
        for driver in design.drivers.get((scope, net), []):
            if driver.direction == "assign":
                queue.append((scope, driver.pin))
                continue
            if (scope, driver.instance) in design.children:
                queue.append((design.children[(scope, driver.instance)], driver.pin))
                continue
            cell = design.cell_of(scope, driver.instance)
            if cell is None:
                continue
            if cell.flop:
                flops.add((scope, driver.instance))
            elif (through_logic and cell.combinational) or \
                    (cell.follower() and cell.follower()[1] == driver.pin):
                for pin in cell.inputs():
                    bit = design.pin_net(scope, driver.instance, pin)
                    if bit is not None and bit not in "01x":
                        queue.append((scope, bit))
        module = design.module(scope)
        if scope and net in module.port_bits() and module.directions.get(net.split("[")[0]) == "input":
            upper = design.up(scope, net)
            if upper:
                queue.append(upper)
    return flops


def synchronizer_stages(design):
    """flops that release a reset tree, and the flops feeding them in turn"""
    stages = driving_flops(design, reset_nets(design), through_logic=True)
    frontier = set(stages)
    for _ in range(3):
        earlier = set()
        for scope, name in frontier:
            for pin in design.cell_of(scope, name).data_pins():
                data = design.pin_net(scope, name, pin)
                if data is not None and data not in "01x":
                    earlier |= driving_flops(design, [(scope, data)], through_logic=False)
        frontier = earlier - stages
        stages |= frontier
    return stages


# bench files

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def escaped(name):
    return name if IDENTIFIER.fullmatch(name) else f"\\{name} "


def reference(design, scope, net):
    module = design.module(scope)
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if match and match.group(1) in module.ranges:
        leaf = f"{escaped(match.group(1))}[{match.group(2)}]"
    else:
        leaf = escaped(net)
    return ".".join(["dut"] + [escaped(part) for part in scope] + [leaf])


def write_include(design, nets, path):
    lines = [f"  localparam int RESET_NETS = {max(len(nets), 1)};",
             "  logic [RESET_NETS-1:0] reset_level;"]
    if not nets:
        lines.append("  assign reset_level = 1'b1;")
    for index, (scope, net) in enumerate(nets):
        lines.append(f"  assign reset_level[{index}] = {reference(design, scope, net)};")
    path.write_text("\n".join(lines) + "\n")


def build_vectors(chains, lengths, test_mode, seed):
    """the vector words, the bit stream of each chain and the cycle of the capture edge"""
    generator = random.Random(seed)
    longest = max(lengths)
    streams = [[] for _ in range(chains)]

    def add(kind, count):
        for stream in streams:
            for _ in range(count):
                stream.append(generator.getrandbits(1) if kind == "random" else kind)

    add("random", 2 + longest + 64)
    add(0, longest + 8)
    add(1, longest + 8)
    add(0, 1)
    add(1, longest + 8)
    add("random", longest + 64)
    capture = len(streams[0])
    add("random", 1)
    add(0, longest + 8)

    words = []
    for cycle in range(len(streams[0])):
        word = sum(streams[k][cycle] << k for k in range(chains))
        if cycle != capture:
            word |= SCAN_EN
        if test_mode:
            word |= TEST_MODE
        if cycle >= 2:
            word |= RESET_HIGH
        if cycle >= 3:
            word |= WATCH
        words.append(word)
    return words, streams, capture


# run and judge

def simulate(command, sources, defines, work, plusargs, timeout):
    listing = (work / "files.f").resolve()
    lines = [f"+incdir+{work.resolve()}"] + [f"+define+{name}" for name in defines]
    lines += [str(Path(path).resolve()) for path in sources]
    listing.write_text("\n".join(lines) + "\n")
    words = [word.format(files=listing, top=TOP) for word in shlex.split(command)] + plusargs
    if shutil.which(words[0]) is None:
        raise CannotRun(f"the simulator {words[0]} is not installed")
    try:
        result = subprocess.run(words, cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation ran past {timeout} s")
    output = result.stdout + result.stderr
    (work / "sim.log").write_text(" ".join(shlex.quote(word) for word in words) + "\n" + output)
    return result.returncode, output.splitlines()


def flush_length(inputs, outputs, start, stop):
    """the delay at which the output repeats the input from the start cycle on"""
    stream_in = "".join(str(bit) for bit in inputs[start:stop])
    stream_out = "".join(outputs[:stop])
    key = stream_in[:96]
    position = stream_out.find(key, start)
    while position >= 0:
        delay = position - start
        if stream_out[position:stop] == stream_in[:stop - position]:
            return delay
        position = stream_out.find(key, position + 1)
    return None


def judge_chain(chain, length, parity, stream, outputs, capture):
    failures = []
    expected = [bit ^ parity for bit in stream]
    first = 2 + length
    wrong = [cycle for cycle in range(first, capture + 1)
             if outputs[cycle] != str(expected[cycle - length])]
    for cycle in wrong[:REPORT_LIMIT]:
        entered = cycle - length
        failures.append(f"chain {chain}: cycle {cycle} shows {outputs[cycle]} for the bit shifted in at "
                        f"cycle {entered} ({expected[entered]})")
    if wrong:
        failures.append(f"chain {chain}: {len(wrong)} of {capture + 1 - first} shifted bits wrong")

    measured = flush_length(expected, outputs, 2, capture + 1)
    unload = outputs[capture + 1:capture + 1 + length]
    unknown = [index for index, value in enumerate(unload) if value not in "01"]
    loaded = [str(expected[capture + 1 + index - length]) for index in range(length)]
    changed = sum(1 for now, before in zip(unload, loaded) if now != before)
    if changed == 0:
        failures.append(f"chain {chain}: the capture edge changed no flop")
    return measured, wrong, unknown, changed, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first, then its blocks")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", default=[], help="cell, pad and memory models")
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} for the file list and {top} for the bench")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--case", type=Path, help="settings of a bad case")
    parser.add_argument("--period", type=float, default=40.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    try:
        return run(arguments)
    except (CannotRun, netlist.NetlistError, OSError) as error:
        print(f"scan shift: {error}")
        print("SCAN NOT RUN")
        return NOT_RUN


def run(arguments):
    level = LEVELS[arguments.level]
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist + arguments.liberty + arguments.models:
        if not Path(path).is_file():
            raise CannotRun(f"{path} is missing")

    settings = {"test_mode": "1"}
    if arguments.case:
        for line in arguments.case.read_text().splitlines():
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] in settings:
                settings[words[0]] = words[1]
            elif words:
                raise CannotRun(f"{arguments.case}: cannot read '{line}'")
        print(f"case {arguments.case}: " + ", ".join(f"{key} {value}" for key, value in settings.items()))

    started = time.time()
    cells = netlist.read_liberty(arguments.liberty)
    design = netlist.Design(netlist.read_verilog(arguments.netlist), cells, level["top"])
    if design.missing:
        print("cells without a Liberty view, left out of the tracing: " + ", ".join(sorted(design.missing)))

    # chains from the netlist
    chains = []
    for chain in range(level["chains"]):
        elements, parity = trace_chain(design, arguments.level, chain)
        flops = [element for element in elements if element[0] == "flop"]
        latches = [netlist.path_name(where, name) for kind, where, name, _ in elements if kind == "latch"]
        blocks = {}
        for _, where, _, _ in flops:
            block = where[0] if where else design.top
            blocks[block] = blocks.get(block, 0) + 1
        print(f"chain {chain}: {len(flops)} flops in the netlist ("
              + ", ".join(f"{count} in {block}" for block, count in blocks.items())
              + f"), {len(latches)} lockup latch{'es' if len(latches) != 1 else ''}"
              + (f" ({', '.join(latches)})" if latches else "")
              + (", inverting" if parity else ""))
        chains.append((flops, parity))

    # reset synchronizers on the chains
    positions = {}
    for chain, (flops, _) in enumerate(chains):
        for index, (_, where, name, _) in enumerate(flops):
            positions[(where, name)] = (chain, index + 1)
    stages = sorted(synchronizer_stages(design))
    outside = [netlist.path_name(*stage) for stage in stages if stage not in positions]
    print(f"reset synchronizer stages: {len(stages)}")
    for stage in stages:
        if stage in positions:
            chain, index = positions[stage]
            print(f"  {netlist.path_name(*stage)}: chain {chain}, flop {index}")
    failures = [f"reset synchronizer stage {name} is on no chain" for name in outside]

    # bench inputs
    lengths = [len(flops) for flops, _ in chains]
    nets = sorted(reset_nets(design))
    write_include(design, nets, work / "scan_resets.svh")
    print(f"reset nets watched: {len(nets)}")
    words, streams, capture = build_vectors(level["chains"], lengths, settings["test_mode"] == "1",
                                            arguments.seed)
    (work / "vectors.hex").write_text("".join(f"{word:04x}\n" for word in words))
    responses = work / "responses.txt"
    if responses.exists():
        responses.unlink()

    defines = [level["define"]] if level["define"] else []
    code, lines = simulate(arguments.simulator, arguments.netlist + arguments.models + [BENCH], defines,
                           work, [f"+vectors={(work / 'vectors.hex').resolve()}",
                                  f"+responses={responses.resolve()}", f"+period_ns={arguments.period}"],
                           arguments.timeout)
    done = [line for line in lines if line.startswith("SCAN DONE")]
    if code != 0 or not done or not responses.is_file():
        for line in lines[-15:]:
            print("  " + line)
        raise CannotRun(f"the simulation ended with status {code} and no complete response")
    print(done[0])

    rows = responses.read_text().split()
    if len(rows) != len(words) or any(len(row) != level["chains"] for row in rows):
        raise CannotRun(f"{responses} holds {len(rows)} rows for {len(words)} cycles")
    outputs = [[row[level["chains"] - 1 - chain] for row in rows] for chain in range(level["chains"])]

    for line in lines:
        if line.startswith("RESET net"):
            fields = line.split()
            scope, net = nets[int(fields[2])]
            failures.append(f"reset asserted mid-shift: {netlist.path_name(scope, net)} " + " ".join(fields[3:]))
    events = int(done[0].split()[4])
    if events:
        failures.append(f"{events} changes of the reset nets away from 1 during shift and capture")

    for chain, (flops, parity) in enumerate(chains):
        measured, wrong, unknown, changed, messages = judge_chain(chain, lengths[chain], parity,
                                                                  streams[chain], outputs[chain], capture)
        failures.extend(messages)
        if measured is None:
            failures.append(f"chain {chain}: no delayed copy of the input at scan_out")
        else:
            print(f"FIGURE scan_chain_length_{chain} {measured}")
            if measured != lengths[chain]:
                failures.append(f"chain {chain}: the flush shows {measured} flops, the netlist {lengths[chain]}")
        for index in unknown[:REPORT_LIMIT]:
            _, where, name, _ = flops[lengths[chain] - 1 - index]
            failures.append(f"chain {chain}: {netlist.path_name(where, name)} unloads "
                            f"{outputs[chain][capture + 1 + index]} after capture")
        if unknown:
            failures.append(f"chain {chain}: {len(unknown)} unknown bits unloaded after capture")
        print(f"chain {chain}: {capture - 1 - lengths[chain]} bits compared, {len(wrong)} wrong; "
              f"{lengths[chain]} unloaded after capture, {changed} changed by it, {len(unknown)} unknown")

    print(f"{len(words)} cycles at {arguments.period} ns, {time.time() - started:.0f} s")
    for failure in failures:
        print(failure)
    print("SCAN FAIL" if failures else "SCAN PASS")
    return FAILED if failures else PASSED


if __name__ == "__main__":
    sys.exit(main())
