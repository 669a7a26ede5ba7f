# Tile pins on M5, at the bit columns of the register file's order
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["TILE_INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layer = block.getDataBase().getTech().findLayer("M5")
die = block.getDieArea()
width = die.xMax()
height = die.yMax()

# Ports by bus and bit
buses = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bterm.getName())
    if match:
        buses.setdefault(match.group(1), {})[int(match.group(2))] = bterm
    else:
        buses.setdefault(bterm.getName(), {})[0] = bterm


def bits(name):
    return [buses[name][index] for index in sorted(buses[name])]


# M5 tracks clear of the power straps
# The straps come later, in the power grid stage, from the same pattern (width, spacing, pitch, offset).
# Keeping pins out of their columns leaves each pin a straight M5 run into the core.
grid = block.findTrackGrid(layer)
tracks = [x for x in grid.getGridX() if layer.getWidth() // 2 <= x <= width - layer.getWidth() // 2]
pitch = tracks[1] - tracks[0]
strap_width, strap_spacing, strap_pitch, strap_offset = (
    round(float(value) * dbu) for value in os.environ["TILE_M5_STRAP"].split())
# The straps of a pair take [offset - w/2, offset + 3w/2 + s] of each pitch. A pin keeps the wide-metal
# spacing (72 nm) from them plus one track, so that the router's access to the pin's end stays clear of
# the strap: at one track less, 26 of the R25 tile's last route faults were pins against VSS straps.
clearance = round(layer.getSpacing(10 * layer.getWidth(), 10 * layer.getWidth())) + layer.getWidth() // 2 + pitch
blocked = set()
for index, x in enumerate(tracks):
    start = (x - strap_offset + strap_width // 2) % strap_pitch
    if start < 2 * strap_width + strap_spacing + clearance or start > strap_pitch - clearance:
        blocked.add(index)
used = {"south": set(), "north": set()}


def nearest_free(edge, x, spread=False, count=1):
    """First of count adjacent free tracks nearest x; with spread, the tracks either side must be free too."""
    start = min(range(len(tracks)), key=lambda index: abs(tracks[index] - x))
    for step in range(len(tracks)):
        for index in (start + step, start - step):
            run = range(index, index + count)
            if index < 0 or index + count > len(tracks) or any(i in blocked or i in used[edge] for i in run):
                continue
            if spread and (index - 1 in used[edge] or index + count in used[edge]):
                continue
            return index
    raise RuntimeError(f"no free M5 track on the {edge} edge near {x / dbu:.3f} um")


def place_spaced(terms, edge, x, span):
    """Pins on every second track of span free tracks nearest x, the whole span kept from later pins.

    Vias to pins one track apart break the V4 cut spacing (34 nm at a 48 nm pitch), which gave the top
    938 faults at the tiles' north edges. A pin pair that swaps tracks across the pair's channel also
    needs a spare track beyond the pair (span 5 for two pins), since a jog of one track is itself such a
    via pair.
    """
    index = nearest_free(edge, x - (span - 1) * pitch / 2, spread=True, count=span)
    for offset, bterm in enumerate(terms):
        place(bterm, edge, index + 2 * offset)
    used[edge].update(range(index, index + span))


def place(bterm, edge, index):
    used[edge].add(index)
    x = tracks[index]
    half = layer.getWidth() // 2
    depth = 4 * pitch
    y0, y1 = (0, depth) if edge == "south" else (height - depth, height)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, x - half, y0, x + half, y1)
    pin.setPlacementStatus("FIRM")


def place_group(terms, edge, x):
    """Adjacent tracks from the one nearest x, skipping blocked tracks."""
    index = nearest_free(edge, x - (len(terms) - 1) * pitch / 2)
    for bterm in terms:
        while index in blocked or index in used[edge]:
            index += 1
        place(bterm, edge, index)


# Bit columns
# Bit b of this lane is column b from the west, with W / 128 um per column, so that it stands under
# bit b of the cluster's register file pins.
lane_bits = len(buses["res"])
column = width / lane_bits
depth = len(buses["fwd_out"]) // lane_bits
for bit in range(lane_bits):
    centre = (bit + 0.5) * column
    place_group([buses[name][bit] for name in ("opa", "opb", "opc", "res")], "south", centre)

    # Each fwd_out bit has its fwd_in bit two tracks east, so that the mirrored partner's pins face them
    # and the two wires of a bit swap tracks in the pair's channel.
    for stage in range(depth):
        pair = [buses["fwd_out"][stage * lane_bits + bit], buses["fwd_in"][stage * lane_bits + bit]]
        place_spaced(pair, "north", centre, 5)

    # The broadcast inputs come twice, bit b of the element at column b and at column b + 64, so
    # that each copy of the element register spreads over its own half of the lane only.
    group = [buses[name][bit] for name in ("bcast_out", "bcast_own", "bcast_pair") if bit in buses[name]]
    place_spaced(group, "north", centre, 2 * len(group) - 1)

# Clock at the centre of the north edge, where the cluster's spine taps the pair's channel
clock_index = nearest_free("north", width / 2, spread=True)
place(buses["clk"][0], "north", clock_index)
used["north"].update({clock_index - 1, clock_index + 1})

# Control group beside the clock
# Control word, mask, hold and reset feed registers and clock gates that fan out over the whole width,
# so their pins sit at the centre to halve the spread inside the tile. The cluster brings these wires
# east through the channels and on M6 over the tiles, so the west side of the clock takes the inputs
# and the east side the shift count, the count flags of the result stages and the compare mask.
west = ["hold", "rst", "gate_en", "scan_en", "ctl_valid", "ctl_opcode", "ctl_esize", "ctl_upper",
        "ctl_imm", "ctl_sel_a", "ctl_sel_b", "ctl_sel_c", "mask_zero", "mask_bits"]
east = ["shift_count_out", "fwd_high", "shift_count_own", "shift_count_pair", "cmp_mask"]


def pin_groups(name):
    """Each count flag out with its flag in two tracks east, as for fwd."""
    if name == "fwd_high":
        return [list(pair) for pair in zip(bits("fwd_high_out"), bits("fwd_high_in"))]
    return [[bterm] for bterm in bits(name)]


for names, direction in ((west, -1), (east, 1)):
    x = tracks[clock_index]
    for name in names:
        for group in pin_groups(name):
            span = 2 * len(group) + 1 if len(group) > 1 else 1
            index = nearest_free("north", x, spread=True, count=span)
            while (tracks[index] - tracks[clock_index]) * direction <= 0:
                x += direction * pitch
                index = nearest_free("north", x, spread=True, count=span)
            for offset, bterm in enumerate(group):
                place(bterm, "north", index + 2 * offset)
            used["north"].update(range(index, index + span))
            outer = index + span - 1 if direction > 0 else index
            x = tracks[outer] + 2 * direction * pitch

# Scan ports
# Chain c is stitched through the flops of the c-th slice of the width, so its ends sit above that slice.
chains = len(buses["scan_in"])
for chain in range(chains):
    west_end = chain * width / chains + 2 * dbu
    east_end = (chain + 1) * width / chains - 2 * dbu
    place(buses["scan_in"][chain], "north", nearest_free("north", west_end, spread=True))
    place(buses["scan_out"][chain], "north", nearest_free("north", east_end, spread=True))

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
if unplaced:
    raise RuntimeError(f"ports without a pin: {' '.join(unplaced[:20])}")

south = sum(1 for bterm in block.getBTerms() for pin in bterm.getBPins() if pin.getBBox().yMin() == 0)
print(f"pins on M5: {south} south, {len(block.getBTerms()) - south} north")
design.writeDb(os.environ["TILE_OUTPUT"])
