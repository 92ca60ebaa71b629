include = ["signoff/forssa_cce_eco.limits.toml"]

[frozen]
start = "build/eco/round_2/final.odb"

# MODES
# The functional clock at 7.0 ns, as in the timing rounds.
[[mode]]
name = "func"
sdc = ["constraints/forssa_cce_func.sdc"]
vars = { CLK_PERIOD = "7.0" }

[[mode]]
name = "shift"
sdc = ["constraints/forssa_cce_shift.sdc"]

# POWER
[power]
workload = "test=workload +period_ns=7.0"
