# per mask, the wiring that differs between two GDS files of the same design: the top cell's own shapes
# and the vias placed in it, flattened, with the standard cells and macros left out
# usage: klayout -zz -r scripts/gds_masks.py -rd base=A.gds -rd patched=B.gds -rd lyt=TECH.lyt -rd report=OUT.txt
#   -rd held="M1 M8 M9 V7 V8", the masks that must not change
import re
import sys
import pya

names = {}
with open(lyt) as technology:
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read()):
        names[(int(number), int(datatype))] = name


layouts = []


def wiring(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell("nma")
    if top is None:
        raise RuntimeError(f"{path} has no cell nma")
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells("VIA*")
        shapes.select_cells("via*")
        shapes.select_cells([top.cell_index()])
        regions[(info.layer, info.datatype)] = pya.Region(shapes)
    # the regions read their shapes from the layout, which must outlive them
    layouts.append(layout)
    return layout, top, regions


# shapes of the cells placed under a region, which the mask holds whatever the wiring does
def cell_shapes(layout, top, key, region):
    index = layout.find_layer(*key)
    if index is None or region.is_empty():
        return pya.Region()
    cells = pya.Region()
    for box in region.each_merged():
        shapes = top.begin_shapes_rec_touching(index, box.bbox())
        shapes.select_all_cells()
        shapes.unselect_cells("VIA*")
        shapes.unselect_cells("via*")
        shapes.unselect_cells([top.cell_index()])
        cells += pya.Region(shapes)
    return cells


try:
    base_layout, base_top, base_regions = wiring(base)
    patched_layout, patched_top, patched_regions = wiring(patched)
except Exception as error:
    print(f"masks: FAIL, {error}")
    sys.exit(1)
dbu = base_layout.dbu
name = base_top.name

lines = [f"# wiring of {name} in {patched} against {base}, top cell and vias, areas in um2; the mask columns",
         "# leave out what the cells placed there already draw on that mask",
         f"{'mask':12} {'layer':>8} {'base_um2':>12} {'removed_um2':>12} {'added_um2':>12} {'mask_removed':>12} {'mask_added':>12}"]
mask_changed = []
changed = []
for key in sorted(set(base_regions) | set(patched_regions)):
    old = base_regions.get(key, pya.Region())
    new = patched_regions.get(key, pya.Region())
    removed_region = old - new
    added_region = new - old
    removed = removed_region.area() * dbu * dbu
    added = added_region.area() * dbu * dbu
    mask_removed = (removed_region - cell_shapes(base_layout, base_top, key, removed_region)).area() * dbu * dbu
    mask_added = (added_region - cell_shapes(patched_layout, patched_top, key, added_region)).area() * dbu * dbu
    mask = names.get(key, "?")
    lines.append(f"{mask:12} {key[0]:>5}/{key[1]:<2} {old.area() * dbu * dbu:12.3f} {removed:12.4f} {added:12.4f}"
                 f" {mask_removed:12.4f} {mask_added:12.4f}")
    if removed > 0 or added > 0:
        changed.append(mask)
    if mask_removed > 0 or mask_added > 0:
        mask_changed.append(mask)
with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"masks: wiring differs on {len(changed)} masks: {' '.join(changed) if changed else 'none'}")
print(f"masks: {len(mask_changed)} masks change: {' '.join(mask_changed) if mask_changed else 'none'}")
broken = [mask for mask in mask_changed if mask in held.split()]
if broken:
    print(f"masks: FAIL, held masks change: {' '.join(broken)}")
    sys.exit(1)
print(f"masks: PASS, the held masks {held} are unchanged")
