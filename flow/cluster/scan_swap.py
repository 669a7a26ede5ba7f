# Scan flops of the top: every DFFHQNx1 becomes an SDFHx1 with SE on scan_en
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["CLUSTER_INPUT"])
block = design.getBlock()
db = design.getDb()
scan_flop = db.findMaster("SDFHx1_ASAP7_75t_R")
scan_enable = block.findBTerm("scan_en").getNet()
if scan_flop is None or scan_enable is None:
    sys.exit("ERROR scan_swap: no SDFHx1_ASAP7_75t_R master or no scan_en net")

# The masters differ in their pins, so each flop is rebuilt under its own name. SI stays open until
# the chains are stitched after global placement.
swapped = 0
for flop in [inst for inst in block.getInsts() if inst.getMaster().getName() == "DFFHQNx1_ASAP7_75t_R"]:
    name = flop.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in flop.getITerms()}
    odb.dbInst.destroy(flop)
    scan = odb.dbInst.create(block, scan_flop, name)
    for pin in ("CLK", "D", "QN"):
        if nets.get(pin) is not None:
            scan.findITerm(pin).connect(nets[pin])
    scan.findITerm("SE").connect(scan_enable)
    swapped += 1

design.evalTclString("global_connect")
left = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
if left:
    sys.exit(f"ERROR scan_swap: flops left without scan: {' '.join(left[:10])}")
print(f"scan flops: {swapped} SDFHx1")
design.writeDb(os.environ["CLUSTER_OUTPUT"])
