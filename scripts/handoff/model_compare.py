#!/usr/bin/env python3
import argparse
import fnmatch
import sys


def read_ports(path):
    ports = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "port":
            ports[(words[1], words[2])] = float(words[3])
    return ports


# Compares the worst slack of the paths from and to each port, as a board
# with the chip's model times them, with flat timing of the chip.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--pessimism", type=float, required=True, help="ns the model may lose")
    parser.add_argument("--optimism", type=float, required=True, help="ns the model may gain")
    parser.add_argument("--uncompared", action="append", default=[], metavar="SIDE:PORT")
    parser.add_argument("--name", default="")
    args = parser.parse_args()

    flat = read_ports(args.flat)
    model = read_ports(args.model)
    failures = []
    if not flat:
        failures.append("no port paths in %s" % args.flat)

    def skipped(key):
        return any(fnmatch.fnmatchcase("%s:%s" % key, pattern) for pattern in args.uncompared)

    compared = 0
    lowest = highest = 0.0
    for key in sorted(flat):
        if skipped(key):
            continue
        if key not in model:
            failures.append("%s %s: no path through the model" % key)
            continue
        delta = model[key] - flat[key]
        lowest, highest = min(lowest, delta), max(highest, delta)
        if delta < -args.pessimism or delta > args.optimism:
            failures.append("%s %s: model %.4f, flat %.4f ns" % (*key, model[key], flat[key]))
        compared += 1
    for key in sorted(set(model) - set(flat)):
        if not skipped(key):
            failures.append("%s %s: timed through the model only" % key)

    print("%s: %d port paths compared, model minus flat from %.4f to %.4f ns, %d left out" % (
        args.name, compared, lowest, highest, len([key for key in flat if skipped(key)])))
    for failure in failures[:20]:
        print("  " + failure)
    if failures:
        print("model compare: FAIL")
        sys.exit(1)
    print("model compare: passed")


if __name__ == "__main__":
    main()
