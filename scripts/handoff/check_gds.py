# Read-back of the cluster's GDS in KLayout against its abstract
import re
import sys

import klayout.db as db

gds, lef = sys.argv[1:]


def fail(message):
    sys.exit(f"ERROR check_gds: {message}")


size = re.search(r"MACRO viu_cluster\b.*?\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(lef).read(), re.S)
if not size:
    fail(f"{lef} gives no size for viu_cluster")
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["viu_cluster"]:
    fail(f"top cells {tops}, expected viu_cluster alone")
top = layout.cell("viu_cluster")
tile = layout.cell("viu_tile")
if tile is None or tile.is_empty():
    fail("no viu_tile with layout")
tiles = sum(1 for inst in top.each_inst() if inst.cell_index == tile.cell_index())
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
if tiles != 12 or empty:
    fail(f"{tiles} tile instances, expected 12; cells without layout: {' '.join(empty[:10])}")

# Drawn layout within the abstract's outline, with the top's grid on M8 (80/0) and M9 (90/0)
box = top.dbbox()
if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    fail(f"layout {box} reaches outside the outline 0 0 {width} {height}")
for name, number in (("M8", 80), ("M9", 90)):
    index = layout.find_layer(number, 0)
    if index is None or top.bbox_per_layer(index).empty():
        fail(f"no {name} shapes in the top")

print(f"{gds}: viu_cluster {box.width():.3f} x {box.height():.3f} um within {width} x {height}, "
      f"{layout.cells()} cells, {tiles} tiles")
