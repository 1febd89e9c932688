#!/usr/bin/env python3
"""Compare the port arcs of the block's timing models with flat timing of its netlist at the same corner.

usage: check_lib_ports.py [--tolerance PS] [--all] MODEL_LIB FLAT_TABLE [MODEL_LIB FLAT_TABLE ...]

FLAT_TABLE is written by check_lib_ports.tcl. Each input's setup and hold, each output's latest and earliest
clock-to-output and each clock's earliest and latest tree latency are looked up in the model at the flat run's
transitions and loads. A gap over the tolerance (3 ps unless given), or an arc that one side has and the other
lacks, fails.
"""

import argparse
import bisect
import re
import sys

from check_views import DESIGN, liberty_groups

CHECKS = {"setup": "setup_rising", "hold": "hold_rising"}


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def read_model(path):
    """{pin: {"capacitance": fF, "arcs": [(related pin, timing type, early, {table: (axes, values)})]}}"""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"\\\n", "", text)
    root = liberty_groups(text)
    library = root[3][0]
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            templates[group[1]] = group[2]
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == DESIGN]
    if not cells:
        sys.exit(f"check_lib_ports: {path} has no cell {DESIGN}")

    pins = {}
    for group in cells[0][3]:
        members = [group] if group[0] == "pin" else [member for member in group[3] if member[0] == "pin"]
        for pin in members:
            arcs = []
            for timing in pin[3]:
                if timing[0] != "timing":
                    continue
                tables = {}
                for table in timing[3]:
                    template = templates.get(table[1], {})
                    axes = []
                    for number in (1, 2):
                        variable = template.get(f"variable_{number}")
                        index = table[2].get(f"index_{number}", template.get(f"index_{number}"))
                        if variable and index:
                            axes.append((variable, numbers(index)))
                    values = [numbers(row) for row in re.findall(r'"([^"]*)"', table[2].get("values", ""))]
                    tables[table[0]] = (axes, values)
                attributes = timing[2]
                arcs.append((attributes.get("related_pin"), attributes.get("timing_type"),
                             "sdf_cond" in attributes, tables))
            pins[pin[1]] = {"capacitance": float(pin[2].get("capacitance", 0.0)), "arcs": arcs}
    return pins


def interpolate(axis, value):
    """Index and weight of value on axis, linear beyond the ends."""
    if len(axis) == 1:
        return 0, 0.0
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, (value - axis[at]) / (axis[at + 1] - axis[at])


def look_up(table, point):
    axes, values = table
    if not axes:
        return values[0][0]
    if len(axes) == 1:
        at, weight = interpolate(axes[0][1], point[axes[0][0]])
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return row[at] + weight * (row[at + 1] - row[at])
    row_at, row_weight = interpolate(axes[0][1], point[axes[0][0]])
    column_at, column_weight = interpolate(axes[1][1], point[axes[1][0]])

    def along(row):
        return values[row][column_at] + column_weight * (values[row][column_at + 1] - values[row][column_at])

    return along(row_at) + row_weight * (along(row_at + 1) - along(row_at))


def read_flat(path):
    clocks, loads, figures = {}, {}, {}
    corner = None
    complete = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["#", "corner"]:
            corner = words[-1]
        elif words[:2] == ["#", "end"]:
            complete = True
        elif words[0] == "clock":
            clocks[words[1]] = words[2]
        elif words[0] == "load":
            loads[words[1]] = float(words[2])
        else:
            kind, port, edge, slew, value = words[:5]
            figures[(port, kind, edge, float(slew))] = float(value)
    if not complete:
        sys.exit(f"check_lib_ports: {path} ends early")
    return corner, clocks, loads, figures


