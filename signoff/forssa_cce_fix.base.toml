include = ["signoff/forssa_cce.limits.toml"]

[frozen]
start = "build/flow/final.odb"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/forssa_cce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/forssa_cce_shift.sdc"]
