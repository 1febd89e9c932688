include = ["signoff/ivanhoe_tre_fast.limits.toml", "signoff/ivanhoe_tre.power.toml",
           "signoff/ivanhoe_tre_fast.modes.toml", "signoff/ivanhoe_tre.common.toml"]
design = "designs/ivanhoe_tre_fast.json"
patience = 3

[files]
synth = "build/fast/synth/ivanhoe_tre.v"
def = "build/flow/results/asap7/ivanhoe_tre/fast/6_final.def"
gds = "build/flow/results/asap7/ivanhoe_tre/fast/6_final.gds"

# the grade drops into the place of release 1.0, so its outline, pins and pin order are release 1.0's
[frozen]
start = "build/flow/results/asap7/ivanhoe_tre/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 takes the footprint and pin order of release 1.0, so that it replaces it in the modem unchanged"

[[rebuilt]]
committed = "doc/ivanhoe_tre.pins"
built = "build/fast/views/ivanhoe_tre.pins"
