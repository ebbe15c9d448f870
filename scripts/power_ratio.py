#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gating_share  # noqa: E402
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
BENCH_TOP = "sca_chip_tb"
SCOPE = ("sca_chip_tb", "dut")
STA_SCRIPT = ROOT / "scripts" / "power_ratio.tcl"

PASSED = 0
FAILED = 1
NOT_RUN = 2

LIMITS = {"idle": 15.0, "half": 60.0}
FIGURES = {"idle": "idle_power_ratio_pct", "half": "half_power_ratio_pct"}
STATES = ("T0", "T1", "TX", "TC")

# least share of cell pins that the activity must reach
ANNOTATED_SHARE = 0.95

# drivers without parasitics allowed beyond the pad nets and the spares
UNEXPLAINED_LIMIT = 0

# Output pins of spare cells (Floorplan, section Spare cells): a free
# spare's output is open, so it has no wire and the extraction writes
# nothing for it. A spare that a change takes drives a routed net and is
# extracted like any other cell. Tie cells are not matched: their nets
# reach the spares' inputs.
SPARE_OUTPUT = re.compile(r"(^|/)spare_[A-Za-z0-9_]+_(inv|nand2|nand3|nor2|nor3|a21oi|mux2|buf2|buf4|flop)_\d+/(Y|X|Q)$")

# tiles whose list pipelines run at half load and in idle (Specification,
# Power), where full load runs all four
ACTIVE_TILES = {"half": ("u_tile0", "u_tile1"), "idle": ()}

# groups of the breakdown for the top's own cells, by the module that a
# cell's name begins with
MODULE_GROUPS = (
    (r"u_bank\d+", "banks"),
    (r"u_(sweep_ctrl|bcast_net)", "shared"),
    (r"u_(host_rx|host_tx|packet_engine|clock_root|reset_\w+)", "always_on"),
    (r"u_pad_ring", "pads"),
)
CLOCK_ROOT = "u_clock_root"
BREAKDOWN = (
    ("tiles_active", "active tiles"),
    ("tiles_idle", "idle tiles"),
    ("banks", "list banks, standard cells"),
    ("clock", "clock trunk and tree at the top"),
    ("shared", "sweep_ctrl and bcast_net"),
    ("always_on", "always-on logic at the top"),
    ("srams", "list banks, SRAMs"),
    ("pads", "pads"),
)
STANDARD_GROUPS = ("tiles_active", "tiles_idle", "banks", "clock", "shared", "always_on")
# relative difference allowed between the groups and the timer's own totals
SUM_TOLERANCE = 1e-4


class CannotRun(Exception):
    pass


# simulation

def simulate(command, listing, work, name, plusargs, fields, timeout):
    words = [word.format(files=listing, top=BENCH_TOP, **fields) for word in shlex.split(command)] + plusargs
    if shutil.which(words[0]) is None:
        raise CannotRun(f"the simulator {words[0]} is not installed")
    started = time.time()
    # the bench reads its scripts from tests/cases, so it runs from the root
    try:
        result = subprocess.run(words, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name}: the simulation ran past {timeout} s")
    output = result.stdout + result.stderr
    (work / f"{name}.log").write_text(" ".join(shlex.quote(word) for word in words) + "\n" + output)
    lines = output.splitlines()
    if result.returncode != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        for line in [line for line in lines if "warning" not in line][-10:]:
            print("  " + line)
        raise CannotRun(f"{name}: the bench did not pass on the netlist (status {result.returncode})")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    if "power_from_ns" not in figures or "power_to_ns" not in figures:
        raise CannotRun(f"{name}: the run printed no power window")
    return figures, time.time() - started


# activity files

SAIF_TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|[^\s()]+")


