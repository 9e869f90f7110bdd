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
# the check files a via under its bottom layer, so each new V1 via on a cell's M1 pin reads as an M1
# change; the nets excepted are those that got such vias: 19 whose pins the patch moved, the spare
# cluster's tie net, and net5566, whose pin via the router moved while clearing the new wires;
# make eco-m1 shows that neither layout has a signal wire or patch on M1
except = ["_012431_", "_015759_", "_015761_", "_015763_", "_023237_", "_023685_", "_023898_", "_033316_", "_033354_",
    "eco_access2", "eco_access2_low", "eco_access3", "eco_access3_low", "eco_corrected_data0", "eco_held_write",
    "eco_uncorrectable_data0", "net1358", "net16321", "net8927", "spare_96_low_gates", "net5566"]
reason = "release 1.3 rewires spare cells on the metal and via layers alone, on release 1.2's base layers; the excepted nets are those whose new V1 vias on cell pins the check reads as M1 changes"
