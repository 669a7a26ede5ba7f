# Floorplan and scan targets of the placed tile and cluster, with the flow's settings
#
# Run under openroad -python. Arguments name the databases to read; a missing file fails.
#   openroad -python -exit scripts/check_floorplan.py --tile build/viu_tile/6_place.odb \
#       [--cluster build/viu_cluster/5_place.odb]
import argparse
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True)
parser.add_argument("--cluster")
parser.add_argument("--stage", choices=("placed", "routed"), default="routed")
parser.add_argument("--tile-mk", default="flow/tile.mk")
parser.add_argument("--cluster-mk", default="flow/cluster.mk")
arguments = parser.parse_args()

failures = []
checked = []


def check(name, good, detail):
    checked.append(name)
    print(f"{'pass' if good else 'FAIL'} {name}: {detail}")
    if not good:
        failures.append(name)


def settings(path):
    """NAME := VALUE lines of a make fragment."""
    found = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                found[match[1]] = match[2]
    return found


# The tech and design objects must outlive the block, so they are kept here.
keep = []


def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    keep.append((tech, design))
    return design.getBlock()


def signal_pins(block):
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                yield bterm, box


def bus_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, 0)


def wire_layers(block):
    layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = net.getWire()
        for shape in _wire_shapes(decoder):
            layers.add(shape)
    return layers


def _wire_shapes(wire):
    import odb
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())
    return layers


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


# Next scan flop on a net, through repair buffers and inverter pairs
def scan_input(net, seen, depth=0):
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() not in seen:
            return iterm.getInst()
    if depth > 8:
        return None
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", master):
            output = iterm.getInst().findITerm("Y")
            if output and output.getNet():
                found = scan_input(output.getNet(), seen, depth + 1)
                if found is not None:
                    return found
    return None


# Scan chains
# Every scan flop is reached from exactly one scan_in port through SI, and no chain exceeds the limit.
def chains(block, limit, count):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF|DFFH|DFFL", inst.getMaster().getName())]
    check("scan/plain_flops", not plain, f"{len(plain)} flops without scan")
    lengths = []
    reached = set()
    for bterm in block.getBTerms():
        name, _ = bus_bit(bterm.getName())
        if not re.fullmatch(r"scan_in\w*", name):
            continue
        seen = set()
        net = bterm.getNet()
        length = 0
        while net is not None:
            following = scan_input(net, seen)
            if following is None:
                break
            seen.add(following.getName())
            length += 1
            output = following.findITerm("QN") or following.findITerm("Q")
            net = output.getNet() if output else None
        reached |= seen
        lengths.append(length)
    check("scan/chain_count", len([n for n in lengths if n]) == count, f"{len([n for n in lengths if n])} chains with flops, {count} expected")
    check("scan/chain_length", lengths and max(lengths) <= limit, f"longest chain {max(lengths, default=0)} flops, limit {limit}")
    check("scan/coverage", len(reached) == len(flops), f"{len(reached)} of {len(flops)} scan flops on a chain")


# Tile
tile_settings = settings(arguments.tile_mk)
tile = load(arguments.tile)
dbu = tile.getDbUnitsPerMicron()
die = tile.getDieArea()
core = tile.getCoreArea()
width = die.dx() / dbu
height = die.dy() / dbu

base = float(tile_settings["TILE_WIDTH_BASE"])
slope = float(tile_settings["TILE_WIDTH_SLOPE"])
check("tile/outline", abs(width - (base + slope * height)) <= 1.0,
      f"{width:.3f} x {height:.3f} um, width {base:g} + {slope:g} H = {base + slope * height:.3f} um")

target = float(tile_settings["TILE_UTILIZATION"])
check("tile/utilization_setting", abs(target - 0.52) < 1e-9, f"the flow sizes the tile for {target:.0%}")
logic_area = 0
for inst in tile.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    logic_area += master.getWidth() * master.getHeight()
core_area = core.dx() * core.dy()
utilization = logic_area / core_area
# The core is sized for the target once routed. A placed tile still lacks the clock tree, hold buffers and
# the repair at global route, about 5 points, so it is held between target - 7 points and the target.
if arguments.stage == "routed":
    check("tile/utilization", abs(utilization - target) <= 0.02,
          f"{utilization:.1%} of the core after routing, against {target:.0%} within 2 points")
else:
    check("tile/utilization", target - 0.07 <= utilization <= target,
          f"{utilization:.1%} of the core after placement, against {target - 0.07:.0%} to {target:.0%} before the tree and hold repair")

lanes = {}
for bterm, box in signal_pins(tile):
    name, bit = bus_bit(bterm.getName())
    lanes.setdefault(name, []).append((bit, box))

misplaced = []
for name in ("opa", "opb", "opc", "res"):
    for bit, box in lanes.get(name, []):
        column = width / 128
        x = (box.xMin() + box.xMax()) / 2 / dbu
        if box.yMin() != die.yMin() or not (bit * column - column <= x <= (bit + 1) * column + column):
            misplaced.append(f"{name}[{bit}]")
check("tile/pins_south", not misplaced and all(len(lanes.get(name, [])) == 128 for name in ("opa", "opb", "opc", "res")),
      f"operand and result pins on the south edge at their bit columns ({len(misplaced)} misplaced: {' '.join(misplaced[:5])})")

north_names = [name for name in lanes if name not in ("opa", "opb", "opc", "res")]
off_north = [name for name in north_names for bit, box in lanes[name] if box.yMax() != die.yMax()]
check("tile/pins_north", not off_north, f"forwarding, clock and control pins on the north edge ({len(off_north)} elsewhere: {' '.join(sorted(set(off_north))[:5])})")

