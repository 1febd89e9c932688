include = ["signoff/ivanhoe_tre_compact.limits.toml", "signoff/ivanhoe_tre_compact.power.toml",
           "signoff/ivanhoe_tre.modes.toml", "signoff/ivanhoe_tre.common.toml"]
design = "designs/ivanhoe_tre_compact.json"
patience = 3

# The spare cells have no counterpart in synthesis, and the register-by-register proof pairs every register of the
# final netlist, so the netlist it starts from is release 1.2's synthesized netlist as the floorplan leaves it, with
# the spare cells in and before the scan swap.
[files]
synth = "build/flow/results/asap7/ivanhoe_tre/compact/2_1_spares.v"
def = "build/flow/results/asap7/ivanhoe_tre/compact/6_final.def"
gds = "build/flow/results/asap7/ivanhoe_tre/compact/6_final.gds"

# the compact derivative connects to the modem's netlist unchanged, so its ports and their order along each edge
# are release 1.0's, while its outline and pin positions are new
[frozen]
start = "build/flow/results/asap7/ivanhoe_tre/base/6_final.def"
keep = ["ports", "pin_order"]
reason = "release 3.0 keeps release 1.0's ports and the order of the pins along each edge, so that the modem's netlist connects unchanged; the outline, pin positions and abstract are new"

[[rebuilt]]
committed = "doc/ivanhoe_tre_compact.pins"
built = "build/compact/views/ivanhoe_tre.pins"
