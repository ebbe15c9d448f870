#!/usr/bin/env python3
import argparse
import re
import sys


# a board netlist with one instance of the design, each of its ports joined
# to a board port of the same name
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    module = re.search(r"^module\s+%s\b.*?;(.*?)^endmodule" % re.escape(args.top), text, re.S | re.M)
    if not module:
        sys.exit("board: no module %s in %s" % (args.top, args.netlist))
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", module.group(1), re.M)
    if not ports:
        sys.exit("board: %s has no ports" % args.top)

    lines = ["module board (%s);" % ", ".join(name for _, _, name in ports)]
    for direction, width, name in ports:
        lines.append("  %s %s%s;" % (direction, width or "", name))
    joined = ",\n    ".join(".%s(%s)" % (name, name) for _, _, name in ports)
    lines.append("  %s u_chip (\n    %s);" % (args.top, joined))
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
