# Spare groups in the base layers, placed where the registers are after global placement
import os
import re
import sys
from pathlib import Path

import numpy
import odb
from openroad import Design, Tech

REACH_UM = 25.0
CHANNEL_DEPTH_UM = 12.0
# Registers still move in legalization and in the tree stage's gate moves, so
# the cover keeps this much of the reach in hand.
REACH_MARGIN_UM = 3.0
ROWS_PER_GROUP = 6
GAP_SITES = 1
CANDIDATE_STEP_UM = 1.08

build_dir = Path(os.environ["FLOW_BUILD"])
mix_file = Path(__file__).with_name("spare_mix.txt")


def fail(message):
    print(f"[ERROR SPARE] {message}")
    sys.exit(1)


# Group mix
mix = []
apb_mix = []
tie_master_name = None
tie_fanout = None
for number, line in enumerate(mix_file.read_text().splitlines(), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    if len(words) != 3 or not words[2].isdigit():
        fail(f"{mix_file.name} line {number} is not 'kind master count': {line}")
    kind, master, count = words[0], words[1], int(words[2])
    if kind == "tie":
        tie_master_name, tie_fanout = master, count
    elif kind == "apbflop":
        apb_mix.append((kind, master, count))
    else:
        mix.append((kind, master, count))
if tie_master_name is None or not mix or not apb_mix:
    fail(f"{mix_file.name} lacks the tie line, the group mix or the apb_clk flops")

# Legal places first
# Global placement leaves some registers in the slots between macros, where
# no flop fits, so the groups are chosen on legalized positions.
# The Tech object must outlive the design, or readDb crashes.
tech = Tech()
design = Design(tech)
design.readDb(str(build_dir / "3_1_global_place.odb"))
design.evalTclString(f"set_thread_count {os.environ['NUM_CORES']}")
design.evalTclString("detailed_placement")
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# Registers out of the inner pin channels
# The groups stand outside the pin channels (the soft blockages), so a
# register deeper than 12 um into a channel would be out of their reach. It
# moves to that depth and is legalized again. On the 1.1 layout four
# registers lay 16 to 28 um deep.
channel_depth = round(CHANNEL_DEPTH_UM * dbu)
moved = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith(("SDFH", "DFF")):
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    for blockage in block.getBlockages():
        area = blockage.getBBox()
        if not blockage.isSoft() or not (area.xMin() <= x <= area.xMax() and area.yMin() <= y <= area.yMax()):
            continue
        north = area.yMax() >= core.yMax()
        depth = y - area.yMin() if north else area.yMax() - y
        if depth > channel_depth:
            target = area.yMin() + channel_depth if north else area.yMax() - channel_depth
            inst.setLocation(box.xMin(), target - (box.yMax() - box.yMin()) // 2)
            moved += 1
if moved:
    design.evalTclString("detailed_placement")
print(f"registers moved out of the inner pin channels: {moved}")

masters = {}
for kind, name, count in mix + apb_mix + [("tie", tie_master_name, 0)]:
    masters[name] = db.findMaster(name)
    if masters[name] is None:
        fail(f"no master {name}")
tie_master = masters[tie_master_name]


def is_spare(inst):
    return inst.getName().startswith("spare_")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net, cache):
    seen = []
    while True:
        name = net.getName()
        if name in cache:
            port = cache[name]
            break
        bterms = list(net.getBTerms())
        if bterms:
            port = bterms[0].getName()
            break
        driver = driver_of(net)
        if driver is None:
            fail(f"clock net {name} has no driver")
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "INV", "HB")):
            net = inst.findITerm("A").getNet()
        else:
            fail(f"clock net {name} is driven by {master}")
        seen.append(name)
    for name in seen:
        cache[name] = port
    return port


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def is_register(inst):
    return inst.getMaster().getName().startswith(("SDFH", "DFF"))


def data_loads(net):
    """Names of the flops whose D the net reaches through gates."""
    found = set()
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
            if is_register(inst):
                if iterm.getMTerm().getName() == "D":
                    found.add(inst.getName())
            elif not master.isBlock() and not master.getName().startswith("ICG"):
                pending.extend(output.getNet() for output in inst.getITerms()
                               if output.isOutputSignal() and output.getNet() is not None)
    return found


# Registers and their units
if any(is_spare(inst) for inst in block.getInsts()):
    fail("the database already holds spares")
