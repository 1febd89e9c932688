include = ["signoff/ivanhoe_tre.limits.toml", "signoff/ivanhoe_tre.power.toml", "signoff/ivanhoe_tre.common.toml"]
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
