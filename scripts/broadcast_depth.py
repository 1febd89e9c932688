#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys

REPLICA_MASTER = "fakeram7_256x32"
REPLICA_OUTPUT = "rd_out"
LANE_PRODUCT = re.compile(r"u_correlator\.g_group\[(\d+)\]\.g_lane\[(\d+)\]\.u_lane\.product_(ii|qq|qi|iq)\b")
LIBRARY_FAMILIES = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s\w]")
CONSTANT = "<constant>"


class Cell:
    def __init__(self):
        self.directions = {}
        self.clocks = set()
        self.sequential = False


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, cells):
    depth = 0
    cell = None
    cell_depth = 0
    pin_names = []
    pin_depth = 0
    with open_text(path) as handle:
        for line in handle:
            text = line.strip()
            if cell is None:
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text)
                if match:
                    cell = cells.setdefault(match.group(1), Cell())
                    cell_depth = depth + 1
            else:
                match = re.match(r"(pin|bus|bundle)\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{", text)
                if match and depth == cell_depth:
                    pin_names = [name.strip() for name in match.group(2).split(",")]
                    pin_depth = depth + 1
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text) and depth == cell_depth:
                    cell.sequential = True
                elif text.startswith("clock_gating_integrated_cell") and depth == cell_depth:
                    cell.sequential = True
                elif pin_names and depth == pin_depth:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                    if match:
                        for name in pin_names:
                            cell.directions[name] = match.group(1)
                    elif re.match(r"clock\s*:\s*\"?true", text):
                        cell.clocks.update(pin_names)
                        cell.sequential = True
            depth += text.count("{") - text.count("}")
            if pin_names and depth < pin_depth:
                pin_names = []
            if cell is not None and depth < cell_depth:
                cell = None


def default_libraries(masters):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    flavours = set()
    for master in masters:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if match:
            flavours.add(FLAVOUR_NAMES.get(match.group(1), match.group(1)))
    paths = []
    for flavour in sorted(flavours):
        for family in LIBRARY_FAMILIES:
            paths += sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{family}_{flavour}_SS_nldm_2*.lib*")))
    for master in sorted(masters):
        if not re.search(r"_ASAP7_75t_", master):
            paths += glob.glob(os.path.join(platform, f"{master}.lib"))
    return paths


