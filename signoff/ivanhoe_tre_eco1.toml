include = ["signoff/ivanhoe_tre.limits.toml", "signoff/ivanhoe_tre.power.toml", "signoff/ivanhoe_tre.modes.toml",
           "signoff/ivanhoe_tre.common.toml"]
design = "designs/ivanhoe_tre_eco1.json"
patience = 3

[files]
synth = "build/eco1/synth/ivanhoe_tre.v"
def = "build/flow/results/asap7/ivanhoe_tre/eco1/6_final.def"
gds = "build/flow/results/asap7/ivanhoe_tre/eco1/6_final.gds"

[frozen]
start = "build/flow/results/asap7/ivanhoe_tre/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO on the routed layout of release 1.0"

[[rebuilt]]
committed = "doc/ivanhoe_tre.pins"
built = "build/eco1/views/ivanhoe_tre.pins"

# Bounds set from the trial run before the final one: the 22 named cells of the ECO script, no cell removed,
# resized or moved, and the 76 nets whose pins change plus three times the 3 neighbours that the router moved
# in the trial.
[[goal]]
figure = "cells_added"
max = 22

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 85
