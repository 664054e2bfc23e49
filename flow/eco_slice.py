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


tcl("source flow/common.tcl")
tcl("source flow/eco_slice.tcl")
functions = netlist.read_functions(tcl("liberty_files SS").split())
tcl(f"read_db {base_dir}/6_final.odb")
tcl("remove_fillers")
block = design.getBlock()
record = {"base": f"{base_dir}/6_final.odb"}

# ----------------------------------------------------------------------------
# Round robin of the base netlist
# ----------------------------------------------------------------------------

# Every simulation holds the slice out of reset.
reset_flop = block.findInst("u_crosspick.rst_n_reg")
if reset_flop is None:
    fail("no reset flop of the cross-core pick")
reset_qn = reset_flop.findITerm("QN").getNet().getName()

pointer_qn = []
for core in range(16):
    flop = block.findInst(escaped(f"u_crosspick.pointer_mask[{core}]_reg"))
    if flop is None:
        fail(f"core {core}: no pointer flop in the base")
    pointer_qn.append(flop.findITerm("QN").getNet())

# Simulations draw the same random states, so the nets of one can be
# compared with those of another.
values = netlist.simulate_block(block, functions, {reset_qn: 0})
mask = netlist.MASK

# With the pointer at core c, core c comes first, so the grant register
# loads core c exactly when c has a pick. Sixteen simulations so give every
# pick-valid bit in every pattern, from the registers alone.
grant_inputs = []
for name in ["grant_valid_reg"] + [escaped(f"grant_core[{bit}]_reg") for bit in range(4)]:
    flop = block.findInst(name)
    if flop is None:
        fail(f"no {name} in the base")
    grant_inputs.append(flop.findITerm("D").getNet().getName())
valid = []
for core in range(16):
    at_core = {reset_qn: 0}
    for other, net in enumerate(pointer_qn):
        at_core[net.getName()] = mask if other < core else 0
    grant = netlist.simulate_block(block, functions, at_core)
    term = grant[grant_inputs[0]]
    for bit in range(4):
        term &= grant[grant_inputs[1 + bit]] if (core >> bit) & 1 else ~grant[grant_inputs[1 + bit]]
    valid.append(term & mask)

# A netlist whose pickers were mapped apart keeps the pick-valid nets by
# name. Where the pickers were mapped with the loop, the net sought carries
# the bit, or its complement, with the pointer at random. A winner term that
# masks the bit with some of the cores ahead of it equals the bit whenever
# the pointer is at its own core, so it is not judged there. Some cores
# carry the bit inverted only.
pick_valid = [block.findNet(escaped(f"g_core[{core}].u_picker.pick_valid")) for core in range(16)]
valid_inverted = [False] * 16
if None in pick_valid:
    for core in range(16):
        ranked = []
        for name, value in values.items():
            if value not in (valid[core], ~valid[core] & mask):
                continue
            driver = block.findNet(name).getFirstOutput()
            if driver is None:
                continue
            buffered = driver.getInst().getMaster().getName().startswith("BUF")
            ranked.append((value != valid[core], buffered, name))
        if not ranked:
            fail(f"core {core}: no net of the base carries its pick-valid bit")
        inverted, buffered, name = min(ranked)
        pick_valid[core] = block.findNet(name)
        valid_inverted[core] = inverted
    print("Pick-valid nets by function:",
          " ".join(("~" if inverted else "") + net.getName() for net, inverted in zip(pick_valid, valid_inverted)))
for core, net in enumerate(pick_valid):
    if values[net.getName()] ^ (mask if valid_inverted[core] else 0) != valid[core]:
        fail(f"core {core}: {net.getName()} is not the pick-valid bit that the grant register shows")

# Round robin of the specification from the same patterns
pointer = [~values[net.getName()] & mask for net in pointer_qn]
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

