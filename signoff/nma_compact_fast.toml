# the compact derivative at 1.2 GHz: the same base layers as nma_compact, judged with the core clock at 833 ps
include = ["signoff/nma_compact_fast.limits.toml", "signoff/power_compact.toml", "signoff/common.toml", "signoff/benches.toml"]
design = "eco/design.json"

[vars]
build = "build/nma_compact"

[files]
synth = "$build/synth/nma.v"
def = "$build/5_final.def"
gds = "$build/5_final.gds"

[[rebuilt]]
committed = "views/nma_compact/nma.lef"
built = "$build/handoff/nma.lef"

[[rebuilt]]
committed = "views/nma_compact/nma_*.lib"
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
