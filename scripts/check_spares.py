"""Spare-cell check of an elara_adi layout against the spare plan, the reach rule and the legal places."""

import argparse
import re
import sys
import time
from collections import namedtuple
from pathlib import Path

import odb

# Reach rule
# A group counts for a register only when its farthest cell is within the
# radius (Manhattan, centre to centre).
RADIUS_UM = 25.0
MIN_GATES = 30
MIN_FLOPS = 4
GATE_CLASSES = [
    ("inverter", r"INVx", 4),
    ("NAND2", r"NAND2x", 4),
    ("NOR2", r"NOR2x", 4),
    ("buffer", r"BUFx", 2),
    ("AOI22/OAI22", r"(AOI22|OAI22)x", 2),
    ("AO22", r"AO22x", 2),
    ("XOR2/XNOR2", r"(XOR2|XNOR2)x", 2),
    ("hold", r"HB4xp67_ASAP7_75t_R$", 2),
]

# Spare flops by the port that clocks their domain
FLOP_KINDS = {"clk": "flop", "pclk": "apbflop"}
APB_KIND = "apbflop"
TIE_KIND = "tie"
FLOP_MASTER = re.compile(r"(SDFH|SDFL|DFF)")
TIE_MASTER = re.compile(r"TIE")
CLOCK_GATE = re.compile(r"ICG")
CLOCK_PASS = re.compile(r"(BUF|INV|HB)")
SPARE_NAME = re.compile(r"spare_g(\d{2})_([a-z0-9]+)_(\d+)$")
PLAN_LINE = re.compile(r"([a-z0-9]+)\s+(\S+)\s+(\d+)$")
DEFAULT_PLAN = Path(__file__).resolve().parent.parent / "flow" / "spare_mix.txt"
WORST_LISTED = 10
# The rows are cut this far around every macro, and no spare may stand closer
MACRO_HALO_UM = 2.16
# The tree stage moves the first stage of each reset synchronizer onto its
# second stage, so the rule is judged there.
RESET_PORTS = ("rst_n", "presetn")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"sync[^.]*\.stage1")

# Radius that meets the rule (None if none does), the nearest group's farthest
# cell, and the counts within the radius of a register that misses
Judgement = namedtuple("Judgement", "inst port place radius nearest within")


class Faults:
    def __init__(self):
        self.lines = []
        self.unlisted = 0

    def add(self, message):
        self.lines.append(message)

    def count(self):
        return len(self.lines) + self.unlisted


class Plan:
    def __init__(self, path, faults):
        self.path = path
        self.kinds = {}
        self.masters = {}
        self.fanout = None
        self.tie_master = None
        self.read = False
        try:
            text = Path(path).read_text()
        except OSError as error:
            faults.add(f"missing file {path} (plan): {error.strerror}")
            return
        self.read = True
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            found = PLAN_LINE.match(line)
            if found is None:
                faults.add(f"plan {path} line {number} unparsed: {line}")
                continue
            kind, master, count = found.group(1), found.group(2), int(found.group(3))
            if kind in self.masters:
                faults.add(f"plan {path} line {number} repeats kind {kind}")
            elif kind == TIE_KIND:
                self.tie_master = master
                self.fanout = count
            else:
                self.kinds[kind] = count
            self.masters[kind] = master
        for kind in (*FLOP_KINDS.values(), TIE_KIND):
            if kind not in self.masters:
                faults.add(f"plan {path} has no {kind} line")


class Group:
    def __init__(self, number):
        self.number = number
        self.name = f"g{number:02d}"
        self.cells = []
        self.kinds = {}
        self.indices = {}
        self.apb_reach = False

    def add(self, inst, kind, index, centre):
        self.cells.append((inst, kind, centre))
        self.kinds[kind] = self.kinds.get(kind, 0) + 1
        self.indices.setdefault(kind, []).append(index)

    def close(self):
        """Rotated box of the cell centres and what the group offers to each domain."""
        us = [x + y for _, _, (x, y) in self.cells]
        vs = [x - y for _, _, (x, y) in self.cells]
        self.box_uv = (min(us), max(us), min(vs), max(vs))
        boxes = [inst.getBBox() for inst, _, _ in self.cells]
        self.box = (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                    max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))
        gates = [0] * (1 + len(GATE_CLASSES))
        flops = {kind: 0 for kind in FLOP_KINDS.values()}
        for inst, kind, _ in self.cells:
            master = inst.getMaster().getName()
            if FLOP_MASTER.match(master):
                if kind in flops:
                    flops[kind] += 1
            elif not TIE_MASTER.match(master):
                gates[0] += 1
                for position, (_, pattern, _) in enumerate(GATE_CLASSES, 1):
                    if re.match(pattern, master):
                        gates[position] += 1
        self.offer = {kind: tuple(gates) + (count,) for kind, count in flops.items()}

    def reach(self, u, v):
        umin, umax, vmin, vmax = self.box_uv
        return max(u - umin, umax - u, v - vmin, vmax - v)


