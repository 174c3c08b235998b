#!/usr/bin/env -S openroad -python -exit -no_splash
import argparse
import re
import sys

import numpy
import odb

# limits
SHARE = (0.01, 0.03)
DISTANCE = 250.0
CORRIDOR_BUFFERS = 36
CORRIDOR_MASTER = "sg13g2_buf_8"
REQUIRED = {
    "inverter": r"sg13g2_inv_[124]$",
    "buffer": r"sg13g2_buf_[124]$",
    "nand2": r"sg13g2_nand2_\d+$",
    "nor2": r"sg13g2_nor2_\d+$",
    "mux2": r"sg13g2_mux2_\d+$",
    "a21oi": r"sg13g2_a21oi_\d+$",
    "xor2": r"sg13g2_xor2_\d+$",
    "antenna diode": r"sg13g2_antennanp$",
    "flop": r"sg13g2_sdfrbpq_\d+$",
}

TIES = ("sg13g2_tielo", "sg13g2_tiehi")
FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
TAP = re.compile(r"sg13g2_\w*tap\w*$", re.IGNORECASE)
GROUP = re.compile(r"spare_(g\d+)_")
CORRIDOR = "spare_depth_"
ODB_MAGIC = b"EHTABDAN"


def load(path):
    try:
        with open(path, "rb") as handle:
            magic = handle.read(len(ODB_MAGIC))
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    # odb aborts the process on a file that is not a database, so the header is checked first
    if magic != ODB_MAGIC:
        return None, f"{path} is not an OpenDB database"
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        return None, f"{path} holds no block"
    return db, None


def is_fill(master):
    return master.isFiller() or FILL.match(master.getName()) is not None


