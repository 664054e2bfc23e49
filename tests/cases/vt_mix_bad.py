# ============================================================================
# vt_mix_bad.py: slice database with every R cell made SLVT
# ============================================================================

import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(source)
database = design.getTech().getDB()

swapped = 0
for inst in design.getBlock().getInsts():
    name = inst.getMaster().getName()
    if name.endswith("_ASAP7_75t_R"):
        twin = database.findMaster(name[:-1] + "SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1

print(f"{swapped} R cells swapped to SL")
design.writeDb(target)
