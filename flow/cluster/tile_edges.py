#!/usr/bin/env python3
"""Top-level metal inside the tiles, read from the top's routed DEF and the tile's abstract.

The tile's abstract blocks M1 to M4 over the whole tile and leaves M5 to the top's own obstructions,
which are open in a band along each pin edge so that the router can reach the pins. The tile's own
wires also run in that band, between its pins, and the abstract does not show them: in release1 the
top's net cmp_mask[57] rose on M5 between two pins of u_tile_p1_l1 to 64 nm inside the tile and touched
the tile's own M5 there, which sign-off's LVS read as a short.

A shape of a top-level signal net on M1 to M5 that reaches inside a tile's outline off the x span of
every tile pin that the net connects to is an intrusion. The tile's own routed DEF gives its wires; an
intrusion that overlaps or abuts one of them on its layer, or a pin of the tile that the net does not
connect to, is a contact: a short once the GDS is merged. Each contact is listed as
'NET LAYER X1 Y1 X2 Y2 TILE TOUCHED' in the top's database units (TOUCHED is the tile's net or pin); intrusions without contact are counted. M6 and
up are free over the tiles, which have no metal there. Exit status 1 with --check when there is any
contact, and 2 on any line of either DEF's nets that cannot be read.

Usage: tile_edges.py TOP.def TILE.lef TILE.def [--out FILE] [--check]
"""
import re
import sys

LOWER = ("M1", "M2", "M3", "M4", "M5")
TILE_MASTER = "viu_tile"


def fail(message):
    print(f"tile_edges: {message}", file=sys.stderr)
    sys.exit(2)


def read_lef(path):
    """The tile's size and the M5 rectangles of each signal pin, in microns."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            line = line.strip()
            found = re.match(r"LAYER (\S+)", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                pins.setdefault(name, []).append((layer, tuple(float(v) for v in found.groups())))
    if not pins:
        fail(f"{path} has no signal pins")
    return float(size.group(1)), float(size.group(2)), pins


def read_vias(lines, units):
    """M1 to M5 rectangles of the vias defined in the DEF, and of the kit's default vias."""
    vias = {
        # the technology LEF's default vias (asap7_tech_1x_201209, VIA12 to VIA56), in microns
        "VIA12": {"M1": (-0.009, -0.011, 0.009, 0.011), "M2": (-0.014, -0.009, 0.014, 0.009)},
        "VIA23": {"M2": (-0.014, -0.009, 0.014, 0.009), "M3": (-0.009, -0.014, 0.009, 0.014)},
        "VIA34": {"M3": (-0.009, -0.017, 0.009, 0.017), "M4": (-0.020, -0.012, 0.020, 0.012)},
        "VIA45": {"M4": (-0.023, -0.012, 0.023, 0.012), "M5": (-0.012, -0.023, 0.012, 0.023)},
        "VIA56": {"M5": (-0.012, -0.027, 0.012, 0.027)},
        "VIA67": {},
        "VIA78": {},
        "VIA89": {},
    }
    vias = {name: {layer: tuple(round(v * units) for v in rect) for layer, rect in layers.items()}
            for name, layers in vias.items()}
    inside = False
    current = None
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END VIAS"):
            break
        found = re.match(r"\s*- (\S+)", line)
        if found:
            current = found.group(1)
            vias[current] = {}
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
            vias[current][layer] = (int(x1), int(y1), int(x2), int(y2))
        if "+ VIARULE" in line or "+ CUTSIZE" in line:
            # Generated vias belong to the power grid, which this check does not read.
            vias[current] = None
    return vias


# Half the default width of each layer in nm (the technology LEF: M1 to M3 18 nm, M4 and M5 24 nm)
HALF = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12}


def read_def(path):
    """Units, lines, vias and the statements of the NETS section of a DEF."""
    lines = open(path).read().splitlines()
    units = None
    for line in lines:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
            break
    if not units:
        fail(f"{path} has no UNITS")
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    if start is None:
        fail(f"{path} has no NETS section")
    statements = []
    current = []
    for line in lines[start + 1:]:
        if line.startswith("END NETS"):
            break
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            statements.append(" ".join(current))
            current = []
    return units, lines, read_vias(lines, units), statements


