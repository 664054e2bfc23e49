# ============================================================================
# eco_slice.py: refused-core ECO spliced into the routed slice
# ============================================================================

import json
import os
import random
import subprocess
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist as netlist  # noqa: E402

base_dir = os.environ["ECO_BASE"]
result_dir = os.environ["ECO_DIR"]
report_dir = f"{result_dir}/reports"
os.makedirs(report_dir, exist_ok=True)

tech = Tech()
design = Design(tech)
tcl = design.evalTclString


def fail(text):
    print(f"Error: {text}")
    sys.exit(1)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_pick_valid():
    draws = random.Random(5)
    start = [draws.randrange(16) for bit in range(netlist.WIDTH)]
    fixed = {}
    for core, net in enumerate(pointer_qn):
        # Pointer masks as the flops hold them: every core at or after start
        fixed[net.getName()] = sum(1 << bit for bit in range(netlist.WIDTH) if core < start[bit])
    reset_flop = block.findInst("u_crosspick.rst_n_reg")
    if reset_flop is None:
        fail("no reset flop of the cross-core pick")
    fixed[reset_flop.findITerm("QN").getNet().getName()] = 0
    values = netlist.simulate_block(block, functions, fixed)
    first = [sum(1 << bit for bit in range(netlist.WIDTH) if start[bit] == core) for core in range(16)]
    # The grant register takes the winner's number and the valid bit.
    grant_bits = []
    for name in ["grant_valid_reg"] + [escaped(f"grant_core[{bit}]_reg") for bit in range(4)]:
        flop = block.findInst(name)
        if flop is None:
            fail(f"no {name} in the base")
        grant_bits.append(values[flop.findITerm("D").getNet().getName()])
    winners = []
    for core in range(16):
        term = grant_bits[0]
        for bit in range(4):
            term &= grant_bits[1 + bit] if (core >> bit) & 1 else ~grant_bits[1 + bit]
        winners.append(term & netlist.MASK)
    found = []
    for core in range(16):
        won = winners[core]
        candidates = []
        for name, value in values.items():
            if value & first[core] == won & first[core] and won & ~value == 0 and value != won:
                net = block.findNet(name)
                driver = net.getFirstOutput() if net is not None else None
                if driver is not None and not driver.getInst().getMaster().getName().startswith("BUF"):
                    candidates.append(net)
        found.append(candidates)
    # The pick-valid bits are the candidates that give every winner through
    # the round robin of the specification.
    pointer = [~fixed[net.getName()] & netlist.MASK for net in pointer_qn]
    chosen = []
    for core in range(16):
        for net in found[core]:
            valid_core = values[net.getName()]
            other = [values[found[other][0].getName()] if found[other] else 0 for other in range(16)]
            blocked = 0
            for ahead_core in range(16):
                if ahead_core < core:
                    blocked |= other[ahead_core] & (pointer[ahead_core] | ~pointer[core])
                elif ahead_core > core:
                    blocked |= other[ahead_core] & pointer[ahead_core] & ~pointer[core]
            if valid_core & ~blocked & netlist.MASK == winners[core]:
                chosen.append(net)
                break
        else:
            fail(f"core {core}: no net of the base is its pick-valid bit")
    print("Pick-valid nets by function:", " ".join(net.getName() for net in chosen))
    return chosen


tcl("source flow/common.tcl")
tcl("source flow/eco_slice.tcl")
functions = netlist.read_functions(tcl("liberty_files SS").split())
tcl(f"read_db {base_dir}/6_final.odb")
tcl("remove_fillers")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
record = {"base": f"{base_dir}/6_final.odb"}

# ----------------------------------------------------------------------------
# Round robin of the base netlist
# ----------------------------------------------------------------------------

# The pointer flops keep their names. A netlist whose pickers were mapped
# apart keeps the pick-valid nets by name too. Where the pickers were mapped
# with the loop, each pick-valid net is found by its function: with the
# pointer at core c, the winner is core c's pick-valid bit, and the winner
# is what the grant register loads.
pointer_qn = []
for core in range(16):
    flop = block.findInst(escaped(f"u_crosspick.pointer_mask[{core}]_reg"))
    if flop is None:
        fail(f"core {core}: no pointer flop in the base")
    pointer_qn.append(flop.findITerm("QN").getNet())
pick_valid = [block.findNet(escaped(f"g_core[{core}].u_picker.pick_valid")) for core in range(16)]
if None in pick_valid:
    pick_valid = find_pick_valid()
