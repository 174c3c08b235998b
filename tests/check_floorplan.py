#!/usr/bin/env -S openroad -python -exit -no_splash
import os
import re
import sys

import odb

HISTORY = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
ROW = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
COLUMN = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# floorplan targets
UTILIZATION = (0.50, 0.60)
BANK_GAP = 60.0
BANK_LANE = 80.0
PAIR_LANE = 180.0
CORRIDOR = 130.0
CORRIDOR_SPARES = "spare_depth_"
KEEP_OUT = 10.0
ROW_HEIGHT = 3.78
MANUFACTURING_GRID = 5
PIXEL_CHAINS = 8
CHAIN_SPREAD = 0.01
TIES = ("sg13g2_tielo", "sg13g2_tiehi")

WEST = re.compile(r"(pix_clk|pix_rst_n|tap_.*|scan_en|test_mode|scan_in.*|scan_out.*)")
EAST = re.compile(r"depth_.*")
NORTH = re.compile(r"ring_.*")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ("TopVia2", "TopMetal2")

# the pin plan that --eco holds a revision to: the south-pin plan, or the base's with --base-pins
PIN_PLAN = "eco"

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.units = self.block.getDbUnitsPerMicron()
        self.core = self.box(self.block.getCoreArea())
        self.die = self.box(self.block.getDieArea())

    def box(self, rect):
        return tuple(value / self.units for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def macros(self, master):
        found = [inst for inst in self.block.getInsts() if inst.getMaster().getName() == master]
        return sorted(found, key=lambda inst: self.box(inst.getBBox())[:2])


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def near(value, target, tolerance=ROW_HEIGHT):
    return abs(value - target) <= tolerance


def check_macros(design, failures):
    x0, y0, x1, y1 = design.core
    banks = design.macros(HISTORY)
    rows = design.macros(ROW)
    columns = design.macros(COLUMN)
    if (len(banks), len(rows), len(columns)) != (10, 2, 4):
        failures.append(f"macros: expected 10, 2 and 4 instances, found {len(banks)}, {len(rows)} and {len(columns)}")
        return None

    for inst in banks + rows + columns:
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"macros: {inst.getName()} is {inst.getPlacementStatus()}, not fixed")

    # legal macros: inside the core, on the manufacturing grid, apart from each other
    placed = [(inst, design.box(inst.getBBox())) for inst in banks + rows + columns]
    for index, (inst, box) in enumerate(placed):
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            failures.append(f"macros: {inst.getName()} lies outside the core")
        if any(round(value * design.units) % MANUFACTURING_GRID for value in box[:2]):
            failures.append(f"macros: {inst.getName()} is off the manufacturing grid")
        for other, other_box in placed[index + 1:]:
            if overlaps(box, other_box):
                failures.append(f"macros: {inst.getName()} overlaps {other.getName()}")

    # history banks in two rows along the north and south core edges, pin edges facing the channel
    north = [inst for inst in banks if near(design.box(inst.getBBox())[3], y1)]
    south = [inst for inst in banks if near(design.box(inst.getBBox())[1], y0)]
    if len(north) != 5 or len(south) != 5:
        failures.append(f"macros: {len(north)} banks on the north core edge and {len(south)} on the south, expected 5 and 5")
        return None
    for row, orientation in ((north, "R0"), (south, "MX")):
        for inst in row:
            if inst.getOrient() != orientation:
                failures.append(f"macros: {inst.getName()} is {inst.getOrient()}, its row needs {orientation}")
        boxes = sorted(design.box(inst.getBBox()) for inst in row)
        for left, right in zip(boxes, boxes[1:]):
            if not BANK_GAP <= right[0] - left[2] <= BANK_GAP + 1.0:
                failures.append(f"macros: gap of {right[0] - left[2]:.2f} um between banks at x {left[2]:.2f}, "
                                f"expected {BANK_GAP:.0f}")
    north_bottom = min(design.box(inst.getBBox())[1] for inst in north)
    south_top = max(design.box(inst.getBBox())[3] for inst in south)
    corridor = x1 - max(design.box(inst.getBBox())[2] for inst in south)
    if corridor < CORRIDOR - 1.0:
        failures.append(f"macros: the corridor east of the south row is {corridor:.1f} um, expected {CORRIDOR:.0f}")

    # raw rows under the north lane, column statistics in facing pairs above the south lane
    for inst in rows:
        box = design.box(inst.getBBox())
        if inst.getOrient() != "R0" or not near(box[3], north_bottom - BANK_LANE):
            failures.append(f"macros: {inst.getName()} is not R0 under the north lane (top {box[3]:.2f}, "
                            f"{inst.getOrient()})")
    lower = [inst for inst in columns if inst.getOrient() == "MX"]
    upper = [inst for inst in columns if inst.getOrient() == "R0"]
    if len(lower) != 2 or len(upper) != 2:
        failures.append("macros: the column-statistics macros are not two MX and two R0")
    else:
        lower_top = max(design.box(inst.getBBox())[3] for inst in lower)
        for inst in lower:
            if not near(design.box(inst.getBBox())[1], south_top + BANK_LANE):
                failures.append(f"macros: {inst.getName()} does not sit on the south lane")
        for inst in upper:
            if not near(design.box(inst.getBBox())[1], lower_top + PAIR_LANE):
                failures.append(f"macros: {inst.getName()} is not {PAIR_LANE:.0f} um above its facing pair")
    for group in (rows, lower, upper):
        boxes = sorted(design.box(inst.getBBox()) for inst in group)
        if boxes and (not near(boxes[0][0], x0, 1.0) or boxes[-1][2] > (x0 + x1) / 2):
            failures.append(f"macros: {', '.join(inst.getName() for inst in group)} are not at the west end")

    def row_gaps(row):
        boxes = sorted(design.box(inst.getBBox()) for inst in row)
        return [(left[2], right[0]) for left, right in zip(boxes, boxes[1:])]

    ring = design.block.findBTerm("ring_clk")
    ring_x = design.box(ring.getBBox())[0] if ring else None
    free = [(max(design.box(inst.getBBox())[2] for inst in south), y0, x1, south_top)]
    free += [(gap[0], y0, gap[1], south_top) for gap in row_gaps(south)]
    free += [(gap[0], north_bottom, gap[1], y1) for gap in row_gaps(north)
             if ring_x is None or not gap[0] < ring_x < gap[1]]
    return {"north_bottom": north_bottom, "south_top": south_top, "gaps": row_gaps(north), "free": free,
            "macros": [design.box(inst.getBBox()) for inst in banks + rows + columns]}


