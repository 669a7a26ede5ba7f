# Tile floorplan: outline from the cell area, rows, tracks and taps
import math
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/common.tcl")
design.evalTclString(f"read_verilog {os.environ['TILE_INPUT']}")
design.evalTclString("link_design viu_tile")
design.evalTclString("remove_buffers")

block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
site = next(lib.findSite("asap7sc7p5t") for lib in db.getLibs() if lib.findSite("asap7sc7p5t"))
row_height = site.getHeight() / dbu
site_width = site.getWidth() / dbu

# Cell area as it will be placed
# Utilization is held on the routed tile. Every flop becomes an SDFHx1 in the scan stage, every signal
# port gets a BUFx2 in placement, and the repairs and the clock tree add their allowance.
scan_flop = db.findMaster("SDFHx1_ASAP7_75t_R")
scan_area = scan_flop.getWidth() * scan_flop.getHeight() / dbu**2
cell_area = 0.0
flops = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith("DFFHQNx1_"):
        flops += 1
        cell_area += scan_area
    else:
        cell_area += master.getWidth() * master.getHeight() / dbu**2

port_buffer = db.findMaster("BUFx2_ASAP7_75t_R")
ports = sum(1 for bterm in block.getBTerms() if bterm.getName() != "clk")
port_area = ports * port_buffer.getWidth() * port_buffer.getHeight() / dbu**2
repair_area = cell_area * float(os.environ["TILE_REPAIR_ALLOWANCE"])
placed_area = cell_area + port_area + repair_area

# Outline
# The core keeps one row clear at the south and north edges, where the pins are and where pdngen
# would otherwise drop the vias of the edge rails. W = base + slope * H for the tile height H, and
# W * core height = cell area / utilization, solved for the core height and snapped to rows and sites.
utilization = float(os.environ["TILE_UTILIZATION"])
base = float(os.environ["TILE_WIDTH_BASE"])
slope = float(os.environ["TILE_WIDTH_SLOPE"])
margin = row_height
core_area = placed_area / utilization
offset = base + slope * 2 * margin
core_height = (-offset + math.sqrt(offset**2 + 4 * slope * core_area)) / (2 * slope)
rows = math.ceil(core_height / row_height)

# The cluster puts its east tiles a whole number of the tile's M5 strap pitches and of its own M5 and
# site grid (10.8 um) from the west ones, with 6 to 12 um between the halves. Rows are added until the
# width allows such a gap, which costs at most a few rows.
m5_pitch = db.getTech().findLayer("M5").getPitch()
strap_pitch = round(float(os.environ["TILE_M5_STRAP"].split()[2]) * dbu)
step = math.lcm(strap_pitch, m5_pitch, site.getWidth())


def fits_cluster(width_dbu):
    first = math.ceil(6.0 * dbu / site.getWidth()) * site.getWidth()
    gaps = range(first, round(12.0 * dbu) + 1, site.getWidth())
    return any((width_dbu + gap) % step == 0 for gap in gaps)


while True:
    core_height = rows * row_height
    height = core_height + 2 * margin
    width = math.ceil((base + slope * height) / site_width) * site_width
    if fits_cluster(round(width * dbu)):
        break
    rows += 1

die = odb.Rect(0, 0, round(width * dbu), round(height * dbu))
core = odb.Rect(0, round(margin * dbu), round(width * dbu), round((height - margin) * dbu))
floorplan = design.getFloorplan()
floorplan.initFloorplan(die, core, site)
design.evalTclString("source $::platform/openRoad/make_tracks.tcl")

# Taps
# The rule is 30 um from any cell to a tap. With a distance of 25 um each row has a tap every 50 um,
# alternate rows offset by 25 um, so no cell is over 25 um from a tap in its own row.
distance = float(os.environ["TILE_TAP_DISTANCE"])
design.evalTclString(
    f"tapcell -distance {distance} -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R")

print(f"cell area {cell_area:.1f} um2 with {flops} flops as scan flops, {port_area:.1f} um2 of buffers at {ports} ports, "
      f"{repair_area:.1f} um2 of repair allowance: {placed_area:.1f} um2 as routed")
print(f"tile {width:.3f} x {height:.3f} um, {rows} rows, aspect {width / height:.2f}")
print(f"core {width:.3f} x {core_height:.3f} um, utilization {100 * placed_area / (width * core_height):.1f}% as routed, "
      f"{100 * cell_area / (width * core_height):.1f}% of the synthesized cells")
design.writeDb(os.environ["TILE_OUTPUT"])
