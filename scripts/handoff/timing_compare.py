#!/usr/bin/env python3
import argparse
import sys


def read_ends(path, columns):
    ends = {}
    worst = {}
    unannotated = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "slack":
            side, role, slack, pin = (words[i] for i in columns)
            key = (side, role, pin)
            ends[key] = min(float(slack), ends.get(key, float("inf")))
        elif words[0] == "worst":
            worst[words[1]] = float(words[2])
        elif words[0] == "unannotated" and len(words) > 2:
            unannotated[words[2]] = words[1]
    return ends, worst, unannotated


# Compares a timing check of the hand-off files with sign-off's own run of the
# same mode and corner, endpoint by endpoint.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sta.tsv of sign-off's timing run")
    parser.add_argument("--handoff", required=True, help="output of timing_check.tcl")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    parser.add_argument("--name", default="")
    args = parser.parse_args()

    reference, reference_worst, _ = read_ends(args.signoff, (1, 2, 4, 5))
    handed, handed_worst, unannotated = read_ends(args.handoff, (1, 2, 3, 4))
    failures = []
    if not reference or not handed:
        failures.append("no endpoints in %s" % (args.signoff if not reference else args.handoff))

    missing = sorted(set(reference) - set(handed))
    extra = sorted(set(handed) - set(reference))
    for key in missing[:5]:
        failures.append("endpoint only in sign-off: %s %s %s" % key)
    for key in extra[:5]:
        failures.append("endpoint only in the hand-off: %s %s %s" % key)
    if len(missing) + len(extra) > 10:
        failures.append("%d endpoints only in sign-off, %d only in the hand-off" % (len(missing), len(extra)))

    largest = 0.0
    worst_key = None
    for key in set(reference) & set(handed):
        delta = abs(handed[key] - reference[key])
        if delta > largest:
            largest, worst_key = delta, key
    if largest > args.tolerance:
        failures.append("slack differs by %.4f ns at %s %s %s (sign-off %.4f, hand-off %.4f)" % (
            largest, *worst_key, reference[worst_key], handed[worst_key]))

    other = sorted(name for name, kind in unannotated.items() if kind not in ("pad", "open"))
    open_outputs = sum(1 for kind in unannotated.values() if kind == "open")
    for name in other[:5]:
        failures.append("driver without parasitics: %s" % name)

    summary = "%s: %d endpoints, largest slack difference %.4f ns, worst setup %.4f (sign-off %.4f), " \
              "worst hold %.4f (sign-off %.4f), %d unannotated drivers on pad nets, %d open outputs, %d others" % (
                  args.name, len(handed), largest, handed_worst.get("max", float("nan")),
                  reference_worst.get("max", float("nan")), handed_worst.get("min", float("nan")),
                  reference_worst.get("min", float("nan")), len(unannotated) - len(other) - open_outputs,
                  open_outputs, len(other))
    print(summary)
    for failure in failures:
        print("  " + failure)
    if failures:
        print("timing compare: FAIL")
        sys.exit(1)
    print("timing compare: passed")


if __name__ == "__main__":
    main()