def centre(inst, units):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def spare_tie(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            return inst.getName().startswith("spare_") and inst.getMaster().getName() in TIES
    return False


class Spare:
    def __init__(self, inst, units):
        self.name = inst.getName()
        self.master = inst.getMaster().getName()
        self.placed = inst.isPlaced()
        self.centre = centre(inst, units)
        group = GROUP.match(self.name)
        if self.master in TIES:
            self.place = "ties"
        elif group:
            self.place = "groups"
        elif self.name.startswith(CORRIDOR):
            self.place = "corridor"
        else:
            self.place = "other"
        self.group = group.group(1) if group else None

        # a clock pin is on a clock net from the start, so it does not count as a use
        self.uses = []
        self.open = []
        if self.place == "ties":
            return
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if iterm.isOutputSignal():
                if net is not None:
                    self.uses.append(f"{pin} drives {net.getName()}")
            elif iterm.isInputSignal() and iterm.getMTerm().getSigType() != "CLOCK":
                if net is None:
                    self.open.append(pin)
                    continue
                if not spare_tie(net):
                    self.uses.append(f"{pin} on {net.getName()}")

    @property
    def used(self):
        return bool(self.uses)


class Design:
    def __init__(self, block):
        units = block.getDbUnitsPerMicron()
        self.spares = []
        names = []
        centres = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if inst.getName().startswith("spare_"):
                self.spares.append(Spare(inst, units))
                continue
            if master.isBlock() or is_fill(master) or TAP.match(master.getName()) or \
                    master.getType().startswith("ENDCAP") or master.getName() == "sg13g2_antennanp" or \
                    not inst.isPlaced():
                continue
            names.append(inst.getName())
            centres.append(centre(inst, units))
        self.cell_names = names
        self.cells = numpy.array(centres, dtype=float).reshape(-1, 2)


def farthest(cells, spares, chunk=4096):
    """Largest distance from a cell to its nearest spare, and the index of that cell."""
    if len(spares) == 0 or len(cells) == 0:
        return float("inf"), None
    nearest = numpy.empty(len(cells))
    for start in range(0, len(cells), chunk):
        part = cells[start:start + chunk]
        distance = numpy.abs(part[:, None, 0] - spares[None, :, 0]) + numpy.abs(part[:, None, 1] - spares[None, :, 1])
        nearest[start:start + chunk] = distance.min(axis=1)
    index = int(nearest.argmax())
    return float(nearest[index]), index


def base_cells(block):
    cells = {}
    fill = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getName().startswith("spare_"):
            continue
        record = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
        if is_fill(master):
            fill.add((inst.getName(),) + record)
        else:
            cells[inst.getName()] = record
    return cells, fill


def compare(block, base, failures, lines):
    cells, fill = base
    changed = []
    fill_now = set()
    new = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if name.startswith("spare_"):
            continue
        record = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
        if is_fill(master):
            fill_now.add((name,) + record)
        elif name not in cells:
            new.append(name)
        elif cells[name] != record:
            changed.append(f"{name} is {record[0]} at {record[1]} {record[2]}, "
                           f"the base has {cells[name][0]} at {cells[name][1]} {cells[name][2]}")
    present = {inst.getName() for inst in block.getInsts()}
    missing = [name for name in cells if name not in present]
    lines.append(f"base: {len(cells)} cells compared, {len(fill - fill_now)} fill cells removed, "
                 f"{len(fill_now - fill)} added")
    if changed:
        failures.append(f"base: {len(changed)} base cells changed, such as {changed[0]}")
    if missing:
        failures.append(f"base: {len(missing)} base cells are missing, such as {missing[0]}")
    if new:
        failures.append(f"base: {len(new)} cells are neither in the base nor spares, such as {new[0]}")


def evaluate(block, base=None, corridor=True, limits=True):
    design = Design(block)
    spares = design.spares
    failures = []
    lines = []

    # counts and distances by kind
    kinds = sorted({(spare.place, spare.master) for spare in spares},
                   key=lambda kind: (("groups", "corridor", "other", "ties").index(kind[0]), kind[1]))
    lines.append(f"{'kind':<20} {'where':<9} {'count':>6} {'free':>6} {'used':>6} {'largest distance':>17}  seen by")
    for place, master in kinds:
        members = [spare for spare in spares if spare.place == place and spare.master == master]
        free = [spare for spare in members if not spare.used and spare.placed]
        used = sum(1 for spare in members if spare.used)
        if place == "ties":
            lines.append(f"{master:<20} {place:<9} {len(members):>6}")
            continue
        largest, index = farthest(design.cells, numpy.array([spare.centre for spare in free]).reshape(-1, 2))
        if index is None:
            seen = "no free spare"
        else:
            x, y = design.cells[index]
            seen = f"{design.cell_names[index]} at ({x:.1f}, {y:.1f})"
        lines.append(f"{master:<20} {place:<9} {len(members):>6} {len(free):>6} {used:>6} {largest:>14.1f} um  {seen}")
        if limits and place == "groups" and largest > DISTANCE:
            failures.append(f"distance: {master} is {largest:.1f} um from {seen}, the limit is {DISTANCE:.0f} um")

    # kinds every lattice must hold
    group_masters = {spare.master for spare in spares if spare.place == "groups"}
    for kind, pattern in REQUIRED.items():
        if not any(re.match(pattern, master) for master in group_masters):
            failures.append(f"kind {kind}: no spare cell in the groups")

    if corridor:
        buffers = [spare for spare in spares if spare.place == "corridor" and spare.master == CORRIDOR_MASTER]
        others = [spare for spare in spares if spare.place == "corridor" and spare.master != CORRIDOR_MASTER]
        if len(buffers) != CORRIDOR_BUFFERS or others:
            failures.append(f"corridor: {len(buffers)} {CORRIDOR_MASTER} and {len(others)} other cells named "
                            f"{CORRIDOR}*, expected {CORRIDOR_BUFFERS} {CORRIDOR_MASTER}")

    # share of the base's standard cells
    groups = {spare.group for spare in spares if spare.group}
    ties = [spare for spare in spares if spare.place == "ties"]
    share = len(spares) / len(design.cell_names) if len(design.cell_names) else 0.0
    lines.append(f"groups: {len(groups)}")
    lines.append(f"spare cells: {len(spares)} with {len(ties)} ties, {100 * share:.2f}% of "
                 f"{len(design.cell_names)} standard cells (not counting fill, macros, base antenna diodes and spares)")
    if limits and not SHARE[0] <= share <= SHARE[1]:
        failures.append(f"share: {100 * share:.2f}% of the standard cells, expected {100 * SHARE[0]:.0f}% "
                        f"to {100 * SHARE[1]:.0f}%")

    # placement and connections
    unplaced = [spare.name for spare in spares if not spare.placed]
    if unplaced:
        failures.append(f"placement: {len(unplaced)} spare cells are not placed, such as {unplaced[0]}")
    floating = [f"{spare.name}/{spare.open[0]}" for spare in spares if spare.open]
    if floating:
        failures.append(f"inputs: {len(floating)} spare cells have an open input, such as {floating[0]}")
    used = [spare for spare in spares if spare.used]
    lines.append(f"used spare cells: {len(used)}")
    for spare in used:
        lines.append(f"  {spare.name} ({spare.master}): {', '.join(spare.uses)}")

    if base is not None:
        compare(block, base, failures, lines)
    return failures, lines


# bad copies for the self-test
def destroy(inst):
    # clock nets are dont-touch after clock tree synthesis, so the mark is lifted for the removal only
    kept = [net for net in (iterm.getNet() for iterm in inst.getITerms()) if net is not None and net.isDoNotTouch()]
    for net in kept:
        net.setDoNotTouch(False)
    odb.dbInst.destroy(inst)
    for net in kept:
        net.setDoNotTouch(True)


def remove_kind(block):
    for inst in list(block.getInsts()):
        if GROUP.match(inst.getName()) and inst.getMaster().getName() == "sg13g2_xor2_1":
            destroy(inst)


def thin_lattice(block):
    for inst in list(block.getInsts()):
        group = GROUP.match(inst.getName())
        if group and int(group.group(1)[1:]) % 8:
            destroy(inst)


def clear_east(block):
    core = block.getCoreArea()
    middle = (core.xMin() + core.xMax()) // 2
    for inst in list(block.getInsts()):
        if GROUP.match(inst.getName()) and inst.getMaster().getName() == "sg13g2_a21oi_1" \
                and inst.getLocation()[0] > middle:
            destroy(inst)


def drop_corridor_buffer(block):
    destroy(next(inst for inst in block.getInsts() if inst.getName().startswith(CORRIDOR)
                 and inst.getMaster().getName() == CORRIDOR_MASTER))


def move_base_cell(block):
    inst = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_nand2_")
                and not inst.getName().startswith("spare_"))
    x, y = inst.getLocation()
    inst.setLocation(x + 4800, y)


