# ============================================================================
# check_lockup_crossing.py: lockup latches feed only unused scan inputs
# ============================================================================

import argparse
import gzip
import itertools
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb", help="stitched database of the top")
arguments = parser.parse_args()

if not os.path.isfile(arguments.odb):
    print(f"Error: {arguments.odb} is missing")
    sys.exit(1)

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
design.evalTclString("source flow/config/platform.tcl")
liberty_files = design.evalTclString("liberty_files SS").split()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


# ----------------------------------------------------------------------------
# Flop functions from the kit's Liberty
# ----------------------------------------------------------------------------

next_states = {}
for path in liberty_files:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        cell = None
        for line in file:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*next_state\s*:\s*\"([^\"]+)\"", line)
            if found and cell is not None:
                next_states[cell] = found.group(1)


def evaluate(expression, values):
    text = expression
    for name, value in values.items():
        text = re.sub(rf"\b{name}\b", str(value), text)
    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    if re.search(r"[A-Za-z_]\w*", re.sub(r"\b(not|and|or)\b", "", text)):
        raise ValueError(f"unknown pin in '{expression}'")
    return bool(eval(text))


def scan_input_unused(master_name):
    """True when the next state with SE at 0 is the same for either SI."""
    expression = next_states.get(master_name)
    if expression is None:
        return None
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"SE", "SI"})
    for bits in itertools.product((0, 1), repeat=len(pins)):
        values = dict(zip(pins, bits), SE=0)
        if evaluate(expression, dict(values, SI=0)) != evaluate(expression, dict(values, SI=1)):
            return False
    return True


# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def loads_through_repeaters(net):
    """Input pins reached from a net through buffers."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_repeater(inst):
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                loads += loads_through_repeaters(output.getNet())
        else:
            loads.append(iterm)
    return loads


def driving_port(net):
    """The block port that drives a net through buffers, if any."""
    while net is not None:
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_repeater(drivers[0].getInst()):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def clock_port(inst):
    """The port that clocks a cell, through clock gates and buffers."""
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
# Each latch and the flops that it feeds
# ----------------------------------------------------------------------------

latches = [inst for inst in block.getInsts() if inst.getName().startswith("scan_lockup_")]
if not latches:
    fail("no scan_lockup_ latch in the database")

for latch in latches:
    name = latch.getName()
    latch_clock = clock_port(latch)
    output = latch.findITerm("Q").getNet()
    loads = loads_through_repeaters(output) if output is not None else []
    if not loads:
        fail(f"{name} drives nothing")
    for load in loads:
        flop = load.getInst()
        where = f"{name} -> {flop.getName()}/{load.getMTerm().getName()}"
        if load.getMTerm().getName() != "SI":
            fail(f"{where}: the latch reaches a pin other than a scan input")
            continue
        flop_clock = clock_port(flop)
        if flop_clock is None or flop_clock == latch_clock:
            fail(f"{where}: the flop is clocked by {flop_clock}, not across from {latch_clock}")
            continue
        unused = scan_input_unused(flop.getMaster().getName())
        if unused is None:
            fail(f"{where}: no next_state for {flop.getMaster().getName()} in the Liberty files")
            continue
        if not unused:
            fail(f"{where}: with SE at 0 the next state of {flop.getMaster().getName()} depends on SI")
            continue
        enable = driving_port(flop.findITerm("SE").getNet())
        if enable != "scan_enable":
            fail(f"{where}: SE is driven by {enable or 'logic'}, not by the port scan_enable")
            continue
        print(f"PASS  {where}: {latch_clock} to {flop_clock}, SI unused with scan_enable at 0")

if failures:
    print(f"lockup crossings: {len(failures)} failed")
    sys.exit(1)
print(f"lockup crossings: {len(latches)} latches pass")