def um(doubled, dbu):
    return doubled / 2.0 / dbu


def centre(inst):
    """Cell centre in doubled database units, so that it stays an integer."""
    box = inst.getBBox()
    return box.xMin() + box.xMax(), box.yMin() + box.yMax()


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def clock_port(net, cache):
    """Port that a clock net traces back to through gates, buffers and inverters, or a reason."""
    seen = []
    result = None
    while result is None:
        name = net.getName()
        if name in cache:
            result = cache[name]
            break
        if name in seen:
            result = (None, f"net {name} is on a loop")
            break
        bterms = list(net.getBTerms())
        if bterms:
            port = bterms[0].getName()
            result = (port, None) if port in FLOP_KINDS else (None, f"traces to port {port}")
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            result = (None, f"net {name} has {len(drivers)} drivers")
            break
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            source = inst.findITerm("CLK")
        elif CLOCK_PASS.match(master):
            source = inst.findITerm("A")
        else:
            result = (None, f"net {name} is driven by {inst.getName()} ({master})")
            break
        if source is None or source.getNet() is None:
            result = (None, f"{inst.getName()} ({master}) has no clock input net")
            break
        seen.append(name)
        net = source.getNet()
    for name in seen:
        cache[name] = result
    return result


def needs():
    return (MIN_GATES,) + tuple(count for _, _, count in GATE_CLASSES) + (MIN_FLOPS,)


def lacking(total, flop_kind):
    labels = ["gates"] + [label for label, _, _ in GATE_CLASSES] + [flop_kind]
    return ", ".join(f"{label} {have}/{need}" for label, need, have in zip(labels, needs(), total) if have < need)


def read_database(path, faults):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        faults.add(f"{path} holds no block")
        return None
    return chip.getBlock()


def read_layout(arguments, faults):
    """The checked block and the block that gives dont_touch, or None where a file is missing."""
    problems = []
    if arguments.def_file:
        files = [arguments.def_file, arguments.odb, *arguments.lef]
        if not arguments.lef:
            problems.append("a DEF needs the platform's LEFs (--lef)")
        if arguments.odb is None:
            problems.append("a DEF needs the final database (--odb) for dont_touch")
    else:
        files = [arguments.database]
    if arguments.reference:
        files.append(arguments.reference)
    problems += [f"missing file {path}" for path in files if path is not None and not Path(path).is_file()]
    for problem in problems:
        faults.add(problem)
    if problems:
        return None, None

    if not arguments.def_file:
        block = read_database(arguments.database, faults)
        return block, block
    db = odb.dbDatabase.create()
    for lef in arguments.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), arguments.def_file)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        faults.add(f"{arguments.def_file} gave no block")
    return block, read_database(arguments.odb, faults)


def collect_spares(block, plan, faults):
    groups = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.match(name)
        if found is None or found.group(2) not in plan.masters:
            faults.add(f"{name}: name does not parse as spare_g<NN>_<kind>_<i> with a kind of the plan")
            continue
        number, kind, index = int(found.group(1)), found.group(2), int(found.group(3))
        master = inst.getMaster().getName()
        if master != plan.masters[kind]:
            faults.add(f"{name}: master {master}, not {plan.masters[kind]} of kind {kind}")
        groups.setdefault(number, Group(number)).add(inst, kind, index, centre(inst))
    for group in groups.values():
        group.close()
    return [groups[number] for number in sorted(groups)]


def collect_registers(block, faults):
    registers = []
    cache = {}
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_") or not FLOP_MASTER.match(inst.getMaster().getName()):
            continue
        clock = inst.findITerm("CLK")
        if clock is None or clock.getNet() is None:
            faults.add(f"register {name}: clock pin unconnected")
            continue
        port, problem = clock_port(clock.getNet(), cache)
        if port is None:
            faults.add(f"register {name}: clock not traced to {' or '.join(FLOP_KINDS)}, {problem}")
            continue
        registers.append((inst, port, centre(inst)))
    return registers


