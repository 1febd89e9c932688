#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
ORDER = ["SLVT", "LVT", "RVT", "other"]
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
    "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "initial", "always",
    "function", "endfunction", "task", "endtask", "generate", "endgenerate", "genvar", "integer", "real", "time",
}
CELL_PATTERN = re.compile(r"_ASAP7_75t_([A-Z]+)$")
STATEMENT_START = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
                             re.S)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def verilog_instances(path, top):
    with open_text(path) as handle:
        text = strip_comments(handle.read())

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
        counts = collections.Counter()
        for statement in match.group(2).split(";"):
            start = STATEMENT_START.match(statement.strip())
            if start and start.group(1) not in KEYWORDS:
                counts[start.group(1)] += 1
        modules[match.group(1)] = counts
    if not modules:
        sys.exit(f"vt_mix: no module in {path}")

    if top is None:
        used = {master for counts in modules.values() for master in counts}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            sys.exit(f"vt_mix: cannot tell the top among {', '.join(sorted(roots))}; give --top")
        top = roots[0]
    if top not in modules:
        sys.exit(f"vt_mix: no module {top} in {path}")

    # flatten the hierarchy below the top
    totals = collections.Counter()
    pending = [(top, 1)]
    while pending:
        name, multiplier = pending.pop()
        for master, count in modules[name].items():
            if master in modules:
                pending.append((master, multiplier * count))
            else:
                totals[master] += multiplier * count
    return top, totals


def def_instances(path):
    totals = collections.Counter()
    design = None
    inside = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif inside and words[0] == "-" and len(words) > 2:
                totals[words[2]] += 1
    return design, totals


def main():
    parser = argparse.ArgumentParser(
        description="Threshold-voltage mix of the standard cells of a gate-level netlist (Verilog or DEF). "
                    "Macros and tap, fill and decap cells are not counted.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module of a Verilog netlist, if it has several roots")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="largest SLVT share in percent (32)")
    args = parser.parse_args()

    if args.netlist.endswith((".def", ".def.gz")):
        top, masters = def_instances(args.netlist)
    else:
        top, masters = verilog_instances(args.netlist, args.top)

    flavours = collections.Counter()
    macros = collections.Counter()
    physical = 0
    for master, count in masters.items():
        match = CELL_PATTERN.search(master)
        if not match:
            macros[master] += count
        elif master.startswith(PHYSICAL_ONLY):
            physical += count
        else:
            flavours[FLAVOURS.get(match.group(1), "other")] += count

    standard = sum(flavours.values())
    if standard == 0:
        sys.exit(f"vt_mix: no standard cells in {args.netlist}")

    print(f"{args.netlist} ({top})")
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in ORDER:
        print(f"{flavour:8} {flavours[flavour]:8d} {100.0 * flavours[flavour] / standard:6.1f}%")
    print(f"{'total':8} {standard:8d}")
    macro_list = ", ".join(f"{count} {name}" for name, count in sorted(macros.items()))
    print(f"not counted: macros {sum(macros.values())} ({macro_list or 'none'}), tap, fill and decap cells {physical}")

    share = 100.0 * flavours["SLVT"] / standard
    if share > args.slvt_limit:
        print(f"FAIL: SLVT is {share:.1f}% of the standard cells, above {args.slvt_limit:g}%")
        return 1
    print(f"PASS: SLVT is {share:.1f}% of the standard cells, within {args.slvt_limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