patterns = random.Random(7)
sources = {}
for net in pick_valid + pointer_qn:
    sources[net.getName()] = patterns.getrandbits(netlist.WIDTH)
cone = netlist.forward_cone(pick_valid + pointer_qn, functions)
values, order = netlist.simulate(cone, sources, functions)
region = {name: cone[name] for name in order}

# Round robin of the specification from the same patterns
mask = netlist.MASK
valid = [sources[net.getName()] for net in pick_valid]
pointer = [~sources[net.getName()] & mask for net in pointer_qn]
winner = []
for core in range(16):
    blocked = 0
    for other in range(16):
        if other < core:
            blocked |= valid[other] & (pointer[other] | ~pointer[core])
        elif other > core:
            blocked |= valid[other] & pointer[other] & ~pointer[core]
    winner.append(valid[core] & ~blocked & mask)
winner_of = {value: core for core, value in enumerate(winner)}

# A root is a winner net whose driver reads no winner net. The buffers and
# clones behind it carry the new winner once the root does.
roots = {}
for name, value in values.items():
    if value not in winner_of or name in sources:
        continue
    driver = block.findNet(name).getFirstOutput()
    if driver is None:
        continue
    inputs = [iterm.getNet().getName() for iterm in netlist.input_pins(driver.getInst())]
    if not any(values.get(input_name) in winner_of for input_name in inputs):
        roots.setdefault(winner_of[value], []).append(name)
if sorted(roots) != list(range(16)) or any(len(names) != 1 for names in roots.values()):
    fail(f"the winner roots are not one net a core: {roots}")
root_net = {core: block.findNet(names[0]) for core, names in roots.items()}
print("Winner roots:", " ".join(f"{core}:{net.getName()}" for core, net in root_net.items()))

# ----------------------------------------------------------------------------
# Winner terms that bypass the roots
# ----------------------------------------------------------------------------

# The new pick equals the base round robin fed with a pick-valid vector in
# which an override leaves only the refused core, so every net of the round
# robin must take the value that it has under that vector.
refused_valid = patterns.getrandbits(netlist.WIDTH) | patterns.getrandbits(netlist.WIDTH)
refused_bits = [patterns.getrandbits(netlist.WIDTH) for bit in range(4)]
select = []
for core in range(16):
    term = refused_valid
    for bit in range(4):
        term &= refused_bits[bit] if (core >> bit) & 1 else ~refused_bits[bit] & mask
    select.append(term)
override = [valid[core] & select[core] for core in range(16)]
override_any = 0
for term in override:
    override_any |= term
new_winner = [override[core] | (~override_any & winner[core] & mask) for core in range(16)]
masked_sources = dict(sources)
for core, net in enumerate(pick_valid):
    masked_sources[net.getName()] = valid[core] & (select[core] | ~override_any) & mask
expected, _ = netlist.simulate(region, masked_sources, functions)
forced = {root_net[core].getName(): new_winner[core] for core in range(16)}
spliced, _ = netlist.simulate(region, sources, functions, forced)

# Loads outside the round robin that read a net whose value depends on the
# pointer. Pick-valid alone is the same in both revisions wherever it is
# read outside the round robin.
changed_pointer = dict(sources)
for net in pointer_qn:
    changed_pointer[net.getName()] = patterns.getrandbits(netlist.WIDTH)
second, _ = netlist.simulate(region, changed_pointer, functions)
depends_on_pointer = {name for name in values if values[name] != second.get(name)}


def outside_loads(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and iterm.getInst().getName() not in region]


# A winner split over two pins of one gate (pick_valid & ~blocked, or
# another factoring) is joined into one term: both pins move to the root.
pin_moves = []
for name in sorted(depends_on_pointer):
    if spliced[name] == expected[name]:
        continue
    for iterm in outside_loads(block.findNet(name)):
        inst = iterm.getInst()
        partners = []
        for other in netlist.input_pins(inst):
            other_net = other.getNet()
            if other is iterm or other_net is None or other_net.getName() not in values:
                continue
            joined = values[name] & values[other_net.getName()]
            if joined in winner_of:
                partners.append((other, winner_of[joined]))
        if len(partners) != 1:
            fail(f"{inst.getName()}/{iterm.getMTerm().getName()} reads {name}, which bypasses "
                 f"the winner roots and has no single partner pin")
        other, core = partners[0]
        pin_moves.append((iterm, core))
        pin_moves.append((other, core))
