import collections
import os
import re
import sys

import klayout.db as db

views = sys.argv[1]
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
failures = []
print(f"layout read-back: {views}/lamu_isp.gds")

layout = db.Layout()
layout.read(f"{views}/lamu_isp.gds")

# top cell and outline
tops = [cell.name for cell in layout.top_cells()]
if tops != ["lamu_isp"]:
    failures.append(f"top cells {tops}, not lamu_isp alone")
top = layout.cell("lamu_isp")
with open(f"{views}/lamu_isp.lef") as abstract:
    width, height = map(float, re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", abstract.read(), re.M).groups())
box = top.dbbox()
print(f"layout read-back: bounding box {box}, abstract outline 0 0 {width} {height}")
if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 0.0005:
    failures.append(f"bounding box {box} is not the outline 0 0 {width} {height}")

# instances of the netlist by master
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
used = collections.Counter()
with open(f"{views}/lamu_isp.v") as netlist:
    for line in netlist:
        match = re.match(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(", line)
        if match and match.group(1) not in keywords:
            used[match.group(1)] += 1

placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()

# The kit installs no layout for its SRAMs, so their cells stay empty in every ASAP7 block.
abstract_only = re.compile(r"^fakeram")
for master, count in sorted(used.items()):
    cell = layout.cell(master)
    if cell is None:
        failures.append(f"{master}: {count} instances in the netlist, no cell in the GDS")
        continue
    if placed[master] != count:
        failures.append(f"{master}: {count} instances in the netlist, {placed[master]} in the GDS")
    if cell.is_empty() or cell.bbox().empty():
        if abstract_only.match(master):
            print(f"layout read-back: {master} is an empty cell, as the kit installs no layout for it")
        else:
            failures.append(f"{master} is an empty cell")
print(f"layout read-back: {sum(used.values())} instances of {len(used)} masters in the netlist")

# keep-out free of metal below M5, from the kit's own layer map
with open(f"{os.environ['FLOW_HOME']}/platforms/asap7/KLayout/asap7.lyt") as technology:
    layers = dict(re.findall(r"'(M\d) : (\d+)/0'", technology.read()))
with open(f"{root}/flow/floorplan.mk") as floorplan:
    keepout_width, keepout_height = map(float, re.search(r"^export KEEPOUT_SIZE = (\S+) (\S+)$", floorplan.read(), re.M).groups())
keepout = db.DBox(width - keepout_width, height - keepout_height, width, height)
inside = keepout.enlarged(-0.001, -0.001)
for name in sorted(layers):
    index = layout.find_layer(int(layers[name]), 0)
    shapes = 0
    if index is not None:
        iterator = top.begin_shapes_rec_touching(index, inside)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
    print(f"layout read-back: {shapes} shapes of {name} in the keep-out")
    if int(name[1:]) <= 4 and shapes:
        failures.append(f"{shapes} shapes of {name} in the keep-out {keepout}")

for failure in failures[:20]:
    print(f"layout read-back: {failure}")
if failures:
    sys.exit(f"layout read-back: {len(failures)} faults in {views}/lamu_isp.gds")
print("layout read-back: every master of the netlist placed as often in the GDS, outline and keep-out as in the abstract")