# When the override fires, the refused core is the first core with a pick
# counting from itself, so the new pick is the base round robin with the
# pointer moved to the refused core. The base block simulated with the
# pointer flops so moved is what the spliced block must compute.
patterns = random.Random(7)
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
moved_pointer = {reset_qn: 0}
at_or_after = 0
for core, net in enumerate(pointer_qn):
    at_or_after |= override[core]
    moved = (override_any & at_or_after) | (~override_any & pointer[core])
    moved_pointer[net.getName()] = ~moved & mask
expected = netlist.simulate_block(block, functions, moved_pointer)

# Every register, memory and port input must then see what the moved
# pointer gives. The pointer flops' scan outputs differ by construction, and
# scan pins matter in shift only. The pins are taken before any cell
# changes, so that the checks cover the clone merge too.
expected_pins = {}
for inst in block.getInsts():
    if netlist.is_combinational(inst, functions):
        continue
    for iterm in netlist.input_pins(inst):
        net = iterm.getNet()
        if net is not None and iterm.getMTerm().getName() not in ("SI", "SE"):
            expected_pins[(inst.getName(), iterm.getMTerm().getName())] = expected.get(net.getName())
for bterm in block.getBTerms():
    if bterm.getIoType() == "OUTPUT" and bterm.getNet() is not None:
        expected_pins[(None, bterm.getName())] = expected.get(bterm.getNet().getName())


def differing_pins(simulated, wanted):
    wrong = []
    for (inst_name, pin_name), value in wanted.items():
        if inst_name is None:
            net = block.findBTerm(pin_name).getNet()
        else:
            net = block.findInst(inst_name).findITerm(pin_name).getNet()
        if net is None or simulated.get(net.getName()) != value:
            wrong.append(pin_name if inst_name is None else f"{inst_name}/{pin_name}")
    return wrong


# A root is a winner net whose driver reads no winner net. The buffers and
# clones behind it carry the new winner once the root does.
roots = {}
for name, value in values.items():
    if value not in winner_of:
        continue
    driver = block.findNet(name).getFirstOutput()
    if driver is None:
        continue
    inputs = [iterm.getNet().getName() for iterm in netlist.input_pins(driver.getInst())]
    if not any(values.get(input_name) in winner_of for input_name in inputs):
        roots.setdefault(winner_of[value], []).append(name)


# A gate that the base's repair cloned is a root beside its original, since
# it reads the same terms, though with swapped pins and through buffers. The
# clone's loads move to the original's net and the clone is removed, so that
# one override select serves the core. The proof below and the equivalence
# of the spliced netlist then cover the merge.
def driver_function(name):
    inst = block.findNet(name).getFirstOutput().getInst()
    output = netlist.output_nets(inst)[0][0].getMTerm().getName()
    return functions[inst.getMaster().getName()][output]


clones_removed = []
for core, names in roots.items():
    if len(names) < 2:
        continue
    names.sort(key=lambda name: block.findNet(name).getFirstOutput().getInst().getName().startswith("clone"))
    original = block.findNet(names[0])
    for name in names[1:]:
        if driver_function(name) != driver_function(names[0]):
            fail(f"core {core}: winner roots {names[0]} and {name} are not one gate and its clone")
        clone = block.findNet(name)
        clone_driver = clone.getFirstOutput().getInst()
        for iterm in list(clone.getITerms()):
            if iterm.getInst() != clone_driver:
                iterm.disconnect()
                iterm.connect(original)
        clones_removed.append(clone_driver.getName())
        feeds = [iterm.getNet() for iterm in netlist.input_pins(clone_driver) if iterm.getNet()]
        odb.dbInst_destroy(clone_driver)
        odb.dbNet_destroy(clone)
        # Buffers that fed the clone alone are left without a load
        while feeds:
            feed = feeds.pop()
            if any(iterm.isInputSignal() for iterm in feed.getITerms()) or feed.getBTerms():
                continue
            buffer = feed.getFirstOutput().getInst() if feed.getFirstOutput() else None
            if buffer is None or not buffer.getMaster().getName().startswith("BUF"):
                fail(f"net {feed.getName()} lost its last load with the clone")
            clones_removed.append(buffer.getName())
            feeds += [iterm.getNet() for iterm in netlist.input_pins(buffer) if iterm.getNet()]
            odb.dbInst_destroy(buffer)
            odb.dbNet_destroy(feed)
    roots[core] = names[:1]