pin_moves = list({(iterm.getInst().getName(), iterm.getMTerm().getName()): (iterm, core)
                  for iterm, core in pin_moves}.values())


# Every gate outside the round robin that reads the pointer through it must
# compute what it does under the masked vector.
def check_loads(moves):
    moved = {(iterm.getInst().getName(), iterm.getMTerm().getName()): core for iterm, core in moves}
    checked = set()
    for name in depends_on_pointer:
        for iterm in outside_loads(block.findNet(name)):
            inst = iterm.getInst()
            if inst.getName() in checked:
                continue
            checked.add(inst.getName())
            pins = functions.get(inst.getMaster().getName())
            new_inputs = {}
            old_inputs = {}
            for pin in netlist.input_pins(inst):
                pin_name = pin.getMTerm().getName()
                net_name = pin.getNet().getName()
                key = (inst.getName(), pin_name)
                if key in moved:
                    new_inputs[pin_name] = new_winner[moved[key]]
                elif net_name in values:
                    new_inputs[pin_name] = spliced[net_name]
                else:
                    new_inputs[pin_name] = patterns.getrandbits(netlist.WIDTH)
                old_inputs[pin_name] = expected[net_name] if net_name in values else new_inputs[pin_name]
            if not netlist.is_combinational(inst, functions):
                for pin_name in new_inputs:
                    if new_inputs[pin_name] != old_inputs[pin_name]:
                        fail(f"flop {inst.getName()}/{pin_name} reads a pointer term that the splice leaves wrong")
                continue
            for output in pins.values():
                expression = netlist.python_expression(output)
                if eval(expression, {}, new_inputs) & mask != eval(expression, {}, old_inputs) & mask:
                    fail(f"{inst.getName()} computes a different function after the splice")
    return len(checked)


checked = check_loads(pin_moves)
print(f"Round robin: {len(region)} gates, {len(depends_on_pointer)} nets on the pointer, "
      f"{checked} gates beyond it checked, {len(pin_moves)} pins of split winners moved")
record["round_robin_gates"] = len(region)
record["winner_roots"] = {core: net.getName() for core, net in root_net.items()}
record["split_winner_pins"] = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}:{core}"
                               for iterm, core in pin_moves]

# ----------------------------------------------------------------------------
# Proof of the cut
# ----------------------------------------------------------------------------

# The simulation above found the nets. The proof that each root and each
# split pair is pick_valid & ~blocked of its core is left to a SAT solver.
cone_file = f"{result_dir}/eco_winner_cut.v"
names = {}


def wire(name):
    if name not in names:
        names[name] = f"n{len(names)}"
    return names[name]


lines = ["module winner_cut (input [15:0] pick_valid, input [15:0] pointer_qn, output ok);"]
for core in range(16):
    lines.append(f"  wire {wire(pick_valid[core].getName())} = pick_valid[{core}];")
    lines.append(f"  wire {wire(pointer_qn[core].getName())} = pointer_qn[{core}];")
for name in order:
    inst = cone[name]
    pins = {iterm.getMTerm().getName(): wire(iterm.getNet().getName()) for iterm in netlist.input_pins(inst)}
    for iterm, net in netlist.output_nets(inst):
        if net.getName() in names and net.getName() in sources:
            continue
        function = functions[inst.getMaster().getName()][iterm.getMTerm().getName()]
        lines.append(f"  wire {wire(net.getName())} = {netlist.verilog_expression(function, pins)};")
lines.append("  wire [15:0] pointer = ~pointer_qn;")
lines.append("  wire [15:0] winner;")
lines.append("  genvar c, j;")
lines.append("  for (c = 0; c < 16; c = c + 1) begin : g_core")
lines.append("    wire [15:0] ahead;")
lines.append("    for (j = 0; j < 16; j = j + 1) begin : g_other")
lines.append("      assign ahead[j] = j < c ? pointer[j] | ~pointer[c] : j > c ? pointer[j] & ~pointer[c] : 1'b0;")
lines.append("    end")
lines.append("    assign winner[c] = pick_valid[c] & ~|(pick_valid & ahead);")
lines.append("  end")
terms = [f"({wire(root_net[core].getName())} == winner[{core}])" for core in range(16)]
for iterm, core in pin_moves:
    terms.append(f"({wire(iterm.getNet().getName())} | ~winner[{core}])")
pairs = {}
for iterm, core in pin_moves:
    pairs.setdefault((iterm.getInst().getName(), core), []).append(wire(iterm.getNet().getName()))
