#!/usr/bin/env python3
"""Check the hand-off views against each other and against the final layout.

usage: check_views.py [--layer-map LYT] [--tech-lef LEF] VIEWS_DIR FINAL_DEF COMMITTED_PINS
       check_views.py --spoil KIND VIEWS_DIR OUTPUT_DIR

The ports and their directions are taken from the final netlist in VIEWS_DIR. GDS layers are named by the layer
map of the platform's KLayout technology. With --spoil, a copy of the views with one fault of KIND (moved_pin,
gds_m8, lef_m8) is written to OUTPUT_DIR, the other views linked, for the check to be seen failing on it.
"""

import argparse
import os
import re
import sys

from pin_order import edge_of

DESIGN = "ivanhoe_tre"
CLOCK = "clk_core"
VALID_OUTPUT = "res_valid"
SUPPLIES = ("VDD", "VSS")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
FREE_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")
VIEW_FILES = [DESIGN + suffix for suffix in (".gds", ".lef", "_ss.lib", "_ff.lib", ".v", ".spef", "_ss.sdc", "_ff.sdc",
                                              ".pins")]
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SPOILS = ("moved_pin", "gds_m8", "lef_m8")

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


def listed(names, limit=6):
    names = sorted(names)
    return " ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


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


def rectangles(body):
    """(layer, (x1, y1, x2, y2)) of each RECT in a LEF PORT or OBS body, in um."""
    shapes = []
    layer = None
    for statement in re.finditer(r"\b(LAYER|RECT|POLYGON)\b([^;]*);", body):
        keyword, words = statement.groups()
        if keyword == "LAYER":
            layer = words.split()[0]
        elif keyword == "POLYGON":
            sys.exit(f"check_views: a polygon on {layer} in the LEF, which this check does not read")
        else:
            values = [float(value) for value in words.split()[-4:]]
            shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3]))))
    return shapes


def lef_macro(path):
    """SIZE, {pin: (direction, [(layer, rect)])} and the OBS shapes of the block's MACRO."""
    text = open(path).read()
    macro = re.search(r"^MACRO\s+" + DESIGN + r"\b(.*?)^END\s+" + DESIGN + r"\b", text, re.S | re.M)
    if not macro:
        return None, {}, []
    body = macro.group(1)
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
        ports = "".join(re.findall(r"\bPORT\b(.*?)\bEND\b", pin.group(2), re.S))
        pins[pin.group(1)] = (direction.group(1).lower() if direction else None, rectangles(ports))
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructions = rectangles(obstruction.group(1)) if obstruction else []
    origin = re.search(r"\bORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        sys.exit("check_views: the LEF macro has an ORIGIN other than 0 0, which this check does not read")
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions


DEF_TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def def_layout(path):
    """Units, die, {pin: [(layer, rect)]} with every port's shapes, and the layers that the wiring uses."""
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    pins = {}
    section = re.search(r"^PINS\b.*?^END PINS", text, re.S | re.M).group(0)
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.S | re.M):
        name, body = entry.groups()
        shapes = []
        for port in re.split(r"\+\s*PORT\b", body):
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            boxes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if boxes and not place:
                sys.exit(f"check_views: DEF pin {name} has a shape without a placement")
            for layer, *corners in boxes:
                turn = DEF_TURNS[place.group(3)]
                points = [turn(int(corners[0]), int(corners[1])), turn(int(corners[2]), int(corners[3]))]
                xs = [(int(place.group(1)) + x) / units for x, _ in points]
                ys = [(int(place.group(2)) + y) / units for _, y in points]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins[name] = shapes

    # layers of the wiring: the wires' own and those of the vias that it places
    vias = {}
    via_section = re.search(r"^VIAS\b.*?^END VIAS", text, re.S | re.M)
    for via in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", via_section.group(0) if via_section else "", re.S | re.M):
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", via.group(2))
        vias[via.group(1)] = set(layers.groups()) if layers else set(re.findall(r"\+\s*RECT\s+(\S+)", via.group(2)))
    layers, via_names = set(), set()
    for name in ("SPECIALNETS", "NETS"):
        wiring = re.search(r"^" + name + r"\b.*?^END " + name, text, re.S | re.M)
        if not wiring:
            continue
        statements = r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)([^;]*?)(?=\b(?:ROUTED|NEW|FIXED|COVER)\b|;)"
        for statement in re.finditer(statements, wiring.group(0)):
            layers.add(statement.group(1))
            found = re.findall(r"\)\s*(?:MASK\s+\d+\s+)?([A-Za-z_]\w*)", statement.group(2))
            via_names.update(name for name in found if name not in ("RECT", "VIRTUAL", "MASK"))
    return units, die, pins, layers, vias, via_names