def check_cells(design, layout, failures):
    x0, y0, x1, y1 = design.core
    keep_outs = [(box[0] - KEEP_OUT, box[1] - KEEP_OUT, box[2] + KEEP_OUT, box[3] + KEEP_OUT)
                 for box in layout["macros"]]
    free = layout["free"]
    cell_area = 0.0
    macro_area = 0.0
    placed = 0
    for inst in design.block.getInsts():
        master = inst.getMaster()
        box = design.box(inst.getBBox())
        area = (box[2] - box[0]) * (box[3] - box[1])
        if master.isBlock():
            macro_area += area
            continue
        floating = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                    if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
        if floating:
            failures.append(f"supply: {inst.getName()}/{floating[0]} is on no supply net")
        if master.isFiller():
            continue
        cell_area += area
        if not inst.isPlaced():
            failures.append(f"cells: {inst.getName()} is not placed")
            continue
        placed += 1
        if any(overlaps(box, keep_out) for keep_out in keep_outs):
            failures.append(f"keep-outs: {inst.getName()} at ({box[0]:.2f}, {box[1]:.2f}) is within "
                            f"{KEEP_OUT:.0f} um of a macro")
        # from release 2.0 the corridor holds the depth pins' spare buffers and their ties from placement on
        kept_free = free[1:] if inst.getName().startswith(CORRIDOR_SPARES) else free
        if any(overlaps(box, area_box) for area_box in kept_free):
            failures.append(f"keep-outs: {inst.getName()} at ({box[0]:.2f}, {box[1]:.2f}) is in the corridor "
                            "or a gap between banks")
    utilization = (cell_area + macro_area) / ((x1 - x0) * (y1 - y0))
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        failures.append(f"utilization: {100 * utilization:.1f}%, expected {100 * UTILIZATION[0]:.0f}% "
                        f"to {100 * UTILIZATION[1]:.0f}%")
    if placed == 0:
        failures.append("cells: no standard cell is placed")
    return utilization, placed


