#!/usr/bin/env python3
import re
import sys


# lef_box.py LEF MACRO OUT [NAME=PORT/BITS ...]: a Verilog module with the
# macro's signal pins as its ports and no body. Each NAME=PORT/BITS declares a
# parameter whose value is the width of PORT over BITS, so that the box takes
# the parameter that its RTL instances pass, at the value the layout was
# built for.
def main():
    lef, macro, out = sys.argv[1:4]
    derived = sys.argv[4:]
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

    parameters = []
    for item in derived:
        found = re.fullmatch(r"(\w+)=(\w+)/(\d+)", item)
        if not found:
            sys.exit("lef_box: cannot read the parameter %s" % item)
        name, port, step = found.group(1), found.group(2), int(found.group(3))
        if port not in ports or not ports[port][1]:
            sys.exit("lef_box: %s has no bus %s for the parameter %s" % (macro, port, name))
        bits = ports[port][1]
        width = max(bits) - min(bits) + 1
        if width % step:
            sys.exit("lef_box: %s is %d bits wide, no multiple of %d" % (port, width, step))
        parameters.append("  parameter int %s = %d" % (name, width // step))

    header = "module %s #(\n%s\n) (\n" % (macro, ",\n".join(parameters)) if parameters else "module %s (\n" % macro
    with open(out, "w") as handle:
        handle.write("%s%s\n);\nendmodule\n" % (header, ",\n".join(lines)))


if __name__ == "__main__":
    main()