def read_saif(path):
    """duration and the states of every net, keyed by scope and net"""
    tokens = SAIF_TOKEN.findall(Path(path).read_text())
    duration = None
    nets = {}
    scope = []
    stack = []
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "(":
            keyword = tokens[i + 1]
            if keyword == "INSTANCE":
                scope.append(tokens[i + 2].replace("\\", ""))
                stack.append("instance")
                i += 3
                continue
            if keyword == "DURATION":
                duration = int(tokens[i + 2])
            if keyword in ("NET", "SAIFILE", "DIVIDER", "TIMESCALE", "DURATION", "SAIFVERSION",
                           "DIRECTION", "DESIGN", "PROGRAM_NAME", "VERSION", "VENDOR", "DATE", "PORT"):
                stack.append("group")
                i += 2
                continue
            # one net: (name (T0 n) (T1 n) (TX n) (TC n) ...)
            name = keyword.replace("\\", "")
            states = {}
            i += 2
            while tokens[i] == "(":
                states[tokens[i + 1]] = int(tokens[i + 2])
                i += 4
            nets[(tuple(scope), name)] = tuple(states.get(state, 0) for state in STATES)
            i += 1
            continue
        if token == ")":
            if stack and stack.pop() == "instance":
                scope.pop()
        i += 1
    if duration is None:
        raise CannotRun(f"{path} has no duration")
    return duration, nets


def window(later_start, earlier_start):
    """activity between two start times, from two files that run to the same end"""
    duration_a, nets_a = earlier_start
    duration_b, nets_b = later_start
    nets = {}
    for key, states in nets_a.items():
        other = nets_b.get(key, (0, 0, 0, 0))
        nets[key] = tuple(a - b for a, b in zip(states, other))
        if min(nets[key]) < 0:
            raise CannotRun(f"negative activity for {'/'.join(key[0])}/{key[1]}")
    return duration_a - duration_b, nets


SAIF_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\].]*")


def write_pin_saif(design, duration, nets, path):
    """the activity of each net on the pins of the cells that it connects, which is
    what the timer reads; returns (pins written, pins without a net's activity)"""
    written = 0
    missing = 0
    constant = {"0": (duration, 0, 0, 0), "1": (0, duration, 0, 0)}
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    lines += [f"(INSTANCE {name}" for name in SCOPE]

    def states(values):
        return " ".join(f"({state} {value})" for state, value in zip(STATES, values))

    def emit(scope):
        nonlocal written, missing
        module = design.module(scope)
        saif_scope = SCOPE + scope
        if not scope:
            lines.append("(NET")
            for port in module.port_bits():
                if (saif_scope, port) in nets:
                    lines.append(f"({port} {states(nets[(saif_scope, port)])})")
            lines.append(")")
        for instance in module.instances:
            if not SAIF_NAME.fullmatch(instance.name):
                raise CannotRun(f"instance name {instance.name} cannot be written to the activity file")
            if instance.master in design.modules:
                lines.append(f"(INSTANCE {instance.name}")
                emit(scope + (instance.name,))
                lines.append(")")
                continue
            cell = design.cells.get(instance.master)
            if cell is None:
                continue
            entries = []
            for pin in cell.pins:
                bit = design.pin_net(scope, instance.name, pin)
                if bit is None:
                    continue
                if bit in constant:
                    values = constant[bit]
                elif (saif_scope, bit) in nets:
                    values = nets[(saif_scope, bit)]
                else:
                    missing += 1
                    continue
                entries.append(f"({pin} {states(values)})")
            if entries:
                written += len(entries)
                lines.append(f"(INSTANCE {instance.name} (NET " + " ".join(entries) + "))")

    emit(())
    lines += [")"] * len(SCOPE)
    lines.append(")")
    Path(path).write_text("\n".join(lines) + "\n")
    return written, missing


# power

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def spef_design(path):
    """the design and date that a SPEF file names in its header"""
    header = {}
    with open(path) as spef:
        for line in spef:
            match = re.match(r'\*(DESIGN|DATE) "(.*)"', line)
            if match:
                header[match.group(1)] = match.group(2)
            if line.startswith("*NAME_MAP") or len(header) == 2:
                break
    if "DESIGN" not in header:
        raise CannotRun(f"{path} names no design")
    return header["DESIGN"], header.get("DATE", "no date")


