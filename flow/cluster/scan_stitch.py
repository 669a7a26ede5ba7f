# Scan chains of the top's own flops, stitched by placement
import math
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["CLUSTER_INPUT"])
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
chains = int(os.environ["CLUSTER_SCAN_CHAINS"])
limit = int(os.environ["CLUSTER_SCAN_MAX"])
port_buffer = db.findMaster("BUFx2_ASAP7_75t_R")

# Synthesis splits the buses into scalar ports whose names keep escaped brackets (scan_in_top\[0\]).
bterms = {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}


def fail(message):
    sys.exit(f"ERROR scan_stitch: {message}")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def port_centre(bterm):
    box = bterm.getBPins()[0].getBoxes()[0]
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def output_net(inst):
    iterm = inst.findITerm("QN")
    if iterm.getNet() is None:
        net = odb.dbNet.create(block, f"{inst.getName()}_scan_qn")
        iterm.connect(net)
    return iterm.getNet()


def remove_dead_driver(net):
    """Remove the tie or buffer that drove a scan output, and its own input if that is left unread."""
    if net.getBTerms():
        return
    if any(iterm.isInputSignal() for iterm in net.getITerms()):
        return
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        inputs = [term.getNet() for term in inst.getITerms()
                  if term.isInputSignal() and term.getNet() is not None]
        odb.dbInst.destroy(inst)
        for upstream in inputs:
            remove_dead_driver(upstream)
    odb.dbNet.destroy(net)


def add_port_buffer(name, location, input_net, output_net):
    inst = odb.dbInst.create(block, port_buffer, name)
    inst.setLocation(*location)
    inst.setPlacementStatus("PLACED")
    inst.findITerm("A").connect(input_net)
    inst.findITerm("Y").connect(output_net)


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    fail("no scan flops")
if len(flops) > chains * limit:
    fail(f"{len(flops)} scan flops do not fit {chains} chains of {limit}")

# Chains by height
# The chains' ports stand on the west edge, chain c with pipe c's issue pins, so the flops are split
# by y into equal bands in the order of the ports. Each chain leaves its scan_in eastward along the
# lower half of its band and comes back westward along the upper half, in columns 5 um wide that
# run alternately up and down, which keeps the hops to a few microns.
ports = sorted(range(chains), key=lambda chain: port_centre(bterms[f"scan_in_top[{chain}]"])[1])
flops.sort(key=lambda inst: (centre(inst)[1], centre(inst)[0]))
size = math.ceil(len(flops) / chains)
band = 5 * dbu
lengths = {}
for rank, chain in enumerate(ports):
    members = flops[rank * size:(rank + 1) * size]
    members.sort(key=lambda inst: centre(inst)[1])
    half = len(members) // 2
    outward, inward = members[:half], members[half:]

    def column_order(inst, eastward):
        x, y = centre(inst)
        column = x // band
        upward = column % 2 == 0
        return (column if eastward else -column, y if upward == eastward else -y)

    order = sorted(outward, key=lambda inst: column_order(inst, True)) + \
        sorted(inward, key=lambda inst: column_order(inst, False))

    # Scan input, through a port buffer beside the pin
    scan_in = bterms[f"scan_in_top[{chain}]"]
    port_net = scan_in.getNet()
    if port_net is None:
        port_net = odb.dbNet.create(block, f"scan_in_top_{chain}")
        scan_in.connect(port_net)
    loads = port_net.getITerms()
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
        net = loads[0].getInst().findITerm("Y").getNet()
    elif loads:
        fail(f"scan_in_top[{chain}] already drives {loads[0].getInst().getName()}")
    else:
        net = odb.dbNet.create(block, f"scan_in_top_{chain}_buffered")
        add_port_buffer(f"scan_in_top_buffer_{chain}", port_centre(scan_in), port_net, net)

    wire = 0
    previous = None
    for inst in order:
        inst.findITerm("SI").connect(net)
        net = output_net(inst)
        if previous is not None:
            wire += abs(centre(inst)[0] - centre(previous)[0]) + abs(centre(inst)[1] - centre(previous)[1])
        previous = inst

    # Scan output: the RTL ties it low, and that tie and its port buffer give way to a new buffer.
    scan_out = bterms[f"scan_out_top[{chain}]"]
    old = scan_out.getNet()
    scan_out.disconnect()
    if old is not None:
        remove_dead_driver(old)
    port_net = odb.dbNet.create(block, f"scan_out_top_{chain}")
    scan_out.connect(port_net)
    add_port_buffer(f"scan_out_top_buffer_{chain}", port_centre(scan_out), net, port_net)
    lengths[chain] = (len(order), wire / dbu)

for chain in range(chains):
    count, wire = lengths[chain]
    print(f"chain {chain}: {count} flops, {wire:.0f} um between flops")
design.writeDb(os.environ["CLUSTER_OUTPUT"])
