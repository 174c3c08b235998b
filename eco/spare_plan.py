#!/usr/bin/env python3
"""Spare groups for the routed base: a staggered lattice over the standard-cell area, the cells of
each group around its point, a flop beside an early ungated pix_clk leaf, and the tie nets.

Reads the dump of eco/spare_dump.tcl and writes a Tcl plan for eco/spare_cells.tcl."""
import math
import sys

import numpy as np

REACH = 250.0
GROUP_SPREAD = 20.0
LANE_INSET = 30.0
LEAF_SEARCH = 250.0
FLOP_BRANCH = 50.0
EARLY = 0.1
FANOUT = 8
TIE = "sg13g2_tielo"

# the mix of a group, with the input pins that are tied
GROUP = [
    ("inv_1", "sg13g2_inv_1", ["A"]),
    ("inv_2", "sg13g2_inv_2", ["A"]),
    ("inv_4", "sg13g2_inv_4", ["A"]),
    ("buf_1", "sg13g2_buf_1", ["A"]),
    ("buf_2", "sg13g2_buf_2", ["A"]),
    ("buf_4", "sg13g2_buf_4", ["A"]),
    ("nand2_0", "sg13g2_nand2_1", ["A", "B"]),
    ("nand2_1", "sg13g2_nand2_1", ["A", "B"]),
    ("nor2_0", "sg13g2_nor2_1", ["A", "B"]),
    ("nor2_1", "sg13g2_nor2_1", ["A", "B"]),
    ("mux2_0", "sg13g2_mux2_1", ["A0", "A1", "S"]),
    ("mux2_1", "sg13g2_mux2_1", ["A0", "A1", "S"]),
    ("a21oi", "sg13g2_a21oi_1", ["A1", "A2", "B1"]),
    ("xor2", "sg13g2_xor2_1", ["A", "B"]),
    ("diode_0", "sg13g2_antennanp", ["A"]),
    ("diode_1", "sg13g2_antennanp", ["A"]),
]
FLOP = ("flop", "sg13g2_sdfrbpq_1", ["D", "SCD", "SCE", "RESET_B"])
CORRIDOR_TIES = 36


def read_dump(path):
    dump = {"cell": [], "macro": [], "blockage": [], "leaf": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            kind = fields[0]
            if kind == "units":
                dump["units"] = int(fields[1])
            elif kind == "core":
                dump["core"] = [int(value) for value in fields[1:5]]
            elif kind == "row_height":
                dump["row_height"] = int(fields[1])
                dump["site_width"] = int(fields[3])
            elif kind == "latest":
                dump["latest"] = float(fields[1])
            elif kind == "cell":
                if fields[2] != "sg13g2_antennanp":
                    dump["cell"].append((int(fields[3]), int(fields[4])))
            elif kind == "macro":
                dump["macro"].append([int(value) for value in fields[2:6]])
            elif kind == "blockage":
                dump["blockage"].append([int(value) for value in fields[1:5]])
            elif kind == "leaf":
                pins = np.array([int(value) for value in fields[4:]]).reshape(-1, 2)
                dump["leaf"].append((fields[1], int(fields[2]), float(fields[3]), pins))
            elif kind != "fill":
                raise SystemExit(f"spare_plan: unknown line {line.strip()!r}")
    for key in ("units", "core", "row_height", "latest"):
        if key not in dump:
            raise SystemExit(f"spare_plan: the dump has no {key}")
    return dump


def wire(points, others):
    return np.abs(points[:, None, 0] - others[None, :, 0]) + np.abs(points[:, None, 1] - others[None, :, 1])


def inside(point, boxes):
    return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes)


def lattice(cells, macros, blockages, core):
    # rows run from the south lane to the north lane, at most REACH apart, and alternate rows are
    # offset by one pitch, so that the diamonds of reach tile the channel
    south = max(box[3] for box in macros if box[1] == core[1])
    north = min(box[1] for box in macros if box[3] >= core[3] - 1.0)
    low, high = south + LANE_INSET, north - LANE_INSET
    rows = max(2, math.ceil((high - low) / (REACH - GROUP_SPREAD)) + 1)
    pitch = (high - low) / (rows - 1)
    west, east = cells[:, 0].min(), cells[:, 0].max()
    points = set()
    for row in range(rows):
        y = low + row * pitch
        x = west + (pitch if row % 2 else 0.0) - 2 * pitch
        while x <= east + pitch:
            points.add((round(min(max(x, west), east), 3), round(y, 3)))
            x += 2 * pitch

    # the gap between north banks that is left open for the ring pins holds cells too
    gaps = [box for box in blockages if box[3] >= core[3] - 1.0]
    edges = sorted(box[0] for box in macros if box[3] >= core[3] - 1.0)
    rights = sorted(box[2] for box in macros if box[3] >= core[3] - 1.0)
    for right in rights:
        following = [edge for edge in edges if edge >= right]
        if not following:
            continue
        middle = (right + min(following)) / 2
        if inside((middle, north + 1.0), gaps):
            continue
        y = north + pitch / 2
        while y < core[3]:
            points.add((round(middle, 3), round(y, 3)))
            y += pitch
    return np.array(sorted(points)), pitch


