# Cluster GDS: the routed DEF streamed with the kit's cells, and the tile's own GDS in every tile
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top = "viu_cluster"
tile = "viu_tile"
vts = ("R", "L", "SL")
tile_gds = os.environ["CLUSTER_TILE_GDS"]
if not os.path.isfile(tile_gds):
    sys.exit(f"ERROR gds: no tile GDS at {tile_gds}")

# DEF with the platform's layer map
# The .lyt names its LEF relative to the DEF's folder, so the LEF files are given here by absolute path.
# Without them KLayout drops the vias of the signal wires with no more than a warning.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts] + [
    os.path.abspath(os.environ["CLUSTER_TILE_LEF"])]
layout = db.Layout()
layout.read(os.environ["CLUSTER_DEF"], options)

# Cells from the kit's GDS
# The LEF abstracts are emptied first, so that reading the GDS fills each cell with its drawn layout.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Tile
# The abstract is renamed out of the way, the tile's GDS is read beside it, and every tile instance is
# moved over to the drawn cell. Cells that the tile shares with the top by name (the kit's cells) are
# kept from the kit's GDS, which is where the tile took them from as well.
abstract = layout.cell(tile)
abstract.name = f"{tile}_abstract"
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(tile_gds, merge)
drawn = layout.cell(tile)
if drawn is None or drawn.is_empty():
    sys.exit(f"ERROR gds: {tile_gds} has no cell {tile} with layout")
moved = 0
for inst in list(layout.cell(top).each_inst()):
    if inst.cell_index == abstract.cell_index():
        inst.cell_index = drawn.cell_index()
        moved += 1
if moved != 12:
    sys.exit(f"ERROR gds: {moved} tile instances, expected 12")
layout.delete_cell(abstract.cell_index())

# Only the cluster's own tree is written, without the kit's unused cells.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))
empty = [cell.name for cell in output.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in output.each_cell() if cell.name != top and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"ERROR gds: cells without layout: {' '.join(empty[:10])}; cells outside the top: {' '.join(orphans[:10])}")

output.write(os.environ["CLUSTER_OUTPUT"])
cells = sum(1 for _ in output.cell(top).each_inst())
print(f"{os.environ['CLUSTER_OUTPUT']}: {cells} instances of {output.cells() - 1} cells, {moved} tiles from {tile_gds}")
