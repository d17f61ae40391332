import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = "lamu_isp"


def fail(message):
    print(f"layer comparison: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("give the old and the new GDS")
started = time.time()

# layer names from the kit's layer properties, then from its LEF/DEF layer map
kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout")
try:
    properties = ElementTree.parse(os.path.join(kit, "asap7.lyp"))
    with open(os.path.join(kit, "asap7.lyt")) as technology:
        layer_map = technology.read()
except (OSError, ElementTree.ParseError) as error:
    fail(f"no layer names from the kit: {error}")
names = {}
for entry in properties.iter("properties"):
    source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
    name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
    if source and name:
        names[(int(source[1]), int(source[2]))] = name
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map):
    names.setdefault((int(layer), int(datatype)), name)
if not names:
    fail(f"no layer names in {kit}")

layouts = []
for path in sys.argv[1:]:
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if layout.cell(TOP) is None:
        fail(f"{path} has no cell {TOP}")
    layouts.append(layout)
old, new = layouts
if old.dbu != new.dbu:
    fail(f"database units differ, {old.dbu} and {new.dbu} um")
print(f"layer comparison: {sys.argv[1]} against {sys.argv[2]}, top cell {TOP} flattened")


def layer_shapes(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), db.Texts()
    shapes = layout.cell(TOP).begin_shapes_rec(index)
    return db.Region(shapes), db.Texts(shapes)


# Each XOR runs in 40 um tiles on four threads, because a flat XOR of the base layers takes minutes.
# A polygon cut at a tile edge lands in both tiles, so only the area of the difference is reported.
def difference(first, second):
    processor = db.TilingProcessor()
    processor.dbu = old.dbu
    processor.tile_size(40.0, 40.0)
    processor.threads = 4
    processor.input("first", first)
    processor.input("second", second)
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, first ^ second)")
    processor.execute("layer xor")
    return result


def labels(texts):
    return sorted((text.string, text.x, text.y) for text in texts.each())


keys = sorted({(info.layer, info.datatype) for layout in layouts
               for info in (layout.get_info(index) for index in layout.layer_indexes())})
masks = []
label_layers = []
for key in keys:
    old_region, old_texts = layer_shapes(old, key)
    new_region, new_texts = layer_shapes(new, key)
    area = difference(old_region, new_region).area() * old.dbu ** 2
    texts_differ = old_texts.count() != new_texts.count() or labels(old_texts) != labels(new_texts)
    name = names.get(key, "unknown")
    verdict = "same"
    if area > 0:
        verdict = f"differs, xor {area:.4f} um2"
        masks.append(f"{key[0]}/{key[1]} {name}")
    if texts_differ:
        verdict = "labels differ" if verdict == "same" else f"{verdict}, labels differ"
        label_layers.append(f"{key[0]}/{key[1]} {name}")
    print(f"{key[0]:>3}/{key[1]:<3} {name:<18} polygons {old_region.count():>8} {new_region.count():>8}"
          f"  texts {old_texts.count():>7} {new_texts.count():>7}  {verdict}", flush=True)

print(f"layer comparison: {len(masks)} of {len(keys)} layers change: {', '.join(masks) if masks else 'none'}")
print(f"layer comparison: labels change on {', '.join(label_layers) if label_layers else 'no layer'}")
print(f"layer comparison: {time.time() - started:.0f} s")