if clones_removed:
    print(f"Cloned winner gates and their own buffers removed: {' '.join(clones_removed)}")
    values = netlist.simulate_block(block, functions, {reset_qn: 0})
record["clones_removed"] = clones_removed

if sorted(roots) != list(range(16)) or any(len(names) != 1 for names in roots.values()):
    fail(f"the winner roots are not one net a core: {roots}")
root_net = {core: block.findNet(names[0]) for core, names in roots.items()}
print("Winner roots:", " ".join(f"{core}:{net.getName()}" for core, net in root_net.items()))

# ----------------------------------------------------------------------------
# Winner terms that bypass the roots
# ----------------------------------------------------------------------------

# A net that the moved pointer changes and that lies behind no root carries
# the round robin around the roots. Inside the round robin that is normal,
# so only the loads beyond it are examined.
round_robin, _ = netlist.fanin_cone(root_net.values(), functions)
behind_roots = set(names[0] for names in roots.values())
for inst in netlist.forward_cone(list(root_net.values()), functions).values():
    behind_roots.update(net.getName() for iterm, net in netlist.output_nets(inst))
bypass = {name for name in values if expected[name] != values[name] and name not in behind_roots}


# A winner split over pins of one gate (pick_valid and ~blocked, or their
# complements under an OR) has its pins moved to the root, or to the root's
# complement. The pins are the gate's bypass pins, with at most one other.
def split_of(inst):
    inputs = [pin for pin in netlist.input_pins(inst) if pin.getNet() is not None]
    bypassing = [pin for pin in inputs if pin.getNet().getName() in bypass]
    for extra in [[]] + [[pin] for pin in inputs if pin not in bypassing]:
        pins = bypassing + extra
        both = mask
        either = 0
        for pin in pins:
            both &= values[pin.getNet().getName()]
            either |= values[pin.getNet().getName()]
        if both in winner_of:
            return pins, winner_of[both], False
        if ~either & mask in winner_of:
            return pins, winner_of[~either & mask], True
    return None


splits = []
seen = set()
for name in sorted(bypass):
    for iterm in block.findNet(name).getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst.getName() in round_robin or inst.getName() in seen:
            continue
        seen.add(inst.getName())
        split = split_of(inst) if netlist.is_combinational(inst, functions) else None
        if split is not None:
            splits.append((inst, *split))

moved_pins = {}
for inst, pins, core, inverted in splits:
    for pin in pins:
        moved_pins[(inst.getName(), pin.getMTerm().getName())] = \
            ~new_winner[core] & mask if inverted else new_winner[core]
forced = {root_net[core].getName(): new_winner[core] for core in range(16)}
spliced = netlist.simulate_block(block, functions, {reset_qn: 0}, forced, moved_pins)
wrong = differing_pins(spliced, expected_pins)
if wrong:
    fail(f"{len(wrong)} register, memory or port inputs read the winner around the roots: "
         f"{' '.join(wrong[:8])}")
moved_count = sum(len(pins) for inst, pins, core, inverted in splits)
print(f"Round robin: {len(round_robin)} gates, {len(bypass)} nets around the roots, "
      f"{len(splits)} gates of split winners, {moved_count} pins moved")
record["round_robin_gates"] = len(round_robin)
record["split_winner_pins"] = [
    f"{inst.getName()}/{pin.getMTerm().getName()}:{'~' if inverted else ''}{core}"
    for inst, pins, core, inverted in splits for pin in pins]
record["winner_roots"] = {core: net.getName() for core, net in root_net.items()}

# ----------------------------------------------------------------------------
# Proof of the cut
# ----------------------------------------------------------------------------