clock_x = [(box.xMin() + box.xMax()) / 2 / dbu for bit, box in lanes.get("clk", [])]
check("tile/clock_pin", len(clock_x) == 1 and abs(clock_x[0] - width / 2) <= 2.0,
      f"clock pin at x = {clock_x[0] if clock_x else float('nan'):.3f} um, centre {width / 2:.3f} um")

pin_layers = {box.getTechLayer().getName() for bterm, box in signal_pins(tile)}
check("tile/pin_layers", pin_layers <= {"M4", "M5"}, f"signal pins on {' '.join(sorted(pin_layers))}")

obstruction_layers = set()
for swire_net in tile.getNets():
    for swire in swire_net.getSWires():
        for wire in swire.getWires():
            if wire.isVia():
                continue
            obstruction_layers.add(wire.getTechLayer().getName())
check("tile/supply_layers", all(layer_number(name) <= 5 for name in obstruction_layers),
      f"supply wires on {' '.join(sorted(obstruction_layers))}, M6 and M7 left to the cluster")
routed = wire_layers(tile)
check("tile/routing_layers", all(layer_number(name) <= 5 for name in routed),
      f"signal wires on {' '.join(sorted(routed)) or 'none yet (not routed)'}")

chains(tile, int(tile_settings["TILE_SCAN_MAX"]), int(tile_settings["TILE_SCAN_CHAINS"]))

# Cluster
if arguments.cluster:
    cluster = load(arguments.cluster)
    dbu = cluster.getDbUnitsPerMicron()
    die = cluster.getDieArea()
    die_width = die.dx() / dbu
    die_height = die.dy() / dbu
    check("cluster/aspect_ratio", abs(die_width / die_height - 3.0) <= 0.01,
          f"{die_width:.3f} x {die_height:.3f} um, {die_width / die_height:.4f}:1")

    tiles = {}
    for inst in cluster.getInsts():
        match = re.fullmatch(r"u_tile_p(\d)_l(\d)", inst.getName())
        if match:
            tiles[int(match[1]), int(match[2])] = inst
    check("cluster/tiles", sorted(tiles) == [(p, l) for p in range(6) for l in range(2)], f"{len(tiles)} tiles placed")

    wrong = [f"{inst.getName()} {inst.getOrient()}" for (pipe, lane), inst in tiles.items()
             if inst.getOrient() != ("MX" if pipe % 2 else "R0")]
    check("cluster/orientation", not wrong, f"upper tile of each pair mirrored MX ({' '.join(wrong) or 'all as planned'})")

    gaps = []
    order = []
    for lane in range(2):
        column = [tiles[pipe, lane].getBBox() for pipe in range(6) if (pipe, lane) in tiles]
        for lower, upper in zip(column, column[1:]):
            gaps.append((upper.yMin() - lower.yMax()) / dbu)
            order.append(upper.yMin() > lower.yMin())
    halves = []
    for pipe in range(6):
        if (pipe, 0) in tiles and (pipe, 1) in tiles:
            west, east = tiles[pipe, 0].getBBox(), tiles[pipe, 1].getBBox()
            halves.append((east.xMin() - west.xMax()) / dbu)
            order.append(east.xMin() > west.xMax() and west.xMin() < (die.xMin() + die.xMax()) / 2)
    check("cluster/stacking", all(order), "lane-0 tiles in the west half, lane 1 in the east, pipe 0 at the bottom")
    check("cluster/channels", gaps and halves and max(gaps + halves) <= 12.0 and min(gaps + halves) >= 0,
          f"channels {min(gaps):.2f} to {max(gaps):.2f} um between tiles, {min(halves):.2f} to {max(halves):.2f} um between halves, limit 12 um")

    south = []
    west = []
    misplaced = []
    for bterm, box in signal_pins(cluster):
        name, bit = bus_bit(bterm.getName())
        x = (box.xMin() + box.xMax()) / 2
        if box.yMin() == die.yMin():
            south.append((x, name, bit))
        elif box.xMin() == die.xMin():
            west.append(name)
        else:
            misplaced.append(name)
        if name.startswith("rf_") and box.yMin() != die.yMin():
            misplaced.append(name)
        if re.match(r"(iss_|axi_|scan_|clk$|aclk_en$|rst_n$|axi_aresetn$)", name) and box.xMin() != die.xMin():
            misplaced.append(name)
    check("cluster/pin_sides", not misplaced, f"register file on the south edge, the rest on the west ({len(misplaced)} misplaced: {' '.join(sorted(set(misplaced))[:5])})")

    buses = ["opa", "opb", "opc", "res"]
    expected = [(f"rf_p{pipe}_{bus}", column * 64 + bit)
                for column in range(4) for bit in range(64) for pipe in range(6) for bus in buses]
    data = [(name, bit) for x, name, bit in sorted(south) if re.fullmatch(r"rf_p\d_(opa|opb|opc|res)", name)]
    first_wrong = next((index for index, (got, want) in enumerate(zip(data, expected)) if got != want), None)
    check("cluster/south_order", len(data) == 6144 and first_wrong is None,
          f"{len(data)} data pins in the register file's order" + (f", first out of order at {first_wrong}: {data[first_wrong]}" if first_wrong is not None else ""))
    side = [x for x, name, bit in south if re.fullmatch(r"rf_p\d_res_(valid|tag)", name)]
    start = min((x for x, name, bit in south if (name, bit) in set(expected)), default=0)
    check("cluster/valid_tag_pins", len(side) == 54 and max(side, default=0) < start,
          f"{len(side)} result valid and tag pins at the west end of the south edge")

    routed = wire_layers(cluster)
    check("cluster/routing_layers", all(layer_number(name) <= 7 for name in routed),
          f"signal wires on {' '.join(sorted(routed)) or 'none yet (not routed)'}")

print(f"{len(checked) - len(failures)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
