# ============================================================================
# scan_chains.py: scan chains stitched by placed location
# ============================================================================

import fnmatch
import os

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
result_dir = f"build/{level}"

tech = Tech()
design = Design(tech)
design.readDb(f"{result_dir}/4_1_global_place.odb")
design.evalTclString("source flow/common.tcl")
block = design.getBlock()
chain_count = int(design.evalTclString("set scan_chains"))
lockup_master = design.getTech().getDB().findMaster(design.evalTclString("set lockup_latch_cell"))
band_height = 10 * block.getRows()[0].getSite().getHeight()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def snake(inst):
    x, y = centre(inst)
    band = y // band_height
    return band, x if band % 2 == 0 else -x


def net_of(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        iterm.connect(net)
    return net


def clock_port(inst):
    """The port that clocks a flop, through clock gates and buffers."""
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inputs = [iterm for iterm in driver.getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        net = inputs[0].getNet() if inputs else None
    return None


# ----------------------------------------------------------------------------
# Chain members
# ----------------------------------------------------------------------------

# Ties held every SI low until now; timing-driven placement may have resized
# some flops, so scan flops are found by their SI pin.
# A synchronizer's first stage must feed its second stage and nothing else,
# so the stages named in scan_excluded keep SI on its tie and stay out.
excluded = design.evalTclString("set scan_excluded").split()
flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SI") is not None
         and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded)]
if not flops:
    raise SystemExit("Error: no scan flip-flops")
left_out = sum(1 for inst in block.getInsts() if inst.getMaster().findMTerm("SI") is not None) - len(flops)
print(f"{left_out} flops left out of the chains by scan_excluded")

domains = {}
for flop in flops:
    domains.setdefault(clock_port(flop), []).append(flop)
if None in domains:
    raise SystemExit(f"Error: {len(domains[None])} flops with no clock port, "
                     f"e.g. {domains[None][0].getName()}")
main_clock = max(domains, key=lambda port: len(domains[port]))

# Flops of the main clock are taken in bands of ten rows, west to east and
# back, so that each chain covers one stretch of the block and its links stay
# short.
main_flops = sorted(domains.pop(main_clock), key=snake)

# Flops of other clocks go on the last chain, each clock's group between
# lockup latches, so that every scan output leaves from the main clock's
# flops.
other_domains = [(port, sorted(domains[port], key=snake)) for port in sorted(domains)]
other_count = sum(len(group) for port, group in other_domains)

# Every chain takes the same share of the own flops, the other clocks' flops
# counting towards the last chain's. At the top the slices' segments come
# first and are fixed by the RTL.
own_count = len(main_flops) + other_count
length = -(-own_count // chain_count)
sizes = [max(0, min(length, own_count - chain * length)) for chain in range(chain_count)]
sizes[-1] -= other_count
if sizes[-1] < 0:
    raise SystemExit(f"Error: {other_count} flops of other clocks outnumber a chain's share")
segments = []
for size in sizes:
    segments.append(main_flops[:size])
    main_flops = main_flops[size:]


# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------


def link(flop, source):
    shift_in = flop.findITerm("SI")
    shift_in.disconnect()
    shift_in.connect(source)
    return net_of(flop.findITerm("QN"), f"{flop.getName()}_scan")


def lockup(port, source, place):
    latch = odb.dbInst_create(block, lockup_master, f"scan_lockup_{port}")
    latch.setLocation(*centre(place))
    latch.setPlacementStatus("PLACED")
    latch.findITerm("D").connect(source)
    latch.findITerm("CLK").connect(block.findBTerm(port).getNet())
    return net_of(latch.findITerm("Q"), f"scan_lockup_{port}_q")


def block_driver(net):
    """The block pin that drives a net, through repair buffers."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().isBlock():
            return drivers[0]
        if not inst.getMaster().getName().startswith(("BUF", "HB")):
            return None
        net = inst.findITerm("A").getNet()
    return None


blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()
          and inst.findITerm("scan_in[0]") is not None]

# At the top the RTL runs each chain from scan_in through the slices and
# drives scan_out from the last of them. The own segment is spliced in
# between that slice and the port, so no slice scan input changes its
# driver and only scan_out is rewired.
old_nets = {flop.findITerm("SI").getNet() for flop in flops}
for chain in range(chain_count):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if scan_in is None or scan_out is None:
        raise SystemExit(f"Error: no scan ports for chain {chain}")

    if blocks:
        source = scan_out.getNet()
        start = block_driver(source)
        if start is None or start.getMTerm().getName() != f"scan_out[{chain}]":
            raise SystemExit(f"Error: scan_out[{chain}] is not driven by a block's scan_out[{chain}]")
        start = start.getInst().getName()
        scan_out.disconnect()
        if source.getName() == scan_out.getName():
            source.rename(f"{start}_scan_out_{chain}")
    else:
        source = scan_in.getNet()
        if source is None:
            source = odb.dbNet_create(block, scan_in.getName())
            scan_in.connect(source)
        start = scan_in.getName()
        old_nets.add(scan_out.getNet())
        scan_out.disconnect()

    members = []
    if chain == chain_count - 1:
        clock = main_clock
        for port, group in other_domains:
            source = lockup(clock, source, group[0])
            for flop in group:
                source = link(flop, source)
            members += group
            clock = port
        if other_domains:
            source = lockup(clock, source, other_domains[-1][1][-1])

    for flop in segments[chain]:
        source = link(flop, source)
    members += segments[chain]

    scan_out.connect(source)
    print(f"Chain {chain}: {len(members)} flops after {start}")

# The ties that held SI, and the slice's scan_out, low are left driving
# nothing, unless excluded flops still hold SI on them. Such a tie net can
# carry the name of a scan_out port, which a written netlist would then join
# to the port, so it is renamed.
for net in old_nets - {None}:
    if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        port = block.findBTerm(net.getName())
        if port is not None and port.getNet() != net:
            net.rename(f"scan_tie_{port.getName().replace('[', '_').replace(']', '')}")
        continue
    for iterm in list(net.getITerms()):
        odb.dbInst_destroy(iterm.getInst())
    odb.dbNet_destroy(net)

design.writeDb(f"{result_dir}/4_2_scan_chains.odb")