def check_pins(design, layout, failures, revision="base"):
    dx0, dy0, dx1, dy1 = design.die
    for bterm in design.block.getBTerms():
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            failures.append(f"pins: {name} has no pin")
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                box = design.box(shape)
                if bterm.getSigType() in ("POWER", "GROUND"):
                    if layer != SUPPLY_LAYER:
                        failures.append(f"pins: supply pin {name} on {layer}, expected {SUPPLY_LAYER}")
                    continue
                if layer not in SIGNAL_LAYERS:
                    failures.append(f"pins: {name} on {layer}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
                if WEST.fullmatch(name):
                    side, ok = "west", near(box[0], dx0, 0.01) and layout["south_top"] < box[1] < layout["north_bottom"]
                elif EAST.fullmatch(name) and revision == "eco":
                    # the south-pin revision moves depth to the east half of the south edge
                    side, ok = "south", near(box[1], dy0, 0.01) and (dx0 + dx1) / 2 <= box[0] \
                        and box[2] <= design.core[2]
                elif EAST.fullmatch(name):
                    side, ok = "east", near(box[2], dx1, 0.01) and layout["south_top"] < box[1] < layout["north_bottom"]
                elif NORTH.fullmatch(name):
                    in_gap = any(gap[0] < box[0] and box[2] < gap[1] for gap in layout["gaps"])
                    side, ok = "north", near(box[3], dy1, 0.01) and in_gap
                else:
                    failures.append(f"pins: {name} has no side in the pin plan")
                    continue
                if not ok:
                    failures.append(f"pins: {name} at ({box[0]:.2f}, {box[1]:.2f}) is not on the {side} edge "
                                    "where the plan puts it")


def check_layers(design, failures):
    tech = design.db.getTech()
    top = tech.findRoutingLayer(design.block.getMaxRoutingLayer())
    if top is None or top.getName() != SIGNAL_LAYERS[-1]:
        failures.append(f"layers: the database routes signals up to {top.getName() if top else 'nothing'}, "
                        f"expected {SIGNAL_LAYERS[-1]}")
    if design.block.findTrackGrid(tech.findLayer("TopMetal2")) is not None:
        failures.append("layers: the database has TopMetal2 tracks")
    for net in design.block.getNets():
        used = set()
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    used |= {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    used.add(wire.getTechLayer().getName())
        if used & set(CHIP_LAYERS):
            failures.append(f"layers: supply net {net.getName()} uses {', '.join(sorted(used & set(CHIP_LAYERS)))}")

    settings = {}
    with open(os.path.join(PROJECT, "flow", "config.mk")) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        failures.append(f"layers: flow/config.mk sets MAX_ROUTING_LAYER to {settings.get('MAX_ROUTING_LAYER')}")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        failures.append(f"layers: flow/config.mk sets MIN_ROUTING_LAYER to {settings.get('MIN_ROUTING_LAYER')}")
    for script in ("pdn.tcl", "make_tracks.tcl", "fastroute.tcl"):
        with open(os.path.join(PROJECT, "flow", script)) as text:
            if "TopMetal2" in text.read():
                failures.append(f"layers: flow/{script} names TopMetal2")
    with open(os.path.join(PROJECT, "flow", "pdn.tcl")) as text:
        pins = re.findall(r"-pins\s+\{?([\w ]+)\}?", text.read())
    if not pins or any(layers.split() != [SUPPLY_LAYER] for layers in pins):
        failures.append(f"layers: flow/pdn.tcl puts supply pins on {pins}, expected {SUPPLY_LAYER}")


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def upstream(net):
    """The instance pin or port behind a net, past buffers and the hold delay cells that repair adds."""
    while True:
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = inst.findITerm("A").getNet()
            continue
        return source


def clock_of(inst):
    source = upstream(inst.findITerm("CLK").getNet())
    while source is not None and not isinstance(source, odb.dbBTerm):
        gate = source.getInst()
        if not gate.getMaster().getName().startswith("sg13g2_slgcp") and \
                not gate.getMaster().getName().startswith("sg13g2_lgcp"):
            return None
        source = upstream(gate.findITerm("CLK").getNet())
    return source.getName() if source is not None else None


def first_stage(inst, clocks):
    """A synchronizer's first stage: data from the other clock, or a constant behind a raw reset."""
    source = upstream(inst.findITerm("D").getNet())
    if source is not None and not isinstance(source, odb.dbBTerm):
        master = source.getInst().getMaster()
        if master.isSequential() and clocks.get(source.getInst().getName()) not in (None, clocks[inst.getName()]):
            return True
        if master.getName().startswith("sg13g2_tie"):
            reset = upstream(inst.findITerm("RESET_B").getNet())
            return isinstance(reset, odb.dbBTerm)
    return False


def tied_spare(inst):
    """A spare flop that nothing uses yet: the spare_ prefix, and D, SCD and SCE each driven by a tie cell."""
    if not inst.getName().startswith("spare_"):
        return False
    for pin in ("D", "SCD", "SCE"):
        source = driver(inst.findITerm(pin).getNet())
        if source is None or source.getInst().getMaster().getName() not in TIES:
            return False
    return True


def check_chains(design, failures):
    flops = [inst for inst in design.block.getInsts() if inst.getMaster().isSequential()
             and not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("sg13g2_slgcp", "sg13g2_lgcp"))]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    if plain:
        failures.append(f"scan: {len(plain)} flops are not scan flops, such as {plain[0]}")
    clocks = {inst.getName(): clock_of(inst) for inst in flops}
    seen = {}
    lengths = []
    for chain in range(PIXEL_CHAINS + 1):
        scan_out = design.block.findBTerm(f"scan_out[{chain}]")
        gate = driver(scan_out.getNet()) if scan_out else None
        source = upstream(gate.getNet()) if gate else None
        gate = source.getInst() if source is not None and not isinstance(source, odb.dbBTerm) else None
        if gate is None or not gate.getMaster().getName().startswith("sg13g2_and2"):
            failures.append(f"scan: scan_out[{chain}] is not driven by an AND gate")
            lengths.append(0)
            continue
        inputs = [upstream(gate.findITerm(pin).getNet()) for pin in ("A", "B")]
        enables = [source for source in inputs if isinstance(source, odb.dbBTerm) and source.getName() == "scan_en"]
        data = [source for source in inputs if source is not None and not isinstance(source, odb.dbBTerm)]
        if len(enables) != 1 or len(data) != 1:
            failures.append(f"scan: the gate on scan_out[{chain}] is not scan_en AND the chain's last flop")
            lengths.append(0)
            continue

        expected = "ring_clk" if chain == PIXEL_CHAINS else "pix_clk"
        members = []
        source = data[0]
        while source is not None and not isinstance(source, odb.dbBTerm):
            inst = source.getInst()
            if not inst.getMaster().getName().startswith("sg13g2_sdf") or source.getMTerm().getName() not in ("Q", "Q_N"):
                failures.append(f"scan: chain {chain} passes through {inst.getName()}/{source.getMTerm().getName()}")
                break
            if inst.getName() in seen:
                failures.append(f"scan: {inst.getName()} is on chains {seen[inst.getName()]} and {chain}")
                break
            seen[inst.getName()] = chain
            members.append(inst)
            if clocks[inst.getName()] != expected:
                failures.append(f"scan: chain {chain} holds {inst.getName()} on {clocks[inst.getName()]}, "
                                f"expected {expected}")
            source = upstream(inst.findITerm("SCD").getNet())
        if source is None or not isinstance(source, odb.dbBTerm) or source.getName() != f"scan_in[{chain}]":
            failures.append(f"scan: chain {chain} does not start at scan_in[{chain}]")
        if members and first_stage(members[0], clocks):
            failures.append(f"scan: chain {chain} ends on the synchronizer stage {members[0].getName()}")
        lengths.append(len(members))

    pixel = lengths[:PIXEL_CHAINS]
    if min(pixel) == 0 or max(pixel) - min(pixel) > max(2, CHAIN_SPREAD * max(pixel)):
        failures.append(f"scan: pix_clk chains are {pixel} flops long, not about equal")
    unchained = [inst for inst in flops if inst.getName() not in seen
                 and inst.getMaster().getName().startswith("sg13g2_sdf")]
    spares = [inst.getName() for inst in unchained if tied_spare(inst)]
    missing = [inst.getName() for inst in unchained if not tied_spare(inst)]
    if missing:
        failures.append(f"scan: {len(missing)} scan flops are on no chain, such as {missing[0]}")
    return lengths, len(spares)


def downstream(net):
    """The instance pins that a net reaches, past buffers."""
    reached = []
    pending = [net]
    while pending:
        for iterm in pending.pop().getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("sg13g2_buf_"):
                pending.append(inst.findITerm("X").getNet())
            else:
                reached.append(iterm)
    return reached


def check_lanes(design, failures):
    macros = [inst for inst in design.block.getInsts() if inst.getMaster().isBlock()]
    serves = {}
    for macro in macros:
        for iterm in macro.getITerms():
            if iterm.getNet() is None or iterm.getSigType() != "SIGNAL" or iterm.getMTerm().getName().endswith("CLK"):
                continue
            if iterm.isOutputSignal():
                registers = [load.getInst() for load in downstream(iterm.getNet())
                             if load.getInst().getMaster().isSequential() and not load.getInst().getMaster().isBlock()]
            else:
                source = upstream(iterm.getNet())
                registers = [] if source is None or isinstance(source, odb.dbBTerm) else [source.getInst()]
                registers = [inst for inst in registers if inst.getMaster().isSequential()]
            for inst in registers:
                serves.setdefault(inst.getName(), (inst, set()))[1].add(macro.getName())
    outside = {}
    for inst, owners in serves.values():
        if len(owners) != 1:
            continue
        macro = design.block.findInst(next(iter(owners)))
        box = design.box(macro.getBBox())
        cell = design.box(inst.getBBox())
        if macro.getOrient() == "MX":
            inside = box[3] <= cell[1] and cell[3] <= box[3] + BANK_LANE
        else:
            inside = box[1] - BANK_LANE <= cell[1] and cell[3] <= box[1]
        inside = inside and box[0] - BANK_GAP / 2 <= cell[0] and cell[2] <= box[2] + BANK_GAP / 2
        if not inside:
            outside.setdefault(macro.getName(), []).append(inst)
    for name, registers in sorted(outside.items()):
        cell = design.box(registers[0].getBBox())
        failures.append(f"lanes: {len(registers)} interface registers of {name} lie outside its "
                        f"{BANK_LANE:.0f}-um pin-edge lane, such as {registers[0].getName()} at ({cell[0]:.2f}, {cell[1]:.2f})")
    return sum(1 for _, owners in serves.values() if len(owners) == 1)


def check(path):
    design = Design(path)
    failures = []
    layout = check_macros(design, failures)
    if layout is None:
        return failures, "macros could not be matched to the plan"
    utilization, placed = check_cells(design, layout, failures)
    check_pins(design, layout, failures)
    check_layers(design, failures)
    registers = check_lanes(design, failures)
    lengths, spares = check_chains(design, failures)
    x0, y0, x1, y1 = design.core
    summary = (f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, utilization {100 * utilization:.1f}%, "
               f"{placed} placed cells, {registers} lane registers, chains {lengths}\n"
               f"check_floorplan: {spares} spare flops skipped (prefix spare_, D, SCD and SCE tied)")
    return failures, summary


def check_eco(path, base_path):
    """A revision of the routed base: the base's macros in the base's places, the depth pins on the south edge
    and whole scan chains."""
    design = Design(path)
    base = Design(base_path)
    failures = []
    layout = check_macros(design, failures)
    if layout is None:
        return failures, "macros could not be matched to the plan"
    check_pins(design, layout, failures, revision=PIN_PLAN)
    check_layers(design, failures)
    base_macros = {inst.getName(): (inst.getLocation(), inst.getOrient())
                   for inst in base.block.getInsts() if inst.getMaster().isBlock()}
    macros = {inst.getName(): (inst.getLocation(), inst.getOrient())
              for inst in design.block.getInsts() if inst.getMaster().isBlock()}
    if sorted(macros) != sorted(base_macros):
        failures.append("macros: the revision's macros are not the base's")
    for name, place in sorted(macros.items()):
        if name in base_macros and place != base_macros[name]:
            failures.append(f"macros: {name} is at {place}, the base has it at {base_macros[name]}")
    depth = [bterm for bterm in design.block.getBTerms() if EAST.fullmatch(bterm.getName())]
    lengths, spares = check_chains(design, failures)
    return failures, (f"{len(macros)} macros in the base's places, {len(depth)} depth pins checked, "
                      f"chains {lengths}\n"
                      f"check_floorplan: {spares} spare flops skipped (prefix spare_, D, SCD and SCE tied)")


def mutate(path, change, judge=None):
    design = Design(path)
    change(design)
    scratch = os.path.join(os.environ.get("TMPDIR", "/tmp"), f"check_floorplan_{os.getpid()}.odb")
    odb.write_db(design.db, scratch)
    try:
        return (judge or check)(scratch)
    finally:
        os.remove(scratch)


def flip_bank(design):
    bank = max(design.macros(HISTORY), key=lambda inst: inst.getBBox().yMax())
    status = bank.getPlacementStatus()
    box = bank.getBBox()
    x, y = box.xMin(), box.yMin()
    bank.setPlacementStatus("PLACED")
    bank.setOrient("MX")
    bank.setLocation(x, y)
    bank.setPlacementStatus(status)


def move_pin(design):
    bterm = design.block.findBTerm("depth_data[0]")
    pin = bterm.getBPins()[0]
    shape = pin.getBoxes()[0]
    layer = shape.getTechLayer()
    width, height = shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()
    odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, 0, shape.yMin(), width, shape.yMin() + height)
    pin.setPlacementStatus("PLACED")


