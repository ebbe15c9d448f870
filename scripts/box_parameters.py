#!/usr/bin/env python3
import re
import sys


# box_parameters.py NETLIST BOX: removes the parameter values from the
# instances of the box's module in a synthesized netlist, in place. The
# layout's Verilog reader takes no parameters, and a value other than the
# box's own would stand for a block that was never laid out, so it fails.
def literal(text):
    text = text.replace("_", "")
    sized = re.fullmatch(r"(\d*)'s?([bodhBODH])([0-9a-fA-F]+)", text)
    if sized:
        return int(sized.group(3), {"b": 2, "o": 8, "d": 10, "h": 16}[sized.group(2).lower()])
    if re.fullmatch(r"\d+", text):
        return int(text)
    sys.exit("box_parameters: cannot read the value %s" % text)


def main():
    netlist, box = sys.argv[1:3]
    box_text = open(box).read()
    module = re.search(r"^module\s+(\w+)", box_text, re.M)
    if not module:
        sys.exit("box_parameters: no module in %s" % box)
    name = module.group(1)
    defaults = {key: int(value) for key, value in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)", box_text)}

    text = open(netlist).read()
    instance = re.compile(r"^(\s*%s)\s*#\((.*?)\)\s+(\S+)\s*\(" % re.escape(name), re.M | re.S)
    changed = 0
    for found in instance.finditer(text):
        for key, value in re.findall(r"\.(\w+)\(([^()]*)\)", found.group(2)):
            if key not in defaults:
                sys.exit("box_parameters: %s sets %s, which the box of %s does not declare" % (found.group(3), key, name))
            if literal(value.strip()) != defaults[key]:
                sys.exit("box_parameters: %s sets %s = %d, but the %s layout has %d" %
                         (found.group(3), key, literal(value.strip()), name, defaults[key]))
        changed += 1
    text = instance.sub(lambda found: "%s %s (" % (found.group(1), found.group(3)), text)
    if re.search(r"^\s*%s\s*#\(" % re.escape(name), text, re.M):
        sys.exit("box_parameters: an instance of %s keeps its parameters" % name)

    with open(netlist, "w") as handle:
        handle.write(text)
    print("box_parameters: %d instances of %s at the layout's parameters" % (changed, name))


if __name__ == "__main__":
    main()
