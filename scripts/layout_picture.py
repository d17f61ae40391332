import sys

import klayout.db
import klayout.lay

dump_file, picture_file = sys.argv[1], sys.argv[2]

# colours by kind of shape, units in the order of the data flow
colours = {
    "die": 0x000000,
    "core": 0x808080,
    "macro": 0x404040,
    "blockage": 0xd62728,
    "soft": 0xff9896,
    "pin": 0x000000,
    "cell u_register_file": 0x9467bd,
    "cell u_config_sync": 0xc5b0d5,
    "cell u_scheduler": 0x8c564b,
    "cell u_fetcher": 0x1f77b4,
    "cell u_tile_buffer": 0x17becf,
    "cell u_window": 0x2ca02c,
    "cell lane": 0xbcbd22,
    "cell u_merger": 0xff7f0e,
    "cell other": 0xc7c7c7,
    "mark": 0xe377c2,
}
outlined = {"die", "core", "blockage", "soft", "mark"}

layout = klayout.db.Layout()
layout.dbu = 0.001
top = layout.create_cell("lamu_isp")
layers = {}
for number, kind in enumerate(colours):
    layers[kind] = layout.layer(number + 1, 0, kind)

with open(dump_file) as dump:
    for line in dump:
        fields = line.split()
        kind = " ".join(fields[:-4])
        x0, y0, x1, y1 = (int(value) for value in fields[-4:])
        if kind.startswith("cell") and kind not in layers:
            kind = "cell other"
        box = klayout.db.Box(x0, y0, x1, y1)
        if kind == "pin":
            box = box.enlarged(300, 300)
        if kind == "mark":
            box = box.enlarged(3000, 3000)
        top.shapes(layers[kind]).insert(box)

view = klayout.lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, colour in colours.items():
    properties = klayout.lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind) + 1}/0"
    properties.name = kind
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1 if kind in outlined else 0
    properties.width = 2 if kind in outlined else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture_file, 1600, 820)
