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


def simulate(cells, values, functions, forced=None):
    """Values of every net whose whole fan-in is known, from the given nets"""
    values = dict(values)
    forced = forced or {}
    values.update(forced)
    evaluated = set()
    order = []
    progress = True
    while progress:
        progress = False
        for name, inst in cells.items():
            if name in evaluated:
                continue
            inputs = {}
            for iterm in input_pins(inst):
                net = iterm.getNet()
                if net is None or net.getName() not in values:
                    break
                inputs[iterm.getMTerm().getName()] = values[net.getName()]
            else:
                pins = functions[inst.getMaster().getName()]
                for iterm, net in output_nets(inst):
                    if net.getName() in forced:
                        continue
                    expression = python_expression(pins[iterm.getMTerm().getName()])
                    values[net.getName()] = eval(expression, {}, inputs) & MASK
                evaluated.add(name)
                order.append(name)
                progress = True
    return values, order


def simulate_block(block, functions, values):
    """Every net of the block, from the given values of the sequential
    outputs and ports and random values for any other source"""
    patterns = random.Random(11)
    values = dict(values)
    compiled = {}
    waiting = {}
    ready = []
    cells = [inst for inst in block.getInsts() if is_combinational(inst, functions)]
    for inst in block.getInsts():
        if is_combinational(inst, functions):
            continue
        for iterm, net in output_nets(inst):
            if net.getName() not in values:
                values[net.getName()] = patterns.getrandbits(WIDTH)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and bterm.getIoType() == "INPUT" and net.getName() not in values:
            values[net.getName()] = patterns.getrandbits(WIDTH)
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
            inputs[iterm.getMTerm().getName()] = values.get(net.getName(), 0) if net is not None else 0
        pins = functions[inst.getMaster().getName()]
        for iterm, net in output_nets(inst):
            expression = python_expression(pins[iterm.getMTerm().getName()]).strip()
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
