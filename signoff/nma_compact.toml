# the compact derivative at 1.0625 GHz, in its own outline and base layers, which serve both of its grades
include = ["signoff/nma_compact.limits.toml", "signoff/power_compact.toml", "signoff/common.toml", "signoff/benches.toml"]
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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