class Grouping:
    """the breakdown group of every library cell at the top"""

    def __init__(self, design, clock_ports):
        self.design = design
        top = design.module(())
        self.cells = {instance.name: design.cells[instance.master]
                      for instance in top.instances if instance.master in design.cells}
        self.clock = self.trace_clocks(clock_ports, top.port_bits())
        self.group = {}
        open_cells = []
        for name, cell in self.cells.items():
            group = self.direct(name, cell)
            if group is not None:
                self.group[name] = group
            elif cell.pins:
                open_cells.append(name)

        # logic that synthesis or the layout named afresh goes with the cells
        # that it feeds, else with those that drive it, else with those that
        # share its input nets
        for ways in (("loads",), ("loads", "drivers"), ("loads", "drivers", "siblings")):
            while open_cells:
                found = {}
                for name in open_cells:
                    for way in ways:
                        votes = self.votes(name, way)
                        if votes:
                            found[name] = max(votes, key=votes.get)
                            break
                if not found:
                    break
                self.group.update(found)
                open_cells = [name for name in open_cells if name not in found]
        self.unowned = sorted(open_cells)
        for name in self.unowned:
            self.group[name] = "always_on"

    def module_group(self, name):
        if "." not in name:
            return None
        prefix = name.split(".")[0]
        for pattern, group in MODULE_GROUPS:
            if re.fullmatch(pattern, prefix):
                return group
        raise CannotRun(f"no group of the breakdown takes the top's {prefix}")

    def direct(self, name, cell):
        if not cell.sequential and not cell.combinational and cell.outputs():
            return "srams"
        if name in self.clock:
            gate = self.clock[name]
            if gate is None or gate.startswith(CLOCK_ROOT + "."):
                return "clock"
            return self.module_group(gate)
        return self.module_group(name)

    def nets(self, name, pins):
        for pin in pins:
            net = self.design.pin_net((), name, pin)
            if net is not None:
                yield net

    def trace_clocks(self, ports, port_bits):
        """clock network cells, each with the clock gate nearest above it"""
        gates = {}
        stack = []
        for port in ports:
            if port not in port_bits:
                raise CannotRun(f"{port} is no port of the top")
            stack.append((port, None))
        seen = set()
        while stack:
            net, gate = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.design.loads.get(((), net), []):
                if load.instance == "":
                    stack.append((load.pin, gate))
                    continue
                cell = self.cells.get(load.instance)
                if cell is None or (cell.sequential and not cell.clock_gate):
                    continue
                outputs = self.nets(load.instance, cell.outputs())
                if self.module_group(load.instance) == "pads":
                    stack += [(net, gate) for net in outputs]
                    continue
                if not (cell.clock_gate or cell.combinational) or load.instance in gates:
                    continue
                here = load.instance if cell.clock_gate else gate
                gates[load.instance] = here
                stack += [(net, here) for net in outputs]
        return gates

    def votes(self, name, way):
        cell = self.cells[name]
        if way == "loads":
            pins = [load for net in self.nets(name, cell.outputs())
                    for load in self.design.loads.get(((), net), [])]
        elif way == "drivers":
            pins = [driver for net in self.nets(name, cell.inputs())
                    for driver in self.design.drivers.get(((), net), [])]
        else:
            pins = [load for net in self.nets(name, cell.inputs())
                    for load in self.design.loads.get(((), net), []) if load.instance != name]
        votes = {}
        for pin in pins:
            group = self.group.get(pin.instance)
            if group == "srams":
                group = "banks"
            if group is not None and group != "pads":
                votes[group] = votes.get(group, 0) + 1
        return votes

    def members(self, group):
        return [name for name, each in self.group.items() if each == group]


def write_groups(grouping, tiles, path):
    """the Tcl list of groups for the timer, with the number of cells that each must report"""
    expected = {}
    lines = ["set power_groups {"]
    for tile in tiles:
        expected[tile] = sum(1 for scope, _ in grouping.design.leaf_cells() if scope[:1] == (tile,))
        lines.append(f"  {tile} {{{tile}}}")
    for group, _ in BREAKDOWN:
        names = grouping.members(group)
        if group.startswith("tiles_") or not names:
            continue
        expected[group] = len(names)
        lines.append(f"  {group} {{" + " ".join("{" + name + "}" for name in names) + "}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")
    return expected


def read_group(path, expected):
    """total power of one group's report, which lists each of its cells"""
    if not Path(path).is_file():
        raise CannotRun(f"the timer wrote no {path.name}")
    rows = 0
    total = 0.0
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and re.fullmatch(r"-?\d\.\d+e[-+]\d+", words[3]):
            rows += 1
            total += float(words[3])
        elif words and not (set(line.strip()) == {"-"} or words[0] in ("Internal", "Power")):
            raise CannotRun(f"{path.name}: cannot read '{line.strip()}'")
    if rows != expected:
        raise CannotRun(f"{path.name} reports {rows} cells of {expected}")
    return total