class Netlist:
    def __init__(self, path):
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.top = None
        self.parse()

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SyntaxError(f"netlist: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        while self.peek() is not None:
            if self.take() != "module":
                continue
            if self.top is not None:
                raise SyntaxError("netlist: more than one module, flatten the netlist first")
            self.top = self.name(self.take())
            self.skip_statement()
            self.module_body()

    def module_body(self):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"):
                self.declaration()
            elif token == "assign":
                self.assignment()
            elif token in ("parameter", "localparam", "defparam", "specify", "timeunit", "timeprecision"):
                self.skip_statement()
            elif token == ";":
                continue
            else:
                self.instance(self.name(token))

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = self.range()
        while True:
            net = self.name(self.take())
            if bounds is not None:
                self.widths[net] = bounds
            separator = self.take()
            if separator == ";":
                return
            if separator == "=":
                raise SyntaxError("netlist: net declaration with an assignment")

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            if re.fullmatch(r"\d+", self.peek() or "") and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                separator = self.take()
                if separator == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if re.match(r"\d", token) or token.startswith("'"):
            width = int(token.split("'")[0]) if "'" in token and token.split("'")[0] else 1
            return [CONSTANT] * width
        net = self.name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return [f"{net}[{index}]" for index in self.indices(high, low)]
            self.take("]")
            return [f"{net}[{high}]"]
        if net in self.widths:
            high, low = self.widths[net]
            return [f"{net}[{index}]" for index in self.indices(high, low)]
        return [net]

    @staticmethod
    def indices(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def assignment(self):
        while True:
            target = self.expression()
            self.take("=")
            source = self.expression()
            if len(target) != len(source):
                raise SyntaxError("netlist: assignment of unequal widths")
            self.assigns += zip(source, target)
            if self.take() == ";":
                return

    def instance(self, master):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            level = 1
            while level:
                token = self.take()
                level += {"(": 1, ")": -1}.get(token, 0)
        name = self.name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            if self.take() != ".":
                raise SyntaxError(f"netlist: {name} connects by order, which is not supported")
            pin = self.name(self.take())
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        self.instances.append((master, name, pins))


def short_name(instance):
    return re.sub(r"\[\d+\](\$[^\s.]*)?$", "", instance)


def main():
    parser = argparse.ArgumentParser(
        description="Register stages between the replica SRAM's read data and the multiplier of every lane, "
                    "in a flat gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--expect", type=int, default=4, help="register stages required on every path (4)")
    parser.add_argument("--liberty", action="append", help="Liberty file for pin directions (default: ASAP7 SS)")
    parser.add_argument("--max-depth", type=int, default=16, help="register stages followed at most (16)")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    masters = {master for master, _, _ in netlist.instances}
    cells = {}
    for path in args.liberty or default_libraries(masters):
        read_liberty(path, cells)
    missing = sorted(master for master in masters if master not in cells)
    if missing:
        print(f"FAIL: no Liberty view for {', '.join(missing[:8])}")
        return 1

    # connectivity
    loads = collections.defaultdict(list)
    outputs = []
    for index, (master, name, pins) in enumerate(netlist.instances):
        cell = cells[master]
        driven = []
        for pin, bits in pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                print(f"FAIL: {master} has no pin {pin} (instance {name})")
                return 1
            for bit in bits:
                if bit == CONSTANT:
                    continue
                if direction in ("input", "inout"):
                    loads[bit].append((index, pin))
                if direction in ("output", "inout"):
                    driven.append(bit)
        outputs.append(driven)
    aliases = collections.defaultdict(list)
    for source, target in netlist.assigns:
        if source != CONSTANT:
            aliases[source].append(target)

    # replica read data
    replicas = [index for index, (master, name, _) in enumerate(netlist.instances)
                if master == REPLICA_MASTER and "replica" in name]
    if len(replicas) != 1:
        print(f"FAIL: found {len(replicas)} instances of {REPLICA_MASTER} with replica in their path, expected 1")
        return 1
    replica = replicas[0]
    replica_name = netlist.instances[replica][1]
    starts = [bit for bit in netlist.instances[replica][2].get(REPLICA_OUTPUT, []) if bit != CONSTANT]
    if not starts:
        print(f"FAIL: {replica_name} has no {REPLICA_OUTPUT} connection")
        return 1

    # lane multiplier registers
    # The product registers are the first in a lane that combine tap and sample. Paths end there, because past
    # them the partials come back through the tracking loop into the sample chain.
    lane_of = {}
    lane_bits = collections.Counter()
    for index, (master, name, _) in enumerate(netlist.instances):
        match = LANE_PRODUCT.search(name)
        if match and cells[master].sequential:
            lane_of[index] = 4 * int(match.group(1)) + int(match.group(2))
            lane_bits[lane_of[index]] += 1
    if not lane_of:
        print("FAIL: no lane product registers found")
        return 1

    # every path from the read data, one register stage at a time
    seen = set((bit, 0) for bit in starts)
    frontier = list(seen)
    lane_depths = collections.defaultdict(collections.Counter)
    lane_reached = collections.defaultdict(set)
    stage_registers = collections.defaultdict(set)
    clock_loads = set()
    cut_off = 0
    while frontier:
        bit, depth = frontier.pop()
        for target in aliases.get(bit, ()):
            if (target, depth) not in seen:
                seen.add((target, depth))
                frontier.append((target, depth))
        for index, pin in loads.get(bit, ()):
            master, name, _ = netlist.instances[index]
            cell = cells[master]
            if index in lane_of:
                if pin not in cell.clocks:
                    lane_depths[lane_of[index]][depth] += 1
                    lane_reached[lane_of[index]].add(index)
                continue
            if cell.sequential and pin in cell.clocks:
                clock_loads.add(name)
                continue
            next_depth = depth + 1 if cell.sequential else depth
            if cell.sequential:
                stage_registers[next_depth].add(index)
            if next_depth > args.max_depth:
                cut_off += 1
                continue
            for driven in outputs[index]:
                if (driven, next_depth) not in seen:
                    seen.add((driven, next_depth))
                    frontier.append((driven, next_depth))

    # registers that lead on to a lane, for the stage list
    drivers = {}
    for index, driven in enumerate(outputs):
        for bit in driven:
            drivers[bit] = index
    for source, target in netlist.assigns:
        if source in drivers:
            drivers[target] = drivers[source]
    toward_lanes = set()
    pending = [bit for index in lane_of for bit in
               (b for pin, bits in netlist.instances[index][2].items()
                if pin not in cells[netlist.instances[index][0]].clocks for b in bits)]
    visited = set()
    while pending:
        bit = pending.pop()
        if bit in visited or bit not in drivers:
            continue
        visited.add(bit)
        index = drivers[bit]
        if index == replica:
            continue
        toward_lanes.add(index)
        master, _, pins = netlist.instances[index]
        for pin, bits in pins.items():
            if cells[master].directions.get(pin) == "input" and pin not in cells[master].clocks:
                pending += bits

    print(f"{args.netlist}: {replica_name}/{REPLICA_OUTPUT}, {len(starts)} bits")
    for depth in sorted(stage_registers):
        names = collections.Counter(short_name(netlist.instances[index][1])
                                    for index in stage_registers[depth] if index in toward_lanes)
        if names:
            groups = sorted(names)
            listed = ", ".join(groups[:3]) + (f" and {len(groups) - 3} more" if len(groups) > 3 else "")
            plural = "group" if len(groups) == 1 else "groups"
            print(f"stage {depth}: {sum(names.values())} register bits in {len(groups)} {plural} ({listed})")

    reached_registers = set().union(*stage_registers.values()) if stage_registers else set()
    lane_taps = collections.defaultdict(set)
    for endpoint, lane in lane_of.items():
        master, _, pins = netlist.instances[endpoint]
        pending = [bit for pin, bits in pins.items() if pin not in cells[master].clocks for bit in bits]
        visited = set()
        while pending:
            bit = pending.pop()
            if bit in visited or bit not in drivers:
                continue
            visited.add(bit)
            index = drivers[bit]
            master, name, pins = netlist.instances[index]
            if cells[master].sequential:
                if index in reached_registers:
                    lane_taps[lane].add(short_name(name))
                continue
            pending += [bit for pin, bits in pins.items() if cells[master].directions.get(pin) == "input"
                        for bit in bits]

    print(f"{'lane':>4} {'depth':>7} {'bits':>9}  tap register")
    failures = 0
    for lane in sorted(lane_bits):
        depths = sorted(lane_depths[lane])
        found = ",".join(str(depth) for depth in depths) or "none"
        reached = f"{len(lane_reached[lane])}/{lane_bits[lane]}"
        verdict = "" if depths == [args.expect] else "  FAIL"
        failures += bool(verdict)
        taps = ", ".join(sorted(lane_taps[lane])) or "none"
        print(f"{lane:4d} {found:>7} {reached:>9}  {taps}{verdict}")
    if cut_off:
        print(f"note: {cut_off} loads lie more than {args.max_depth} register stages from the read data "
              f"and were not followed")
    if clock_loads:
        print(f"note: the read data reaches the clock pins of {len(clock_loads)} cells")

    if failures:
        print(f"FAIL: {failures} of {len(lane_bits)} lanes are not exactly {args.expect} register stages "
              f"from the replica read data")
        return 1
    print(f"PASS: all {len(lane_bits)} lanes are exactly {args.expect} register stages from the replica read data")
    return 0


if __name__ == "__main__":
    sys.exit(main())
