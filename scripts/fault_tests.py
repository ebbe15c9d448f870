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

PASSED = 0
FAULT = 1
NOT_RUN = 2


class NotRun(Exception):
    pass


def lanes_clean(groups, plusargs):
    cases, lanes, failures, _ = map(int, groups)
    return cases == 5 and lanes == 20 and failures == 0


def reset_spread_clean(groups, plusargs):
    edges, failures, _ = map(int, groups)
    return f"+late_edges={edges}" in plusargs and failures == 0


BENCHES = {
    "lanes": {
        "bench": ROOT / "tests" / "lanes_tb.sv",
        "top": "lanes_tb",
        "verdict": "LANES",
        "report": "lanes: ",
        "summary": re.compile(r"^lanes: (\d+) cases at LANES = (\d+), (\d+) failures, (\d+) ns$"),
        "clean": lanes_clean,
    },
    "reset_spread": {
        "bench": ROOT / "tests" / "reset_spread_tb.sv",
        "top": "reset_spread_tb",
        "verdict": "RESET_SPREAD",
        "report": "reset spread: ",
        "summary": re.compile(r"^reset spread: cluster copy (\d+) edges behind u_core_reset, (\d+) failures, (\d+) ns$"),
        "clean": reset_spread_clean,
    },
}


def sources(design, work, patch):
    files = [ROOT / name for name in json.loads((ROOT / design).read_text())["files"]]
    if patch is None:
        return files

    # patches go into a copy of rtl/ in the work folder
    copy = work / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    if shutil.which("patch") is None:
        raise NotRun("patch is not installed")
    if not (ROOT / patch).is_file():
        raise NotRun(f"missing: {patch}")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(ROOT / patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise NotRun(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
    return [copy / path.relative_to(ROOT) for path in files]


def simulate(command, files, top, plusargs, work, timeout):
    listing = work / "files.f"
    listing.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    words = [word.format(files=listing, top=top) for word in shlex.split(command)] + plusargs
    if shutil.which(words[0]) is None:
        raise NotRun(f"the simulator {words[0]} is not installed")
    log = work / "sim.log"
    try:
        result = subprocess.run(words, cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        raise NotRun(f"the simulation ran past {timeout:g} s")
    log.write_text(result.stdout + result.stderr)
    return result.returncode, (result.stdout + result.stderr).splitlines()


def verdict(bench, plusargs, code, lines):
    prefix = bench["verdict"]
    for line in lines:
        if line.startswith((prefix + " ", bench["report"])):
            print(line)
    summaries = [bench["summary"].match(line) for line in lines]
    summaries = [match for match in summaries if match]
    failed = any(line.startswith(prefix + " FAIL") for line in lines)
    passed = any(line == prefix + " PASS" for line in lines)
    stopped = any(line.startswith(prefix + " ERROR") for line in lines)

    # the summary must agree with the bench's own verdict
    clean = len(summaries) == 1 and bench["clean"](summaries[0].groups(), plusargs)
    if stopped or len(summaries) != 1 or failed == passed or clean != passed:
        print(f"the bench gave no verdict (simulator status {code})")
        for line in lines[-15:]:
            print("  " + line)
        return NOT_RUN
    if failed:
        if code == 0:
            print("the simulator ended with status 0 after the bench failed")
            return NOT_RUN
        return FAULT
    if code != 0:
        print(f"the simulator ended with status {code} after the bench passed")
        return NOT_RUN
    return PASSED


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, choices=sorted(BENCHES))
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} for the file list and {top} for the bench")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--models", nargs="+", default=[], help="cell, pad and SRAM models")
    parser.add_argument("--design", default="designs/sca_chip.json")
    parser.add_argument("--plusarg", action="append", default=[], help="NAME=VALUE for the bench, without the +")
    parser.add_argument("--patch", help="a fault applied to a copy of rtl/")
    parser.add_argument("--timeout", type=float, default=120, help="seconds")
    parser.add_argument("--expect-fail", action="store_true", help="pass only when the bench fails")
    arguments = parser.parse_args()
    if arguments.expect_fail and not arguments.patch:
        parser.error("--expect-fail needs --patch")

    bench = BENCHES[arguments.bench]
    plusargs = ["+" + word for word in arguments.plusarg]
    name = arguments.bench.replace("_", " ")
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    (work / "sim.log").unlink(missing_ok=True)
    try:
        missing = [path for path in arguments.models + [str(bench["bench"])] if not Path(path).is_file()]
        if missing:
            raise NotRun("missing: " + " ".join(missing))
        design = sources(arguments.design, work, arguments.patch)
        code, lines = simulate(arguments.simulator, arguments.models + design + [bench["bench"]], bench["top"],
                               plusargs, work, arguments.timeout)
    except (OSError, ValueError, KeyError, NotRun) as error:
        print(f"{name} could not run: {error}")
        return NOT_RUN

    result = verdict(bench, plusargs, code, lines)
    print(f"log: {work / 'sim.log'}")
    if result == NOT_RUN:
        print(f"{name}: could not run")
        return NOT_RUN
    if arguments.expect_fail:
        if result == FAULT:
            print(f"{name}: {arguments.patch} fails as it must")
            return PASSED
        print(f"{name}: {arguments.patch} was not caught")
        return FAULT
    print(f"{name}: passed" if result == PASSED else f"{name}: FAILED")
    return result


if __name__ == "__main__":
    sys.exit(main())
