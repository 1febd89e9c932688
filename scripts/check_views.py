#!/usr/bin/env python3
"""Check the hand-off views against each other and against the final layout.

usage: check_views.py VIEWS_DIR FINAL_DEF COMMITTED_PINS

The ports and their directions are taken from the final netlist in VIEWS_DIR.
"""

import os
import re
import sys

from pin_order import read_pins

DESIGN = "ivanhoe_tre"
CLOCK = "clk_core"
VALID_OUTPUT = "res_valid"
SUPPLIES = ("VDD", "VSS")
FREE_LAYERS = ("M8", "M9")
VIEW_FILES = [DESIGN + suffix for suffix in (".gds", ".lef", "_ss.lib", "_ff.lib", ".v", ".spef", ".sdc", ".pins")]

failures = 0
passes = 0


def result(ok, message):
    global failures, passes
    if ok:
        passes += 1
    else:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'}  {message}")


def finish():
    print(f"{passes} passed, {failures} failed")
    sys.exit(1 if failures else 0)


def netlist_ports(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+" + DESIGN + r"\b.*?\bendmodule\b", text, re.S).group(0)
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module, re.M):
        direction, high, low, names = declaration.groups()
        for name in (name.strip() for name in names.split(",")):
            if high is None:
                ports[name] = direction
                continue
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
    return ports


def lef_macro(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+" + DESIGN + r"\b(.*?)^END\s+" + DESIGN + r"\b", text, re.S | re.M)
    if not macro:
        return None, {}, set()
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
        layers = re.findall(r"\bLAYER\s+(\w+)", pin.group(2))
        pins[pin.group(1)] = (direction.group(1).lower() if direction else None, layers)
    layers = set(re.findall(r"\bLAYER\s+(\w+)", macro.group(1)))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, layers


def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*"?([^";]*)"?\s*;|\}', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(3) == "{":
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(3) == ";":
            stack[-1][2][token.group(1)] = token.group(2)
        elif token.group(4):
            stack[-1][2][token.group(4)] = token.group(5).strip()
        else:
            stack.pop()
    return root


def liberty_view(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"\\\n", "", text)
    root = liberty_groups(text)
    cells = [cell for library in root[3] for cell in library[3] if cell[0] == "cell" and cell[1] == DESIGN]
    if not cells:
        return {}, []
    pins = {}
    output_times = []
    for group in cells[0][3]:
        members = [group] if group[0] == "pin" else [member for member in group[3] if member[0] == "pin"]
        inherited = group[2].get("direction") if group[0] == "bus" else None
        for pin in members:
            pins[pin[1]] = pin[2].get("direction", inherited)
            if pin[1] != VALID_OUTPUT:
                continue
            for timing in pin[3]:
                if timing[0] != "timing" or timing[2].get("related_pin") != CLOCK:
                    continue
                if timing[2].get("timing_type") != "rising_edge":
                    continue
                for table in timing[3]:
                    if table[0] in ("cell_rise", "cell_fall"):
                        values = re.findall(r"-?[\d.]+(?:e-?\d+)?", table[2].get("values", ""))
                        output_times.extend(float(value) for value in values)
    return pins, output_times


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    views, final_def, committed_pins = sys.argv[1:]
    missing = [name for name in VIEW_FILES if not os.path.isfile(f"{views}/{name}")]
    result(not missing, f"{len(VIEW_FILES) - len(missing)} of {len(VIEW_FILES)} views present"
                        f"{', missing ' + ' '.join(missing) if missing else ''}")
    if missing:
        finish()

    # ports of the netlist against the final layout
    ports = netlist_ports(f"{views}/{DESIGN}.v")
    units, die_area, layout_pins = read_pins(final_def)
    layout_names = {name for name, _, _ in layout_pins}
    result(set(ports) == layout_names,
           f"netlist has the {len(layout_names)} signal pins of the final layout as ports ({len(ports)})")

    # abstract
    die = ((die_area[2] - die_area[0]) / units, (die_area[3] - die_area[1]) / units)
    size, lef_pins, lef_layers = lef_macro(f"{views}/{DESIGN}.lef")
    top_layers = lef_layers & set(FREE_LAYERS)
    result(size is not None and all(abs(a - b) < 0.5 / units for a, b in zip(size, die)),
           f"LEF size {size} equals the die {die}")
    missing = sorted(port for port in ports if port not in lef_pins)
    wrong = sorted(port for port in ports if port in lef_pins and lef_pins[port][0] != ports[port])
    result(not missing and not wrong,
           f"LEF has a pin of the right direction for each of {len(ports)} ports"
           f"{', missing ' + ' '.join(missing[:8]) if missing else ''}{', wrong ' + ' '.join(wrong[:8]) if wrong else ''}")
    supplies_on_m7 = [name for name in SUPPLIES if name in lef_pins and set(lef_pins[name][1]) == {"M7"}]
    result(len(supplies_on_m7) == len(SUPPLIES), f"LEF supply pins on M7 alone: {' '.join(supplies_on_m7) or 'none'}")
    result(not top_layers, f"LEF has no shape on {' or '.join(FREE_LAYERS)}"
                           f"{', found ' + ' '.join(sorted(top_layers)) if top_layers else ''}")

    # timing models
    output_times = {}
    for corner in ("ss", "ff"):
        lib_pins, output_times[corner] = liberty_view(f"{views}/{DESIGN}_{corner}.lib")
        missing = sorted(port for port in ports if port not in lib_pins)
        wrong = sorted(port for port in ports if port in lib_pins and lib_pins[port] != ports[port])
        result(not missing and not wrong,
               f"{DESIGN}_{corner}.lib has each of {len(ports)} ports with its direction"
               f"{', missing ' + ' '.join(missing[:8]) if missing else ''}"
               f"{', wrong ' + ' '.join(wrong[:8]) if wrong else ''}")
    slow, fast = output_times["ss"], output_times["ff"]
    if slow and fast:
        result(min(slow) > min(fast) and max(slow) > max(fast),
               f"{CLOCK} to {VALID_OUTPUT} slower at SS ({min(slow):.1f} to {max(slow):.1f} ps) "
               f"than at FF ({min(fast):.1f} to {max(fast):.1f} ps)")
    else:
        result(False, f"{CLOCK} to {VALID_OUTPUT}: no arc in the {'SS' if not slow else 'FF'} model")

    # pin order
    built = open(f"{views}/{DESIGN}.pins").read()
    committed = open(committed_pins).read()
    differing = [number for number, (a, b) in
                 enumerate(zip(built.splitlines(), committed.splitlines()), start=1) if a != b]
    if built == committed:
        result(True, f"pin order equals {committed_pins}")
    elif differing:
        result(False, f"pin order differs from {committed_pins} first at line {differing[0]}")
    else:
        result(False, f"pin order and {committed_pins} differ in length")
    finish()


if __name__ == "__main__":
    main()