for (inst_name, core), wires in pairs.items():
    terms.append(f"(({' & '.join(wires)}) == winner[{core}])")
lines.append(f"  assign ok = {' & '.join(terms)};")
lines.append("endmodule")
with open(cone_file, "w") as file:
    file.write("// Written by flow/eco_slice.py: round robin of the base netlist, cut at the winners\n")
    file.write("\n".join(lines) + "\n")
proof = subprocess.run(["yosys", "-q", "-p", f"read_verilog {cone_file}; prep -top winner_cut; flatten; "
                        "sat -prove ok 1 -verify -show-inputs"],
                       capture_output=True, text=True, env={**os.environ, "TMPDIR": "/tmp"})
with open(f"{report_dir}/eco_winner_cut_proof.txt", "w") as file:
    file.write(proof.stdout + proof.stderr)
if proof.returncode != 0:
    fail(f"the winner cut is not proved; see {report_dir}/eco_winner_cut_proof.txt")
print("Winner cut proved by SAT: every root and split pair is pick_valid & ~blocked")

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

with open(f"{result_dir}/eco_refused.json") as file:
    delta = json.load(file)["modules"]["slice_crosspick_refused"]

port_of_bit = {}
for port_name, port in delta["ports"].items():
    for index, bit in enumerate(port["bits"]):
        port_of_bit[bit] = (port_name, index)

touched = {}


def touch(net):
    if net is not None:
        touched[net.getName()] = net


# Each root's driver now drives the base winner, which the override reads.
base_winner = {}
for core in range(16):
    driver = root_net[core].getFirstOutput()
    base = odb.dbNet_create(block, f"eco_winner_base[{core}]")
    driver.disconnect()
    driver.connect(base)
    base_winner[core] = base
    touch(base)
    touch(root_net[core])

# The flops keep the register names of the patched RTL, and the gates take
# the prefix of the change.
new_cells = []
flops = []
bit_nets = {}
port_pins = []
for cell_name, cell in delta["cells"].items():
    master = design.getDb().findMaster(cell["type"])
    if master is None:
        fail(f"no master {cell['type']}")
    if cell["type"] == tcl("set scan_flop_cell"):
        name = escaped("u_crosspick." + cell_name.lstrip("\\"))
    else:
        name = f"eco_refused_{len(new_cells)}"
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"cannot create {name}")
    new_cells.append(inst)
    if master.findMTerm("CLK") is not None:
        flops.append(inst)
    for pin_name, bits in cell["connections"].items():
        iterm = inst.findITerm(pin_name)
        for bit in bits:
            if bit in ("0", "1"):
                if pin_name != "SI":
                    fail(f"{name}/{pin_name} is tied to {bit}")
                continue
            if bit in port_of_bit:
                port_name, index = port_of_bit[bit]
                if port_name == "winner":
                    iterm.connect(root_net[index])
                elif port_name == "winner_base":
                    iterm.connect(base_winner[index])
                else:
                    port_pins.append((iterm, port_name, index))
                continue
            if bit not in bit_nets:
                bit_nets[bit] = odb.dbNet_create(block, f"eco_refused_net{len(bit_nets)}")
            iterm.connect(bit_nets[bit])
            touch(bit_nets[bit])
new_names = {inst.getName() for inst in new_cells}
if len(flops) != 5:
    fail(f"the refused-core record maps to {len(flops)} flops, not 5")

# ----------------------------------------------------------------------------
# Split winners and drive strength
# ----------------------------------------------------------------------------

for iterm, core in pin_moves:
    touch(iterm.getNet())
    iterm.disconnect()
    iterm.connect(root_net[core])

# The new logic sits at the end of the loop. Its gates take the fastest
# flavour and their strongest size, as the loop's own gates do, and a net of
# more than 8 loads is split over buffers of 16 loads at most. The logic's own
# reads of the winner stay on the gate that drives it.
database = design.getDb()


def strongest(master):
    name = master.getName()
    base, flavour = name.rsplit("_ASAP7_75t_", 1)
    function = base.rstrip("0123456789p").removesuffix("x")
    best = master
    for size in ("x1", "x2", "x3", "x4", "x6f", "x8"):
        candidate = database.findMaster(f"{function}{size}_ASAP7_75t_SL")
        if candidate is not None:
            best = candidate
    return best


for inst in new_cells:
    if inst not in flops:
        inst.swapMaster(strongest(inst.getMaster()))