def compare(model_path, flat_path, tolerance):
    corner, clocks, loads, flat = read_flat(flat_path)
    model = read_model(model_path)
    rows = []
    problems = []

    for port in sorted(set(clocks) - set(model)):
        problems.append(f"{port}: timed flat against {clocks[port]}, missing from the model")

    compared = set()
    for (port, kind, edge, slew), value in sorted(flat.items()):
        clock = clocks.get(port, port)
        if port not in model:
            continue
        pin = model[port]
        if kind in CHECKS:
            arcs = [arc for arc in pin["arcs"] if arc[0] == clock and arc[1] == CHECKS[kind]]
            table_name = f"{edge}_constraint"
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": slew}
            label = f"{slew:g} ps"
        elif kind.startswith("tree_"):
            early = kind == "tree_min"
            arcs = [arc for arc in pin["arcs"] if arc[1] == ("min" if early else "max") + "_clock_tree_path"]
            table_name = f"cell_{edge}"
            point = {"input_net_transition": 0.0}
            kind = "clock tree " + ("min" if early else "max")
            label = "0 ps"
        else:
            # output_max_plain and output_min_plain; the derated arrivals are for the record only
            if not kind.endswith("_plain"):
                continue
            early = kind.startswith("output_min")
            arcs = [arc for arc in pin["arcs"] if arc[0] == clock and arc[1] == "rising_edge" and arc[2] == early]
            table_name = f"cell_{edge}"
            load = loads.get(port, 0.0)
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": pin["capacitance"] + load}
            kind = "clock-to-output " + ("min" if early else "max")
            label = f"{load:g} fF"
        tables = [arc[3][table_name] for arc in arcs if table_name in arc[3]]
        if not tables:
            problems.append(f"{port}: {kind} {edge} from {clock} is timed flat ({value:.1f} ps), no arc in the model")
            continue
        for arc in arcs:
            compared.add((port, arc[1], arc[2]))
        modelled = look_up(tables[0], point)
        rows.append((port, kind, edge, label, modelled, value, modelled - value))

    for port, pin in sorted(model.items()):
        for related, timing_type, early, _ in pin["arcs"]:
            if timing_type in ("min_pulse_width", "minimum_period"):
                continue
            if (port, timing_type, early) in compared:
                continue
            if port not in clocks:
                rows.append((port, f"{timing_type} from {related}", "", "not compared: no port delay", None, None,
                             None))
                continue
            problem = f"{port}: model arc {timing_type} from {related} has no flat path"
            if problem not in problems:
                problems.append(problem)
    return corner, rows, problems


def bus(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def print_table(corner, model_path, rows, tolerance, every):
    print(f"{model_path} against flat timing at {corner} (ps, tolerance {tolerance:g})")
    print(f"{'port':<16} {'check':<20} {'edge':<5} {'at':>7} {'model':>8} {'flat':>8} {'gap':>6}")
    worst = {}
    for row in rows:
        key = row[:3] if every else (bus(row[0]), row[1], row[2])
        gap = abs(row[6]) if row[6] is not None else -1.0
        if key not in worst or gap > worst[key][0]:
            worst[key] = (gap, row)
    for key in sorted(worst, key=lambda key: (key[0], key[1], key[2])):
        port, kind, edge, label, modelled, value, gap = worst[key][1]
        name = key[0]
        if modelled is None:
            print(f"{name:<16} {kind:<30} {label}")
            continue
        mark = "" if abs(gap) <= tolerance else "  FAIL"
        print(f"{name:<16} {kind:<20} {edge:<5} {label:>7} {modelled:8.1f} {value:8.1f} {gap:6.1f}{mark}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[2])
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--all", action="store_true", help="one row a port rather than a bus")
    parser.add_argument("pairs", nargs="+")
    arguments = parser.parse_args()
    if len(arguments.pairs) % 2:
        parser.error("give a model and a flat table for each corner")

    failures = 0
    for model_path, flat_path in zip(arguments.pairs[0::2], arguments.pairs[1::2]):
        corner, rows, problems = compare(model_path, flat_path, arguments.tolerance)
        print_table(corner, model_path, rows, arguments.tolerance, arguments.all)
        over = [row for row in rows if row[6] is not None and abs(row[6]) > arguments.tolerance]
        compared = [row for row in rows if row[6] is not None]
        for problem in problems:
            print(f"FAIL  {problem}")
        worst = max((abs(row[6]) for row in compared), default=0.0)
        ok = not over and not problems and compared
        print(f"{'PASS' if ok else 'FAIL'}  {corner}: {len(compared)} arcs compared, {len(over)} over "
              f"{arguments.tolerance:g} ps, largest gap {worst:.2f} ps, {len(problems)} missing\n")
        failures += not ok
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
