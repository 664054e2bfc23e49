# ============================================================================
# scan_chain_lengths.py: stitched chain lengths and inversions
# ============================================================================

import argparse
import json
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb", help="stitched database")
parser.add_argument("output", help="JSON file written")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--blocks", help="JSON of the hardened blocks' chains")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()

block_chains = {}
if arguments.blocks:
    with open(arguments.blocks) as file:
        block_chains = json.load(file)

# Synchronizer first stages stay out of the chains, because each must feed
# its second stage alone.
first_stage = re.compile(r".*first_stage_reg")
flop_count = sum(1 for inst in block.getInsts() if inst.getMaster().findMTerm("SI") is not None
                 and not first_stage.fullmatch(inst.getName()))
if flop_count == 0:
    sys.exit(f"Error: {arguments.odb} holds no scan flip-flops")


def fail(text):
    print(f"Error: {text}")
    sys.exit(1)


def next_stops(net, inverted):
    """Scan inputs and scan-out ports reached through buffers, inverters and
    lockup latches, each with the inversion on the way."""
    stops = []
    waiting = [(net, inverted)]
    seen = set()
    while waiting:
        net, inverted = waiting.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        stops += [(bterm, inverted) for bterm in net.getBTerms()
                  if re.fullmatch(r"scan_out\[\d+\]", bterm.getName())]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if pin == "SI" or master.isBlock() and pin.startswith("scan_in"):
                stops.append((iterm, inverted))
            elif re.match(r"(BUF|INV|HB|DLL)", master.getName()):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet() is not None:
                    waiting.append((output.getNet(), inverted ^ master.getName().startswith("INV")))
    return stops


chains = []
own_flops = 0
visited = set()
for chain in range(arguments.chains):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    if scan_in is None or scan_in.getNet() is None:
        fail(f"scan_in[{chain}] is missing or unconnected")
    net = scan_in.getNet()
    length = 0
    inverted = False
    blocks = []
    while True:
        if net is None:
            fail(f"chain {chain} ends on an unconnected pin after {length} flops")
        stops = next_stops(net, inverted)
        if len(stops) != 1:
            fail(f"chain {chain} reaches {len(stops)} scan inputs from net {net.getName()}")
        stop, inverted = stops[0]
        if isinstance(stop, odb.dbBTerm):
            if stop.getName() != f"scan_out[{chain}]":
                fail(f"chain {chain} ends on {stop.getName()}")
            break
        inst = stop.getInst()
        place = (inst.getName(), stop.getMTerm().getName())
        if place in visited:
            fail(f"chain {chain} passes {inst.getName()} twice")
        visited.add(place)
        if inst.getMaster().isBlock():
            number = int(re.search(r"\[(\d+)\]", stop.getMTerm().getName()).group(1))
            inner = block_chains.get(inst.getMaster().getName(), {}).get("chains")
            if inner is None:
                fail(f"no chain description of block {inst.getMaster().getName()}")
            length += inner[number]["length"]
            inverted ^= inner[number]["inverted"]
            blocks.append(f"{inst.getName()}:{number}")
            net = inst.findITerm(f"scan_out[{number}]").getNet()
        else:
            if inst.findITerm("QN") is None:
                fail(f"scan flop {inst.getName()} has no QN output")
            length += 1
            own_flops += 1
            inverted = not inverted
            net = inst.findITerm("QN").getNet()
    chains.append({"length": length, "inverted": inverted, "blocks": blocks})
    print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}"
          f"{', through ' + ' '.join(blocks) if blocks else ''}")

if own_flops != flop_count:
    fail(f"the chains hold {own_flops} of the block's {flop_count} scan flops "
         "other than synchronizer first stages")

with open(arguments.output, "w") as file:
    json.dump({block.getName(): {"source": arguments.odb, "chains": chains}}, file, indent=1)
print(f"{block.getName()}: {arguments.chains} chains hold all {flop_count} scan flops "
      "other than synchronizer first stages")
