#!/usr/bin/env python3
"""Sort the endpoints of a path report from scripts/path_causes.tcl by cause and path group."""

import argparse
import collections
import re
import sys

LINE = re.compile(
    r"^(?P<group>\S+) (?P<slack>-?[\d.]+) (?P<start>\S+) (?P<end>\S+) levels (?P<levels>\d+) "
    r"logic (?P<logic>\d+) fanout (?P<fanout>\d+) cells (?P<cells>-?[\d.]+) wires (?P<wires>-?[\d.]+)$")

# a stage budgeted at 13 LVT levels, a net that drives more than 16 loads, wires over a quarter of the delay;
# a path within all three is slow for its cells (flavour and drive)
DEPTH_LEVELS = 13
FANOUT_LOADS = 16
WIRE_SHARE = 0.25


def is_port(name):
    return "/" not in name


def cause(path):
    if is_port(path["start"]) or is_port(path["end"]):
        return "port budget"
    if "u_macro" in path["start"]:
        return "SRAM read"
    if path["levels"] > DEPTH_LEVELS:
        return "structural depth"
    if path["fanout"] > FANOUT_LOADS:
        return "fan-out"
    total = path["cells"] + path["wires"]
    if total > 0 and path["wires"] / total > WIRE_SHARE:
        return "wire"
    if path["levels"] == DEPTH_LEVELS:
        return "structural depth"
    return "cell speed"


def unit(name):
    name = name.split("/")[0]
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"\$_\w+$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="one line per endpoint, from scripts/path_causes.tcl")
    parser.add_argument("--examples", type=int, default=3, help="worst endpoints shown for each cause")
    args = parser.parse_args()

    paths = []
    with open(args.report) as report:
        for number, line in enumerate(report, 1):
            match = LINE.match(line.strip())
            if not match:
                sys.exit(f"{args.report}:{number}: unparsed line: {line.strip()}")
            path = match.groupdict()
            for key in ("slack", "cells", "wires"):
                path[key] = float(path[key])
            for key in ("levels", "logic", "fanout"):
                path[key] = int(path[key])
            path["cause"] = cause(path)
            paths.append(path)

    counts = collections.Counter((path["group"], path["cause"]) for path in paths)
    worst = {}
    for path in paths:
        key = (path["group"], path["cause"])
        worst[key] = min(worst.get(key, path["slack"]), path["slack"])
    print(f"{len(paths)} endpoints in {args.report}")
    print(f"{'group':<12} {'cause':<18} {'endpoints':>9} {'worst ps':>9}")
    for key in sorted(counts, key=lambda key: worst[key]):
        print(f"{key[0]:<12} {key[1]:<18} {counts[key]:>9} {worst[key]:>9.1f}")

    for key in sorted(counts, key=lambda key: worst[key]):
        print(f"\n{key[0]}, {key[1]}:")
        chosen = sorted((path for path in paths if (path["group"], path["cause"]) == key),
                        key=lambda path: path["slack"])
        units = collections.Counter((unit(path["start"]), unit(path["end"])) for path in chosen)
        for (start, end), count in units.most_common(4):
            print(f"  {count:>4} from {start} to {end}")
        for path in chosen[:args.examples]:
            print(f"  {path['slack']:7.1f} {path['start']} -> {path['end']}: {path['levels']} levels "
                  f"({path['logic']} logic), fan-out {path['fanout']}, cells {path['cells']:.1f} ps, "
                  f"wires {path['wires']:.1f} ps")


if __name__ == "__main__":
    main()
