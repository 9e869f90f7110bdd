import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# the signal metals M1 to M5 alone; the grid on M6 to M9 would cover everything else
shown = {(19, 0), (20, 0), (30, 0), (40, 0), (50, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    if (properties.source_layer, properties.source_datatype) not in shown:
        properties.visible = False
        view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(image, 840, 700)