def self_test(path, base, corridor):
    db, error = load(path)
    if error:
        print(f"SPARE FAIL: {error}")
        return 1
    known, lines = evaluate(db.getChip().getBlock(), base, corridor)
    odb.dbDatabase.destroy(db)
    # a failure of the unchanged database stays out of the judgement, and each bad copy must add one
    for failure in known:
        print(f"spare_report: the unchanged database already fails: {failure}")

    mutations = [(remove_kind, "kind xor2"), (thin_lattice, "share"), (clear_east, "distance: sg13g2_a21oi_1")]
    if corridor:
        mutations.append((drop_corridor_buffer, "corridor"))
    if base is not None:
        mutations.append((move_base_cell, "base: 1 base cells changed"))
    bad = 0
    for change, expected in mutations:
        db, error = load(path)
        change(db.getChip().getBlock())
        failures, lines = evaluate(db.getChip().getBlock(), base, corridor)
        odb.dbDatabase.destroy(db)
        caught = [failure for failure in failures if failure.startswith(expected) and failure not in known]
        if caught:
            print(f"spare_report: {change.__name__} caught: {caught[0]}")
        else:
            print(f"SPARE FAIL: {change.__name__} was not caught, expected '{expected}'")
            bad += 1
    if bad:
        print(f"SPARE FAIL: self-test, {bad} of {len(mutations)} bad copies passed")
        return 1
    print(f"SPARE PASS: self-test, all {len(mutations)} bad copies rejected")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="spare_report.py")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--base", metavar="BASE_ODB")
    parser.add_argument("--corridor", action=argparse.BooleanOptionalAction, default=True)
    # after a metal-only change: the pool that is left, with the share and distances shown but not
    # judged, since the limits bind the spared base
    parser.add_argument("--pool", action="store_true")
    parser.add_argument("odb")
    arguments = parser.parse_args()

    base = None
    if arguments.base:
        db, error = load(arguments.base)
        if error:
            print(f"SPARE FAIL: {error}")
            return 1
        base = base_cells(db.getChip().getBlock())
        odb.dbDatabase.destroy(db)
    if arguments.self_test:
        return self_test(arguments.odb, base, arguments.corridor)

    db, error = load(arguments.odb)
    if error:
        print(f"SPARE FAIL: {error}")
        return 1
    failures, lines = evaluate(db.getChip().getBlock(), base, arguments.corridor, not arguments.pool)
    print(f"spare_report: {arguments.odb}")
    for line in lines:
        print(line)
    for failure in failures:
        print(f"SPARE FAIL: {failure}")
    if failures:
        return 1
    print("SPARE PASS")
    return 0


sys.exit(main())
