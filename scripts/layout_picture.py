# Placement picture of a database, as a PNG, for the README and the run records
#
# openroad -python -exit scripts/layout_picture.py IN.odb OUT.png [--width PIXELS]
# Registers are coloured by the unit that holds them, other cells are grey, hardened tiles are outlined.
# OpenROAD's Python writes the shapes; KLayout draws them in $PYTHON_EXE, because inside OpenROAD the
# drawing comes out black.
import argparse
import os
import re
import subprocess
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--draw", action="store_true", help="second pass: draw the shapes file")
arguments = parser.parse_args()

# Groups and their colours
groups = [
    ("outline", 0x000000, None),
    ("cells", 0xb0b0b0, None),
    ("operand", 0x1f77b4, r"u_operand\."),
    ("alu", 0xd62728, r"u_alu\."),
    ("shifter", 0x2ca02c, r"u_shifter\."),
    ("merge", 0xff7f0e, r"u_merge\."),
    ("control", 0x9467bd, r"u_ctl\."),
    ("top", 0x8c564b, r"u_(issue|mask|csr|axi|arbiter|wb)"),
    ("clock", 0xe377c2, r"clkbuf|clkload|cts"),
    ("tiles", 0x17becf, None),
    ("pins", 0x000000, None),
]

if not arguments.draw:
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()
    layout = kdb.Layout()
    layout.dbu = 1.0 / block.getDbUnitsPerMicron()
    top = layout.create_cell(block.getName())
    layers = {name: layout.layer(index + 1, 0) for index, (name, colour, pattern) in enumerate(groups)}

    def box(rect):
        return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    top.shapes(layers["outline"]).insert(box(block.getDieArea()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master.isBlock():
            top.shapes(layers["tiles"]).insert(box(inst.getBBox()))
            continue
        group = "cells"
        if master.isSequential() or master.getName().startswith("SDF"):
            for name, colour, pattern in groups:
                if pattern and re.match(pattern, inst.getName()):
                    group = name
                    break
        elif re.search(groups[8][2], inst.getName()):
            group = "clock"
        top.shapes(layers[group]).insert(box(inst.getBBox()))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            top.shapes(layers["pins"]).insert(box(pin.getBBox()))

    layout.write(arguments.picture + ".gds")
    command = [os.environ.get("PYTHON_EXE", "python3"), __file__, arguments.picture + ".gds", arguments.picture,
               "--width", str(arguments.width), "--draw"]
    sys.exit(subprocess.call(command))

# Drawing
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(arguments.database, False)
view.clear_layers()
for number, (name, colour, pattern) in enumerate(groups, 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name in ("outline", "tiles") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
area = view.active_cellview().layout().top_cell().dbbox()
height = max(100, int(arguments.width * area.height() / area.width()))
view.zoom_box(area)
view.save_image(arguments.picture, arguments.width, height)
os.remove(arguments.database)
print(f"wrote {arguments.picture} ({arguments.width} x {height})")
