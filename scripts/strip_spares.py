#!/usr/bin/env python3

import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


# a net keeps the spelling of its declaration, and an escaped name ends at a space
def spelled(net):
    net = net.strip()
    return net + " " if net.startswith("\\") else net


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_spares.py NETLIST OUT")
    text = open(sys.argv[1]).read()
    counts = {"flops": 0, "others": 0}

    # a spare flop becomes a wire along its chain, every other spare cell goes
    def strip(match):
        cell, name, pins = match.groups()
        if not name.lstrip("\\").startswith("spare_"):
            return match.group(0)
        if not cell.startswith("SDFH"):
            counts["others"] += 1
            return ""
        pins = dict(PIN.findall(pins))
        if "QN" not in pins or "SI" not in pins:
            sys.exit(f"strip_spares: spare flop {name} has no chain connection")
        counts["flops"] += 1
        return f"  assign {spelled(pins['QN'])} = {spelled(pins['SI'])};\n"

    stripped = CELL.sub(strip, text)
    open(sys.argv[2], "w").write(stripped)
    print(f"strip_spares: {counts['flops']} spare flops bridged, {counts['others']} other spare cells removed")


if __name__ == "__main__":
    main()
