# Scan chains stitched by placement
import math
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["TILE_INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
chains = int(os.environ["TILE_SCAN_CHAINS"])
limit = int(os.environ["TILE_SCAN_MAX"])


def centre(inst):
    box = inst.getBBox()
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
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads:
        return
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        inputs = [term.getNet() for term in inst.getITerms()
                  if term.isInputSignal() and term.getNet() is not None]
        odb.dbInst.destroy(inst)
        for upstream in inputs:
            remove_dead_driver(upstream)
    odb.dbNet.destroy(net)


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if len(flops) > chains * limit:
    raise RuntimeError(f"{len(flops)} scan flops do not fit {chains} chains of {limit}")

# Chains by width
# The flops are split by x into equal chains, one per slice of the width, each running from its
# scan_in on the west side to its scan_out on the east side. Inside a chain the order snakes up and
# down columns about 5 um wide, which keeps each hop to a few microns.
flops.sort(key=lambda inst: centre(inst))
size = math.ceil(len(flops) / chains)
band = 5 * dbu
lengths = []
for chain in range(chains):
    members = flops[chain * size:(chain + 1) * size]
    west = min(centre(inst)[0] for inst in members)
    members.sort(key=lambda inst: ((centre(inst)[0] - west) // band,
                                   centre(inst)[1] * (1 if (centre(inst)[0] - west) // band % 2 == 0 else -1)))

    scan_in = block.findBTerm(f"scan_in[{chain}]")
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"scan_in[{chain}]")
        scan_in.connect(net)
    wire = 0
    previous = None
    for inst in members:
        inst.findITerm("SI").connect(net)
        net = output_net(inst)
        if previous is not None:
            wire += abs(centre(inst)[0] - centre(previous)[0]) + abs(centre(inst)[1] - centre(previous)[1])
        previous = inst

    # The RTL ties scan_out low. Its tie or buffer is removed and the chain's last QN drives the port.
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    old = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(net)
    if old is not None:
        remove_dead_driver(old)
    lengths.append((len(members), wire / dbu))

for chain, (count, wire) in enumerate(lengths):
    print(f"chain {chain}: {count} flops, {wire:.0f} um between flops")
design.writeDb(os.environ["TILE_OUTPUT"])
