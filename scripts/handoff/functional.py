#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


# a copy of a flat netlist for the equivalence check
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[], help="cells without logic, by pattern")
    parser.add_argument("--port-cell", action="append", default=[], help="pad cells, dropped with removed ports")
    parser.add_argument("--tie", action="append", default=[], metavar="CELL.PIN=VALUE",
                        help="holds a pin of every instance of the cell pattern, such as the scan enable of the scan flops")
    parser.add_argument("--rejoin", action="append", default=[], metavar="TARGET=SOURCE",
                        help="joins INSTANCE.PIN, or the core side of a port's pad cell, to the core side of "
                             "another port's pad cell or to a constant, as before the chains were stitched")
    args = parser.parse_args()

    text = open(args.netlist).read()
    module = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(args.top), text, re.S | re.M)
    if not module:
        sys.exit("functional: no module %s in %s" % (args.top, args.netlist))

    header = [name.strip() for name in module.group(1).split(",")]
    missing = [name for name in args.remove_port if name not in header]
    if missing:
        sys.exit("functional: %s has no port %s" % (args.top, ", ".join(missing)))
    header = [name for name in header if name not in args.remove_port]

    statements = re.split(r"(?<=;)\n", module.group(2))
    kept = []
    dropped = {}
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "output" and words[-1].rstrip(";") in args.remove_port:
            kept.append(statement.replace("output", "wire", 1))
            continue
        on_port = any(fnmatch.fnmatchcase(words[0], pattern) for pattern in args.port_cell) and any(
            re.search(r"\(\s*%s(\[\d+\])?\s*\)" % re.escape(port), statement) for port in args.remove_port)
        if on_port or any(fnmatch.fnmatchcase(words[0], pattern) for pattern in args.drop_cell):
            dropped[words[0]] = dropped.get(words[0], 0) + 1
            continue
        kept.append(statement)

    def pad_of(port):
        found = [number for number, statement in enumerate(kept)
                 if any(fnmatch.fnmatchcase(statement.split()[0], pattern) for pattern in args.port_cell)
                 and re.search(r"\(\s*%s\s*\)" % re.escape(port), statement)]
        if len(found) != 1:
            sys.exit("functional: %d pad cells on %s" % (len(found), port))
        inner = [(pin, net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()\s]+)\s*\)", kept[found[0]]) if net != port]
        if len(inner) != 1:
            sys.exit("functional: the pad cell on %s has %d pins to the core" % (port, len(inner)))
        return found[0], inner[0][0], inner[0][1]

    for entry in args.rejoin:
        target, source = entry.split("=")
        if "." in target:
            instance, pin = target.rsplit(".", 1)
            hits = [number for number, statement in enumerate(kept)
                    if len(statement.split()) > 1 and statement.split()[1] == instance]
            if len(hits) != 1:
                sys.exit("functional: %d instances %s" % (len(hits), instance))
            number = hits[0]
        else:
            number, pin, _ = pad_of(target)
        net = source if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", source) else pad_of(source)[2]
        kept[number], count = re.subn(r"(\.%s\()\s*[^()]*?\s*(\))" % re.escape(pin), r"\g<1>%s\g<2>" % net,
                                      kept[number])
        if count != 1:
            sys.exit("functional: no pin %s in %s" % (pin, kept[number].split()[1]))

    tied = 0
    for entry in args.tie:
        target, value = entry.split("=")
        pattern, pin = target.rsplit(".", 1)
        for number, statement in enumerate(kept):
            if fnmatch.fnmatchcase(statement.split()[0], pattern):
                kept[number], count = re.subn(r"(\.%s\()\s*[^()]*?\s*(\))" % re.escape(pin), r"\g<1>%s\g<2>" % value,
                                              statement)
                tied += count

    body = "\n".join(kept)
    result = text[:module.start()] + "module %s (%s);\n%s\nendmodule" % (args.top, ",\n    ".join(header), body) \
        + text[module.end():]
    with open(args.out, "w") as out:
        out.write(result)
    print("functional: %s without %s, %d pins tied, %d rejoined; dropped %s" % (
        args.top, " ".join(args.remove_port) or "no port", tied, len(args.rejoin),
        ", ".join("%d %s" % (count, cell) for cell, count in sorted(dropped.items())) or "no instance"))


if __name__ == "__main__":
    main()