buffer_master = database.findMaster("BUFx6f_ASAP7_75t_SL")
root_names = {net.getName() for net in root_net.values()}
buffers = []
for inst in list(new_cells):
    for output, net in netlist.output_nets(inst):
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) <= 8:
            continue
        if net.getName() in root_names:
            loads = [iterm for iterm in loads if iterm.getInst().getName() not in new_names]
        for first in range(0, len(loads), 16):
            buffer = odb.dbInst_create(block, buffer_master, f"eco_refused_{len(new_cells)}")
            buffered = odb.dbNet_create(block, f"eco_refused_buffered{len(buffers)}")
            buffer.findITerm("A").connect(net)
            buffer.findITerm("Y").connect(buffered)
            for iterm in loads[first:first + 16]:
                iterm.disconnect()
                iterm.connect(buffered)
            new_cells.append(buffer)
            buffers.append(buffer)
            touch(buffered)
new_names = {inst.getName() for inst in new_cells}
print(f"Drive: gates in their strongest SLVT size, {len(buffers)} buffers added")
record["buffers_added"] = len(buffers)

# ----------------------------------------------------------------------------
# Placement beside the loads
# ----------------------------------------------------------------------------


def centre_of(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


position = {}


def point_of(inst):
    if inst.getName() in position:
        return position[inst.getName()]
    if inst.getName() in new_names:
        return None
    return centre_of(inst)


# Each new cell starts at the centre of the cells on its signal nets, which
# a few rounds settle for the cells that see only new cells.
anchors = [centre_of(base_winner[core].getFirstOutput().getInst()) for core in range(16)]
centre = (sum(x for x, y in anchors) // 16, sum(y for x, y in anchors) // 16)
for round_index in range(30):
    for inst in new_cells:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for other in net.getITerms():
                if other.getInst() is not inst:
                    point = point_of(other.getInst())
                    if point is not None:
                        points.append(point)
        if not points:
            points = [centre]
        position[inst.getName()] = (sum(x for x, y in points) // len(points),
                                    sum(y for x, y in points) // len(points))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def nearest_net(candidates, point):
    best = None
    for net in candidates:
        for iterm in net.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            gap = distance(centre_of(iterm.getInst()), point)
            if best is None or gap < best[0]:
                best = (gap, net)
    return best[1]


def buffer_tree(net):
    """The net and every net that buffers of it drive"""
    nets = [net]
    index = 0
    while index < len(nets):
        for iterm in nets[index].getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                for output, output_net in netlist.output_nets(inst):
                    nets.append(output_net)
        index += 1
    return nets


# Inputs that the base drives go on the nearest net that carries them:
# a buffered copy of the pick-valid bit, the reset flop's tree, the scan
# enable tree, and the nearest clock leaf.
reset_flop = block.findInst("u_crosspick.rst_n_reg")
if reset_flop is None:
    fail("no reset flop of the cross-core pick")
trees = {
    "rst_qn": buffer_tree(reset_flop.findITerm("QN").getNet()),
    "scan_enable": buffer_tree(block.findNet("scan_enable")),
}
valid_copies = {core: [block.findNet(name) for name, value in values.items() if value == valid[core]]
                for core in range(16)}
leaves = []
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getFirstOutput() is None:
        continue
    if any(iterm.isClocked() for iterm in net.getITerms()):
        leaves.append(net)

for iterm, port_name, index in port_pins:
    point = position[iterm.getInst().getName()]
    if port_name == "pick_valid":
        net = nearest_net(valid_copies[index], point)
    elif port_name == "clk":
        net = nearest_net(leaves, point)
    elif port_name in trees:
        net = nearest_net(trees[port_name], point)
    else:
        fail(f"port {port_name} of the refused-core logic has no net in the base")
    iterm.connect(net)
    touch(net)

for inst in new_cells:
    x, y = position[inst.getName()]
    inst.setLocation(x - inst.getMaster().getWidth() // 2, y - inst.getMaster().getHeight() // 2)
    inst.setPlacementStatus("PLACED")

displacement = os.environ.get("ECO_DISPLACEMENT", "30 30")
# Only the new cells are free in the legalization.
locked = [inst for inst in block.getInsts()
          if inst.getName() not in new_names and inst.getPlacementStatus() == "PLACED"]
for inst in locked:
    inst.setPlacementStatus("LOCKED")
tcl(f"eco_legalize {{{displacement}}}")
for inst in locked:
    inst.setPlacementStatus("PLACED")

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The five flops go into the chain link that ends nearest to them: the
# link's flop takes its SI from the last new flop, and the first new flop
# reads what that SI read. Chains invert at every flop (QN to SI), and the
# chain-length script reads the order back from the database.
flop_points = [centre_of(inst) for inst in flops]
middle = (sum(x for x, y in flop_points) // 5, sum(y for x, y in flop_points) // 5)
best = None
for inst in block.getInsts():
    if inst.getName() in new_names:
        continue
    scan_in = inst.findITerm("SI")
    if scan_in is None or scan_in.getNet() is None:
        continue
    driver = scan_in.getNet().getFirstOutput()
    if driver is None or driver.getInst().getMaster().findMTerm("SI") is None:
        continue
    gap = distance(centre_of(inst), middle)
    if best is None or gap < best[0]:
        best = (gap, inst)
if best is None:
    fail("no scan link between two flops")
link_flop = best[1]
order_flops = []
remaining = list(flops)
here = centre_of(best[1].findITerm("SI").getNet().getFirstOutput().getInst())
while remaining:
    nearest = min(remaining, key=lambda inst: distance(centre_of(inst), here))
    order_flops.append(nearest)
    remaining.remove(nearest)
    here = centre_of(nearest)
link_net = link_flop.findITerm("SI").getNet()
touch(link_net)
order_flops[0].findITerm("SI").connect(link_net)
for previous, following in zip(order_flops, order_flops[1:]):
    following.findITerm("SI").connect(previous.findITerm("QN").getNet())
link_flop.findITerm("SI").disconnect()
link_flop.findITerm("SI").connect(order_flops[-1].findITerm("QN").getNet())
record["scan_link"] = {"after": link_net.getFirstOutput().getInst().getName(),
                       "before": link_flop.getName(),
                       "order": [inst.getName() for inst in order_flops]}
print(f"Scan: {' '.join(inst.getName() for inst in order_flops)} between "
      f"{record['scan_link']['after']} and {link_flop.getName()}")

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------

for inst in new_cells:
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            touch(iterm.getNet())
# Nets of the base whose wires cross a new cell on M1 or M2, or come down
# to M1 beside it, are routed again around the cell.
margin = dbu // 20
boxes = []
for inst in new_cells:
    box = inst.getBBox()
    boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
crossing = {}
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getName() in touched:
        continue
    paths.begin(wire)
    found = False
    while not found and paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via.getBottomLayer().getName() != "M1":
                    continue
            elif shape.getTechLayer().getName() not in ("M1", "M2"):
                continue
            for x_min, y_min, x_max, y_max in boxes:
                if shape.xMin() < x_max and shape.xMax() > x_min \
                        and shape.yMin() < y_max and shape.yMax() > y_min:
                    found = True
                    break
            if found:
                break
    if found:
        crossing[net.getName()] = net
print(f"{len(crossing)} routed nets cross the new cells and are routed again")
if any(len(list(net.getGuides())) == 0 for net in crossing.values()):
    fail("a net that crosses the new cells has no route guide in the base")
touched.update(crossing)
record["nets_crossing_new_cells"] = len(crossing)

# The global router of the route session does not see the held wires, so
# the crossing nets, whose pins are unchanged, keep the base's guides.
guides = {}
for name, net in crossing.items():
    guides[name] = []
    for guide in net.getGuides():
        box = guide.getBox()
        via_layer = guide.getViaLayer()
        guides[name].append([guide.getLayer().getName(), via_layer.getName() if via_layer else "",
                             box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                             guide.isConnectedToTerm()])
with open(f"{result_dir}/eco_base_guides.json", "w") as file:
    json.dump(guides, file)

rerouted = 0
for name, net in sorted(touched.items()):
    wire = net.getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
        rerouted += 1
tcl("global_connect")
print(f"ECO: {len(new_cells)} cells added, {len(touched)} nets touched, {rerouted} routed nets cleared")

# The touched nets are routed apart, with every other net held (eco_route.py).
record.update({
    "cells_added": len(new_cells),
    "flops_added": [inst.getName() for inst in flops],
    "nets_touched": sorted(touched),
    "routed_nets_cleared": rerouted,
})
with open(f"{report_dir}/eco_slice.json", "w") as file:
    json.dump(record, file, indent=2)
tcl(f"write_db {result_dir}/eco_splice.odb")
tcl(f"write_def {result_dir}/eco_splice.def")
