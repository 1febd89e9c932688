#!/usr/bin/env python3
"""Power of each clock gate's branch: the gate, the tree cells below it and the registers and SRAMs it clocks,
from a flat netlist and the power check's instances.tsv. Registers on no gate are summed by unit."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)')
TREE_CELL = re.compile(r'(BUF|CKINV|INV|HB)')


def read_netlist(path):
    cells = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(open(path).read()):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        name = name.lstrip('\\').strip()
        pins = {pin: net.strip().lstrip('\\') for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    return cells, loads


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header[:2] != ['instance', 'cell'] or header[-1] != 'total_w':
            sys.exit('unexpected header in %s' % path)
        for line in table:
            fields = line.rstrip('\n').split('\t')
            power[fields[0].replace('\\', '')] = float(fields[-1]) * 1000.0
    return power


def branch(net, cells, loads, power):
    tree = 0.0
    sinks = []
    for name, pin in loads.get(net, []):
        cell, pins = cells[name]
        if pin in ('CLK', 'clk') and not cell.startswith('ICG'):
            sinks.append(name)
        elif pin == 'A' and TREE_CELL.match(cell):
            tree += power.get(name, 0.0)
            more_tree, more_sinks = branch(pins['Y'], cells, loads, power)
            tree += more_tree
            sinks += more_sinks
    return tree, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('instances')
    parser.add_argument('--top', type=int, default=30)
    args = parser.parse_args()
    cells, loads = read_netlist(args.netlist)
    power = read_power(args.instances)
    missing = [name for name in cells if name not in power]
    if missing:
        sys.exit('%d netlist cells have no power, such as %s' % (len(missing), missing[0]))

    rows = []
    for name, (cell, pins) in cells.items():
        if cell.startswith('ICG'):
            tree, sinks = branch(pins['GCLK'], cells, loads, power)
            sink_power = sum(power[sink] for sink in sinks)
            rows.append((power[name] + tree + sink_power, name, tree, len(sinks), sink_power))
    rows.sort(reverse=True)
    print('%8s %8s %6s %8s  gate' % ('mW', 'tree mW', 'sinks', 'sinks mW'))
    for total, name, tree, count, sink_power in rows[:args.top]:
        print('%8.3f %8.3f %6d %8.3f  %s' % (total, tree, count, sink_power, name))
    print('%8.3f mW in %d gate branches' % (sum(row[0] for row in rows), len(rows)))

    units = collections.defaultdict(lambda: [0, 0.0])
    tree = 0.0
    for name in cells:
        if re.match(r'clock_tap_[ns][ew]$', name):
            tap_tree, sinks = branch(cells[name][1]['Y'], cells, loads, power)
            tree += power[name] + tap_tree
            for sink in sinks:
                unit = '.'.join(sink.split('.')[:2])
                units[unit][0] += 1
                units[unit][1] += power[sink]
    print('%8.3f mW in the tap trees of ungated sinks' % tree)
    for unit, (count, unit_power) in sorted(units.items(), key=lambda item: -item[1][1])[:10]:
        print('%8.3f %6d  %s' % (unit_power, count, unit))


if __name__ == '__main__':
    main()
