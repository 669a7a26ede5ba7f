# Cluster floorplan: die from the tile's size, tiles stacked by pipe, rows, taps and tracks
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        sys.exit(f"ERROR floorplan: {command}: {design.evalTclString('set message')}")


def fail(message):
    sys.exit(f"ERROR floorplan: {message}")


tcl("source flow/common.tcl")
tcl(f"read_lef {os.environ['CLUSTER_TILE_LEF']}")
tcl(f"read_verilog {os.environ['CLUSTER_INPUT']}")
tcl("link_design viu_cluster")

db = design.getDb()
block = design.getBlock()
dbu = db.getTech().getDbUnitsPerMicron()
site = db.findLib("asap7sc7p5t_28_R_1x_220121a").findSite("asap7sc7p5t")
site_width = site.getWidth()
row_height = site.getHeight()


def um(value):
    return value / dbu


def rows(microns):
    return round(microns * dbu / row_height) * row_height


def sites(microns):
    return round(microns * dbu / site_width) * site_width


# Tiles
tiles = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    match = re.fullmatch(r"u_tile_p(\d)_l(\d)", inst.getName())
    if not match:
        fail(f"unexpected macro {inst.getName()}")
    tiles[int(match[1]), int(match[2])] = inst
if sorted(tiles) != [(pipe, lane) for pipe in range(6) for lane in range(2)]:
    fail(f"expected the twelve tiles u_tile_p0_l0 to u_tile_p5_l1, found {sorted(tiles)}")

master = tiles[0, 0].getMaster()

# The tile's abstract leaves M5 open to the obstructions laid below. A whole-tile M5 rectangle made the
# global router take about 5 of the 9 M6 tracks over every tile.
if any(box.getTechLayer().getName() == "M5" for box in master.getObstructions()):
    fail("the tile abstract blocks M5, which the floorplan blocks over the tiles itself")

tile_width = master.getWidth()
tile_height = master.getHeight()
master_terms = master.getMTerms()
if tile_height % row_height:
    fail(f"tile height {um(tile_height)} um is not a whole number of rows")

# Tiles on the M5 track grid
# The tile's pins are on its own M5 tracks, which match the top's only if the tile's origin is a whole
# number of M5 pitches from the die's. At 23.976 um every tile pin stood half a pitch off the top's
# tracks, and the detailed router stopped on the forwarding pins across a pair channel (DRT-0255).
# The tiles' x is therefore a multiple of both the M5 pitch and the site width.
m5_pitch = db.getTech().findLayer("M5").getPitch()
tile_step = math.lcm(m5_pitch, site_width)
west_strip = round(24.0 * dbu / tile_step) * tile_step

# Gap between the halves
# The top's M5 stripes in the channels stand on the columns of the tile's own M5 straps, which are the
# only columns of the tile's north edge free of forwarding pins. One set of stripes serves both halves
# only if the east tiles sit a whole number of strap pitches from the west ones, so the gap is the
# narrowest one of at least 6 um that keeps that phase and the track grid.
ground = [shape for mterm in master_terms if mterm.getSigType() == "GROUND" for mpin in mterm.getMPins()
          for shape in mpin.getGeometry() if shape.getTechLayer().getName() == "M5"]
strap_width = max(shape.getDX() for shape in ground)
strap_x = sorted({shape.xMin() for shape in ground if shape.getDX() == strap_width})
strap_pitch = strap_x[1] - strap_x[0]
if len(strap_x) < 3 or any(b - a != strap_pitch for a, b in zip(strap_x, strap_x[1:])):
    fail("the tile's M5 ground straps are not on one pitch")
half_gap = sites(6.0)
while (tile_width + half_gap) % strap_pitch or (tile_width + half_gap) % tile_step:
    half_gap += site_width
    if half_gap > 12.0 * dbu:
        fail(f"no gap up to 12 um puts the halves on the tile's {um(strap_pitch)} um strap pitch")

# Strips and channels
# Every vertical size is whole rows and every horizontal one whole sites, so that both tile
# orientations land on the row grid and the strips keep full rows.
south_strip = rows(10.0)
north_strip = rows(6.0)
channel = rows(8.0)
channel_limit = 12.0 * dbu


def die_height():
    return south_strip + 6 * tile_height + 5 * channel + north_strip


# The die is three times as wide as tall. If the tiles are too wide for that, the channels grow.
needed_width = west_strip + 2 * tile_width + half_gap + site_width
while 3 * die_height() < needed_width:
    channel += row_height
    if channel > channel_limit:
        fail(f"a {um(tile_width)} um tile needs channels over 12 um to keep the die at 3:1")
height = die_height()
width = 3 * height
lane_x = [west_strip, west_strip + tile_width + half_gap]
east_strip = width - lane_x[1] - tile_width

