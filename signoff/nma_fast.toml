# the 1.2 GHz grade: the same layout, judged with the core clock at 833 ps
include = ["signoff/nma_fast.limits.toml", "signoff/power.toml", "signoff/common.toml", "signoff/patched.toml", "signoff/benches.toml"]

[[rebuilt]]
committed = "views/nma.lef"
built = "$build/handoff/nma.lef"

[[rebuilt]]
committed = "views/nma_*.lib"
built = "$build/handoff/nma_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_fast.sdc"]

# the workload run clocks clk at the grade's period; the bench takes the first +period_ns it is given
[power]
workload = "test=workload +period_ns=0.833"
