# ============================================================================
# lockup_crossing_bad.py: top database with a lockup target's SE tied high
# ============================================================================

import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
database = design.getTech().getDB()

# The first flop after the clk latch takes its scan input in every mode
latch = block.findInst("scan_lockup_clk")
if latch is None:
    raise SystemExit("Error: no scan_lockup_clk in the database")
flop = next(iterm.getInst() for iterm in latch.findITerm("Q").getNet().getITerms()
            if iterm.isInputSignal())

tie = odb.dbInst_create(block, database.findMaster("TIEHIx1_ASAP7_75t_R"), "scan_enable_bad_tie")
net = odb.dbNet_create(block, "scan_enable_bad")
tie.findITerm("H").connect(net)
flop.findITerm("SE").disconnect()
flop.findITerm("SE").connect(net)

print(f"{flop.getName()}/SE tied high")
design.writeDb(target)