# The core stops one row short of the south and north edges, so that no rail lies on the die's edge.
tcl(
    f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {um(width)} {um(height)}}}"
    f" -core_area {{0 {um(row_height)} {um(width)} {um(height - row_height)}}}"
)
tcl("source $::platform/openRoad/make_tracks.tcl")

# Tile placement
# Pipe 0 is at the bottom and the pair's upper tile is mirrored, so that the two tiles of a pair face
# each other across the pair's channel with their forwarding pins.
print(f"{'tile':14} {'x':>9} {'y':>9}  orient")
for (pipe, lane), inst in sorted(tiles.items()):
    x = lane_x[lane]
    y = south_strip + pipe * (tile_height + channel)
    inst.setOrient("MX" if pipe % 2 else "R0")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    if (box.xMin(), box.yMin()) != (x, y):
        fail(f"{inst.getName()} landed at {um(box.xMin())}, {um(box.yMin())}")
    print(f"{inst.getName():14} {um(x):9.3f} {um(y):9.3f}  {inst.getOrient()}")

m5_grid = block.findTrackGrid(db.getTech().findLayer("M5"))
m5_tracks = set(m5_grid.getGridX())
off_track = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in tiles.values() for iterm in inst.getITerms()
             if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")
             and (iterm.getBBox().xMin() + iterm.getBBox().xMax()) // 2 not in m5_tracks]
if off_track:
    fail(f"{len(off_track)} tile pins off the top's M5 tracks, the first {off_track[0]}")

print(f"die {um(width):.3f} x {um(height):.3f} um, aspect {width / height:.3f}")
print(f"tile {um(tile_width):.3f} x {um(tile_height):.3f} um")
print(f"west strip {um(lane_x[0]):.3f}, gap between halves {um(lane_x[1] - lane_x[0] - tile_width):.3f},"
      f" east strip {um(east_strip):.3f} um")
print(f"south strip {um(south_strip):.3f}, channels {um(channel):.3f}, north strip {um(north_strip):.3f} um")

# M5 over the tiles
# The obstructions leave open every M5 pin of the tile, with room beside each signal pin and one M5
# pitch below its end for the access via. The router spaces a wire from an obstruction as from wide
# metal, 72 nm on M5 against 24 nm from a wire of minimum width. With one pitch beside each pin, every
# wire into a pin broke that rule, 5,942 times in the top's route of the third pass.
m5 = db.getTech().findLayer("M5")
pin_clearance = m5.getSpacing(10 * m5.getWidth(), 10 * m5.getWidth())
obstruction_count = 0


def obstruct(x1, y1, x2, y2):
    global obstruction_count
    if x2 > x1 and y2 > y1:
        odb.dbObstruction_create(block, m5, x1, y1, x2, y2)
        obstruction_count += 1


for inst in tiles.values():
    box = inst.getBBox()
    mirrored = inst.getOrient() == "MX"
    straps = []
    edge_pins = []
    for mterm in inst.getMaster().getMTerms():
        supply = mterm.getSigType() in ("POWER", "GROUND")
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer() != m5:
                    continue
                y1, y2 = shape.yMin(), shape.yMax()
                if mirrored:
                    y1, y2 = box.getDY() - y2, box.getDY() - y1
                rect = odb.Rect(box.xMin() + shape.xMin(), box.yMin() + y1, box.xMin() + shape.xMax(), box.yMin() + y2)
                if supply:
                    straps.append([rect.xMin(), rect.xMax()])
                else:
                    edge_pins.append(rect)
    depth = max(pin.dy() for pin in edge_pins) + m5_pitch
    if 2 * depth >= box.getDY():
        fail(f"{inst.getName()} has signal pins on M5 away from its edges")
    merged = []
    for strap in sorted(straps):
        if merged and strap[0] <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], strap[1])
        else:
            merged.append(strap)
    columns = [box.xMin()] + [x for strap in merged for x in strap] + [box.xMax()]
    for left, right in zip(columns[::2], columns[1::2]):
        obstruct(left, box.yMin() + depth, right, box.yMax() - depth)
        for y1, y2 in ((box.yMin(), box.yMin() + depth), (box.yMax() - depth, box.yMax())):
            gaps = sorted((pin.xMin() - pin_clearance, pin.xMax() + pin_clearance) for pin in edge_pins
                          if pin.yMin() < y2 and pin.yMax() > y1 and pin.xMax() > left and pin.xMin() < right)
            start = left
            for gap_left, gap_right in gaps:
                obstruct(start, y1, min(gap_left, right), y2)
                start = max(start, gap_right)
            obstruct(start, y1, right, y2)
print(f"M5 obstructions over the tiles: {obstruction_count}")

# Rows and taps
# Rows stop two rows short of a tile's long edges so that its pins keep open access from the channel.
tcl(
    "tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R"
    f" -halo_width_x 1.08 -halo_width_y {um(2 * row_height)}"
)

tcl(f"write_db {os.environ['CLUSTER_OUTPUT']}")
