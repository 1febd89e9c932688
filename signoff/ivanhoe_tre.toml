include = ["signoff/ivanhoe_tre.limits.toml", "signoff/ivanhoe_tre.power.toml", "signoff/ivanhoe_tre.modes.toml",
           "signoff/ivanhoe_tre.common.toml"]
design = "design.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/synth/ivanhoe_tre.v"
def = "build/flow/results/asap7/ivanhoe_tre/$variant/6_final.def"
gds = "build/flow/results/asap7/ivanhoe_tre/$variant/6_final.gds"

[[rebuilt]]
committed = "doc/ivanhoe_tre.pins"
built = "build/views/ivanhoe_tre.pins"
