[[mode]]
name = "func"
sdc = ["constraints/ivanhoe_tre.sdc", "constraints/ivanhoe_tre_spares.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivanhoe_tre.sdc", "constraints/ivanhoe_tre_spares.sdc"]

# the specification gives scan ports a budget in shift only; in func they keep a fifth of their chain's period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1418]
output_ns = [0.0, 0.1418]