# parasitics

def read_drivers(path):
    """drivers without parasitics and those with them in part, as the timer lists them"""
    if not Path(path).is_file():
        raise CannotRun(f"the timer wrote no {path.name}")
    lists = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"Found (\d+) (partially )?unannotated drivers\.", line.strip())
        if match:
            current = "partial" if match.group(2) else "none"
            lists[current] = (int(match.group(1)), [])
        elif line.startswith(" ") and line.strip() and current is not None:
            lists[current][1].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise CannotRun(f"{path.name}: cannot read '{line.strip()}'")
    for kind in ("none", "partial"):
        if kind not in lists or lists[kind][0] != len(lists[kind][1]):
            raise CannotRun(f"{path.name}: the list of drivers is missing or cut short")
    return lists["none"][1] + lists["partial"][1]


def check_annotation(work, grouping, levels, top):
    """print how many drivers of each level have parasitics, and stop where one lacks them beyond the pad nets"""
    def level_of(pin):
        head = pin.split("/")[0]
        return head if "/" in pin and head in levels else top

    def pad_net(pin):
        # A port's bond pad abuts its pad cell, so the net between them has
        # no wire and the extraction writes nothing for it.
        if "/" not in pin:
            return True
        instance, _, name = pin.rpartition("/")
        return name == "pad" and grouping.group.get(instance) == "pads"

    every = read_drivers(work / "drivers.txt")
    missing = read_drivers(work / "unannotated.txt")
    print(f"{'parasitics':<22}{'drivers':>9}{'annotated':>11}{'pad nets':>10}{'spares':>8}{'other':>7}")
    unexplained = []
    for level in [top] + list(levels):
        drivers = sum(1 for pin in every if level_of(pin) == level)
        bare = [pin for pin in missing if level_of(pin) == level]
        pads = [pin for pin in bare if level == top and pad_net(pin)]
        spares = [pin for pin in bare if pin not in pads and SPARE_OUTPUT.search(pin)]
        other = [pin for pin in bare if pin not in pads and pin not in spares]
        name = level if level == top else f"{level} ({levels[level]})"
        print(f"{name:<22}{drivers:>9}{drivers - len(bare):>11}{len(pads):>10}{len(spares):>8}{len(other):>7}")
        if drivers == 0:
            raise CannotRun(f"the timer lists no drivers in {level}")
        unexplained += other
    for pin in unexplained[:10]:
        print(f"  without parasitics: {pin}")
    if len(unexplained) > UNEXPLAINED_LIMIT:
        raise CannotRun(f"{len(unexplained)} drivers have no parasitics beyond the pad nets")


def run_timer(command, environment, work, timeout):
    words = shlex.split(command) + [str(STA_SCRIPT)]
    if shutil.which(words[0]) is None:
        raise CannotRun(f"the timer {words[0]} is not installed")
    try:
        result = subprocess.run(words, cwd=work, capture_output=True, text=True, timeout=timeout,
                                env=dict(os.environ, **environment))
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the power analysis ran past {timeout} s")
    output = result.stdout + result.stderr
    (work / "power.log").write_text(" ".join(shlex.quote(word) for word in words) + "\n" + output)
    if result.returncode != 0:
        for line in output.splitlines()[-10:]:
            print("  " + line)
        raise CannotRun(f"the power analysis ended with status {result.returncode}")
    return output.splitlines()


def read_reports(lines, tests):
    reports = {}
    current = None
    for line in lines:
        words = line.split()
        if line.startswith("power run "):
            current = {"groups": {}}
            reports[words[2]] = current
        elif line.startswith("power end "):
            current = None
        elif current is None or not words or re.search(r"\.rpt\b", line):
            # the timer may name each group's report file as it writes it
            continue
        elif words[0] in GROUPS and len(words) == 6:
            current["groups"][words[0]] = float(words[4])
        elif words[0] in ("saif", "unannotated") and len(words) == 2:
            current[words[0]] = int(words[1])
        elif not (re.fullmatch(r"Annotated \d+ pin activities\.", line.strip())
                  or words[0] in ("Group", "Power") or set(line.strip()) == {"-"}
                  or all(re.fullmatch(r"\d+\.\d%", word) for word in words)):
            raise CannotRun(f"cannot read the power report line '{line.strip()}'")
    for test in tests:
        report = reports.get(test)
        if report is None or any(group not in report["groups"] for group in GROUPS):
            raise CannotRun(f"the power report of {test} is missing or cannot be read")
        if "saif" not in report:
            raise CannotRun(f"the activity annotation of {test} is missing")
    return reports


