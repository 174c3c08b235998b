#!/usr/bin/env python3
"""Spare groups, planned from the dump that flow/spare_cells.tcl writes of the
placed database before the clock tree, as a Tcl plan that the same script sources."""
import math
import sys

import numpy as np

REACH = 250.0
GROUP_SPREAD = 20.0
LANE_INSET = 30.0
FANOUT = 8
TIE = "sg13g2_tielo"

# group members and the input pins that are tied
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
FLOP_WIDTH = 16.8


def read_dump(path):
    dump = {"cell": [], "macro": [], "blockage": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "units":
                dump["units"] = int(fields[1])
            elif kind == "core":
                dump["core"] = [int(value) for value in fields[1:5]]
            elif kind == "row_height":
                dump["row_height"] = int(fields[1])
                dump["site_width"] = int(fields[3])
            elif kind == "clock":
                dump["clock"] = fields[1]
            elif kind == "cell":
                if fields[2] != "sg13g2_antennanp":
                    dump["cell"].append((int(fields[3]), int(fields[4])))
            elif kind == "macro":
                dump["macro"].append([int(value) for value in fields[2:6]])
            elif kind == "blockage":
                dump["blockage"].append([int(value) for value in fields[1:5]])
            else:
                raise SystemExit(f"spare_plan: unknown line {line.strip()!r}")
    for key in ("units", "core", "row_height", "clock"):
        if key not in dump:
            raise SystemExit(f"spare_plan: the dump has no {key}")
    return dump


def wire(points, others):
    return np.abs(points[:, None, 0] - others[None, :, 0]) + np.abs(points[:, None, 1] - others[None, :, 1])


def inside(point, boxes):
    return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes)


def lattice(cells, macros, blockages, core):
    # rows from the south lane to the north lane, at most the reach less the group's spread apart,
    # each row offset by one pitch from the last, so that the diamonds of reach tile the channel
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

    # the open gaps between north banks hold logic too; the one kept free for the ring pins is blocked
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


def unblock(points, blocked):
    # a point on a macro or a blocked gap gives way to one point just outside each of the box's
    # long sides, so that lanes between macros are served from both sides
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


def complete(points, cells, target):
    points = list(points)
    while True:
        nearest = wire(cells, np.array(points)).min(1)
        if nearest.max() <= target:
            return np.array(points)
        points.append(cells[nearest.argmax()])


def prune(points, cells, target):
    # points that no cell needs are dropped, those serving the fewest cells first, so that the
    # groups that stay lie where the logic is dense
    distance = wire(cells, points)
    keep = list(range(len(points)))
    while True:
        part = distance[:, keep]
        order = np.argsort(part, axis=1)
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


def group_lines(group, point, row_height, clock):
    lines = [f"# {group} at {point[0]:.2f} {point[1]:.2f}"]

    # logic on three rows around the point, the flop on the row above them
    offset = 0.0
    for position, (suffix, master, pins) in enumerate(GROUP):
        row = position % 3 - 1
        x = point[0] + offset - 12.0
        y = point[1] + row * row_height
        if row == 1:
            offset += 5.0
        lines.append(f"spare_cell {group}_{suffix} {master} {x:.3f} {y:.3f}")
    suffix, master, pins = FLOP
    lines.append(f"spare_cell {group}_{suffix} {master} {point[0] - FLOP_WIDTH / 2:.3f} "
                 f"{point[1] + 2 * row_height:.3f}")

    # ties share the inputs in turn, at most FANOUT each
    inputs = [(f"{group}_{suffix}", pin) for suffix, master, pins in GROUP + [FLOP] for pin in pins]
    ties = math.ceil(len(inputs) / FANOUT)
    for tie in range(ties):
        x = point[0] + 14.0 + 2.5 * (tie // 3)
        y = point[1] + (tie % 3 - 1) * row_height
        lines.append(f"spare_cell {group}_tie{tie} {TIE} {x:.3f} {y:.3f}")
        pins = " ".join(f"{{{name} {pin}}}" for name, pin in inputs[tie::ties])
        lines.append(f"spare_tie {group}_tie{tie} {{{pins}}}")
    lines.append(f"spare_clock {group}_{FLOP[0]} {clock}")
    return lines, 1 + len(GROUP) + ties


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: spare_plan.py DUMP PLAN_TCL")
    dump = read_dump(sys.argv[1])
    scale = 1.0 / dump["units"]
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

    lines = []
    count = 0
    row_height = dump["row_height"] * scale
    for index, point in enumerate(points):
        group, cells_in_group = group_lines(f"spare_g{index:02d}", point, row_height, dump["clock"])
        lines += group
        count += cells_in_group
    print(f"spare_plan: {len(points)} groups, each with a flop on {dump['clock']}, "
          f"{count} cells with their ties")
    with open(sys.argv[2], "w") as handle:
        handle.write(f"# generated by flow/spare_plan.py from {sys.argv[1]}\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
