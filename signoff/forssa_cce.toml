include = ["signoff/forssa_cce.limits.toml", "signoff/forssa_cce.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/forssa_cce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/forssa_cce_shift.sdc"]