def milliwatts(watts):
    return f"{watts * 1e3:8.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="the chip's netlist first, then its blocks")
    parser.add_argument("--top", default="sca_chip")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical views of cells, pads and SRAMs")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top-spef", required=True, help="parasitics of the top's own nets")
    parser.add_argument("--block-spef", nargs="+", required=True, help="MODULE=FILE, read for every instance")
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "host_in_clk"])
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--bench", default="tb/sca_chip_tb.sv")
    parser.add_argument("--period", type=float, help="core clock period of the bench runs, in ns")
    parser.add_argument("--simulator", required=True, help="command line with {files} and {top}")
    parser.add_argument("--activity-simulator", required=True,
                        help="the same with {activity}, {scope} and {from}")
    parser.add_argument("--timer", required=True, help="command line that runs a Tcl script given last")
    parser.add_argument("--runs", nargs=3, default=["full=workload", "half=half_load", "idle=idle"])
    parser.add_argument("--case", type=Path, help="a bad case: lines of ROLE TEST")
    parser.add_argument("--note", action="append", default=[], help="a limit of the views, printed with the figures")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (CannotRun, netlist.NetlistError, OSError, ValueError, IndexError) as error:
        print(f"power ratio: {error}")
        print("POWER NOT RUN")
        return NOT_RUN