def data_loads(net):
    """Flops whose D the net reaches through gates."""
    found = {}
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if FLOP_MASTER.match(master.getName()):
                if iterm.getMTerm().getName() == "D":
                    found[inst.getName()] = inst
            elif not master.isBlock() and not CLOCK_GATE.match(master.getName()):
                pending.extend(output.getNet() for output in inst.getITerms()
                               if output.isOutputSignal() and output.getNet() is not None)
    return list(found.values())


def reset_stand_ins(block, registers, faults):
    """Judge each synchronizer first stage at the centre of its second stage."""
    places = {inst.getName(): index for index, (inst, _, _) in enumerate(registers)}
    for port in RESET_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            faults.add(f"no net on port {port}, so its synchronizer is not found")
            continue
        first_stages = data_loads(bterm.getNet())
        if not first_stages:
            faults.add(f"{port} reaches no flop, expected synchronizer first stages")
            continue
        for first in first_stages:
            if not SYNCHRONIZER_FIRST_STAGE.search(first.getName()):
                faults.add(f"{port} reaches {first.getName()}, which is not a synchronizer first stage")
                continue
            second_stages = list({load.getName(): load for iterm in first.getITerms()
                                  if iterm.isOutputSignal() and iterm.getNet()
                                  for load in data_loads(iterm.getNet())}.values())
            if len(second_stages) != 1:
                faults.add(f"{first.getName()} reaches {len(second_stages)} flops, expected one second stage")
                continue
            second = second_stages[0]
            if first.getName() not in places or second.getName() not in places:
                faults.add(f"synchronizer of {port}: {first.getName()} or {second.getName()} is not a judged register")
                continue
            index = places[first.getName()]
            inst, clock, (x, y) = registers[index]
            to_x, to_y = centre(second)
            registers[index] = (inst, clock, (to_x, to_y))
            distance = (abs(to_x - x) + abs(to_y - y)) / 2.0 / block.getDbUnitsPerMicron()
            print(f"{port}: {first.getName()} judged at {second.getName()}, {distance:.2f} um from its place")


def judge_registers(registers, groups, dbu):
    """Smallest radius that meets the rule and the nearest group, for every register."""
    limit = 2 * round(RADIUS_UM * dbu)
    wanted = needs()
    judged = []
    for inst, port, (x, y) in registers:
        u, v = x + y, x - y
        kind = FLOP_KINDS[port]
        reach = sorted((group.reach(u, v), group.number, group) for group in groups)
        if kind == APB_KIND:
            for distance, _, group in reach:
                group.apb_reach |= distance <= limit
        total = [0] * len(wanted)
        radius = None
        within = None
        for distance, _, group in reach:
            if distance > limit and within is None:
                within = tuple(total)
            for position, count in enumerate(group.offer[kind]):
                total[position] += count
            if all(have >= need for have, need in zip(total, wanted)):
                radius = distance
                break
        if within is None:
            within = tuple(total)
        missed = radius is None or radius > limit
        nearest = reach[0][0] if reach else None
        judged.append(Judgement(inst, port, (x, y), radius, nearest, within if missed else None))
    return judged, limit


def partly_in_reach(place, groups, limit):
    x, y = place
    notes = []
    for group in groups:
        if group.reach(x + y, x - y) <= limit:
            continue
        if min(abs(x - cx) + abs(y - cy) for _, _, (cx, cy) in group.cells) <= limit:
            notes.append(group.name)
    return notes


