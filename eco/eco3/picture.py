"""Routed picture of the ECO 3 database, whole and around the edit: used spares, new wires, cut wires."""
import sys

import klayout.db
import klayout.lay

dump_file, routed_file, cut_file, whole_file, detail_file = sys.argv[1:6]

colours = {
    "die": 0x000000,
    "core": 0x808080,
    "macro": 0x404040,
    "cell": 0xd0d0d0,
    "spare": 0xe377c2,
    "new wire": 0xd62728,
    "cut wire": 0x1f77b4,
}
outlined = {"die", "core", "spare"}

layout = klayout.db.Layout()
layout.dbu = 0.001
top = layout.create_cell("lamu_isp")
layers = {kind: layout.layer(number + 1, 0, kind) for number, kind in enumerate(colours)}
detail = klayout.db.Box()

with open(dump_file) as dump:
    for line in dump:
        fields = line.split()
        kind = fields[0]
        box = klayout.db.Box(*(int(value) for value in fields[-4:]))
        if kind in ("die", "core", "macro"):
            top.shapes(layers[kind]).insert(box)
        elif kind == "cell":
            top.shapes(layers["cell"]).insert(box)
        elif kind == "mark":
            top.shapes(layers["spare"]).insert(box.enlarged(400, 400))
            detail += box


def wires(path, prefix, kind):
    global detail
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields or fields[0] != prefix:
                continue
            points = [tuple(int(v) for v in item.split(":")[1:3]) for item in fields[3:] if item.startswith("p:")]
            if len(points) == 1:
                points.append(points[0])
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                box = klayout.db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)).enlarged(40, 40)
                top.shapes(layers[kind]).insert(box)
                detail += box


wires(routed_file, "element", "new wire")
wires(cut_file, "removed", "cut wire")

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
view.save_image(whole_file, 1600, 820)
view.zoom_box(klayout.db.DBox(detail.enlarged(3000, 3000)) * layout.dbu)
view.save_image(detail_file, 1200, 1200)
