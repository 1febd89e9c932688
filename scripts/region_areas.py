#!/usr/bin/env python3
"""Standard-cell area of each region of the floorplan, from a placed DEF.

usage: region_areas.py PLACED_DEF DENSITY [DENSITY ...]

Registers and named cells carry their unit in their name, and spare cells are counted apart. A cell that synthesis left unnamed joins the unit of
the nearest named cell through the netlist, in a breadth-first search from every named cell at once that skips
nets of more than 64 pins (clocks, resets, enables).
"""

import collections
import glob
import os
import re
import sys

FANOUT_LIMIT = 64

# regions of the floorplan by instance name prefix, first match wins
REGIONS = [
    ("lanes", ("u_front.u_correlator.",)),
    ("feed and derotators", ("u_front.u_lane_feed.",)),
    ("stall tree", ("u_front.u_stall_tree.",)),
    ("replica broadcast", ("u_front.u_replica_store.",)),
    ("capture unit and bank muxes", ("u_front.u_capture.", "u_front.u_capture_buffer.")),
    ("combiner", ("u_combiner.",)),
    ("tracking strip", ("u_tracker", "u_reg_file", "u_sequencer", "u_result_link", "u_cfg_port", "u_core_",
                        "u_cfg_")),
    ("spare cells", ("spare_",)),
]


def region_of(name):
    for region, prefixes in REGIONS:
        if name.startswith(prefixes):
            return region
    return None


def read_widths():
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    widths = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                widths[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return widths


def read_sizes():
    return {master: width * height for master, (width, height) in read_widths().items()}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.S | re.M):
        name = match.group(1).replace("\\", "")
        location = re.search(r"(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)", match.group(3))
        xy = (float(location.group(1)) / units, float(location.group(2)) / units) if location else None
        components[name] = (match.group(2), xy)
    nets = []
    section = re.search(r"^NETS\b.*?^END NETS", text, re.S | re.M).group(0)
    for match in re.finditer(r"^\s*-\s+\S+(.*?);", section, re.S | re.M):
        pins = [instance.replace("\\", "") for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(1))]
        nets.append([instance for instance in pins if instance != "PIN"])
    return components, nets


def owners(components, nets):
    neighbours = collections.defaultdict(set)
    for pins in nets:
        if len(pins) > FANOUT_LIMIT:
            continue
        for instance in pins:
            neighbours[instance].update(pins)
    owner = {}
    queue = collections.deque()
    for name, (master, _) in components.items():
        region = region_of(name)
        if region and not master.startswith("fakeram"):
            owner[name] = region
            # spare cells share only tie and chain nets, so they lend their region to no neighbour
            if region != "spare cells":
                queue.append(name)
    while queue:
        name = queue.popleft()
        for other in neighbours[name]:
            if other not in owner and other in components and not components[other][0].startswith("fakeram"):
                owner[other] = owner[name]
                queue.append(other)
    return owner


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    densities = [float(value) for value in sys.argv[2:]]
    sizes = read_sizes()
    components, nets = read_def(sys.argv[1])

    missing = sorted({master for master, _ in components.values() if master not in sizes})
    if missing:
        sys.exit(f"FAIL  no LEF size for {', '.join(missing[:5])}")
    owner = owners(components, nets)

    area = collections.Counter()
    count = collections.Counter()
    points = collections.defaultdict(list)
    skipped = collections.Counter()
    for name, (master, xy) in components.items():
        if master.startswith("fakeram"):
            continue
        if master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP"):
            skipped["taps and fill"] += sizes[master]
            continue
        region = owner.get(name, "other")
        area[region] += sizes[master]
        count[region] += 1
        if xy:
            points[region].append(xy)

    total = sum(area.values())
    header = "region".ljust(30) + "cells".rjust(8) + "area um2".rjust(11) + "share".rjust(8)
    header += "".join(f"at {density:.2f}".rjust(10) for density in densities) + "   centre x, y um"
    print(header)
    for region in [name for name, _ in REGIONS] + ["other"]:
        if count[region] == 0:
            continue
        xs = sorted(x for x, _ in points[region])
        ys = sorted(y for _, y in points[region])
        centre = f"{xs[len(xs) // 2]:.1f}, {ys[len(ys) // 2]:.1f}" if xs else "unplaced"
        line = region.ljust(30) + f"{count[region]:8d}{area[region]:11.1f}{100.0 * area[region] / total:7.1f}%"
        line += "".join(f"{area[region] / density:10.0f}" for density in densities) + "   " + centre
        print(line)
    print("total".ljust(30) + f"{sum(count.values()):8d}{total:11.1f}{100.0:7.1f}%"
          + "".join(f"{total / density:10.0f}" for density in densities))
    for kind, value in skipped.items():
        print(f"{kind}: {value:.1f} um2, not counted")


if __name__ == "__main__":
    main()
