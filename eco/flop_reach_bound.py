#!/usr/bin/env python3
"""Reach that a spare flop could have under three attachment rules, from eco/clock_sites.tcl's dump.

A spare flop hangs on a clock net by a branch of at most about 50 um (doc/floorplan.rst, spare
cells). For each rule the report gives the largest distance from a standard cell to the nearest
pin of an allowed clock net, and a lower bound for any flop on such a net: the distance to the
net's bounding box (which holds its wires) less the 50-um branch.

  plan      ungated pix_clk leaves of scan flops with a free slot, 0.1 ns before the latest sink
            (the rule of eco/spare_plan.py)
  ungated   every buffered clock net that comes from pix_clk through buffers only, at any level,
            of any fanout and arrival
  any       every buffered clock net of the database, behind a clock gate or not, of either clock

Usage: flop_reach_bound.py SITES [--limit 250]
"""
import sys
from collections import Counter

import numpy

FANOUT = 8
EARLY = 0.1
BRANCH = 50.0


def tcl_split(text):
    """Split one Tcl list (braced words and bare words)."""
    words, i, n = [], 0, len(text)
    while i < n:
        if text[i].isspace():
            i += 1
        elif text[i] == "{":
            depth, j = 1, i + 1
            while depth:
                if j >= n:
                    raise ValueError("unbalanced braces")
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            words.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            while j < n and not text[j].isspace():
                j += 1
            words.append(text[i:j])
            i = j
    return words


def load(path):
    units, latest, cells, nets = None, None, [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = tcl_split(line)
            if not words:
                continue
            kind = words[0]
            if kind == "units":
                units = float(words[1])
            elif kind == "latest":
                latest = float(words[1])
            elif kind == "cell":
                cells.append((words[1], words[2], float(words[3]) / units, float(words[4]) / units))
            elif kind == "net":
                driver = [float(v) / units for v in words[6].split()]
                sinks = []
                for item in words[7:]:
                    master, x, y = item.split()
                    sinks.append((master, float(x) / units, float(y) / units))
                nets.append({"name": words[1], "root": words[2], "fanout": int(words[3]), "ndr": words[4],
                             "late": float(words[5]), "driver": driver, "sinks": sinks})
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if units is None or latest is None or not cells or not nets:
        raise ValueError(f"{path}: units, latest, cells or nets missing")
    return latest, cells, nets


def rules(latest, nets):
    plan = [n for n in nets if n["root"] == "pix_clk" and n["ndr"] == "NULL" and n["fanout"] < FANOUT
            and n["late"] <= latest - EARLY and any(s[0].startswith("sg13g2_sdf") for s in n["sinks"])]
    ungated = [n for n in nets if n["root"] == "pix_clk"]
    return [("plan", plan), ("ungated", ungated), ("any", nets)]


def distances(points, nets):
    pins, boxes = [], []
    for net in nets:
        xy = [net["driver"]] + [(s[1], s[2]) for s in net["sinks"]]
        pins.extend(xy)
        xs, ys = [p[0] for p in xy], [p[1] for p in xy]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    pins, boxes = numpy.array(pins), numpy.array(boxes)
    to_pin = numpy.empty(len(points))
    to_box = numpy.empty(len(points))
    for start in range(0, len(points), 2048):
        part = points[start:start + 2048]
        d = numpy.abs(part[:, None, 0] - pins[None, :, 0]) + numpy.abs(part[:, None, 1] - pins[None, :, 1])
        to_pin[start:start + 2048] = d.min(axis=1)
        dx = numpy.maximum(numpy.maximum(boxes[None, :, 0] - part[:, None, 0], part[:, None, 0] - boxes[None, :, 2]), 0)
        dy = numpy.maximum(numpy.maximum(boxes[None, :, 1] - part[:, None, 1], part[:, None, 1] - boxes[None, :, 3]), 0)
        to_box[start:start + 2048] = (dx + dy).min(axis=1)
    return to_pin, to_box


def main():
    args = sys.argv[1:]
    limit = 250.0
    if "--limit" in args:
        index = args.index("--limit")
        limit = float(args[index + 1])
        del args[index:index + 2]
    if len(args) != 1:
        sys.exit(__doc__)
    latest, cells, nets = load(args[0])
    points = numpy.array([(c[2], c[3]) for c in cells])
    print(f"flop_reach_bound: {len(cells)} standard cells, {len(nets)} buffered clock nets, "
          f"latest sink {latest:.3f} ns; roots {dict(Counter(n['root'] for n in nets))}")
    print(f"{'rule':<9} {'nets':>5} {'largest to a pin':>17} {'bound with branch':>18} {'cells beyond':>13}  farthest cell")
    for name, chosen in rules(latest, nets):
        if not chosen:
            print(f"{name:<9} {0:>5} {'no net':>17}")
            continue
        to_pin, to_box = distances(points, chosen)
        worst = int(to_pin.argmax())
        bound = max(to_box.max() - BRANCH, 0.0)
        beyond = int((to_pin > limit).sum())
        cell = cells[worst]
        print(f"{name:<9} {len(chosen):>5} {to_pin[worst]:>14.1f} um {bound:>15.1f} um {beyond:>13}  "
              f"{cell[0]} ({cell[1]}) at ({cell[2]:.1f}, {cell[3]:.1f})")
        if name == "any":
            far = numpy.where(to_pin > limit)[0]
            kinds = Counter(cells[i][1] for i in far)
            print(f"cells farther than {limit:.0f} um from every clock net, by kind: "
                  + ", ".join(f"{k} {v}" for k, v in kinds.most_common()))


if __name__ == "__main__":
    main()