def tech_vias(path):
    text = open(path).read()
    return {via.group(1): set(re.findall(r"\bLAYER\s+(\w+)", via.group(2)))
            for via in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)}


def layer_map(path):
    """{(layer, datatype): name} from the layer_map of a KLayout technology."""
    text = open(path).read()
    names = {}
    for entry in re.finditer(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(entry.group(2)), int(entry.group(3)))] = entry.group(1)
    if not names:
        sys.exit(f"check_views: no layer map in {path}")
    return names


def gds_view(path, names):
    """Top cell name and box, {layer name: box of every shape below the top}, pin shapes and labels of the top."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        return None, None, {}, {}, []
    top = tops[0]
    boxes, pins, labels = {}, {}, []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        box = top.dbbox_per_layer(index)
        if not box.empty():
            boxes[name] = box
        if name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                if shape.is_box() or shape.is_polygon():
                    box = shape.dbbox()
                    pins.setdefault(name[:-4], []).append((box.left, box.bottom, box.right, box.top))
        if name.endswith(".LABEL"):
            for shape in top.shapes(index).each():
                if shape.is_text():
                    text = shape.dtext
                    labels.append((text.string, name[:-6], text.x, text.y))
    return top.name, top.dbbox(), boxes, pins, labels


def same_box(a, b, grain):
    return all(abs(p - q) < grain for p, q in zip(a, b))


def inside(box, rect, grain):
    return (box[0] >= rect[0] - grain and box[1] >= rect[1] - grain and
            box[2] <= rect[2] + grain and box[3] <= rect[3] + grain)


def committed_rows(path):
    rows = {}
    for line in open(path):
        words = line.split()
        if len(words) == 5 and not line.startswith("#"):
            rows[words[1]] = (words[0], float(words[2]), float(words[3]), words[4])
    return rows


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


def check_pins(label, reference, other, grain):
    """Each pin of reference with the same shapes, layer by layer, in other."""
    missing = [name for name in reference if name not in other]
    differing = [name for name in reference if name in other and
                 sorted(reference[name]) != sorted(other[name]) and
                 not (len(reference[name]) == len(other[name]) and
                      all(a[0] == b[0] and same_box(a[1], b[1], grain)
                          for a, b in zip(sorted(reference[name]), sorted(other[name]))))]
    extra = [name for name in other if name not in reference]
    result(not missing and not differing and not extra,
           f"{label} for each of {len(reference)} pins"
           f"{', missing ' + listed(missing) if missing else ''}"
           f"{', other shapes ' + listed(differing) if differing else ''}"
           f"{', not in the layout ' + listed(extra) if extra else ''}")


def check(arguments):
    views = arguments.views
    missing = [name for name in VIEW_FILES if not os.path.isfile(f"{views}/{name}")]
    result(not missing, f"{len(VIEW_FILES) - len(missing)} of {len(VIEW_FILES)} views present"
                        f"{', missing ' + ' '.join(missing) if missing else ''}")
    if missing:
        finish()

    # ports of the netlist against the final layout
    ports = netlist_ports(f"{views}/{DESIGN}.v")
    units, die, def_pins, def_layers, def_vias, placed_vias = def_layout(arguments.final_def)
    grain = 0.5 / units
    signal_pins = {name: shapes for name, shapes in def_pins.items() if name not in SUPPLIES}
    result(set(ports) == set(signal_pins),
           f"netlist has the {len(signal_pins)} signal pins of the final layout as ports ({len(ports)})")

    # abstract: outline, pins and obstructions against the final layout
    width, height = die[2] - die[0], die[3] - die[1]
    size, lef_pins, obstructions = lef_macro(f"{views}/{DESIGN}.lef")
    result(size is not None and die[:2] == [0.0, 0.0] and same_box(size, (width, height), grain),
           f"LEF size {size} equals the die {width:.3f} x {height:.3f} at the origin")
    missing = sorted(port for port in ports if port not in lef_pins)
    wrong = sorted(port for port in ports if port in lef_pins and lef_pins[port][0] != ports[port])
    result(not missing and not wrong,
           f"LEF has a pin of the right direction for each of {len(ports)} ports"
           f"{', missing ' + listed(missing) if missing else ''}{', wrong ' + listed(wrong) if wrong else ''}")
    check_pins("LEF pin shapes equal the final DEF's, layer by layer,", def_pins,
               {name: shapes for name, (_, shapes) in lef_pins.items()}, grain)

    supplies_on_m7 = [name for name in SUPPLIES if name in lef_pins and lef_pins[name][1] and
                      {layer for layer, _ in lef_pins[name][1]} == {"M7"}]
    result(len(supplies_on_m7) == len(SUPPLIES), f"LEF supply pins on M7 alone: {' '.join(supplies_on_m7) or 'none'}")
    high = sorted(name for name, (_, shapes) in lef_pins.items() if name not in SUPPLIES
                  for layer, _ in shapes if layer not in SIGNAL_LAYERS)
    result(not high, f"LEF signal pins on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} only"
                     f"{', not so ' + listed(set(high)) if high else ''}")

    # sides and positions against the committed pin order
    rows = committed_rows(arguments.committed_pins)
    misplaced = []
    die_units = [round(value * units) for value in die]
    for name, (_, shapes) in lef_pins.items():
        if name in SUPPLIES or not shapes:
            continue
        layer, box = shapes[0]
        edges = edge_of([round(value * units) for value in box], die_units)
        place = (edges[0] if len(edges) == 1 else "+".join(edges),
                 round((box[0] + box[2]) / 2, 3), round((box[1] + box[3]) / 2, 3), layer)
        expected = rows.get(name)
        if expected is None or place[0] != expected[0] or place[3] != expected[3] or \
                not same_box(place[1:3], expected[1:3], 0.0015):
            misplaced.append(name)
    result(not misplaced and set(rows) == set(ports),
           f"LEF signal pins on the edge, at the place and on the layer of {arguments.committed_pins}"
           f"{', not so ' + listed(misplaced) if misplaced else ''}"
           f"{'' if set(rows) == set(ports) else ', which lists other ports than the netlist'}")

    obstruction_layers = {layer for layer, _ in obstructions}
    outside = [layer for layer, box in obstructions if not inside(box, (0.0, 0.0, width, height), grain)]
    result(not outside, f"LEF obstructions lie within the die"
                        f"{', not so on ' + listed(set(outside)) if outside else ''}")
    unblocked = sorted(layer for layer in def_layers if layer not in obstruction_layers)
    result(not unblocked, f"LEF obstructs every layer that the final DEF routes on ({' '.join(sorted(def_layers))})"
                          f"{', not ' + ' '.join(unblocked) if unblocked else ''}")
    lef_layers = obstruction_layers | {layer for _, shapes in lef_pins.values() for layer, _ in shapes}
    lef_free = sorted(lef_layers & set(FREE_LAYERS))
    result(not lef_free, f"LEF has no pin or obstruction on {' '.join(FREE_LAYERS)}"
                         f"{', found ' + ' '.join(lef_free) if lef_free else ''}")

    # the final DEF above M7
    vias = tech_vias(arguments.tech_lef)
    vias.update(def_vias)
    unknown = sorted(via for via in placed_vias if via not in vias)
    def_free = sorted((def_layers | {layer for via in placed_vias for layer in vias.get(via, ())} |
                       {layer for shapes in def_pins.values() for layer, _ in shapes}) & set(FREE_LAYERS))
    result(not def_free and not unknown, f"final DEF has no wire, via or pin on {' '.join(FREE_LAYERS)}"
                                         f"{', found ' + ' '.join(def_free) if def_free else ''}"
                                         f"{', unknown vias ' + listed(unknown) if unknown else ''}")

    # layout against the abstract
    names = layer_map(arguments.layer_map)
    top, box, boxes, gds_pins, labels = gds_view(f"{views}/{DESIGN}.gds", names)
    result(top == DESIGN and box is not None and same_box((box.left, box.bottom, box.right, box.top),
                                                          (0.0, 0.0, width, height), grain),
           f"GDS has one top cell {DESIGN} ({top}) whose extent is the die")
    free_numbers = {number for (number, _), name in names.items() if name.split(".")[0] in FREE_LAYERS}
    gds_free = sorted(name for name in boxes if name.split(".")[0] in FREE_LAYERS or
                      (re.match(r"\d+/", name) and int(name.split("/")[0]) in free_numbers))
    result(not gds_free, f"GDS has no shape on {' '.join(FREE_LAYERS)}"
                         f"{', found ' + ' '.join(gds_free) if gds_free else ''}")

    lef_shapes = {}
    for name, (_, shapes) in lef_pins.items():
        for layer, rect in shapes:
            lef_shapes.setdefault(layer, []).append((rect, name))
    unmatched = []
    for layer in sorted(set(gds_pins) | set(lef_shapes)):
        wanted = sorted(rect for rect, _ in lef_shapes.get(layer, []))
        found = sorted(gds_pins.get(layer, []))
        if len(wanted) != len(found) or not all(same_box(a, b, grain) for a, b in zip(wanted, found)):
            unmatched.append(layer)
    result(not unmatched, f"GDS pin shapes equal the LEF pin shapes on every layer"
                          f"{', not on ' + ' '.join(unmatched) if unmatched else ''}")
    stray = [text for text, layer, x, y in labels
             if not any(name == text and inside((x, y, x, y), rect, grain) for rect, name in lef_shapes.get(layer, []))]
    unlabelled = sorted(set(lef_pins) - {text for text, _, _, _ in labels})
    result(not stray and not unlabelled,
           f"GDS labels name the LEF pin that they stand on ({len(labels)} labels)"
           f"{', not so ' + listed(stray) if stray else ''}"
           f"{', no label for ' + listed(unlabelled) if unlabelled else ''}")
    exposed = []
    for layer in SIGNAL_LAYERS:
        if layer not in boxes:
            continue
        cover = [rect for obstruction_layer, rect in obstructions if obstruction_layer == layer]
        cover += [rect for rect, _ in lef_shapes.get(layer, [])]
        shape_box = boxes[layer]
        if not any(inside((shape_box.left, shape_box.bottom, shape_box.right, shape_box.top), rect, grain)
                   for rect in cover):
            exposed.append(layer)
    result(not exposed, f"LEF obstructions and pins cover the GDS shapes on each of {' '.join(SIGNAL_LAYERS)}"
                        f"{', not on ' + ' '.join(exposed) if exposed else ''}")

    # timing models
    output_times = {}
    for corner in ("ss", "ff"):
        lib_pins, output_times[corner] = liberty_view(f"{views}/{DESIGN}_{corner}.lib")
        missing = sorted(port for port in ports if port not in lib_pins)
        wrong = sorted(port for port in ports if port in lib_pins and lib_pins[port] != ports[port])
        result(not missing and not wrong,
               f"{DESIGN}_{corner}.lib has each of {len(ports)} ports with its direction"
               f"{', missing ' + listed(missing) if missing else ''}"
               f"{', wrong ' + listed(wrong) if wrong else ''}")
    slow, fast = output_times["ss"], output_times["ff"]
    if slow and fast:
        result(min(slow) > min(fast) and max(slow) > max(fast),
               f"{CLOCK} to {VALID_OUTPUT} slower at SS ({min(slow):.1f} to {max(slow):.1f} ps) "
               f"than at FF ({min(fast):.1f} to {max(fast):.1f} ps)")
    else:
        result(False, f"{CLOCK} to {VALID_OUTPUT}: no arc in the {'SS' if not slow else 'FF'} model")

    # constraints that stand alone, one file a corner
    instances = {name.lstrip("\\"): cell for cell, name in
                 re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", open(f"{views}/{DESIGN}.v").read(), re.M)}
    for corner in ("ss", "ff"):
        constraints = open(f"{views}/{DESIGN}_{corner}.sdc").read()
        sourced = re.findall(r"^\s*source\s+(\S+)", constraints, re.M)
        references = {braced or bare for braced, bare in
                      re.findall(r"-reference_pin\s+\[get_pins\s+(?:\{([^}]*)\}|([^\s\]]+))\]", constraints)}
        absent = [pin for pin in references
                  if not re.match(r"(S?DFF|SDF)", instances.get(pin.rsplit("/", 1)[0], "")) or
                  pin.rsplit("/", 1)[-1] != "CLK"]
        result(not sourced and references and not absent,
               f"{DESIGN}_{corner}.sdc sources no file and references port budgets to {len(references)} register "
               f"clock pins of the netlist ({listed(references, 2)})"
               f"{', sources ' + ' '.join(sourced) if sourced else ''}"
               f"{', no register clock pin ' + listed(absent) if absent else ''}")

    # pin order
    built = open(f"{views}/{DESIGN}.pins").read()
    committed = open(arguments.committed_pins).read()
    differing = [number for number, (a, b) in
                 enumerate(zip(built.splitlines(), committed.splitlines()), start=1) if a != b]
    if built == committed:
        result(True, f"pin order equals {arguments.committed_pins}")
    elif differing:
        result(False, f"pin order differs from {arguments.committed_pins} first at line {differing[0]}")
    else:
        result(False, f"pin order and {arguments.committed_pins} differ in length")
    finish()


def spoil(kind, views, output):
    """A copy of the views with one fault; the files that it leaves alone are linked."""
    os.makedirs(output, exist_ok=True)
    for name in VIEW_FILES:
        target = os.path.join(output, name)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(views, name)), target)
    if kind == "moved_pin":
        # the first signal pin's shapes slide one 0.864 um step along its edge
        lef = os.path.join(output, DESIGN + ".lef")
        text = open(os.path.join(views, DESIGN + ".lef")).read()
        pin = re.search(r"^\s*PIN\s+(?!VDD|VSS)(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)

        def slide(match):
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            along = 0.0 if y1 <= 0.0 or y2 >= float(re.search(r"BY\s+([\d.]+)", text).group(1)) else 0.864
            across = 0.864 if along == 0.0 else 0.0
            return f"RECT  {x1 + across:.3f} {y1 + along:.3f} {x2 + across:.3f} {y2 + along:.3f} ;"

        moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", slide, pin.group(0))
        os.remove(lef)
        with open(lef, "w") as stream:
            stream.write(text[:pin.start()] + moved + text[pin.end():])
        print(f"{lef}: pin {pin.group(1)} moved by 0.864 um along its edge")
    elif kind == "lef_m8":
        lef = os.path.join(output, DESIGN + ".lef")
        text = open(os.path.join(views, DESIGN + ".lef")).read()
        os.remove(lef)
        with open(lef, "w") as stream:
            stream.write(re.sub(r"^(\s*OBS\b)", r"\1\n    LAYER M8 ;\n     RECT  10 10 20 20 ;", text, count=1,
                                flags=re.M))
        print(f"{lef}: an obstruction on M8")
    elif kind == "gds_m8":
        import klayout.db as db

        gds = os.path.join(output, DESIGN + ".gds")
        layout = db.Layout()
        layout.read(os.path.join(views, DESIGN + ".gds"))
        metal8 = [key for key, name in layer_map(os.path.join(PLATFORM, "KLayout", "asap7.lyt")).items()
                  if name == "M8"][0]
        top = layout.top_cells()[0]
        top.shapes(layout.layer(*metal8)).insert(db.DBox(10, 10, 20, 20))
        os.remove(gds)
        layout.write(gds)
        print(f"{gds}: a 10 um square on M8 ({metal8[0]}/{metal8[1]}) in {top.name}")
    else:
        sys.exit(f"check_views: no spoil {kind}; one of {' '.join(SPOILS)}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[2])
    parser.add_argument("--layer-map", default=os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--spoil", choices=SPOILS)
    parser.add_argument("views")
    parser.add_argument("final_def", metavar="FINAL_DEF or OUTPUT_DIR")
    parser.add_argument("committed_pins", nargs="?")
    arguments = parser.parse_args()
    if arguments.spoil:
        spoil(arguments.spoil, arguments.views, arguments.final_def)
        return
    if not arguments.committed_pins:
        parser.error("the committed pin order is missing")
    check(arguments)


if __name__ == "__main__":
    main()
