# ============================================================================
# eco_winner_bad.py: slice whose round robin rarely misreads a pointer bit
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

# Core 3's pointer bit reaches the round robin inverted when 25 free-list
# flops are all set. Random patterns meet that state about once in 2^25
# draws, so the simulations take the winners and only the proof can refuse
# them.
pointer = block.findInst("u_crosspick.pointer_mask\\[3\\]_reg")
rare = [block.findInst(f"u_freelist.free\\[{index}\\]_reg") for index in range(25)]
if pointer is None or None in rare:
    raise SystemExit("Error: no pointer flop 3 or free-list flops 0 to 24 in the database")

and_master = database.findMaster("AND5x1_ASAP7_75t_L")
groups = []
for group in range(5):
    gate = odb.dbInst_create(block, and_master, f"winner_bad_and{group}")
    net = odb.dbNet_create(block, f"winner_bad_and{group}")
    for pin, flop in zip("ABCDE", rare[5 * group:5 * group + 5]):
        gate.findITerm(pin).connect(flop.findITerm("QN").getNet())
    gate.findITerm("Y").connect(net)
    groups.append(net)

gate = odb.dbInst_create(block, and_master, "winner_bad_all")
all_set = odb.dbNet_create(block, "winner_bad_all")
for pin, net in zip("ABCDE", groups):
    gate.findITerm(pin).connect(net)
gate.findITerm("Y").connect(all_set)

pointer_qn = pointer.findITerm("QN").getNet()
misread = odb.dbNet_create(block, "winner_bad_pointer")
loads = [iterm for iterm in pointer_qn.getITerms()
         if iterm.isInputSignal() and iterm.getMTerm().getName() != "SI"]
flip = odb.dbInst_create(block, database.findMaster("XOR2xp5_ASAP7_75t_L"), "winner_bad_flip")
flip.findITerm("A").connect(pointer_qn)
flip.findITerm("B").connect(all_set)
flip.findITerm("Y").connect(misread)
for iterm in loads:
    iterm.disconnect()
    iterm.connect(misread)

print(f"{len(loads)} loads of {pointer.getName()}/QN read it through winner_bad_flip")
design.writeDb(target)
