# release 1.3: the patched layout of both grades, made by metal-only changes on release 1.2's base layers
design = "eco/design.json"

[vars]
build = "build/eco"
base = "build/nma"

[files]
synth = "$build/synth/nma.v"
def = "$build/6_eco.def"
gds = "$build/6_eco.gds"

# M1 holds only the rails and the cells' own pins, and M8, M9, V7 and V8 the chip's grid; each new
# connection to a spare pin needs a V1, so V1 to V6 and M2 to M7 may change
[frozen]
start = "$base/5_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M8", "M9", "V7", "V8"]
reason = "release 1.3 rewires spare cells on the metal and via layers alone, on release 1.2's base layers"
