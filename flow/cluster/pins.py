# Cluster pins: register-file buses on the south edge in bit order, control on the west edge
import os
import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["CLUSTER_INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def fail(message):
    sys.exit(f"ERROR pins: {message}")


# Layers
# The buses of pipes 1 to 5 cross the lower tiles on M7, so their south pins sit on M7 as well and
# each wire leaves its pin straight north on its own track. At 64 nm a 1.9 um bit column has 29 M7
# tracks for its 24 pins, while M5 (48 nm) would hold them too but would need a via stack under 20 of
# every 24 pins. West pins are on M4 (48 nm), which keeps M6 free for the wires that run east from
# the control strip over the tiles.
tech_db = block.getDataBase().getTech()
south_layer = tech_db.findLayer("M7")
west_layer = tech_db.findLayer("M4")
south_pitch = south_layer.getPitchX()
west_pitch = west_layer.getPitchY()
south_offset = block.findTrackGrid(south_layer).getGridX()[0]
west_offset = block.findTrackGrid(west_layer).getGridY()[0]
pin_depth = int(0.24 * dbu)


def south_pin(name, track):
    x = south_offset + track * south_pitch
    half = south_layer.getWidth() // 2
    place(name, south_layer, x - half, die.yMin(), x + half, die.yMin() + pin_depth)


def west_pin(name, track):
    y = west_offset + track * west_pitch
    half = west_layer.getWidth() // 2
    place(name, west_layer, die.xMin(), y - half, die.xMin() + pin_depth, y + half)


# Synthesis splits the buses into scalar ports whose names keep escaped brackets (rf_p0_opa\[3\]).
bterms = {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}
placed = Counter()


def place(name, layer, x1, y1, x2, y2):
    bterm = bterms.get(name)
    if bterm is None:
        fail(f"no port {name}")
    if bterm.getBPins():
        fail(f"port {name} placed twice")
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, x1, y1, x2, y2)
    pin.setPlacementStatus("FIRM")
    placed["south" if y1 == die.yMin() else "west"] += 1


def tile(pipe, lane):
    inst = block.findInst(f"u_tile_p{pipe}_l{lane}")
    if inst is None:
        fail(f"no tile u_tile_p{pipe}_l{lane}")
    return inst


def tile_pin(inst, name):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName().replace("\\", "") == name:
            return iterm
    fail(f"{inst.getName()} has no pin {name}")


# South edge, operand and result buses
# Bit b of a 256-bit bus belongs to lane b / 128, whose tiles all share one x, so the column centre is
# taken from the pipe-0 tile's own four pins of that bit. The 24 pins of a bit follow in pipe order,
# opa, opb, opc and res of pipe 0 first. The tile's columns narrow where its pins step around a power
# strap, so a group that would touch the one before it moves east, and one free track stays between.
buses = ["opa", "opb", "opc", "res"]
last_track = None
worst_shift = 0
for bit in range(256):
    lane, lane_bit = divmod(bit, 128)
    inst = tile(0, lane)
    centres = [(box.xMin() + box.xMax()) // 2
               for box in (tile_pin(inst, f"{bus}[{lane_bit}]").getBBox() for bus in buses)]
    centre = sum(centres) // len(centres)
    first = round((centre - 11.5 * south_pitch - south_offset) / south_pitch)
    if last_track is not None:
        first = max(first, last_track + 2)
    shift = south_offset + (first + 11.5) * south_pitch - centre
    worst_shift = max(worst_shift, abs(shift))
    for pipe in range(6):
        for index, bus in enumerate(buses):
            south_pin(f"rf_p{pipe}_{bus}[{bit}]", first + 4 * pipe + index)
    last_track = first + 23
if worst_shift > 0.5 * dbu:
    fail(f"a bit's pins stand {worst_shift / dbu:.3f} um off its tile column")
print(f"south pins at most {worst_shift / dbu:.3f} um off their tile column")

# South edge, result valid and tag
# These 54 pins serve the west strip's logic, so they stand under the strip, six tracks apart.
track = round((1.0 * dbu - south_offset) / south_pitch)
for pipe in range(6):
    for name in [f"rf_p{pipe}_res_valid"] + [f"rf_p{pipe}_res_tag[{bit}]" for bit in range(8)]:
        south_pin(name, track)
        track += 6
if south_offset + track * south_pitch > tile(0, 0).getBBox().xMin():
    fail("result valid and tag pins run past the west strip")


# West edge
def ports(pattern):
    names = [name for name in bterms if re.fullmatch(pattern, name)]
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", name)])


def pipe_group(pipe):
    names = ports(rf"iss_p{pipe}_\w+(\[\d+\])?")
    chains = len(ports(r"scan_in_tile\[\d+\]")) // 12
    for lane in range(2):
        first = (2 * pipe + lane) * chains
        for chain in range(first, first + chains):
            names += [f"scan_in_tile[{chain}]", f"scan_out_tile[{chain}]"]
    names += [f"scan_in_top[{pipe}]", f"scan_out_top[{pipe}]"]
    return names


# The clock enters at the centre of the middle pair's channel, where its trunk runs east. Each
# pipe's issue fields and scan chains stand on the side of the clock where that pipe's tiles are.
lower = pipe_group(0) + pipe_group(1) + pipe_group(2) + ["rst_n", "aclk_en", "scan_en"]
upper = ["axi_aresetn", "iss_stall"] + pipe_group(3) + pipe_group(4) + pipe_group(5) + ports(r"axi_\w+(\[\d+\])?")
upper = list(dict.fromkeys(upper))

pipe2 = tile(2, 0).getBBox()
pipe3 = tile(3, 0).getBBox()
clock_track = round(((pipe2.yMax() + pipe3.yMin()) // 2 - west_offset) / west_pitch)
clock_gap = round(1.0 * dbu / west_pitch)
edge_gap = round(1.0 * dbu / west_pitch)
west_pin("clk", clock_track)

top_track = (die.yMax() - west_offset) // west_pitch
for names, start, end in [(lower, edge_gap, clock_track - clock_gap),
                          (upper, clock_track + clock_gap, top_track - edge_gap)]:
    step = (end - start) // max(len(names) - 1, 1)
    if step < 2:
        fail(f"{len(names)} west pins do not fit between tracks {start} and {end}")
    for index, name in enumerate(names):
        west_pin(name, start + index * step)

# Every signal port placed
missing = [name for name, bterm in bterms.items()
           if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
if missing:
    fail(f"{len(missing)} ports without a pin, such as {missing[:5]}")
for edge, count in sorted(placed.items()):
    print(f"{edge:6} {count:5d} pins")

design.writeDb(os.environ["CLUSTER_OUTPUT"])
