# Deliberate test bug: copies a database with every RVT logic cell swapped for its SLVT twin, so scripts/slvt_share.py must fail on it.
# openroad -python -exit tests/faults/slvt_swap.py IN.odb OUT.odb
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
name = "asap7sc7p5t_28_SL_1x_220121a"
library = database.findLib(name)
if library is None:
    sys.exit(f"{sys.argv[1]} has no library {name}")

swapped = 0
for inst in database.getChip().getBlock().getInsts():
    master = inst.getMaster()
    if master.getName().endswith("_ASAP7_75t_R") and master.getType() == "CORE":
        twin = library.findMaster(master.getName()[:-1] + "SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
odb.write_db(database, sys.argv[2])
print(f"{swapped} cells swapped to SLVT")
