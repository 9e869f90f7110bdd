include = ["signoff/nma.limits.toml", "signoff/power.toml"]
design = "design.json"

[vars]
build = "build/nma"

[files]
synth = "$build/synth/nma.v"
def = "$build/5_final.def"
gds = "$build/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into chains during layout"
