# the 1.0625 GHz grade
include = ["signoff/nma.limits.toml", "signoff/power.toml", "signoff/common.toml", "signoff/patched.toml", "signoff/benches.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
