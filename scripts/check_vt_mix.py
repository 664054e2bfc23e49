# ============================================================================
# check_vt_mix.py: SLVT share of the standard cells
# ============================================================================

import argparse
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb", help="database to count")
arguments = parser.parse_args()

if not os.path.isfile(arguments.odb):
    print(f"Error: {arguments.odb} is missing")
    sys.exit(1)

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
design.evalTclString("source flow/config/platform.tcl")
limit = float(design.evalTclString("set slvt_share_limit"))

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

# Taps, fill and decap carry no logic, so they are left out of the share.
physical_types = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
physical_names = r"(TAPCELL|FILLER|DECAP)"

counts = {"L": 0, "R": 0, "SL": 0}
left_out = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() in physical_types or re.match(physical_names, master.getName()):
        left_out += 1
        continue
    found = re.fullmatch(r".*_ASAP7_75t_(L|R|SL)", master.getName())
    if found is None:
        print(f"Error: cell {inst.getName()} of master {master.getName()} has no flavour suffix")
        sys.exit(1)
    counts[found.group(1)] += 1

total = sum(counts.values())
if total == 0:
    print(f"Error: {arguments.odb} holds no standard cells")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

print(f"{block.getName()}: {total} standard cells in {arguments.odb}, {left_out} physical-only cells left out")
for flavour, count in counts.items():
    print(f"  {flavour:<3} {count:7d}  {100.0 * count / total:5.1f}%")
share = counts["SL"] / total
passed = share <= limit
print(f"{'pass' if passed else 'FAIL'}  SLVT share {100.0 * share:.1f}%, limit {100.0 * limit:.0f}%")
sys.exit(0 if passed else 1)
