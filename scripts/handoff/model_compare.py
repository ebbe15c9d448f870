#!/usr/bin/env python3
import argparse
import fnmatch
import sys


def read_ports(path):
    ports = {}
    plain = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "port":
            ports[(words[1], words[2])] = float(words[3])
        elif words[0] == "port_plain":
            plain[(words[1], words[2])] = float(words[3])
    return ports, plain


# Compares the worst slack of the paths from and to each port, as a board
# with the chip's model times them, with flat timing of the chip. Flat
# timing credits the pessimism of the clock path that launch and capture
# share (common path pessimism removal); the model holds no clock tree and
# can credit it only as far as its own ports. Without that credit
# ("port_plain"), model and flat must agree within the tolerance, both
# ways. With it, the model may lose the credit, and must gain nothing beyond
# the tolerance.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns of rounding either way")
    parser.add_argument("--uncompared", action="append", default=[], metavar="SIDE:PORT")
    parser.add_argument("--name", default="")
    args = parser.parse_args()

    flat, flat_plain = read_ports(args.flat)
    model, model_plain = read_ports(args.model)
    failures = []
    if not flat:
        failures.append("no port paths in %s" % args.flat)

    def skipped(key):
        return any(fnmatch.fnmatchcase("%s:%s" % key, pattern) for pattern in args.uncompared)

    compared = 0
    lowest = highest = 0.0
    plain_lowest = plain_highest = 0.0
    credit_lost = 0.0
    for key in sorted(flat):
        if skipped(key):
            continue
        if key not in model:
            failures.append("%s %s: no path through the model" % key)
            continue
        if key not in flat_plain or key not in model_plain:
            failures.append("%s %s: no slack without the common clock path's credit in the %s" % (
                *key, "flat timing" if key not in flat_plain else "model"))
            continue
        delta = model[key] - flat[key]
        plain_delta = model_plain[key] - flat_plain[key]
        flat_credit = flat[key] - flat_plain[key]
        model_credit = model[key] - model_plain[key]
        lowest, highest = min(lowest, delta), max(highest, delta)
        plain_lowest, plain_highest = min(plain_lowest, plain_delta), max(plain_highest, plain_delta)
        credit_lost = max(credit_lost, flat_credit - model_credit)
        if min(flat_credit, model_credit) < -args.tolerance:
            failures.append("%s %s: a negative credit of the common clock path (flat %.4f, model %.4f ns)" % (
                *key, flat_credit, model_credit))
        if abs(plain_delta) > args.tolerance:
            failures.append("%s %s: without the credit, model %.4f, flat %.4f ns" % (
                *key, model_plain[key], flat_plain[key]))
        if delta > args.tolerance:
            failures.append("%s %s: model %.4f, flat %.4f ns" % (*key, model[key], flat[key]))
        compared += 1
    for key in sorted(set(model) - set(flat)):
        if not skipped(key):
            failures.append("%s %s: timed through the model only" % key)

    print("%s: %d port paths compared, model minus flat from %.4f to %.4f ns, without the common clock "
          "path's credit from %.4f to %.4f ns, credit lost up to %.4f ns, %d left out" % (
              args.name, compared, lowest, highest, plain_lowest, plain_highest, credit_lost,
              len([key for key in flat if skipped(key)])))
    for failure in failures[:20]:
        print("  " + failure)
    if failures:
        print("model compare: FAIL")
        sys.exit(1)
    print("model compare: passed")


if __name__ == "__main__":
    main()
