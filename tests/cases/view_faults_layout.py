# bad inputs for the layout read-back of flow/views: a GDS without one standard cell, and a GDS
# with an M3 shape in the keep-out, each in a folder beside links to the other views
import os
import re
import sys

import klayout.db as db

views, cases = sys.argv[1:3]


def fault_folder(name, expected):
    folder = os.path.join(cases, name)
    os.makedirs(folder, exist_ok=True)
    for view in ("lamu_isp.lef", "lamu_isp.v"):
        link = os.path.join(folder, view)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.join(views, view), link)
    with open(os.path.join(folder, "expected"), "w") as message:
        message.write(expected + "\n")
    return os.path.join(folder, "lamu_isp.gds")


with open(os.path.join(views, "lamu_isp.lef")) as abstract:
    width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", abstract.read()).groups())

# the inverter cell left out, with its instances
layout = db.Layout()
layout.read(os.path.join(views, "lamu_isp.gds"))
missing = "INVx1_ASAP7_75t_R"
layout.delete_cell(layout.cell(missing).cell_index())
layout.write(fault_folder("layout_cell_missing", f"{missing}: "))

# a square micron of M3 in the middle of the keep-out
layout = db.Layout()
layout.read(os.path.join(views, "lamu_isp.gds"))
centre = db.DPoint(width - 14.0, height - 11.0)
layout.cell("lamu_isp").shapes(layout.layer(30, 0)).insert(db.DBox(centre.x - 0.5, centre.y - 0.5, centre.x + 0.5, centre.y + 0.5))
layout.write(fault_folder("layout_keepout_m3", "shapes of M3 in the keep-out"))
