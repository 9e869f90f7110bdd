# the function checks of make ci on the 1.0625 GHz grade, without the directed benches: each extra bench
# adds two builds of the whole design, which took make ci past 20 minutes, so CI runs them in the
# project's simulator instead (make bench-east bench-age)
name = "nma"
include = ["signoff/nma.limits.toml", "signoff/power.toml", "signoff/common.toml", "signoff/patched.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
