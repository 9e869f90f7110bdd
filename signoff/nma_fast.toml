# the 1.2 GHz grade: the same layout, judged with the core clock at 833 ps
include = ["signoff/nma_fast.limits.toml", "signoff/power.toml", "signoff/common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_fast.sdc"]
