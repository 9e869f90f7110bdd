import glob
import os
import re
import sys

import pya

platform = os.path.abspath(platform)
# the register file macros come with a LEF and no layout, so their cells stay empty in the GDS
empty_allowed = re.compile(r"fakeregfile_.*")

# reader settings and layer map of the platform's technology
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# LEF paths are given whole, because the technology's own paths count from the DEF's folder and a DEF read from
# elsewhere would lose its vias with only a warning
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name) for name in ("fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"gds: {top.name} read from the DEF with {len(lef_files)} LEF files")

# cell layouts replace the abstracts that the LEF gave
laid = set()
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = pya.Layout()
    library.read(path)
    laid.update(cell.name for cell in library.each_cell())
    layout.read(path, cell_options)

# every instantiated LEF macro needs a layout, but for the register files, which are left empty; the via cells
# that the reader builds from the LEF's via rules carry their own shapes
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
missing = []
emptied = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in laid or cell.name not in macros:
        continue
    if empty_allowed.fullmatch(cell.name):
        cell.clear()
        emptied.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    print(f"gds: FAIL, {len(missing)} cells have no layout, such as {sorted(missing)[:5]}")
    sys.exit(1)
print(f"gds: {len(emptied)} macro cells left empty: {', '.join(sorted(emptied))}")

# every via layer that routing uses must have shapes
routing_vias = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
empty_vias = []
for name, number in routing_vias.items():
    layer_index = layout.find_layer(number, 0)
    count = 0
    if layer_index is not None:
        iterator = top.begin_shapes_rec(layer_index)
        while not iterator.at_end() and count < 1:
            count += 1
            iterator.next()
    if count == 0:
        empty_vias.append(name)
if empty_vias:
    print(f"gds: FAIL, no shapes on {', '.join(empty_vias)}, so the DEF's vias were lost")
    sys.exit(1)

layout.write(gds)
print(f"gds: wrote {gds}, {len(list(top.called_cells()))} cells below {top.name}")