def report_registers(judged, groups, limit, dbu, faults):
    misses = [entry for entry in judged if entry.within is not None]
    misses.sort(key=lambda entry: (entry.radius is not None, -(entry.radius or 0), -(entry.nearest or 0),
                                   entry.inst.getName()))
    for inst, port, place, radius, nearest, within in misses[:WORST_LISTED]:
        needed = "no radius meets the rule" if radius is None else f"needs {um(radius, dbu):.2f} um"
        closest = "no group" if nearest is None else f"nearest group at {um(nearest, dbu):.2f} um"
        message = (f"register {inst.getName()} ({port}) misses the rule: {needed}, {closest}; "
                   f"within {RADIUS_UM:g} um it has only {lacking(within, FLOP_KINDS[port])}")
        partial = partly_in_reach(place, groups, limit)
        if partial:
            message += f"; {', '.join(partial)} only partly in reach"
        faults.add(message)
    if len(misses) > WORST_LISTED:
        faults.unlisted += len(misses) - WORST_LISTED
        print(f"rule: {len(misses)} registers miss, the {WORST_LISTED} worst are listed")

    # Units by the first component of the register name
    units = {}
    for inst, port, place, radius, nearest, within in judged:
        name = inst.getName()
        unit = name.split(".", 1)[0] if "." in name else "(top)"
        entry = units.setdefault(unit, {"registers": 0, "misses": 0, "radius": 0, "nearest": 0})
        entry["registers"] += 1
        entry["misses"] += within is not None
        entry["radius"] = None if radius is None or entry["radius"] is None else max(entry["radius"], radius)
        entry["nearest"] = None if nearest is None else max(entry["nearest"], nearest)
    print()
    print(f"{'unit':24} {'registers':>9} {'misses':>6} {'rule met at':>11} {'nearest group':>13}")
    for unit in sorted(units):
        entry = units[unit]
        met = "never" if entry["radius"] is None else f"{um(entry['radius'], dbu):.2f}"
        nearest = "none" if entry["nearest"] is None else f"{um(entry['nearest'], dbu):.2f}"
        print(f"{unit:24} {entry['registers']:9d} {entry['misses']:6d} {met:>11} {nearest:>13}")
    print("(um, largest over the unit's registers: the radius at which the rule is met, "
          "the farthest cell of the nearest group)")


def check_mix(groups, plan, faults):
    for group in groups:
        for kind, count in plan.kinds.items():
            have = group.kinds.get(kind, 0)
            if kind == APB_KIND:
                if have not in (0, count):
                    faults.add(f"group {group.name}: {have} {kind}, plan {count} or none")
                elif have and not group.apb_reach:
                    faults.add(f"group {group.name}: holds {kind} but no apb_clk register is in reach")
            elif have != count:
                faults.add(f"group {group.name}: {have} {kind}, plan {count}")
        for kind, indices in group.indices.items():
            if sorted(indices) != list(range(len(indices))):
                faults.add(f"group {group.name}: {kind} indices {sorted(indices)} do not run from 0")


def check_connections(groups, plan, dont_touch, faults):
    owner = {inst.getName(): (group.number, kind) for group in groups for inst, kind, _ in group.cells}

    # Tie nets
    tie_nets = set()
    for group in groups:
        for inst, kind, _ in group.cells:
            if kind != TIE_KIND:
                continue
            cell = inst.getName()
            # A net named like its driving cell breaks Verilog readers, so the
            # tie net of spare_g07_tie_2 is spare_g07_low_2.
            name = cell.replace(f"_{TIE_KIND}_", "_low_")
            outputs = [iterm for iterm in signal_iterms(inst) if iterm.isOutputSignal()]
            net = outputs[0].getNet() if outputs else None
            if net is None or net.getName() != name:
                faults.add(f"{cell}: drives {net.getName() if net else 'no net'}, not net {name}")
                continue
            tie_nets.add(name)
            for bterm in net.getBTerms():
                faults.add(f"tie net {name} reaches port {bterm.getName()}")
            loads = 0
            for iterm in net.getITerms():
                load = iterm.getInst().getName()
                if load == cell:
                    continue
                loads += 1
                if not iterm.isInputSignal() or owner.get(load, (None, None))[0] != group.number \
                        or owner[load][1] == TIE_KIND:
                    faults.add(f"tie net {name} reaches {load} {iterm.getMTerm().getName()}, "
                               f"not an input of a {group.name} spare")
            if plan.fanout is not None and loads > plan.fanout:
                faults.add(f"tie net {name} drives {loads} inputs, plan at most {plan.fanout}")
            marked = dont_touch.findNet(name)
            if marked is None or not marked.isDoNotTouch():
                faults.add(f"tie net {name} without dont_touch")

    # Spare pins
    for group in groups:
        for inst, kind, _ in group.cells:
            if kind == TIE_KIND:
                continue
            name = inst.getName()
            for iterm in signal_iterms(inst):
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if iterm.isInputSignal():
                    if net is None:
                        faults.add(f"{name} input {pin} is floating")
                    elif net.getName() not in tie_nets:
                        faults.add(f"{name} input {pin} is on net {net.getName()}, not driven by a spare tie cell")
                elif net is not None and (net.getITermCount() > 1 or net.getBTermCount() > 0):
                    faults.add(f"{name} output {pin} is connected (net {net.getName()})")


