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
    "used": ("spare cells used", 0xffd700),
    "changed": ("changed nets", 0x00ff00),
}

width = 800


def new_view(target):
    view = pya.LayoutView()
    view.show_layout(target, False)
    view.max_hier()
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    return view


# a text object has no extent of its own, so each label is drawn alone at the picture's scale and its
# width is read from the pixels
def label_widths(titles, size, scale):
    sample = pya.Layout()
    cell = sample.cell(sample.add_cell("labels"))
    layer = sample.layer(1, 0)
    pitch = 2 * size
    for index, title in enumerate(titles):
        text = pya.DText(title, pya.DTrans(0.0, -pitch * index), size, 2)
        text.valign = pya.VAlign.VAlignCenter
        cell.shapes(layer).insert(text)
    view = new_view(sample)
    properties = pya.LayerPropertiesNode()
    properties.source = "1/0"
    properties.fill_color = 0x000000
    properties.frame_color = 0x000000
    view.insert_layer(view.end_layers(), properties)
    area = pya.DBox(-1, -pitch * len(titles), 400 / scale, pitch)
    pixels = view.get_pixels_with_options(round(area.width() * scale), round(area.height() * scale), 0, 1, 0, area)
    widths = []
    for index in range(len(titles)):
        centre = round((area.top + pitch * index) * scale)
        dark = [x for y in range(centre - round(size * scale), centre + round(size * scale))
                for x in range(pixels.width()) if pixels.pixel(x, y) & 0xffffff != 0xffffff]
        if not dark:
            raise RuntimeError(f"picture: label {titles[index]} drew no pixels")
        widths.append(area.left + (max(dark) + 1) / scale)
    return widths


layout = pya.Layout()
layout.dbu = 0.001
top = layout.cell(layout.add_cell("nma"))
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate([*legend, "die", "text"])}

# cells, macros, region, trunk, spares and changed wires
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
    elif kind == "used":
        top.shapes(layers["used"]).insert(box.enlarged(0.2, 0.9))
    elif kind == "buffer":
        top.shapes(layers["trunk"]).insert(pya.DBox(box.center(), box.center()).enlarged(1.8, 1.8))
    elif kind == "changed":
        top.shapes(layers["changed"]).insert(box)
    else:
        top.shapes(layers["trunk"]).insert(box)

# legend under the die, in as few rows as fit its width
size = 3.0
swatch = 3.2
spacing = 6.0
gap = 4.0
scale = width / (die.width() + 4)
entries = [(name, title) for name, (title, _) in legend.items() if not top.shapes(layers[name]).is_empty()]
widths = label_widths([title for _, title in entries], size, scale)
for rows in range(1, len(entries) + 1):
    columns = [list(range(index, min(index + rows, len(entries)))) for index in range(0, len(entries), rows)]
    column_widths = [swatch + 1.8 + max(widths[index] for index in column) for column in columns]
    if sum(column_widths) + gap * (len(columns) - 1) <= die.width() - 4:
        break
x = die.left + 2
for column, column_width in zip(columns, column_widths):
    for row, index in enumerate(column):
        name, title = entries[index]
        y = die.bottom - 5 - spacing * row
        top.shapes(layers[name]).insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        text = pya.DText(title, pya.DTrans(x + swatch + 1.8, y), size, 2)
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(text)
    x += column_width + gap
legend_box = pya.DBox(die.left, die.bottom - 5 - spacing * (rows - 1) - spacing / 2, x - gap, die.bottom)

view = new_view(layout)
for name, layer in layers.items():
    colour = legend[name][1] if name in legend else {"die": 0x909090, "text": 0x000000}[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = colour
    properties.frame_color = {"macro": 0xffffff, "used": 0x000000}.get(name, colour)
    properties.dither_pattern = 1 if name in ("region", "die") else 0
    properties.width = {"region": 2, "trunk": 3, "changed": 2}.get(name, 1)
    view.insert_layer(view.end_layers(), properties)

area = (die + legend_box).enlarged(2, 2)
view.zoom_box(area)
view.save_image_with_options(image, width, round(width * area.height() / area.width()), 0, 2, 0, area, False)