def crowd_macro(design):
    bank = design.macros(HISTORY)[0]
    cell = next(inst for inst in design.block.getInsts() if inst.getMaster().getName().startswith("sg13g2_nand2_"))
    box = bank.getBBox()
    cell.setLocation(box.xMax() + 1000, box.yMin() + 100000)


def stray_register(design):
    bank = design.macros(HISTORY)[0]
    sources = [upstream(iterm.getNet()) for iterm in bank.getITerms()
               if iterm.getNet() is not None and iterm.getMTerm().getName().startswith("A_ADDR")]
    register = next(source.getInst() for source in sources
                    if source is not None and not isinstance(source, odb.dbBTerm))
    x0, y0, x1, y1 = design.block.getCoreArea().xMin(), design.block.getCoreArea().yMin(), \
        design.block.getCoreArea().xMax(), design.block.getCoreArea().yMax()
    register.setLocation((x0 + x1) // 2, (y0 + y1) // 2)


def overlap_macro(design):
    upper, lower = design.macros(COLUMN)[-1], design.macros(COLUMN)[0]
    status = upper.getPlacementStatus()
    box = lower.getBBox()
    upper.setPlacementStatus("PLACED")
    upper.setLocation(box.xMin(), box.yMin() + 2000)
    upper.setPlacementStatus(status)


def float_supply(design):
    cell = next(inst for inst in design.block.getInsts() if inst.getMaster().getName().startswith("sg13g2_nand2_"))
    next(iterm for iterm in cell.getITerms() if iterm.getSigType() == "POWER").disconnect()


def break_chain(design):
    flop = next(inst for inst in design.block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf"))
    flop.findITerm("SCD").disconnect()


def bypass_flop(design):
    """Take a functional flop out of its chain by feeding its successor's SCD from the flop's own SCD net."""
    for flop in design.block.getInsts():
        if not flop.getMaster().getName().startswith("sg13g2_sdf") or flop.getName().startswith("spare_"):
            continue
        output = flop.findITerm("Q").getNet()
        successors = [iterm for iterm in (output.getITerms() if output else [])
                      if iterm.getMTerm().getName() == "SCD"
                      and iterm.getInst().getMaster().getName().startswith("sg13g2_sdf")]
        if successors:
            successors[0].disconnect()
            successors[0].connect(flop.findITerm("SCD").getNet())
            return


def add_spare(design, tie_data):
    """A spare flop beside a functional one, on its clock, with SCD, SCE and RESET_B tied low."""
    flop = next(inst for inst in design.block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")
                and not inst.getName().startswith("spare_"))
    tie = odb.dbInst.create(design.block, design.db.findMaster("sg13g2_tielo"), "spare_self_test_tie")
    spare = odb.dbInst.create(design.block, design.db.findMaster("sg13g2_sdfrbpq_1"), "spare_self_test_flop")
    low = odb.dbNet.create(design.block, "spare_self_test_low")
    tie.findITerm("L_LO").connect(low)
    for pin in ("SCD", "SCE", "RESET_B") + (("D",) if tie_data else ()):
        spare.findITerm(pin).connect(low)
    # clock nets are dont-touch after clock tree synthesis, so the mark is lifted for the connection only
    for pin in ("CLK",) + (() if tie_data else ("D",)):
        net = flop.findITerm(pin).getNet()
        kept = net.isDoNotTouch()
        net.setDoNotTouch(False)
        spare.findITerm(pin).connect(net)
        net.setDoNotTouch(kept)
    for inst in (tie, spare):
        for pin in ("VDD", "VSS"):
            inst.findITerm(pin).connect(flop.findITerm(pin).getNet())
        inst.setLocation(*flop.getLocation())
        inst.setPlacementStatus("PLACED")


def untied_spare(design):
    add_spare(design, tie_data=False)


def tied_spare_flop(design):
    add_spare(design, tie_data=True)


def shift_macro(design):
    bank = design.macros(HISTORY)[0]
    status = bank.getPlacementStatus()
    x, y = bank.getLocation()
    bank.setPlacementStatus("PLACED")
    bank.setLocation(x + 480, y)
    bank.setPlacementStatus(status)


def east_pin(design):
    bterm = design.block.findBTerm("depth_data[0]")
    pin = bterm.getBPins()[0]
    shape = pin.getBoxes()[0]
    layer = shape.getTechLayer()
    die = design.block.getDieArea()
    odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    middle = (die.yMin() + die.yMax()) // 2
    odb.dbBox.create(pin, layer, die.xMax() - 260, middle, die.xMax(), middle + 260)
    pin.setPlacementStatus("PLACED")


OFF_CHAIN = "scan: 1 scan flops are on no chain"


def skipped_spares(summary):
    found = re.search(r"(\d+) spare flops skipped", summary)
    return int(found.group(1)) if found else None


def judge_mutations(path, mutations, judge, summary):
    """Every bad copy must fail with its expected line, and a tied spare flop off every chain must pass."""
    bad = 0
    before = skipped_spares(summary)
    if before is None:
        print("FAIL check_floorplan: the unchanged layout reports no count of skipped spare flops")
        return 1
    for change, expected in mutations:
        caught = [failure for failure in mutate(path, change, judge)[0] if failure.startswith(expected)]
        if caught:
            print(f"check_floorplan: {change.__name__} caught: {caught[0]}")
        else:
            print(f"FAIL check_floorplan: {change.__name__} was not caught")
            bad += 1
    failures, summary = mutate(path, tied_spare_flop, judge)
    failures = [failure for failure in failures if failure.startswith("scan:")]
    if failures or skipped_spares(summary) != before + 1:
        print(f"FAIL check_floorplan: the tied spare flop was not skipped: {failures[:1] or summary}")
        bad += 1
    else:
        print("check_floorplan: tied_spare_flop skipped, no scan failure")
    print("check_floorplan: self-test " + ("passed" if not bad else "failed"))
    return 1 if bad else 0


def self_test_eco(path, base_path):
    failures, summary = check_eco(path, base_path)
    if failures:
        print("check_floorplan: the unchanged revision fails, so the self-test cannot judge the bad copies")
        for failure in failures:
            print("FAIL", failure)
        return 1
    pin_move = east_pin if PIN_PLAN == "eco" else move_pin
    mutations = ((shift_macro, "macros:"), (pin_move, "pins: depth_data[0]"), (bypass_flop, OFF_CHAIN),
                 (untied_spare, OFF_CHAIN))
    return judge_mutations(path, mutations, lambda copy: check_eco(copy, base_path), summary)


def self_test(path):
    failures, summary = check(path)
    if failures:
        print("check_floorplan: the unchanged layout fails, so the self-test cannot judge the bad copies")
        for failure in failures:
            print("FAIL", failure)
        return 1
    mutations = ((flip_bank, "macros:"), (move_pin, "pins: depth_data[0]"), (crowd_macro, "keep-outs:"),
                 (stray_register, "lanes:"), (overlap_macro, "macros:"), (float_supply, "supply:"),
                 (break_chain, "scan:"), (bypass_flop, OFF_CHAIN), (untied_spare, OFF_CHAIN))
    return judge_mutations(path, mutations, check, summary)


def main():
    global PIN_PLAN
    if "--base-pins" in sys.argv:
        PIN_PLAN = "base"
    arguments = [argument for argument in sys.argv[1:] if argument not in ("--self-test", "--base-pins")]
    base = None
    if arguments[:1] == ["--eco"] and len(arguments) == 3:
        base = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 1:
        sys.exit("usage: check_floorplan.py [--self-test] [--eco BASE_ODB [--base-pins]] ODB")
    for path in arguments + ([base] if base else []):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: {path} does not exist")
    if "--self-test" in sys.argv:
        sys.exit(self_test_eco(arguments[0], base) if base else self_test(arguments[0]))
    failures, summary = check_eco(arguments[0], base) if base else check(arguments[0])
    for failure in failures:
        print("FAIL", failure)
    print(f"check_floorplan: {summary}")
    print("check_floorplan: " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


main()
