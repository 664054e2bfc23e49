# ============================================================================
# floorplan_tools.py: grid, macro and pin helpers for both levels
# ============================================================================

import math
import re

import odb


class FloorplanTools:
    def __init__(self, design):
        self.design = design
        design.evalTclString("source flow/common.tcl")
        self.block = design.getBlock()
        self.tech = design.getTech().getDB().getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        site = self.block.getRows()[0].getSite()
        vertical_pitch = self.tech.findLayer("M5").getPitch()
        horizontal_pitch = self.tech.findLayer("M4").getPitch()
        # Macro origins on these steps keep the rows whole and the macros'
        # M4 pins on the M4 tracks.
        self.step_x = math.lcm(site.getWidth(), vertical_pitch)
        self.step_y = math.lcm(site.getHeight(), horizontal_pitch)

    # ------------------------------------------------------------------------
    # Settings
    # ------------------------------------------------------------------------

    def setting(self, name):
        return self.design.evalTclString(f"set {name}")

    def micron_setting(self, name):
        return self.micron(float(self.setting(name)))

    def micron(self, value):
        return int(round(value * self.dbu))

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------

    def macros(self, master_name=None):
        return [inst for inst in self.block.getInsts()
                if inst.getMaster().isBlock()
                and master_name in (None, inst.getMaster().getName())]

    def snap_down_x(self, x):
        return x // self.step_x * self.step_x

    def snap_up_x(self, x):
        return -(-x // self.step_x) * self.step_x

    def snap_down_y(self, y):
        return y // self.step_y * self.step_y

    def snap_up_y(self, y):
        return -(-y // self.step_y) * self.step_y

    def place_macro(self, inst, x, y, orient, halo):
        """Place by the lower-left corner of the placed outline."""
        inst.setOrient(orient)
        inst.setLocation(0, 0)
        box = inst.getBBox()
        inst.setLocation(x - box.xMin(), y - box.yMin())
        inst.setPlacementStatus("FIRM")
        if inst.getHalo() is None:
            odb.dbBox_create(inst, halo, halo, halo, halo)

    def cut_rows(self, left, bottom, right, top):
        """Remove the row sites inside a box, keeping the parts either side."""
        for row in list(self.block.getRows()):
            box = row.getBBox()
            if box.yMin() >= top or box.yMax() <= bottom \
                    or box.xMin() >= right or box.xMax() <= left:
                continue
            site = row.getSite()
            step = site.getWidth()
            # The right-hand part starts on the old row's site grid.
            resume = box.xMin() + -(-(right - box.xMin()) // step) * step
            parts = [(box.xMin(), min(left, box.xMax())), (max(resume, box.xMin()), box.xMax())]
            for number, (start, end) in enumerate(parts):
                sites = (end - start) // step
                if sites > 0:
                    odb.dbRow_create(self.block, f"{row.getName()}_{number}", site, start,
                                     box.yMin(), row.getOrient(), "HORIZONTAL", sites, step)
            odb.dbRow_destroy(row)

    # ------------------------------------------------------------------------
    # Placement regions
    # ------------------------------------------------------------------------

    @staticmethod
    def plain_name(inst):
        return inst.getName().replace("\\", "")

    @staticmethod
    def is_register_or_block(inst):
        # The kit's flip-flops, latches and clock gates, by name as well, in
        # case the Liberty views are not loaded
        master = inst.getMaster()
        return master.isBlock() or master.isSequential() or master.getType() != "CORE" \
            or re.match(r"(SDF|DFF|DLL|DHL|ICG)", master.getName()) is not None

    def input_cone(self, seeds, fanout_limit):
        """The seeds and the logic that drives them back to registers, ports
        and blocks. Nets of more loads than the limit, such as resets, are
        not followed."""
        cone = {inst.getName(): inst for inst in seeds}
        stack = list(seeds)
        while stack:
            inst = stack.pop()
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if not iterm.isInputSignal() or net is None \
                        or net.getSigType() in ("POWER", "GROUND", "CLOCK") \
                        or len(list(net.getITerms())) > fanout_limit:
                    continue
                for driver in net.getITerms():
                    cell = driver.getInst()
                    if driver.isOutputSignal() and cell.getName() not in cone \
                            and not self.is_register_or_block(cell):
                        cone[cell.getName()] = cell
                        stack.append(cell)
        return cone

    def add_regions(self, regions, fanout_limit):
        """regions: (name, boxes, members, drivers). Each region takes the
        registers that match members, and the logic that drives the
        registers that match drivers, back to registers, ports and blocks.
        Logic that drives registers of two regions joins neither. The
        regions are of the inclusive type and hold their cells inside;
        global placement also kept other cells out of them (run record
        "Top 03: placement regions for steering and write queues", run T4)."""
        chosen = {}
        owners = {}
        for name, boxes, members, drivers in regions:
            seeds = [inst for inst in self.block.getInsts()
                     if re.fullmatch(members, self.plain_name(inst))]
            if not seeds:
                raise SystemExit(f"Error: no register matches {members} for region {name}")
            cells = {inst.getName(): inst for inst in seeds}
            if drivers is not None:
                loads = [inst for inst in self.block.getInsts()
                         if re.fullmatch(drivers, self.plain_name(inst))]
                for key, cell in self.input_cone(loads, fanout_limit).items():
                    if self.is_register_or_block(cell) and key not in cells:
                        continue
                    cells[key] = cell
            chosen[name] = cells
            for cell in cells:
                owners.setdefault(cell, set()).add(name)
        for name, boxes, members, drivers in regions:
            region = odb.dbRegion_create(self.block, name)
            region.setRegionType("INCLUSIVE")
            for box in boxes:
                odb.dbBox_create(region, *box)
            group = odb.dbGroup_create(region, name)
            kept = [cell for key, cell in chosen[name].items() if owners[key] == {name}]
            for cell in kept:
                group.addInst(cell)
            print(f"Region {name}: {len(kept)} cells, "
                  f"{len(chosen[name]) - len(kept)} shared and left free")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    @staticmethod
    def bit(name):
        found = re.search(r"\[(\d+)\]$", name)
        return int(found.group(1)) if found else 0

    def ports(self, *patterns):
        """Ports matching each pattern in turn, in bit order."""
        found = []
        for pattern in patterns:
            group = [bterm for bterm in self.block.getBTerms()
                     if re.fullmatch(pattern, bterm.getName())]
            if not group:
                raise SystemExit(f"Error: no port matches {pattern}")
            found += sorted(group, key=lambda bterm: self.bit(bterm.getName()))
        return found

    def place_edge(self, edge, groups, layer_name, span=None):
        """Spread the groups along one edge, in order, with a gap between
        groups: west to east on north and south, north to south on west and
        east. A span (low, high) keeps the pins to part of the edge."""
        die = self.block.getDieArea()
        layer = self.tech.findLayer(layer_name)
        pitch = layer.getPitch()
        horizontal = edge in ("north", "south")
        low, high = (die.xMin(), die.xMax()) if horizontal else (die.yMin(), die.yMax())
        corner_clearance = self.micron(3.0)
        start = low + corner_clearance
        end = high - corner_clearance
        if span is not None:
            start, end = span
        groups = [group for group in groups if group]
        gap_slots = 4
        slots = sum(len(group) for group in groups) + gap_slots * (len(groups) - 1)
        spacing = max(pitch, (end - start) // slots // pitch * pitch)
        if spacing * slots > end - start:
            raise SystemExit(f"Error: {slots} pin slots do not fit on the {edge} edge")
        width = layer.getWidth()
        length = 8 * width
        position = start + (end - start - spacing * (slots - 1)) // 2
        grid = self.block.findTrackGrid(layer)
        origin = grid.getGridPatternX(0)[0] if horizontal else grid.getGridPatternY(0)[0]
        if not horizontal:
            # Positions count from the north, so the track origin does too.
            origin = low + high - origin
        position = origin + (position - origin) // pitch * pitch
        for group in groups:
            for bterm in group:
                if horizontal:
                    x = position
                    y = die.yMax() - length // 2 if edge == "north" else die.yMin() + length // 2
                    size = (width, length)
                else:
                    # West and east edges run from north to south.
                    y = low + high - position
                    x = die.xMin() + length // 2 if edge == "west" else die.xMax() - length // 2
                    size = (length, width)
                self.design.evalTclString(
                    f"place_pin -pin_name {{{bterm.getName()}}} -layer {layer_name} "
                    f"-location {{{x / self.dbu} {y / self.dbu}}} "
                    f"-pin_size {{{size[0] / self.dbu} {size[1] / self.dbu}}} "
                    f"-force_to_die_boundary")
                position += spacing
            position += gap_slots * spacing

    def require_all_pins_placed(self):
        loose = [bterm.getName() for bterm in self.block.getBTerms()
                 if not any(bpin.getPlacementStatus() != "NONE" for bpin in bterm.getBPins())]
        if loose:
            raise SystemExit(f"Error: ports without a pin: {' '.join(loose[:20])}")
