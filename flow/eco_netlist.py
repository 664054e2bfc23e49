# ============================================================================
# eco_netlist.py: cell functions and bit-parallel simulation on OpenDB
# ============================================================================

import gzip
import random
import re

# Every value is a vector of this many random patterns, one bit each.
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def read_functions(paths):
    """Output pin functions of every cell, as Python expressions"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            functions[match.group(1)] = pins
    return functions


def python_expression(function):
    return function.replace("!", " ~").replace("*", "&").replace("+", "|")


def verilog_expression(function, pins):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z]\w*)\b", lambda match: pins[match.group(1)], text)


def is_combinational(inst, functions):
    master = inst.getMaster()
    if master.isBlock() or master.findMTerm("CLK") is not None:
        return False
    pins = functions.get(master.getName())
    return bool(pins) and all(not re.search(r"\bI", function) for function in pins.values())


def output_nets(inst):
    return [(iterm, iterm.getNet()) for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


def input_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def forward_cone(sources, functions):
    """Combinational cells reached from the source nets, flops excluded"""
    cells = {}
    frontier = list(sources)
    while frontier:
        net = frontier.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getName() in cells or not is_combinational(inst, functions):
                continue
            cells[inst.getName()] = inst
            frontier.extend(net for iterm, net in output_nets(inst))
    return cells


def simulate_block(block, functions, values, forced=None, pins=None):
    """Every net of the block, from the given values of the sequential
    outputs and ports and random values for any other source. Forced nets
    keep their given values, and a pin in pins reads its own value in
    place of its net's."""
    patterns = random.Random(11)
    values = dict(values)
    forced = forced or {}
    pins = pins or {}
    values.update(forced)
    compiled = {}
    waiting = {}
    ready = []
    cells = [inst for inst in block.getInsts() if is_combinational(inst, functions)]

    # Every source takes its draw, given or not, so that two runs with
    # different given nets see the same values everywhere else.
    for inst in block.getInsts():
        if is_combinational(inst, functions):
            continue
        for iterm, net in output_nets(inst):
            values.setdefault(net.getName(), patterns.getrandbits(WIDTH))
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and bterm.getIoType() == "INPUT":
            values.setdefault(net.getName(), patterns.getrandbits(WIDTH))

    for inst in cells:
        count = 0
        for iterm in input_pins(inst):
            net = iterm.getNet()
            if net is not None and net.getName() not in values:
                waiting.setdefault(net.getName(), []).append(inst)
                count += 1
        if count == 0:
            ready.append(inst)
        compiled[inst.getName()] = count
    while ready:
        inst = ready.pop()
        inputs = {}
        for iterm in input_pins(inst):
            net = iterm.getNet()
            pin_name = iterm.getMTerm().getName()
            if (inst.getName(), pin_name) in pins:
                inputs[pin_name] = pins[(inst.getName(), pin_name)]
            else:
                inputs[pin_name] = values.get(net.getName(), 0) if net is not None else 0
        functions_of = functions[inst.getMaster().getName()]
        for iterm, net in output_nets(inst):
            if net.getName() not in forced:
                expression = python_expression(functions_of[iterm.getMTerm().getName()]).strip()
                if expression in ("0", "1"):
                    result = MASK if expression == "1" else 0
                else:
                    result = eval(expression, {}, inputs)
                values[net.getName()] = result & MASK
            for load in waiting.pop(net.getName(), []):
                compiled[load.getName()] -= 1
                if compiled[load.getName()] == 0:
                    ready.append(load)
    return values


def fanin_cone(nets, functions):
    """Combinational cells that drive the nets, and the sequential outputs
    and ports at which their fan-in ends"""
    cells = {}
    sources = {}
    frontier = list(nets)
    seen = set()
    while frontier:
        net = frontier.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        driver = net.getFirstOutput()
        if driver is None or not is_combinational(driver.getInst(), functions):
            sources[net.getName()] = net
            continue
        inst = driver.getInst()
        cells[inst.getName()] = inst
        frontier.extend(iterm.getNet() for iterm in input_pins(inst) if iterm.getNet() is not None)
    return cells, sources
