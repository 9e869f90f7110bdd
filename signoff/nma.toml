# the 1.0625 GHz grade
include = ["signoff/nma.limits.toml", "signoff/power.toml", "signoff/common.toml", "signoff/patched.toml", "signoff/benches.toml"]

[[rebuilt]]
committed = "views/nma.lef"
built = "$build/handoff/nma.lef"

[[rebuilt]]
committed = "views/nma_*.lib"
built = "$build/handoff/nma_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