def run(arguments):
    started = time.time()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    spefs = [entry.split("=", 1) for entry in arguments.block_spef]
    files = arguments.netlist + arguments.liberty + arguments.lef + arguments.models + [arguments.sdc]
    files += [path for _, path in spefs] + [arguments.top_spef]
    for path in files:
        if not Path(path).is_file():
            raise CannotRun(f"{path} is missing")
    for module, path in [(arguments.top, arguments.top_spef)] + spefs:
        design_name, date = spef_design(path)
        if design_name != module:
            raise CannotRun(f"{path} holds the parasitics of {design_name}, not of {module}")
        print(f"parasitics of {module}: {path} ({date})")

    roles = dict(entry.split("=", 1) for entry in arguments.runs)
    if sorted(roles) != ["full", "half", "idle"]:
        raise CannotRun("--runs needs full=, half= and idle=")
    if arguments.case:
        for line in arguments.case.read_text().splitlines():
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] in roles:
                roles[words[0]] = words[1]
            elif words:
                raise CannotRun(f"{arguments.case}: cannot read '{line}'")
        print(f"case {arguments.case}: " + ", ".join(f"{role} from {test}" for role, test in roles.items()))
    for path in arguments.netlist:
        print(f"netlist {path}")

    design = netlist.Design(netlist.read_verilog(arguments.netlist), netlist.read_liberty(arguments.liberty),
                            arguments.top)
    listing = work / "files.f"
    listing.write_text("".join(f"{Path(path).resolve()}\n"
                               for path in [arguments.bench] + arguments.netlist + arguments.models))

    # gating share of the same netlists
    defining = {}
    for path in arguments.netlist:
        for module in re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", Path(path).read_text(), re.M):
            defining.setdefault(module, path)
    levels = [f"{module}={defining[module]}" for module, _ in spefs] + [f"{arguments.top}={defining[arguments.top]}"]
    print("gating share of these netlists:")
    gating_low = gating_share.report(gating_share.measure(arguments.liberty, levels), gating_share.LIMIT_PCT)

    # breakdown groups
    blocks = {}
    for module, _ in spefs:
        instances = sorted(child[-1] for child, name in design.scopes.items() if name == module and len(child) == 1)
        if not instances:
            raise CannotRun(f"no instance of {module} in {arguments.top}")
        blocks.update((instance, module) for instance in instances)
    for role, tiles in ACTIVE_TILES.items():
        if not set(tiles) <= set(blocks):
            raise CannotRun(f"the active tiles of {role} are not all instances of the top")
    grouping = Grouping(design, arguments.clock_ports)
    expected = write_groups(grouping, list(blocks), work / "groups.tcl")
    if grouping.unowned:
        print(f"{len(grouping.unowned)} cells of the top neither feed nor are driven by a grouped cell, "
              f"and count as always-on logic (such as {grouping.unowned[0]})")

    # activity over each run's power window
    activity = []
    seconds_of = {}
    for test in sorted(set(roles.values())):
        plusargs = [f"+test={test}"]
        if arguments.period:
            plusargs.append(f"+period_ns={arguments.period}")
        figures, seconds = simulate(arguments.simulator, listing, work, test, plusargs, {}, arguments.timeout)
        start, end = figures["power_from_ns"], figures["power_to_ns"]
        recorded = {}
        for edge, time_ns in (("from", start), ("to", end)):
            saif = work / f"{test}_{edge}.saif"
            fields = {"activity": saif, "scope": ".".join(SCOPE), "from": time_ns * 1000}
            again, more = simulate(arguments.activity_simulator, listing, work, f"{test}_{edge}", plusargs,
                                   fields, arguments.timeout)
            if (again["power_from_ns"], again["power_to_ns"]) != (start, end):
                raise CannotRun(f"{test}: the runs disagree on the power window")
            if not saif.is_file():
                raise CannotRun(f"{test}: the simulator wrote no activity")
            recorded[edge] = read_saif(saif)
            seconds += more
        duration, nets = window(recorded["to"], recorded["from"])
        if duration != (end - start) * 1000:
            raise CannotRun(f"{test}: the activity spans {duration} ps, the window {(end - start) * 1000} ps")
        pins = work / f"{test}.saif"
        written, missing = write_pin_saif(design, duration, nets, pins)
        print(f"run {test}: window {start} to {end} ns, {written} cell pins, {missing} without activity, "
              f"three simulations in {seconds:.0f} s")
        seconds_of[test] = seconds
        activity += [test, str(pins)]
        for edge in ("from", "to"):
            (work / f"{test}_{edge}.saif").unlink()

    # power at the typical corner
    parasitics = []
    for instance, module in blocks.items():
        parasitics += [instance, str(Path(dict(spefs)[module]).resolve())]
    parasitics += ["-", str(Path(arguments.top_spef).resolve())]
    environment = {
        "POWER_LEF": " ".join(str(Path(path).resolve()) for path in arguments.lef),
        "POWER_LIBERTY": " ".join(str(Path(path).resolve()) for path in arguments.liberty),
        "POWER_NETLIST": " ".join(str(Path(path).resolve()) for path in arguments.netlist),
        "POWER_TOP": arguments.top,
        "POWER_SPEF": " ".join(parasitics),
        "POWER_SDC": str(Path(arguments.sdc).resolve()),
        "POWER_SCOPE": "/".join(SCOPE),
        "POWER_ACTIVITY": " ".join(activity),
        "POWER_GROUPS": str(work / "groups.tcl"),
    }
    for stale in list(work.glob("*.rpt")) + [work / "drivers.txt", work / "unannotated.txt"]:
        stale.unlink(missing_ok=True)
    timer_started = time.time()
    lines = run_timer(arguments.timer, environment, work, arguments.timeout)
    print(f"power analysis: {time.time() - timer_started:.0f} s")
    check_annotation(work, grouping, blocks, arguments.top)
    reports = read_reports(lines, set(roles.values()))

    failures = []
    notes = list(arguments.note)
    print(f"{'run':<20}{'cells mW':>10}{'SRAM mW':>10}{'pads mW':>10}   pins with activity")
    standard = {}
    for role in ("full", "half", "idle"):
        test = roles[role]
        report = reports[test]
        groups = report["groups"]
        standard[role] = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
        annotated = report["saif"]
        total_pins = annotated + report.get("unannotated", 0)
        share = annotated / total_pins if total_pins else 0.0
        print(f"{role + ' (' + test + ')':<20}{milliwatts(standard[role]):>10}{milliwatts(groups['Macro']):>10}"
              f"{milliwatts(groups['Pad']):>10}   {annotated} of {total_pins}")
        if share < ANNOTATED_SHARE:
            failures.append(f"{test}: activity on {share:.1%} of the pins, below {ANNOTATED_SHARE:.0%}")
    if standard["full"] <= 0.0:
        raise CannotRun("full-load standard-cell power is zero")

    breakdown = {}
    for role in ("full", "half", "idle"):
        test = roles[role]
        totals = {group: read_group(work / f"{test}.{group}.rpt", count) for group, count in expected.items()}
        active = set(blocks) if role == "full" else set(ACTIVE_TILES[role])
        values = {group: totals.get(group, 0.0) for group, _ in BREAKDOWN}
        values["tiles_active"] = sum(totals[tile] for tile in blocks if tile in active)
        values["tiles_idle"] = sum(totals[tile] for tile in blocks if tile not in active)
        groups = reports[test]["groups"]
        for mine, theirs in ((sum(values.values()), groups["Total"]), (values["srams"], groups["Macro"]),
                             (values["pads"], groups["Pad"])):
            if abs(mine - theirs) > SUM_TOLERANCE * groups["Total"]:
                raise CannotRun(f"{test}: the groups give {mine:.6e} W where the timer gives {theirs:.6e} W")
        print(f"tiles at {role} ({test}): " + ", ".join(f"{tile} {totals[tile] * 1e3:.3f} mW" for tile in blocks))
        breakdown[role] = values
    table = breakdown_table(breakdown, standard, roles, blocks)
    for line in table:
        print(line)
    (work / "breakdown.rst").write_text("\n".join(table) + "\n")

    for role in ("idle", "half"):
        ratio = 100.0 * standard[role] / standard["full"]
        print(f"FIGURE {FIGURES[role]} {ratio:.1f}")
        if ratio > LIMITS[role]:
            failures.append(f"{role}/full {ratio:.1f} % exceeds {LIMITS[role]:.0f} %")
    if gating_low:
        failures.append("the gating share of the netlists is below its limit")

    notes.append("SRAM power comes from the macro's typical Liberty tables, pad power from the SDC's board loads; "
                 "neither enters the ratios")
    for note in notes:
        print(f"note: {note}")
    print("simulations: " + ", ".join(f"{test} {seconds:.0f} s" for test, seconds in seconds_of.items()))
    print(f"power ratio: {time.time() - started:.0f} s")
    for failure in failures:
        print(failure)
    print("POWER FAIL" if failures else "POWER PASS")
    return FAILED if failures else PASSED


