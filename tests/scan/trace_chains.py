#!/usr/bin/env python3
"""usage: trace_chains.py NETLIST HEADER MODEL...

Writes the length and polarity of each scan chain of NETLIST to HEADER for the shift testbench. The cell models
give the pin directions.
"""

import re
import sys
from collections import defaultdict

PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"INV")


def read_directions(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            body = module.group(2)
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", body):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                names.update(w for w in re.findall(r"\w+", words) if w not in ("logic", "wire", "reg"))
            outputs[module.group(1)] = names
    return outputs


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    text = open(path).read()
    top = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = top.group(3)
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+?)\s*;", body):
        aliases[net_name(left)] = net_name(right)
    width = re.search(r"\binput\s*\[(\d+):(\d+)\]\s*scan_in\s*;", body)
    chain_count = abs(int(width.group(1)) - int(width.group(2))) + 1 if width else 0
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;", re.S | re.M)
    for cell, name, pins in pattern.findall(body):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            if net.strip():
                connections[pin] = net_name(net)
        instances[net_name(name)] = (cell, connections)
    return instances, aliases, chain_count


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist, header = sys.argv[1:3]
    outputs = read_directions(sys.argv[3:])
    instances, aliases, chain_count = read_netlist(netlist)

    def canonical(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = defaultdict(list)
    drivers = {}
    for name, (cell, connections) in instances.items():
        if cell not in outputs:
            sys.exit(f"no model for cell {cell} of {name}")
        for pin, net in connections.items():
            net = canonical(net)
            if pin in outputs[cell]:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    scan_flops = {name for name, (cell, connections) in instances.items() if "SI" in connections}

    # SI pins behind a net, through buffers and inverters, with the inversions on the way
    def scan_loads(net, inversions=0, depth=0):
        found = []
        for name, pin in loads[net]:
            cell, connections = instances[name]
            if pin == "SI":
                found.append((name, inversions))
            elif PASS_CELLS.match(cell) and depth < 64:
                for output in outputs[cell]:
                    if output in connections:
                        found += scan_loads(canonical(connections[output]),
                                            inversions + bool(INVERTING.search(cell)), depth + 1)
        return found

    # driver behind buffers, inverters and the test_mode gate of scan_out, with the inversions on the way
    def source_of(net):
        inversions = 0
        for _ in range(64):
            if net == "test_mode":
                return net, inversions
            if net not in drivers:
                return None, inversions
            name, pin = drivers[net]
            cell, connections = instances[name]
            if PASS_CELLS.match(cell):
                inversions += bool(INVERTING.search(cell))
                net = canonical(connections["A"])
            elif cell.startswith("AND2"):
                inputs = [canonical(connections[p]) for p in ("A", "B")]
                others = [n for n in inputs if source_of(n)[0] != "test_mode"]
                if len(others) != 1:
                    return None, inversions
                net = others[0]
            else:
                return name, inversions
        return None, inversions

    failures = []
    membership = defaultdict(int)
    lengths = []
    polarities = []
    print(f"{'chain':>5} {'flops':>6} {'inverted':>8}  first / last")
    for chain in range(chain_count):
        net = canonical(f"scan_in[{chain}]")
        members = []
        inversions = 0
        seen = set()
        problem = None
        while True:
            found = scan_loads(net)
            if not found:
                break
            if len(found) > 1:
                problem = f"forks after {len(members)} flops into {[f[0] for f in found][:3]}"
                break
            name, path_inversions = found[0]
            if name in seen:
                problem = f"loops back to {name}"
                break
            seen.add(name)
            members.append(name)
            inversions += path_inversions + 1
            qn = instances[name][1].get("QN")
            if qn is None:
                break
            net = canonical(qn)
        last, out_inversions = source_of(canonical(f"scan_out[{chain}]"))
        if problem is None and (not members or last != members[-1]):
            problem = f"scan_out[{chain}] comes from {last}, not from the last flop {members[-1] if members else None}"
        inversions += out_inversions
        for name in members:
            membership[name] += 1
        lengths.append(len(members))
        polarities.append(inversions % 2)
        ends = f"{members[0]} / {members[-1]}" if members else "-"
        print(f"{chain:>5} {len(members):>6} {'yes' if inversions % 2 else 'no':>8}  {ends}")
        if problem:
            failures.append(f"chain {chain} {problem}")

    unchained = sorted(scan_flops - set(membership))
    shared = sorted(name for name, count in membership.items() if count > 1)
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, such as {unchained[:3]}")
    if shared:
        failures.append(f"{len(shared)} scan flops on more than one chain, such as {shared[:3]}")
    if chain_count == 0:
        failures.append("no scan_in bus")
    print(f"{chain_count} chains, {sum(lengths)} of {len(scan_flops)} scan flops chained")

    with open(header, "w") as out:
        out.write(f"// generated by tests/scan/trace_chains.py from {netlist}\n")
        out.write(f"localparam int CHAIN_COUNT = {chain_count};\n")
        out.write(f"localparam int CHAIN_LENGTH [{chain_count}] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit CHAIN_INVERTED [{chain_count}] = '{{{', '.join(map(str, polarities))}}};\n")

    for failure in failures:
        print(f"FAIL  {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
