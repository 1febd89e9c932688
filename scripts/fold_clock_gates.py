#!/usr/bin/env python3

import re
import sys

GATE = re.compile(r"^\s*(ICG\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
QUADRANT = re.compile(r"^(.*)_(ne|nw|se|sw)$")


def bare(name):
    return name[1:] if name.startswith("\\") else name


# a net keeps the spelling of its declaration, and an escaped name ends at a space
def spelled(net):
    return net + " " if net.startswith("\\") else net


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: fold_clock_gates.py NETLIST OUT")
    text = open(sys.argv[1]).read()

    gates = {}
    for match in GATE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        gates[bare(match.group(2))] = (match, pins)

    copies = {}
    for name, (match, pins) in gates.items():
        quadrant = QUADRANT.match(name)
        if quadrant and quadrant.group(1) in gates:
            copies[name] = quadrant.group(1)
    if not copies:
        sys.exit("fold_clock_gates: no clock-gate copies found in " + sys.argv[1])

    aliases = []
    spans = []
    for name, original in sorted(copies.items()):
        match, pins = gates[name]
        original_pins = gates[original][1]
        if "GCLK" not in pins or "GCLK" not in original_pins:
            sys.exit(f"fold_clock_gates: {name} or {original} has no GCLK connection")
        spans.append(match.span())
        aliases.append(f"  assign {spelled(pins['GCLK'])} = {spelled(original_pins['GCLK'])};\n")

    out = []
    position = 0
    for start, end in sorted(spans):
        out.append(text[position:start])
        position = end
    out.append(text[position:])
    folded = "".join(out)

    end = folded.rfind("endmodule")
    if end < 0:
        sys.exit("fold_clock_gates: no endmodule in " + sys.argv[1])
    folded = folded[:end] + "".join(aliases) + folded[end:]
    # an intermediate netlist for the equivalence check, never one for layout
    open(sys.argv[2], "w").write(folded)
    print(f"fold_clock_gates: {len(copies)} copies folded onto {len(set(copies.values()))} gates")


if __name__ == "__main__":
    main()