# The simulation above found the nets. The proof that each root and each
# split is pick_valid & ~blocked of its core is left to a SAT solver, on
# the logic that drives them back to the registers and ports.
cone_file = f"{result_dir}/eco_winner_cut.v"
split_nets = [pin.getNet() for inst, pins, core, inverted in splits for pin in pins]
cut_nets = list(root_net.values()) + pick_valid + pointer_qn + split_nets
cone, state = netlist.fanin_cone(cut_nets, functions)
names = {}


def wire(name):
    if name not in names:
        names[name] = f"n{len(names)}"
    return names[name]


assigns = []
for index, name in enumerate(state):
    assigns.append(f"  assign {wire(name)} = state[{index}];")
for inst in cone.values():
    pins = {iterm.getMTerm().getName(): wire(iterm.getNet().getName())
            for iterm in netlist.input_pins(inst)}
    for iterm, net in netlist.output_nets(inst):
        function = functions[inst.getMaster().getName()][iterm.getMTerm().getName()]
        expression = netlist.verilog_expression(function, pins)
        assigns.append(f"  assign {wire(net.getName())} = {expression};")
lines = [f"module winner_cut (input [{len(state) - 1}:0] state, output ok);"]
lines += [f"  wire {name};" for name in names.values()]
lines += assigns
valid_wires = ", ".join(("~" if valid_inverted[core] else "") + wire(pick_valid[core].getName())
                        for core in reversed(range(16)))
pointer_wires = ", ".join(wire(net.getName()) for net in reversed(pointer_qn))
lines.append(f"  wire [15:0] pick_valid = {{{valid_wires}}};")
lines.append(f"  wire [15:0] pointer_qn = {{{pointer_wires}}};")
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
for inst, pins, core, inverted in splits:
    wires = [wire(pin.getNet().getName()) for pin in pins]
    if inverted:
        terms.append(f"(({' | '.join(wires)}) == ~winner[{core}])")
    else:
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
print(f"Winner cut proved by SAT over {len(cone)} gates from {len(state)} registers and ports: "
      f"every root and split is pick_valid & ~blocked")

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

# Every signal wire is removed and every net routed again, as in the route
# repair: kept wires left 26,204 violations after pass 0 (run record "ECO 03:
# route of the touched nets in place"). The whole design is then routed
# globally once more, so that every net follows one global route.
tcl("source flow/reroute.tcl")
tcl("set base_guides [reroute_save_guides]; dict size $base_guides")
wires_removed = int(tcl("reroute_remove_wires"))
tcl("eco_route_settings")
tcl("global_route -start_incremental")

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

database = design.getDb()


def add_inverter(source, net_name):
    inverter = odb.dbInst_create(block, database.findMaster("INVx2_ASAP7_75t_SL"),
                                 f"eco_refused_{len(new_cells)}")
    output = odb.dbNet_create(block, net_name)
    inverter.findITerm("A").connect(source)
    inverter.findITerm("Y").connect(output)
    new_cells.append(inverter)
    touch(output)
    return output


# Pins whose winner was split under an OR read one inverter of the root for
# each core.
inverted_root = {}
for inst, pins, core, inverted in splits:
    if inverted and core not in inverted_root:
        inverted_root[core] = add_inverter(root_net[core], f"eco_winner_inverted[{core}]")
    for pin in pins:
        touch(pin.getNet())
        pin.disconnect()
        pin.connect(inverted_root[core] if inverted else root_net[core])

# A pick-valid bit that the base carries inverted only reaches the new logic
# through one inverter of its own.
valid_net = {}
for core in range(16):
    if valid_inverted[core]:
        valid_net[core] = add_inverter(pick_valid[core], f"eco_pick_valid[{core}]")
new_names = {inst.getName() for inst in new_cells}


