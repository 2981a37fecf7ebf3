import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
layout = pya.Layout(True)
layout.read(folder + "/floorplan.def", options)
top = layout.top_cell()

# standard cells (taps and end caps by now) would only darken the picture
small = [inst for inst in top.each_inst() if inst.cell.dbbox().area() < 50.0]
for inst in small:
    inst.delete()

view = pya.LayoutView()
view.show_layout(layout, True)

# the top's own pins and the plan's boxes, nothing inside the cells
shown = {"M4.PIN": "#c03030", "M5.PIN": "#2050c0", "M6.PIN": "#208040"}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source.split(" ")[0]
    colour = shown.get(name)
    properties.visible = colour is not None
    if colour:
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.width = 3
    view.set_layer_properties(layers, properties)
    layers.next()

styles = {"macro": (1000, "#404040", "#f0d890", 0), "region": (1001, "#707070", "#ffffff", 1)}
for kind, (number, frame, fill, pattern) in styles.items():
    index = layout.layer(number, 0)
    for line in open(folder + "/floorplan.boxes"):
        fields = line.split(maxsplit=5)
        if fields[4] != kind:
            continue
        x0, y0, x1, y1 = (float(v) for v in fields[:4])
        label = fields[5].strip("{}\n") if len(fields) > 5 else ""
        top.shapes(index).insert(pya.DBox(x0, y0, x1, y1))
        if label:
            size = 1.5 if x1 - x0 < 20 else 8.0
            # the strip's name goes below the macro column
            y = (y0 + y1) / 2 if kind == "macro" or x1 - x0 > 40 else y0 + 15
            text = pya.DText(label, pya.DTrans(pya.DTrans.R0, (x0 + x1) / 2, y))
            text.size = size
            text.halign = 1
            text.valign = 1
            top.shapes(index).insert(text)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(image, 1920, 1220)