def box_text(box, dbu):
    return f"({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})"


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def row_fault(inst, rows_by_level, dbu):
    """Why a cell is not on a site of a row in the row's orientation, or None."""
    box = inst.getBBox()
    rows = [row for row in rows_by_level.get(box.yMin(), [])
            if row.getBBox().xMin() <= box.xMin() and box.xMax() <= row.getBBox().xMax()]
    if not rows:
        return f"at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) is on no row"
    row = rows[0]
    if (box.xMin() - row.getOrigin()[0]) % row.getSpacing():
        return f"at x {box.xMin() / dbu:.3f} is off the site grid of row {row.getName()}"
    if box.yMax() - box.yMin() != row.getSite().getHeight():
        return f"is {(box.yMax() - box.yMin()) / dbu:.3f} um tall, row {row.getName()} {row.getSite().getHeight() / dbu:.3f} um"
    if inst.getOrient() != row.getOrient():
        return f"is {inst.getOrient()}, row {row.getName()} is {row.getOrient()}"
    return None


def check_sites(block, groups, faults):
    """Spares on row sites, clear of the macros with their halos, of the blockages and of each other."""
    dbu = block.getDbUnitsPerMicron()
    halo = round(MACRO_HALO_UM * dbu)
    rows_by_level = {}
    for row in block.getRows():
        rows_by_level.setdefault(row.getBBox().yMin(), []).append(row)
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((inst.getName(), odb.Rect(box.xMin() - halo, box.yMin() - halo,
                                                    box.xMax() + halo, box.yMax() + halo)))
    blockages = [("soft" if blockage.isSoft() else "hard", blockage.getBBox()) for blockage in block.getBlockages()]
    cells = sorted((inst for group in groups for inst, _, _ in group.cells), key=lambda inst: inst.getBBox().xMin())

    found = {"row": [], "macro": [], "blockage": [], "overlap": []}
    active = []
    for inst in cells:
        name = inst.getName()
        box = inst.getBBox()
        problem = row_fault(inst, rows_by_level, dbu)
        if problem:
            found["row"].append(f"{name} {problem}")
        for macro, keep_out in macros:
            if overlap(box, keep_out):
                found["macro"].append(f"{name} lies on macro {macro} or within its {MACRO_HALO_UM:g} um halo")
        for kind, area in blockages:
            if overlap(box, area):
                found["blockage"].append(f"{name} lies in the {kind} placement blockage {box_text(area, dbu)}")
        # Sweep from west to east, with the cells that still reach this one
        active = [other for other in active if other.getBBox().xMax() > box.xMin()]
        for other in active:
            if overlap(box, other.getBBox()):
                found["overlap"].append(f"{name} overlaps {other.getName()}")
        active.append(inst)
    for kind, lines in found.items():
        for line in lines[:WORST_LISTED]:
            faults.add(line)
        if len(lines) > WORST_LISTED:
            faults.unlisted += len(lines) - WORST_LISTED
            print(f"sites: {len(lines)} {kind} faults, the first {WORST_LISTED} are listed")
    counts = ", ".join(f"{kind} {len(lines)}" for kind, lines in found.items())
    print(f"sites: {len(cells)} spares against {len(rows_by_level)} row levels, {len(macros)} macros, "
          f"{len(blockages)} blockages; faults by kind: {counts}")


def check_fixed(groups, dont_touch, faults):
    for group in groups:
        for inst, _, _ in group.cells:
            name = inst.getName()
            if inst.getPlacementStatus() != "FIRM":
                faults.add(f"{name} is {inst.getPlacementStatus()}, not FIRM")
            marked = dont_touch.findInst(name)
            if marked is None:
                faults.add(f"{name} is not in the dont_touch database")
            elif not marked.isDoNotTouch():
                faults.add(f"{name} without dont_touch")


def pin_nets(inst):
    nets = {iterm.getMTerm().getName(): iterm.getNet().getName() if iterm.getNet() else "no net"
            for iterm in signal_iterms(inst)}
    return ", ".join(f"{pin} {net}" for pin, net in sorted(nets.items()))


def location(inst):
    dbu = inst.getBlock().getDbUnitsPerMicron()
    x, y = inst.getLocation()
    return f"({x / dbu:.3f}, {y / dbu:.3f})"


