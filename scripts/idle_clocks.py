#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "idle_clocks_tb.sv"
TOP = "idle_clocks_tb"

PASSED = 0
CLOCK_FAULT = 1
NOT_RUN = 2

SUMMARY = re.compile(r"^idle clocks: trunk (\d+) and (\d+) edges after the releases \(limit (\d+)\), (\d+) in idle, "
                     r"(\d+) in runs; SRAMs (\d+) edges in reset, (\d+) in idle, (\d+) of 16 clocked in runs; (\d+) ns$")


class NotRun(Exception):
    pass


def sources(design, work, patch):
    files = [ROOT / name for name in json.loads((ROOT / design).read_text())["files"]]
    if patch is None:
        return files

    # a patch goes into a copy of rtl/ in the work folder
    copy = work / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    if shutil.which("patch") is None:
        raise NotRun("patch is not installed")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(ROOT / patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise NotRun(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
    return [copy / path.relative_to(ROOT) for path in files]


def simulate(command, files, work, timeout):
    listing = work / "files.f"
    listing.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    words = [word.format(files=listing, top=TOP) for word in shlex.split(command)]
    if shutil.which(words[0]) is None:
        raise NotRun(f"the simulator {words[0]} is not installed")
    try:
        result = subprocess.run(words, cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        (work / "sim.log").write_text(output)
        raise NotRun(f"the simulation ran past {timeout} s")
    (work / "sim.log").write_text(result.stdout + result.stderr)
    return result.returncode, (result.stdout + result.stderr).splitlines()


def verdict(code, lines):
    for line in lines:
        if line.startswith(("IDLE_CLOCKS", "idle clocks:")):
            print(line)
    summary = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    failed = any(line.startswith("IDLE_CLOCKS FAIL") for line in lines)
    passed = any(line.startswith("IDLE_CLOCKS PASS") for line in lines)
    stopped = any(line.startswith("IDLE_CLOCKS ERROR") for line in lines)

    # the counts must agree with the bench's own verdict
    clean = False
    if len(summary) == 1:
        first, second, limit, trunk_idle, trunk_run, sram_reset, sram_idle, clocked, _ = map(int, summary[0].groups())
        clean = (first <= limit and second <= limit and trunk_idle == 0 and sram_reset == 0 and sram_idle == 0
                 and trunk_run > 0 and clocked == 16)

    if stopped or len(summary) != 1 or failed == passed or clean != passed:
        print(f"the bench gave no verdict (simulator status {code})")
        for line in lines[-15:]:
            print("  " + line)
        return NOT_RUN
    if failed:
        if code == 0:
            print("the simulator ended with status 0 after the bench failed")
            return NOT_RUN
        return CLOCK_FAULT
    if code != 0:
        print(f"the simulator ended with status {code} after the bench passed")
        return NOT_RUN
    return PASSED


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} for the file list and {top} for the bench")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--models", nargs="+", default=[], help="cell, pad and SRAM models")
    parser.add_argument("--design", default="designs/sca_chip.json")
    parser.add_argument("--patch", help="a mutant applied to a copy of rtl/")
    parser.add_argument("--timeout", type=float, default=300, help="seconds")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the bench finds a clock that breaks its rule")
    arguments = parser.parse_args()
    if arguments.expect_fail and not arguments.patch:
        parser.error("--expect-fail needs --patch")

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        missing = [name for name in arguments.models + [str(BENCH)] if not Path(name).is_file()]
        if missing:
            raise NotRun("missing: " + " ".join(missing))
        design = sources(arguments.design, work, arguments.patch)
        code, lines = simulate(arguments.simulator, arguments.models + design + [BENCH], work, arguments.timeout)
    except (OSError, ValueError, NotRun) as error:
        print(f"idle clocks could not run: {error}")
        return NOT_RUN

    result = verdict(code, lines)
    print(f"log: {work / 'sim.log'}")
    if result == NOT_RUN:
        print("idle clocks: could not run")
        return NOT_RUN
    if arguments.expect_fail:
        if result == CLOCK_FAULT:
            print(f"idle clocks: {arguments.patch} fails as it must")
            return PASSED
        print(f"idle clocks: {arguments.patch} was not caught")
        return CLOCK_FAULT
    print("idle clocks: passed" if result == PASSED else "idle clocks: FAILED")
    return result


if __name__ == "__main__":
    sys.exit(main())