# The new logic sits at the end of the loop. Its gates take the fastest
# flavour and their strongest size, as the loop's own gates do, and a net of
# more than 8 loads is split over buffers of 16 loads at most. The logic's own
# reads of the winner stay on the gate that drives it.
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
trees = {
    "rst_qn": buffer_tree(reset_flop.findITerm("QN").getNet()),
    "scan_enable": buffer_tree(block.findNet("scan_enable")),
}
valid_copies = {core: [valid_net[core]] if valid_inverted[core] else
                [block.findNet(name) for name, value in values.items() if value == valid[core]]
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
# Spliced logic against the base
# ----------------------------------------------------------------------------

# The new cells are simulated as connected, from the base simulation's
# states and the record drawn above. Every base register, memory and port
# must read what the base gives with the pointer moved, and the record's
# flops what the patch gives from the pick-valid bits of the grant register,
# so a net that the new logic misreads fails here whatever chose it.
record_state = {escaped("u_crosspick.refused_valid_reg"): refused_valid}
for bit in range(4):
    record_state[escaped(f"u_crosspick.refused_core[{bit}]_reg")] = refused_bits[bit]
if sorted(record_state) != sorted(inst.getName() for inst in flops):
    fail(f"the record's flops are not {' '.join(sorted(record_state))}")
given = {}
for inst in block.getInsts():
    if netlist.is_combinational(inst, functions):
        continue
    for iterm, net in netlist.output_nets(inst):
        if inst.getName() in record_state:
            given[net.getName()] = ~record_state[inst.getName()] & mask
        else:
            given[net.getName()] = values[net.getName()]
for bterm in block.getBTerms():
    if bterm.getIoType() == "INPUT" and bterm.getNet() is not None:
        given[bterm.getNet().getName()] = values[bterm.getNet().getName()]


def first_core(terms):
    """Number of the lowest core whose term is set, and whether any is"""
    number = [0] * 4
    seen = 0
    for core, term in enumerate(terms):
        first = term & ~seen & mask
        for bit in range(4):
            if (core >> bit) & 1:
                number[bit] |= first
        seen |= term
    return number, seen


# Next record: the first refused core after the new winner, else from core 0
refused_all = [valid[core] & ~new_winner[core] & mask for core in range(16)]
refused_later = []
won_below = 0
for core in range(16):
    refused_later.append(refused_all[core] & (won_below | new_winner[15]))
    won_below |= new_winner[core]
later_core, any_later = first_core(refused_later)
first_any, any_refused = first_core(refused_all)
wanted = dict(expected_pins)
wanted[(escaped("u_crosspick.refused_valid_reg"), "D")] = any_refused
for bit in range(4):
    wanted[(escaped(f"u_crosspick.refused_core[{bit}]_reg"), "D")] = \
        (any_later & later_core[bit]) | (~any_later & first_any[bit] & mask)

wrong = differing_pins(netlist.simulate_block(block, functions, given), wanted)
if wrong:
    fail(f"{len(wrong)} register, memory or port inputs of the spliced slice differ from the base "
         f"with the pointer moved: {' '.join(wrong[:8])}")
print(f"Spliced slice simulated: {len(wanted)} register, memory and port inputs as the base with "
      f"the pointer moved, and the record as the patch, in {netlist.WIDTH} patterns")

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------

for inst in new_cells:
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            touch(iterm.getNet())
tcl("global_connect")
tcl("global_route -end_incremental")

# Guides given back from the base route beside new guides for the touched
# nets made two global routes that each count the other's tracks as free
# (run record "Flow 14", section 5).
tcl(f"global_route -congestion_report_file {report_dir}/eco_congestion.rpt {{*}}$route_congestion_args")
base_same = int(tcl("reroute_same_guides $base_guides"))
print(f"ECO: {len(new_cells)} cells added, wires removed from {wires_removed} nets, "
      f"{len(touched)} nets touched, {base_same} nets on the base's guides after the global route")

record.update({
    "cells_added": len(new_cells),
    "flops_added": [inst.getName() for inst in flops],
    "nets_touched": sorted(touched),
    "wires_removed": wires_removed,
})
with open(f"{report_dir}/eco_slice.json", "w") as file:
    json.dump(record, file, indent=2)
tcl(f"write_db {result_dir}/eco_splice.odb")
