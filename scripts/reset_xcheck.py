#!/usr/bin/env python3
import argparse
import json
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tb" / "reset_xcheck_tb.sv"
TOP = "reset_xcheck_tb"
TIMEOUT_S = 600

PASSED = 0
FOUND_UNKNOWN = 1
NOT_RUN = 2


def design_sources(design, work, patch):
    files = [ROOT / name for name in json.loads((ROOT / design).read_text())["files"]]
    if patch is None:
        return files

    # the bad case is applied to a copy, never to the sources
    copy = work / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    for path in files:
        target = copy / path.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, target)
    if shutil.which("patch") is None:
        raise RuntimeError("patch is not installed")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(ROOT / patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
    return [copy / path.relative_to(ROOT) for path in files]


def simulate(command, sources, work):
    listing = work / "files.f"
    listing.write_text("".join(f"{Path(path).resolve()}\n" for path in sources))
    words = [word.format(files=listing, top=TOP) for word in shlex.split(command)]
    if shutil.which(words[0]) is None:
        raise RuntimeError(f"the simulator {words[0]} is not installed")
    log = work / "sim.log"
    try:
        result = subprocess.run(words, cwd=work, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"the simulation ran past {TIMEOUT_S} s")
    log.write_text(result.stdout + result.stderr)
    return result.returncode, (result.stdout + result.stderr).splitlines(), log


def verdict(code, lines):
    for line in lines:
        if line.startswith(("X at", "XCHECK", "ERROR")) or "unknown control bits" in line:
            print(line)
    if any(line.startswith("XCHECK FAIL") for line in lines):
        return FOUND_UNKNOWN
    if any(line.startswith("XCHECK PASS") for line in lines):
        if code != 0:
            print(f"the simulator ended with status {code} after the bench passed")
            return FOUND_UNKNOWN
        return PASSED
    print(f"the bench gave no verdict (simulator status {code})")
    for line in lines[-15:]:
        print("  " + line)
    return NOT_RUN


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} for the file list and {top} for the bench")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--models", nargs="+", default=[], help="cell, pad and SRAM models")
    parser.add_argument("--design", default="designs/sca_chip.json")
    parser.add_argument("--netlist", nargs="+", help="netlists in place of the RTL, lower levels first")
    parser.add_argument("--patch", help="a bad case applied to a copy of the RTL")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the bench finds an unknown control output")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        missing = [name for name in arguments.models + (arguments.netlist or []) if not Path(name).is_file()]
        if missing:
            raise RuntimeError("missing: " + " ".join(missing))
        if arguments.netlist:
            design = [Path(name) for name in arguments.netlist]
        else:
            design = design_sources(arguments.design, work, arguments.patch)
        code, lines, log = simulate(arguments.simulator, arguments.models + design + [BENCH], work)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"reset check could not run: {error}")
        return NOT_RUN

    result = verdict(code, lines)
    print(f"log: {log}")
    if arguments.expect_fail:
        if result == FOUND_UNKNOWN:
            print("reset check: the bad case fails as it must")
            return PASSED
        if result == NOT_RUN:
            return NOT_RUN
        print("reset check: the bad case was not caught")
        return FOUND_UNKNOWN
    print({PASSED: "reset check: passed", FOUND_UNKNOWN: "reset check: FAILED",
           NOT_RUN: "reset check: could not run"}[result])
    return result


if __name__ == "__main__":
    sys.exit(main())
