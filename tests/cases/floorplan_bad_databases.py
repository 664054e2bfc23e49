# ============================================================================
# floorplan_bad_databases.py: databases that miss one floorplan target
# ============================================================================

import sys

import odb
from openroad import Design, Tech

case, source, target = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Start utilization: an eighth of the standard cells taken out of the slice
if case == "utilization":
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL")]
    for inst in cells[::8]:
        odb.dbInst_destroy(inst)

# Aspect: the top's die 60 um taller, the core unchanged
elif case == "aspect":
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin() - 30 * dbu, die.xMax(), die.yMax() + 30 * dbu))

# Channel: the east slices moved 6 um further east
elif case == "channel":
    for name in ("u_slice1", "u_slice3"):
        inst = block.findInst(name)
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + 6 * dbu, y)
        inst.setPlacementStatus("FIRM")

# First stage: a synchronizer's first stage also drives the scan input of
# another first stage, as a chain through it would
elif case == "first_stage":
    stages = sorted((inst for inst in block.getInsts() if inst.getName().endswith("first_stage_reg")),
                    key=lambda inst: inst.getName())
    if len(stages) < 2:
        sys.exit(f"{source} holds {len(stages)} synchronizer first stages, not two or more")
    shift_in = stages[1].findITerm("SI")
    shift_in.disconnect()
    shift_in.connect(stages[0].findITerm("QN").getNet())

else:
    sys.exit(f"unknown case {case}")

design.writeDb(target)
print(f"{case}: {target} written from {source}")