cache = {}
registers = []
register_index = {}
for inst in block.getInsts():
    if not is_register(inst):
        continue
    port = clock_port(inst.findITerm("CLK").getNet(), cache)
    if port not in ("clk", "pclk"):
        fail(f"{inst.getName()} is clocked from {port}")
    x, y = center(inst)
    register_index[inst.getName()] = len(registers)
    registers.append((inst.getName().split(".")[0], port == "pclk", x, y))
if not registers:
    fail("no registers")
register_xy = numpy.array([(x, y) for unit, apb, x, y in registers])

# Synchronizer first stages where the tree stage puts them
# The tree stage moves the first stage of each reset synchronizer (a flop
# that a reset port reaches) onto its second stage. The core one moves about
# 66 um, so the cover counts every first stage at its second stage.
for port in ("rst_n", "presetn"):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no net on port {port}")
    first_stages = data_loads(bterm.getNet())
    if not first_stages:
        fail(f"{port} reaches no flop, expected synchronizer first stages")
    for first_name in sorted(first_stages):
        if not re.search(r"sync[^.]*\.stage1", first_name):
            fail(f"{port} reaches {first_name}, which is not a synchronizer first stage")
        first_stage = block.findInst(first_name)
        second_stages = set()
        for iterm in first_stage.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                second_stages |= data_loads(iterm.getNet())
        if len(second_stages) != 1:
            fail(f"{first_stage.getName()} reaches {len(second_stages)} flops, expected one second stage")
        second_stage = block.findInst(second_stages.pop())
        first = register_index[first_stage.getName()]
        target = register_xy[register_index[second_stage.getName()]]
        distance = numpy.abs(register_xy[first] - target).sum()
        register_xy[first] = target
        print(f"{port}: {first_stage.getName()} counted at {second_stage.getName()}, {distance:.1f} um from its place")
register_apb = numpy.array([apb for unit, apb, x, y in registers])
units = sorted({unit for unit, apb, x, y in registers})
print(f"registers: {len(registers)} in {len(units)} units, {int(register_apb.sum())} on apb_clk")

# Row segments, and what no spare may cover
# Rows are cut around the macros, so one level can hold several segments.
segments = {}
for row in block.getRows():
    box = row.getBBox()
    segments.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row))
levels = sorted(segments)
site_width = block.getRows()[0].getSite().getWidth()
row_height = block.getRows()[0].getSite().getHeight()
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
taken_by_level = {level: [] for level in levels}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() != "CORE_WELLTAP" and inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        continue
    box = inst.getBBox()
    if box.yMin() in taken_by_level:
        taken_by_level[box.yMin()].append((box.xMin(), box.xMax()))


def segment_at(level, x_low, x_high):
    for low, high, row in segments[level]:
        if low <= x_low and x_high <= high:
            return row
    return None


def free(first, x_low, x_high):
    group_levels = levels[first:first + ROWS_PER_GROUP]
    if any(segment_at(level, x_low, x_high) is None for level in group_levels):
        return False
    if any(x_low < high and low < x_high for level in group_levels for low, high in taken_by_level[level]):
        return False
    y_low = group_levels[0]
    y_high = group_levels[-1] + row_height
    return not any(x_low < box.xMax() and box.xMin() < x_high and y_low < box.yMax() and box.yMin() < y_high
                   for box in blockages)


