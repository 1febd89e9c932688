#!/usr/bin/env python3
"""usage: memory_clocks_netlist.py bind NETLIST BIND_FILE
       memory_clocks_netlist.py tie NETLIST COPY INSTANCE PIN (VALUE | @INSTANCE.PIN) [DELAY_NS]

bind writes the bind of tests/lp/memory_clocks_netlist.sv into the flat final NETLIST. It fails unless the netlist
holds exactly the fifteen SRAM macros and the stall decision register under their RTL names.

tie writes a faulty COPY of NETLIST with one pin of one instance connected to VALUE, an expression, or to the net
on a pin of an instance, and with DELAY_NS through a delayed copy of it. A register can be named as in the RTL.
"""

import re
import sys

# checker order: capture banks 0 to 9, replica store, partial banks, score banks
MACROS = [
    *(f"u_front.u_capture_buffer.g_bank[{bank}].u_sram.u_macro" for bank in range(10)),
    "u_front.u_replica_store.u_sram.u_macro",
    "u_combiner.u_store.u_bank0.u_macro",
    "u_combiner.u_store.u_bank1.u_macro",
    "u_combiner.u_score.u_bank0.u_macro",
    "u_combiner.u_score.u_bank1.u_macro",
]
MACRO_CELLS = {"fakeram_256x64", "fakeram7_256x32"}
CAPTURE_CELL = "fakeram_256x64"

# Synthesis keeps the register's name and appends the kind of flop after a dollar sign.
DECISION = "u_front.u_stall_tree.stall_decision"

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def escaped(name):
    return "\\" + name + " "


def read_instances(text):
    body = re.search(r"\bmodule\s+ivanhoe_tre\b(.*?)\bendmodule", text, re.S)
    if not body:
        sys.exit("no module ivanhoe_tre in the netlist")
    instances = {}
    offset = body.start(1)
    for match in INSTANCE.finditer(body.group(1)):
        if match.group(1) in KEYWORDS:
            continue
        name = plain(match.group(2))
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (match.group(1), pins, offset + match.start(3), offset + match.end(3))
    return instances


def bind(netlist, output):
    instances = read_instances(open(netlist).read())
    errors = []

    # macros, spare cells aside
    found = {name: cell for name, (cell, _, _, _) in instances.items()
             if cell in MACRO_CELLS and not name.startswith("spare_")}
    for name in MACROS:
        if name not in found:
            errors.append(f"macro {name} missing")
        elif (found[name] == CAPTURE_CELL) != (".u_capture_buffer." in name):
            errors.append(f"macro {name} is a {found[name]}")
        elif "clk" not in instances[name][1] or "ce_in" not in instances[name][1]:
            errors.append(f"macro {name} has no clk or ce_in connection")
    for name in sorted(set(found) - set(MACROS)):
        errors.append(f"macro {name} ({found[name]}) is not one of the fifteen")

    # stall decision register
    decisions = [name for name in instances
                 if name == DECISION or name.startswith(DECISION + "$")]
    decision_pin = None
    if len(decisions) != 1:
        errors.append(f"{len(decisions)} registers named {DECISION}, expected 1")
    else:
        cell, pins, _, _ = instances[decisions[0]]
        outputs = [pin for pin in ("Q", "QN") if pin in pins]
        if not re.match(r"S?DF", cell) or len(outputs) != 1:
            errors.append(f"{decisions[0]} is a {cell} with outputs {outputs}, not a flop with Q or QN")
        else:
            decision_pin = outputs[0]

    if errors:
        for error in errors:
            print(f"memory clocks netlist: {error}")
        sys.exit(1)

    # The kit's scan flops have only an inverted output, and synthesis keeps the register's polarity, so QN is
    # inverted back.
    decision = f"{escaped(decisions[0])}.{decision_pin}"
    if decision_pin == "QN":
        decision = f"!{decision}"
    names = ",\n    ".join(f'"{name}"' for name in MACROS)
    clocks = ",\n    ".join(f"{escaped(name)}.clk" for name in reversed(MACROS))
    enables = ",\n    ".join(f"{escaped(name)}.ce_in" for name in reversed(MACROS))
    with open(output, "w") as bind_file:
        bind_file.write(
            f"bind ivanhoe_tre memory_clocks_netlist #(\n"
            f"  .MEMORIES ({len(MACROS)}),\n"
            f"  .NAMES    ('{{\n    {names}\n  }})\n"
            f") u_memory_clocks_netlist (\n"
            f"  .clk_core       (clk_core),\n"
            f"  .scan_en        (scan_en),\n"
            f"  .stall_decision ({decision}),\n"
            f"  .macro_clk      ({{\n    {clocks}\n  }}),\n"
            f"  .ce_in          ({{\n    {enables}\n  }})\n"
            f");\n")
    print(f"memory clocks netlist: {len(MACROS)} macros, stall decision {decisions[0]} ({decision_pin})")


def source_net(instances, value):
    if not value.startswith("@"):
        return value
    source, pin = value[1:].rsplit(".", 1)
    if source not in instances or pin not in instances[source][1]:
        sys.exit(f"no pin {pin} on {source}")
    net = instances[source][1][pin]
    return net + " " if net.startswith("\\") else net


def tie(netlist, output, instance, pin, value, delay=None):
    text = open(netlist).read()
    instances = read_instances(text)
    named = [name for name in instances if name == instance or name.startswith(instance + "$")]
    if len(named) != 1:
        sys.exit(f"{len(named)} instances named {instance}")
    instance = named[0]
    _, pins, start, end = instances[instance]
    if pin not in pins:
        sys.exit(f"{instance} has no pin {pin}")
    value = source_net(instances, value)
    connection = value
    if delay is not None:
        connection = "memory_clocks_delayed"
    connections, count = re.subn(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()]*?)\s*\)",
                                 lambda match: f".{pin}({connection})", text[start:end])
    if count != 1:
        sys.exit(f"{count} connections of {instance}.{pin}")
    text = text[:start] + connections + text[end:]

    # The delayed copy is a transport delay, which passes a pulse shorter than the delay, and needs a time unit in
    # the netlist.
    if delay is not None:
        top = text.index("module ivanhoe_tre")
        body = text.index(";", top) + 1
        text = (text[:top] + "`timescale 1ns/1ps\n" + text[top:body] +
                f"\n reg memory_clocks_delayed;\n always @({value}) memory_clocks_delayed <= #{float(delay)} {value};" +
                text[body:])
    with open(output, "w") as copy:
        copy.write(text)
    print(f"memory clocks netlist: {instance}.{pin} was {pins[pin]}, now {value}" +
          (f" delayed by {float(delay)} ns" if delay is not None else ""))


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "bind":
        bind(*sys.argv[2:])
    elif len(sys.argv) in (7, 8) and sys.argv[1] == "tie":
        tie(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
