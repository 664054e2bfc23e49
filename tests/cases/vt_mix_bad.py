# ============================================================================
# vt_mix_bad.py: slice database with every R and L cell made SLVT
# ============================================================================

import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(source)
database = design.getTech().getDB()

# The mapping gives mostly L cells, so both other flavours are swapped
swapped = 0
for inst in design.getBlock().getInsts():
    name = inst.getMaster().getName()
    for flavour in ("_ASAP7_75t_R", "_ASAP7_75t_L"):
        if name.endswith(flavour):
            twin = database.findMaster(name[:-len(flavour)] + "_ASAP7_75t_SL")
            if twin is not None and inst.swapMaster(twin):
                swapped += 1

print(f"{swapped} R and L cells swapped to SL")
design.writeDb(target)