def segment(net, layer, start, end):
    """The rectangle of a wire between two points, with each end's extension (half the width unless given)."""
    (x1, y1, e1), (x2, y2, e2) = start, end
    w = HALF[layer]
    e1 = w if e1 is None else e1
    e2 = w if e2 is None else e2
    if x1 == x2:
        return [(layer, (x1 - w, min(y1, y2) - (e1 if y1 <= y2 else e2),
                         x1 + w, max(y1, y2) + (e2 if y1 <= y2 else e1)))]
    if y1 == y2:
        return [(layer, (min(x1, x2) - (e1 if x1 <= x2 else e2), y1 - w,
                         max(x1, x2) + (e2 if x1 <= x2 else e1), y1 + w))]
    fail(f"{net}: a diagonal segment on {layer}")


def via_layers(via, vias):
    """The two routing layers that a via joins: from the kit's name (VIA12 to VIA89), else its shapes."""
    found = re.fullmatch(r"VIA(\d)(\d)", via)
    if found:
        return (f"M{found.group(1)}", f"M{found.group(2)}")
    metals = sorted({layer for layer in vias[via] if re.fullmatch(r"M\d", layer)})
    if len(metals) != 2:
        fail(f"via {via} has metal on {metals}, not on two layers")
    return tuple(metals)


def net_shapes(statement, vias):
    """A net's name, its connections and its rectangles on M1 to M5."""
    found = re.match(r"- (\S+)(.*?)(?:\+ ROUTED|\+ USE|\+ SOURCE|;)", statement)
    if not found:
        fail(f"unread net statement: {statement[:120]}")
    net = found.group(1)
    connections = re.findall(r"\( (\S+) (\S+) \)", found.group(2))
    rects = []
    routed = statement.find("+ ROUTED")
    if routed < 0:
        return net, connections, rects
    body = statement[routed + len("+ ROUTED"):]
    body = re.split(r" \+ (?:USE|SOURCE|WEIGHT|PROPERTY|FIXEDBUMP)\b", body)[0].rstrip(" ;")
    for part in body.split(" NEW "):
        tokens = part.split()
        if not tokens:
            fail(f"{net}: an empty routing statement")
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        rest = re.sub(r"\b(TAPER|TAPERRULE \S+|STYLE \d+|MASK \d+)\b", "", rest).strip()
        # A path runs from point to point on its layer; a via at its last point takes it to the via's
        # other layer, where it goes on (the writer joins a wire and its vias into one path), RECT is a
        # patch at the last point and VIRTUAL a jump to its point without a wire.
        items = re.findall(r"\(([^()]*)\)|(\S+)", rest)
        point = None
        virtual = False
        index = 0
        while index < len(items):
            inside, word = items[index]
            index += 1
            if word == "":
                values = inside.split()
                if len(values) not in (2, 3):
                    fail(f"{net}: unread point ({inside}) in {part[:80]}")
                x = point[0] if values[0] == "*" and point else None if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" and point else None if values[1] == "*" else int(values[1])
                if x is None or y is None:
                    fail(f"{net}: a point with * and no point before it in {part[:80]}")
                following = (x, y, int(values[2]) if len(values) == 3 else None)
                if point is not None and not virtual and layer in HALF:
                    rects.extend(segment(net, layer, point, following))
                point = following
                virtual = False
            elif word == "RECT":
                if index >= len(items) or items[index][1] != "" or point is None:
                    fail(f"{net}: unread patch in {part[:80]}")
                values = items[index][0].split()
                index += 1
                if len(values) != 4:
                    fail(f"{net}: unread patch ({' '.join(values)}) in {part[:80]}")
                dx1, dy1, dx2, dy2 = (int(v) for v in values)
                rects.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
            elif word == "VIRTUAL":
                virtual = True
            else:
                via = word
                if via not in vias:
                    fail(f"{net}: via {via} is not defined")
                if vias[via] is None:
                    fail(f"{net}: generated via {via} on a signal net, which this check does not read")
                if point is None:
                    fail(f"{net}: via {via} before any point in {part[:80]}")
                for via_layer, (vx1, vy1, vx2, vy2) in vias[via].items():
                    rects.append((via_layer, (point[0] + vx1, point[1] + vy1, point[0] + vx2, point[1] + vy2)))
                pair = via_layers(via, vias)
                if layer not in pair:
                    fail(f"{net}: via {via} does not reach {layer} in {part[:80]}")
                layer = pair[1] if layer == pair[0] else pair[0]
        if point is None:
            fail(f"{net}: a routing statement without points: {part[:80]}")
    return net, connections, [(layer, rect) for layer, rect in rects if layer in HALF]