def complete(points, cells, target):
    # where a cell is still farther than the target, a point goes onto that cell
    points = list(points)
    while True:
        nearest = wire(cells, np.array(points)).min(1)
        if nearest.max() <= target:
            return np.array(points)
        points.append(cells[nearest.argmax()])


def prune(points, cells, target):
    # points that no cell needs go first, those serving the fewest cells before the others, so
    # the groups that stay lie where the logic is dense
    distance = wire(cells, points)
    keep = list(range(len(points)))
    while True:
        part = distance[:, keep]
        order = np.argsort(part, axis=1)
        best = part[np.arange(len(cells)), order[:, 0]]
        second = part[np.arange(len(cells)), order[:, 1]]
        served = np.bincount(order[:, 0], minlength=len(keep))
        removed = False
        for index in np.argsort(served, kind="stable"):
            owned = order[:, 0] == index
            if not owned.any() or second[owned].max() <= target:
                del keep[index]
                removed = True
                break
        if not removed:
            return points[keep]


def unblock(points, blocked):
    # a point over a macro or a blocked gap gives way to one point on each of the box's two long
    # sides, just outside it, and the pruning that follows keeps those that are needed
    free = []
    for point in points:
        boxes = [box for box in blocked if inside(point, [box])]
        if not boxes:
            free.append(point)
            continue
        box = boxes[0]
        if box[2] - box[0] >= box[3] - box[1]:
            sides = [(point[0], box[1] - 5.0), (point[0], box[3] + 5.0)]
        else:
            sides = [(box[0] - 5.0, point[1]), (box[2] + 5.0, point[1])]
        free += [side for side in sides if not inside(side, blocked)]
    return np.array(free)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: spare_plan.py DUMP PLAN_TCL")
    dump = read_dump(sys.argv[1])
    units = dump["units"]
    scale = 1.0 / units
    cells = np.array(dump["cell"], dtype=float) * scale
    macros = [[value * scale for value in box] for box in dump["macro"]]
    blockages = [[value * scale for value in box] for box in dump["blockage"]]
    core = [value * scale for value in dump["core"]]
    if not len(cells) or not macros:
        raise SystemExit("spare_plan: the dump holds no cells or no macros")

    points, pitch = lattice(cells, macros, blockages, core)
    lattice_points = len(points)
    target = REACH - GROUP_SPREAD
    points = prune(complete(unblock(points, macros + blockages), cells, target), cells, target)
    reach = wire(cells, points).min(1).max()
    points = points[np.lexsort((points[:, 0], points[:, 1]))]
    print(f"spare_plan: lattice pitch {pitch:.1f} um, {lattice_points} points, {len(points)} kept, "
          f"reach {reach:.1f} um at the points")

    # early ungated leaves with a free slot
    leaves = [leaf for leaf in dump["leaf"] if leaf[1] < FANOUT and leaf[2] <= dump["latest"] - EARLY]
    used = set()
    lines = []
    flops = 0
    row_height = dump["row_height"] * scale
    for index, point in enumerate(points):
        group = f"spare_g{index:02d}"
        members = list(GROUP)
        flop_leaf = None
        best = None
        for name, fanout, late, pins in leaves:
            if name in used:
                continue
            sinks = pins[1:] * scale
            distance = np.abs(sinks - point).sum(1).min()
            if distance <= LEAF_SEARCH and (best is None or distance < best[0]):
                best = (distance, name, sinks[np.abs(sinks - point).sum(1).argmin()])
        if best is not None:
            used.add(best[1])
            flop_leaf = best
            members.append(FLOP)
            flops += 1

        # cells on three rows around the point, the flop beside the leaf's nearest sink
        lines.append(f"# {group} at {point[0]:.2f} {point[1]:.2f}")
        offset = 0.0
        for position, (suffix, master, pins) in enumerate(members):
            if suffix == "flop":
                x, y = flop_leaf[2]
            else:
                row = position % 3 - 1
                x = point[0] + offset - 12.0
                y = point[1] + row * row_height
                if row == 1:
                    offset += 5.0
            lines.append(f"spare_cell {group}_{suffix} {master} {x:.3f} {y:.3f}")
        inputs = [(f"{group}_{suffix}", pin) for suffix, master, pins in members for pin in pins]
        ties = math.ceil(len(inputs) / FANOUT)
        for tie in range(ties):
            lines.append(f"spare_cell {group}_tie{tie} {TIE} {point[0] + 14.0:.3f} "
                         f"{point[1] + (tie % 3 - 1) * row_height:.3f}")
            share = inputs[tie::ties]
            pins = " ".join(f"{{{name} {pin}}}" for name, pin in share)
            lines.append(f"spare_tie {group}_tie{tie} {{{pins}}}")
        if flop_leaf is not None:
            lines.append(f"spare_clock {group}_flop {flop_leaf[1]}")

    count = sum(1 for line in lines if line.startswith("spare_cell "))
    print(f"spare_plan: {len(points)} groups, {flops} with a flop, {count} cells with their ties")
    with open(sys.argv[2], "w") as handle:
        handle.write(f"# generated by eco/spare_plan.py from {sys.argv[1]}\n")
        handle.write("\n".join(lines) + "\n")


main()