def breakdown_table(breakdown, standard, roles, blocks):
    """the breakdown as a table, each group in mW and as a share of full-load standard-cell power"""
    label_width = max(len(label) for _, label in BREAKDOWN) + 2
    columns = ["full mW", "half mW", "idle mW", "half %", "idle %"]
    rule = "=" * label_width + "".join("  " + "=" * 9 for _ in columns)
    lines = [rule, f"{'group':<{label_width}}" + "".join(f"  {column:>9}" for column in columns), rule]

    def row(label, values, share):
        cells = [f"{values[role] * 1e3:9.3f}" for role in ("full", "half", "idle")]
        cells += [f"{100.0 * values[role] / standard['full']:9.1f}" if share else f"{'':>9}" for role in ("half", "idle")]
        return (f"{label:<{label_width}}" + "".join(f"  {cell}" for cell in cells)).rstrip()

    for group, label in BREAKDOWN:
        lines.append(row(label, {role: breakdown[role][group] for role in breakdown}, group in STANDARD_GROUPS))
    lines.append(row("standard cells", standard, True))
    lines.append(row("total", {role: sum(breakdown[role].values()) for role in breakdown}, False))
    lines.append(rule)
    active = {role: sorted(blocks) if role == "full" else list(ACTIVE_TILES[role]) for role in roles}
    lines.append("")
    lines.append("Runs: " + ", ".join(f"{role} from {test}" for role, test in roles.items()) + ". Active tiles: "
                 + "; ".join(f"{role} {' '.join(active[role]) or 'none'}" for role in ("full", "half", "idle"))
                 + ". The shares are of full-load standard-cell power, which the ratios compare.")
    return lines


if __name__ == "__main__":
    sys.exit(main())