def place(rect, x, y, width, height, orient):
    """A rectangle of the tile's own coordinates in the top's."""
    x1, y1, x2, y2 = rect
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    fail(f"the orientation {orient} is not read")


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    argv = sys.argv[1:]
    out = None
    if "--out" in argv:
        at = argv.index("--out")
        if at + 1 >= len(argv):
            fail("--out needs a file")
        out = argv[at + 1]
        del argv[at:at + 2]
    args = [a for a in argv if not a.startswith("--")]
    if len(args) != 3 or any(a not in ("--check",) for a in argv if a.startswith("--")):
        fail("usage: tile_edges.py TOP.def TILE.lef TILE.def [--out FILE] [--check]")
    def_path, lef_path, tile_def_path = args
    width_um, height_um, lef_pins = read_lef(lef_path)
    units, lines, vias, statements = read_def(def_path)
    width, height = round(width_um * units), round(height_um * units)

    # The tile's own wires on M1 to M5 near its pin edges, in its own coordinates
    tile_units, _, tile_vias, tile_statements = read_def(tile_def_path)
    if tile_units != units:
        fail(f"{tile_def_path} has {tile_units} units a micron, the top {units}")
    band = 2 * max(round((r[3] - r[1]) * units) for shapes in lef_pins.values() for _, r in shapes)
    tile_wires = []
    for statement in tile_statements:
        net, _, rects = net_shapes(statement, tile_vias)
        for layer, rect in rects:
            if rect[1] < band or rect[3] > height - band:
                tile_wires.append((layer, rect, net))

    # Tiles, their pins and their wires in the top's coordinates
    tiles = {}
    for line in lines:
        found = re.match(r"\s*- (\S+) " + TILE_MASTER + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not found:
            continue
        name, x, y, orient = found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)
        pins = {}
        for pin, shapes in lef_pins.items():
            for layer, rect in shapes:
                um_rect = tuple(round(v * units) for v in rect)
                pins.setdefault(pin, []).append((layer, place(um_rect, x, y, width, height, orient)))
        wires = [(layer, place(rect, x, y, width, height, orient), net) for layer, rect, net in tile_wires]
        tiles[name] = ((x, y, x + width, y + height), pins, wires)
    if not tiles:
        fail(f"{def_path} places no {TILE_MASTER}")

    contacts = []
    intrusions = 0
    shapes_read = 0
    for statement in statements:
        net, connections, rects = net_shapes(statement, vias)
        tile_pins = {}
        for inst, pin in connections:
            if inst in tiles:
                tile_pins.setdefault(inst, set()).add(pin)
        for layer, rect in rects:
            shapes_read += 1
            for tile, (box, pins, wires) in tiles.items():
                if rect[2] <= box[0] or rect[0] >= box[2] or rect[3] <= box[1] or rect[1] >= box[3]:
                    continue
                own = tile_pins.get(tile, set())
                for pin in own:
                    if pin not in pins:
                        fail(f"{net} connects to {tile}/{pin}, which the abstract does not have")
                on_pin = any(pin_layer == layer and rect[0] >= q[0] and rect[2] <= q[2]
                             for pin in own for pin_layer, q in pins[pin])
                if on_pin:
                    continue
                intrusions += 1
                touched = [wire_net for wire_layer, wire, wire_net in wires
                           if wire_layer == layer and touch(rect, wire)]
                touched += [pin for pin, shapes in pins.items() if pin not in own
                            for pin_layer, q in shapes if pin_layer == layer and touch(rect, q)]
                if touched:
                    contacts.append((net, layer, rect, tile, touched[0]))
    lines_out = [f"{net} {layer} {r[0]} {r[1]} {r[2]} {r[3]} {tile} {other}"
                 for net, layer, r, tile, other in contacts]
    if out:
        with open(out, "w") as channel:
            channel.write("".join(line + "\n" for line in lines_out))
    for line in lines_out:
        print(line)
    print(f"tile_edges: {len(statements)} nets, {shapes_read} shapes on M1 to M5, {len(tiles)} tiles,"
          f" {intrusions} shapes inside a tile off its pins, {len(contacts)} of them touching the tile's"
          f" own metal")
    if "--check" in sys.argv and contacts:
        sys.exit(1)


if __name__ == "__main__":
    main()
