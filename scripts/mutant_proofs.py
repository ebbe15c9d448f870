#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "mutants"
TIMEOUT_S = 2400

TILE = ["common/sca_config.sv", "common/clock_gate.sv", "common/clock_mux.sv", "common/reset_sync.sv", "common/sync_2ff.sv",
        "chip/bcast_net.sv", "tile/field_accum.sv", "tile/gather_xbar.sv", "tile/noise_unit.sv",
        "tile/row_sum.sv", "tile/spin_decide.sv", "tile/tile_ctrl.sv", "tile/tile_state.sv", "tile/sca_tile.sv"]

# top, reset, context and RTL files of the equivalence runs
EQUIVALENCE = {
    "96": ("packet_engine", "rst_n", [], ["common/clock_gate.sv", "chip/packet_engine.sv"]),
    "95": ("sca_tile_loop", "rst_pin_n", ["sca_tile_loop.sv"], TILE),
}
FORMAL = ["93", "30", "110", "111"]
ORDER = ["96", "95"] + FORMAL
FORMAL_TOOLS = ["sby", "yosys", "yosys-smtbmc", "yosys-abc", "yices-smt2", "patch"]


class NotRun(Exception):
    pass


def check_tools(equivalence):
    missing = [tool for tool in FORMAL_TOOLS + shlex.split(equivalence)[:1] if shutil.which(tool) is None]
    if missing:
        raise NotRun(f"not installed: {' '.join(missing)}")
    result = subprocess.run(["yosys", "-q", "-p", "help read_slang"], capture_output=True, text=True)
    if result.returncode != 0:
        raise NotRun("yosys has no read_slang")


def patched_copy(number, variant, work):
    patch = CASES / f"{number}.patch" if variant == "mutant" else CASES / f"{number}_broken.patch"
    copy = work / number / variant
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise NotRun(f"{patch.name} does not apply:\n{result.stdout}{result.stderr}")
    return copy / "rtl"


def run(command, log, cwd=ROOT, env=None):
    # sby starts its solvers in sessions of their own and ends them on SIGTERM
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=cwd, env=env, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return None


def equivalence_run(command, number, rtl, run_dir):
    top, reset, context, files = EQUIVALENCE[number]
    context = [str(CASES / name) for name in context]
    fields = {"work": run_dir, "top": top, "reset": reset,
              "rtl": " ".join(context + [str(ROOT / "rtl" / name) for name in files]),
              "mutant": " ".join(context + [str(rtl / name) for name in files])}
    words = [word.format(**fields) for word in shlex.split(command)]
    run_dir.parent.mkdir(parents=True, exist_ok=True)
    log = run_dir.parent / f"{run_dir.name}.log"
    code = run(words, log)
    if code is None:
        return "timeout", f"ran past {TIMEOUT_S} s"
    return {0: ("pass", "equivalent"), 1: ("fail", "not equivalent"),
            2: ("undecided", "no answer")}.get(code, ("error", f"exit {code}"))


def formal_run(number, task, rtl, run_dir):
    env = dict(os.environ, MUTANT_RTL=str(rtl))
    log = run_dir.parent / f"{run_dir.name}.log"
    code = run(["sby", "-f", str(CASES / f"{number}.sby"), task, "-d", str(run_dir)], log, env=env)
    if code is None:
        return "timeout", f"ran past {TIMEOUT_S} s"
    text = log.read_text()
    failed = re.findall(r"failed assertion (\S+) .*? step (\d+)", text)
    if code == 0 and "DONE (PASS" in text:
        steps = re.search(r"Trying induction in step (\d+)", text)
        return "pass", f"k-induction, {steps.group(1) if steps else '?'} steps"
    if code == 2 and failed:
        names = sorted({re.sub(r"\._witness_.*|\.\$.*", "", name) for name, _ in failed})
        return "fail", f"{', '.join(names)} fails in step {min(int(step) for _, step in failed)}"
    if code == 4:
        return "undecided", "no answer"
    return "error", f"sby exited {code}"


def prove(number, work, equivalence):
    results = {}
    for variant in ("mutant", "broken"):
        start = time.monotonic()
        rtl = patched_copy(number, variant, work)
        run_dir = work.resolve() / number / ("proof" if variant == "mutant" else "broken_proof")
        if number in EQUIVALENCE:
            outcome, detail = equivalence_run(equivalence, number, rtl.resolve(), run_dir)
        else:
            outcome, detail = formal_run(number, "proof" if variant == "mutant" else "broken", rtl, run_dir)
        results[variant] = (outcome, detail, time.monotonic() - start)
    return results


def verdict(number, results):
    proof, broken = results["mutant"], results["broken"]
    ok = proof[0] == "pass"
    if number in EQUIVALENCE:
        broken_ok = broken[0] == "fail"
    else:
        # a broken variant has to fail on the outputs, not on a helper fact
        broken_ok = broken[0] == "fail" and broken[1].startswith("miter.outputs ")
    text = f"proof {proof[0]} ({proof[1]}); broken variant {broken[0]} ({broken[1]})"
    return ok and broken_ok, text, proof[2], broken[2]


def main():
    parser = argparse.ArgumentParser(description="proofs of the surviving mutants")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--equivalence", required=True, help="command of the equivalence run")
    parser.add_argument("--only", nargs="*", choices=ORDER, help="these mutants alone")
    arguments = parser.parse_args()

    try:
        check_tools(arguments.equivalence)
    except NotRun as error:
        print(f"mutant-proofs: not run: {error}")
        return 2

    failed = 0
    for number in arguments.only or ORDER:
        try:
            good, text, proof_s, broken_s = verdict(number, prove(number, arguments.work, arguments.equivalence))
        except NotRun as error:
            good, text, proof_s, broken_s = False, f"not run: {error}", 0, 0
        if not good:
            text += f", see {arguments.work / number}"
        failed += not good
        print(f"{number:>4}  {'passed' if good else 'FAILED'}  {proof_s:5.0f} s + {broken_s:3.0f} s  {text}",
              flush=True)

    count = len(arguments.only or ORDER)
    print(f"mutant-proofs: {count - failed} of {count} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
