import pya

legend = {
    "intake": ("nma_intake", 0x4e79a7),
    "olt": ("nma_olt", 0x59a14f),
    "park": ("nma_park", 0xb6992d),
    "mrq": ("nma_mrq", 0xbcbd22),
    "dec": ("nma_dec", 0x9467bd),
    "exec": ("nma_exec", 0xf28e2b),
    "opsel": ("nma_opsel", 0xffbe7d),
    "lanes": ("nma_lane (4)", 0xe15759),
    "rf": ("nma_rf", 0x8b1a1a),
    "enc": ("nma_enc", 0xd37295),
    "rsp": ("nma_rsp", 0x17becf),
    "ring": ("nma_ring", 0x8c564b),
    "other": ("clock and scan trees", 0xc8c8c8),
    "macro": ("SRAM macros", 0x505050),
    "region": ("register file region", 0x000000),
    "trunk": ("clock trunk", 0x000000),
    "decap": ("decap cells", 0x1f3b73),
    "spare": ("spare cell clusters", 0xff00ff),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.cell(layout.add_cell("nma"))
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate([*legend, "die", "text"])}

# cells, macros, region and trunk
for line in open(shapes):
    kind, name, *corners = line.split()
    box = pya.DBox(*map(float, corners))
    if kind == "die":
        die = box
        top.shapes(layers["die"]).insert(box)
    elif kind == "cell":
        top.shapes(layers[name]).insert(box)
    elif kind in ("macro", "region", "decap"):
        top.shapes(layers[kind]).insert(box)
    elif kind == "spare":
        top.shapes(layers["spare"]).insert(box.enlarged(0.6, 1.2))
    elif kind == "buffer":
        top.shapes(layers["trunk"]).insert(pya.DBox(box.center(), box.center()).enlarged(1.8, 1.8))
    else:
        top.shapes(layers["trunk"]).insert(box)

# legend under the die, five entries to a column
for index, (name, (title, colour)) in enumerate(legend.items()):
    x = die.left + 2 + [0, 37, 75, 123][index // 5]
    y = die.bottom - 5 - 6 * (index % 5)
    top.shapes(layers[name]).insert(pya.DBox(x, y - 1.6, x + 3.2, y + 1.6))
    text = pya.DText(title, pya.DTrans(x + 5, y), 3.0, 2)
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(text)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
for name, layer in layers.items():
    colour = legend[name][1] if name in legend else {"die": 0x909090, "text": 0x000000}[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = colour
    properties.frame_color = 0xffffff if name == "macro" else colour
    properties.dither_pattern = 1 if name in ("region", "die") else 0
    properties.width = {"region": 2, "trunk": 3}.get(name, 1)
    view.insert_layer(view.end_layers(), properties)

area = pya.DBox(die.left - 2, die.bottom - 33, die.right + 2, die.top + 2)
view.zoom_box(area)
view.save_image_with_options(image, 800, round(800 * area.height() / area.width()), 0, 2, 0, area, False)