# Cells of one group
# Inputs of one cell stay on one tie net, and a tie cell sits in the row of
# the cells it drives, so every tie net is a short stretch of one row.
def input_count(master):
    return sum(1 for mterm in master.getMTerms()
               if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND"))


def group_clusters(with_apb):
    cells = []
    for kind, name, count in mix + (apb_mix if with_apb else []):
        cells.extend((kind, index, masters[name]) for index in range(count))
    clusters = []
    inputs = tie_fanout
    for cell in sorted(cells, key=lambda cell: -cell[2].getWidth()):
        pins = input_count(cell[2])
        if pins > tie_fanout:
            fail(f"{cell[2].getName()} has more inputs than one tie cell drives")
        if inputs + pins > tie_fanout:
            clusters.append([])
            inputs = 0
        clusters[-1].append(cell)
        inputs += pins
    return clusters


def cluster_width(cluster):
    cells = [master for kind, index, master in cluster] + [tie_master]
    return sum(master.getWidth() + GAP_SITES * site_width for master in cells)


def pack(clusters):
    # Widest cluster first into the shortest row
    lines = [[] for _ in range(ROWS_PER_GROUP)]
    widths = [0] * ROWS_PER_GROUP
    for cluster in sorted(clusters, key=lambda cluster: -cluster_width(cluster)):
        line = widths.index(min(widths))
        lines[line].append(cluster)
        widths[line] += cluster_width(cluster)
    return lines, max(widths)


plain_lines, plain_width = pack(group_clusters(False))
apb_lines, apb_width = pack(group_clusters(True))
footprint = apb_width + 2 * site_width


def half_extent(width):
    return (width / 2 + (ROWS_PER_GROUP - 1) * row_height / 2) / dbu


def reach_limit(width):
    return REACH_UM - REACH_MARGIN_UM - half_extent(width)


# Group sizes and reach
print("group kind  width um  height um  half extent um  reach limit um  diamond um2")
for label, width in (("plain", plain_width), ("apb_clk", apb_width)):
    limit = reach_limit(width)
    print(f"{label:10} {width / dbu:9.3f} {ROWS_PER_GROUP * row_height / dbu:10.3f} {half_extent(width):15.3f}"
          f" {limit:15.3f} {2 * limit * limit:12.1f}")


# Candidate places: lower-left corners on the row grid
step = max(1, round(CANDIDATE_STEP_UM * dbu / site_width)) * site_width
candidates = []
for first in range(0, len(levels) - ROWS_PER_GROUP + 1, ROWS_PER_GROUP // 2):
    x = core.xMin()
    while x + footprint <= core.xMax():
        if free(first, x, x + footprint):
            candidates.append((first, x))
        x += step
if not candidates:
    fail("no place for a spare group")
print(f"candidate places: {len(candidates)}")


def centres(width):
    """Centre of a group of that width at every candidate place."""
    return numpy.array([((x + width / 2) / dbu, (levels[first] + ROWS_PER_GROUP * row_height / 2) / dbu)
                        for first, x in candidates])


def reach_matrix(xy, width):
    distance = (numpy.abs(xy[:, None, 0] - register_xy[None, :, 0])
                + numpy.abs(xy[:, None, 1] - register_xy[None, :, 1]))
    return distance <= reach_limit(width)


# Greedy cover of the registers
# Each step takes the place that reaches the most registers not yet in reach
# of a group. The apb_clk registers come first, by groups that also hold
# flops of that domain.
plain_xy = centres(plain_width)
apb_xy = centres(apb_width)
plain_reach = reach_matrix(plain_xy, plain_width)
apb_reach = reach_matrix(apb_xy, apb_width)
open_registers = numpy.ones(len(registers), dtype=bool)
open_apb = register_apb.copy()
taken = numpy.zeros(len(candidates), dtype=bool)
chosen = []
while open_registers.any():
    with_apb = bool(open_apb.any())
    reach = apb_reach if with_apb else plain_reach
    wanted = open_apb if with_apb else open_registers
    gain = (reach & wanted[None, :]).sum(axis=1)
    gain[taken] = -1
    best = int(numpy.argmax(gain))
    if gain[best] <= 0:
        xy = apb_xy if with_apb else plain_xy
        for stranded in numpy.flatnonzero(wanted)[:10]:
            nearest = (numpy.abs(xy[:, 0] - register_xy[stranded, 0])
                       + numpy.abs(xy[:, 1] - register_xy[stranded, 1])).min()
            print(f"out of reach: {registers[stranded]}, {nearest:.1f} um from the nearest place")
        fail(f"{int(wanted.sum())} registers out of reach of every place")
    open_registers &= ~reach[best]
    open_apb &= ~reach[best]
    chosen.append((best, with_apb))
    first, x = candidates[best]
    for index, (other_first, other_x) in enumerate(candidates):
        if abs(other_first - first) < ROWS_PER_GROUP and abs(other_x - x) < footprint + site_width:
            taken[index] = True
# A later group can leave an earlier one with nothing of its own, and that
# one goes.
for group in reversed(range(len(chosen))):
    others = [entry for entry in chosen if entry is not chosen[group]]
    reached = numpy.zeros(len(registers), dtype=bool)
    reached_apb = numpy.zeros(len(registers), dtype=bool)
    for best, with_apb in others:
        reached |= (apb_reach if with_apb else plain_reach)[best]
        if with_apb:
            reached_apb |= apb_reach[best]
    if reached.all() and reached_apb[register_apb].all():
        del chosen[group]


# Spare cells, FIRM from their creation
def place(inst, level, x):
    row = segment_at(level, x, x + inst.getMaster().getWidth())
    if row is None:
        fail(f"{inst.getName()} falls off its row at {x / dbu:.3f} {level / dbu:.3f}")
    inst.setOrient(row.getOrient())
    inst.setLocation(x, level)
    inst.setPlacementStatus("FIRM")
    taken_by_level[level].append((x, x + inst.getMaster().getWidth()))
    return x + inst.getMaster().getWidth() + GAP_SITES * site_width


def free_x(level, x, width):
    # Step past any tap or earlier spare that the cell would overlap
    moved = True
    while moved:
        moved = False
        for low, high in taken_by_level[level]:
            if x < high and low < x + width:
                x = high
                moved = True
    return x


kind_count = {}
for group, (best, with_apb) in enumerate(chosen):
    first, x_left = candidates[best]
    tie_index = 0
    for line_number, line in enumerate(apb_lines if with_apb else plain_lines):
        level = levels[first + line_number]
        x = x_left
        for cluster in line:
            # A net named like its cell breaks Verilog readers
            net = odb.dbNet_create(block, f"spare_g{group:02d}_low_{tie_index}")
            tie = odb.dbInst_create(block, tie_master, f"spare_g{group:02d}_tie_{tie_index}")
            tie_index += 1
            x = place(tie, level, free_x(level, x, tie_master.getWidth()))
            tie.findITerm("L").connect(net)
            for kind, index, master in cluster:
                inst = odb.dbInst_create(block, master, f"spare_g{group:02d}_{kind}_{index}")
                x = place(inst, level, free_x(level, x, master.getWidth()))
                for iterm in inst.getITerms():
                    mterm = iterm.getMTerm()
                    if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND"):
                        iterm.connect(net)
                kind_count[kind] = kind_count.get(kind, 0) + 1
        if x > x_left + footprint:
            fail(f"spare group {group} overruns its place in row {first + line_number}")

design.evalTclString("global_connect")
spares = [inst for inst in block.getInsts() if is_spare(inst)]
for inst in spares:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            fail(f"{inst.getName()}/{iterm.getMTerm().getName()} joins no supply")

# dont_touch once every pin is connected
# OpenDB refuses a connection to a dont_touch instance (ODB-0369), and no
# later stage connects a spare. The tie nets get it too, so that no repair
# buffers them.
for inst in spares:
    inst.setDoNotTouch(True)
for net in block.getNets():
    if net.getName().startswith("spare_"):
        net.setDoNotTouch(True)

# Report by group and by unit
# The farthest cell is measured from the centre that the cover assumed, and
# must stay within the half extent of the group's kind.
print("group   centre x   centre y  apb  cells  farthest cell um  registers in reach")
group_xy = []
for group, (best, with_apb) in enumerate(chosen):
    members = [inst for inst in spares if inst.getName().startswith(f"spare_g{group:02d}_")]
    xy = numpy.array([center(inst) for inst in members])
    group_xy.append(xy.mean(axis=0))
    assumed = (apb_xy if with_apb else plain_xy)[best]
    farthest = numpy.abs(xy - assumed).sum(axis=1).max()
    if farthest > half_extent(apb_width if with_apb else plain_width) + 1e-6:
        fail(f"group {group} has a cell {farthest:.3f} um from its assumed centre")
    reach = (apb_reach if with_apb else plain_reach)[best]
    print(f"g{group:02d}  {xy[:, 0].mean():10.2f} {xy[:, 1].mean():10.2f}  {'yes' if with_apb else 'no':3}"
          f"  {len(members):5d}  {farthest:16.2f}  {int(reach.sum())}")
for kind in sorted(kind_count):
    print(f"spares {kind}: {kind_count[kind]}")
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares) / dbu / dbu
ties = sum(1 for inst in spares if "_tie_" in inst.getName())
print(f"groups: {len(chosen)}, {sum(1 for best, with_apb in chosen if with_apb)} with apb_clk flops")
print(f"spare cells: {len(spares)} with {ties} tie cells, {area:.1f} um2")
group_xy = numpy.array(group_xy)
for unit in units:
    members = numpy.array([register[0] == unit for register in registers])
    nearest = (numpy.abs(register_xy[members, None, 0] - group_xy[None, :, 0])
               + numpy.abs(register_xy[members, None, 1] - group_xy[None, :, 1])).min(axis=1)
    print(f"unit {unit}: {int(members.sum())} registers, nearest group centre at most {nearest.max():.1f} um")

design.writeDb(str(build_dir / "3_2_spares.odb"))
