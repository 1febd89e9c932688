include = ["signoff/ivanhoe_tre_lp.limits.toml", "signoff/ivanhoe_tre.power.toml", "signoff/ivanhoe_tre.modes.toml",
           "signoff/ivanhoe_tre.common.toml"]
design = "designs/ivanhoe_tre_lp.json"
patience = 3

[files]
synth = "build/lp/synth/ivanhoe_tre.v"
def = "build/flow/results/asap7/ivanhoe_tre/lp/6_final.def"
gds = "build/flow/results/asap7/ivanhoe_tre/lp/6_final.gds"

# the low-power build replaces release 1.1 in the modem, so its outline, pins and pin order are release 1.0's
[frozen]
start = "build/flow/results/asap7/ivanhoe_tre/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 takes the footprint and pin order of release 1.0, so that it replaces release 1.1 in the modem unchanged"

[[rebuilt]]
committed = "doc/ivanhoe_tre.pins"
built = "build/lp/views/ivanhoe_tre.pins"