def check_reference(block, groups, path, faults):
    reference = read_database(path, faults)
    if reference is None:
        return
    names = {inst.getName() for inst in block.getInsts() if inst.getName().startswith("spare_")}
    for group in groups:
        for inst, _, _ in group.cells:
            name = inst.getName()
            other = reference.findInst(name)
            if other is None:
                faults.add(f"{name} is not in the reference {path}")
                continue
            differences = []
            for label, mine, theirs in (
                ("master", inst.getMaster().getName(), other.getMaster().getName()),
                ("location", location(inst), location(other)),
                ("orientation", inst.getOrient(), other.getOrient()),
                ("status", inst.getPlacementStatus(), other.getPlacementStatus()),
                ("nets", pin_nets(inst), pin_nets(other)),
            ):
                if mine != theirs:
                    differences.append(f"{label} {mine} against {theirs}")
            if differences:
                faults.add(f"{name} differs from the reference: {'; '.join(differences)}")
    for other in reference.getInsts():
        if other.getName().startswith("spare_") and other.getName() not in names:
            faults.add(f"{other.getName()} of the reference is missing")


def report_spares(groups, plan, dbu):
    kinds = list(plan.masters)
    print(f"{'kind':8} {'master':22} {'cells':>6} {'area um2':>9}")
    total = area = 0
    for kind in kinds:
        cells = [inst for group in groups for inst, k, _ in group.cells if k == kind]
        cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu / dbu
        print(f"{kind:8} {plan.masters[kind]:22} {len(cells):6d} {cell_area:9.2f}")
        total += len(cells)
        area += cell_area
    print(f"spares: {total} cells in {len(groups)} groups, {area:.2f} um2")
    print()
    header = f"{'group':5} {'centre x, y um':>15} {'extent um':>11}"
    print(header + "".join(f" {kind:>{len(kind)}}" for kind in kinds) + " apb")
    for group in groups:
        x0, y0, x1, y1 = group.box
        line = f"{group.name:5} {(x0 + x1) / 2 / dbu:7.2f},{(y0 + y1) / 2 / dbu:7.2f} "
        line += f"{(x1 - x0) / dbu:5.2f}x{(y1 - y0) / dbu:5.2f}"
        line += "".join(f" {group.kinds.get(kind, 0):{len(kind)}d}" for kind in kinds)
        print(line + (" yes" if group.kinds.get(APB_KIND) else " no"))


def arguments_of(argv):
    parser = argparse.ArgumentParser(prog="check_spares.py")
    parser.add_argument("database", nargs="?", help="placed or final .odb")
    parser.add_argument("--def", dest="def_file", help="final DEF, read with --lef and --odb")
    parser.add_argument("--lef", action="append", default=[], help="platform LEF, technology first")
    parser.add_argument("--odb", help="final .odb that gives dont_touch to the DEF")
    parser.add_argument("--reference", help="earlier database whose spares the design must equal")
    parser.add_argument("--plan", default=str(DEFAULT_PLAN), help="spare group mix")
    arguments = parser.parse_args(argv[1:])
    if (arguments.database is None) == (arguments.def_file is None):
        parser.error("give either a database or --def")
    return arguments


def main(argv):
    arguments = arguments_of(argv)
    faults = Faults()
    started = time.monotonic()
    plan = Plan(arguments.plan, faults)
    block, dont_touch = read_layout(arguments, faults) if plan.read else (None, None)
    if block is not None and dont_touch is not None:
        dbu = block.getDbUnitsPerMicron()
        print(f"design: {arguments.def_file or arguments.database} ({block.getName()}), plan {plan.path}")
        groups = collect_spares(block, plan, faults)
        if not groups:
            faults.add("no spare found")
        report_spares(groups, plan, dbu)

        traced = time.monotonic()
        registers = collect_registers(block, faults)
        if not registers:
            faults.add("no register found")
        reset_stand_ins(block, registers, faults)
        judged, limit = judge_registers(registers, groups, dbu)
        ports = {port: sum(1 for _, p, _ in registers if p == port) for port in FLOP_KINDS}
        print()
        print(f"registers: {len(registers)} ({', '.join(f'{p} {n}' for p, n in ports.items())}), "
              f"traced and judged against {len(groups)} groups in {time.monotonic() - traced:.2f} s")
        check_mix(groups, plan, faults)
        check_connections(groups, plan, dont_touch, faults)
        check_fixed(groups, dont_touch, faults)
        check_sites(block, groups, faults)
        if arguments.reference:
            check_reference(block, groups, arguments.reference, faults)
        report_registers(judged, groups, limit, dbu, faults)
    print(f"run time: {time.monotonic() - started:.1f} s")

    for line in faults.lines:
        print(f"FAULT: {line}")
    if faults.count():
        print(f"SPARES FAIL: {faults.count()}")
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    # openroad -python turns every SystemExit, even a zero one, into status 1,
    # so only a failure exits.
    status = main(sys.argv)
    if status:
        sys.exit(status)
