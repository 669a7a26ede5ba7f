# Tile GDS: the routed DEF streamed with the kit's cells kept as instances
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top = os.environ["TILE_TOP"]
vts = os.environ["KIT_VTS"].split()

# DEF with the platform's layer map
# The .lyt names its LEF relative to the DEF's folder, so the LEF files are given here by absolute path.
# Without them KLayout drops the vias of the signal wires with no more than a warning.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
layout = db.Layout()
layout.read(os.environ["TILE_DEF"], options)

# Cells from the kit's GDS
# The LEF abstracts are emptied first, so that reading the GDS fills each cell with its drawn layout.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Only the tile's own tree is written, without the kit's unused cells.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))
empty = [cell.name for cell in output.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in output.each_cell() if cell.name != top and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"cells without layout: {' '.join(empty[:10])}; cells outside the tile: {' '.join(orphans[:10])}")

output.write(os.environ["TILE_OUTPUT"])
cells = sum(1 for _ in output.cell(top).each_inst())
print(f"{os.environ['TILE_OUTPUT']}: {cells} instances of {output.cells() - 1} cells")
