#!/usr/bin/env python3
import re
import sys


# lef_box.py LEF MACRO OUT: a Verilog module with the macro's signal pins as
# its ports and no body
def main():
    lef, macro, out = sys.argv[1:4]
    text = open(lef).read()
    body = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not body:
        sys.exit("lef_box: no macro %s in %s" % (macro, lef))

    ports = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        use = re.search(r"USE (\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", pin).group(1).lower()
        bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
        kind, bits = ports.setdefault(base, (direction, []))
        if kind != direction:
            sys.exit("lef_box: bits of %s differ in direction" % base)
        if bit is not None:
            bits.append(bit)

    lines = []
    for base, (direction, bits) in ports.items():
        width = "[%d:%d] " % (max(bits), min(bits)) if bits else ""
        lines.append("  %s wire %s%s" % ({"input": "input ", "output": "output", "inout": "inout "}[direction], width, base))

    with open(out, "w") as handle:
        handle.write("module %s (\n%s\n);\nendmodule\n" % (macro, ",\n".join(lines)))


if __name__ == "__main__":
    main()
