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
        elif current is not None and words:
            if words[0] in GROUPS and len(words) >= 5:
                current["groups"][words[0]] = float(words[4])
            elif words[0] in ("saif", "unannotated") and len(words) == 2:
                current[words[0]] = int(words[1])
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
    parser.add_argument("--top-spef", help="parasitics of the top's own nets")
    parser.add_argument("--block-spef", nargs="*", default=[], help="MODULE=FILE, read for every instance")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--bench", default="tb/sca_chip_tb.sv")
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
    except (CannotRun, netlist.NetlistError, OSError, ValueError) as error:
        print(f"power ratio: {error}")
        print("POWER NOT RUN")
        return NOT_RUN


def run(arguments):
    started = time.time()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    spefs = [entry.split("=", 1) for entry in arguments.block_spef]
    files = arguments.netlist + arguments.liberty + arguments.lef + arguments.models + [arguments.sdc]
    files += [path for _, path in spefs] + ([arguments.top_spef] if arguments.top_spef else [])
    for path in files:
        if not Path(path).is_file():
            raise CannotRun(f"{path} is missing")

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

    # activity over each run's power window
    activity = []
    for test in sorted(set(roles.values())):
        plusargs = [f"+test={test}"]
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
        activity += [test, str(pins)]
        for edge in ("from", "to"):
            (work / f"{test}_{edge}.saif").unlink()

    # power at the typical corner
    blocks = []
    for module, path in spefs:
        instances = [child[-1] for child, name in design.scopes.items() if name == module and len(child) == 1]
        if not instances:
            raise CannotRun(f"no instance of {module} in {arguments.top}")
        blocks += [value for name in instances for value in (name, str(Path(path).resolve()))]
    if arguments.top_spef:
        blocks += ["-", str(Path(arguments.top_spef).resolve())]
    environment = {
        "POWER_LEF": " ".join(str(Path(path).resolve()) for path in arguments.lef),
        "POWER_LIBERTY": " ".join(str(Path(path).resolve()) for path in arguments.liberty),
        "POWER_NETLIST": " ".join(str(Path(path).resolve()) for path in arguments.netlist),
        "POWER_TOP": arguments.top,
        "POWER_SPEF": " ".join(blocks),
        "POWER_SDC": str(Path(arguments.sdc).resolve()),
        "POWER_SCOPE": "/".join(SCOPE),
        "POWER_ACTIVITY": " ".join(activity),
    }
    lines = run_timer(arguments.timer, environment, work, arguments.timeout)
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

    for role in ("idle", "half"):
        ratio = 100.0 * standard[role] / standard["full"]
        print(f"FIGURE {FIGURES[role]} {ratio:.1f}")
        if ratio > LIMITS[role]:
            failures.append(f"{role}/full {ratio:.1f} % exceeds {LIMITS[role]:.0f} %")

    bare = [scope for scope, module in design.scopes.items()
            if (scope and module not in dict(spefs)) or (not scope and not arguments.top_spef)]
    for scope in bare:
        notes.append(f"{'/'.join(scope) or arguments.top} has no parasitics, so its nets carry pin loads only and "
                     "the standard-cell figures and both ratios are estimates")
    notes.append("SRAM power comes from the macro's typical Liberty tables, pad power from the SDC's board loads; "
                 "neither enters the ratios")
    for note in notes:
        print(f"note: {note}")
    print(f"power ratio: {time.time() - started:.0f} s")
    for failure in failures:
        print(failure)
    print("POWER FAIL" if failures else "POWER PASS")
    return FAILED if failures else PASSED


if __name__ == "__main__":
    sys.exit(main())
