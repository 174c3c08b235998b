#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

# a path is counted as wire-bound when its wires take this share of the data path or its hops
# add up to more than a lane's width, and as macro-bound when it starts or ends on an SRAM
WIRE_SHARE = 0.30
WIRE_LENGTH_UM = 1500.0
MACRO_PREFIX = "RM_IHPSG13_"

UNITS = [
    ("u_filter.u_front_end", "tap front end"),
    ("u_filter.u_frame_timing", "frame timing"),
    ("u_filter.u_row_buffer", "guided filter, raw rows"),
    ("u_filter.u_column_statistics", "guided filter, column statistics"),
    ("u_filter.u_window_sums", "guided filter, window sums"),
    ("u_filter.u_guided_filter.u_reciprocal", "guided filter, reciprocal"),
    ("u_filter.u_guided_filter.u_flying", "phase stage, flying-pixel test"),
    ("u_filter.u_guided_filter", "guided filter, means and gain"),
    ("u_filter.u_cordic", "phase stage, arctangent"),
    ("u_filter", "filter lane"),
    ("u_temporal", "temporal stage"),
    ("u_output", "output"),
    ("u_pixel_config", "registers, pixel side"),
    ("u_ring", "registers, ring"),
]


def unit_of(name):
    if "/" not in name:
        return "ports"
    path = re.sub(r"\\", "", name.rsplit("/", 1)[0])
    for prefix, unit in UNITS:
        if path.startswith(prefix + ".") or path.startswith(prefix + "/"):
            return unit
    return "top"


def cause_of(row):
    if row["start_master"].startswith(MACRO_PREFIX) or row["end_master"].startswith(MACRO_PREFIX):
        return "macro"
    path_ns = float(row["path_ns"])
    if path_ns > 0 and float(row["wire_ns"]) / path_ns > WIRE_SHARE:
        return "wire"
    if float(row["length_um"]) > WIRE_LENGTH_UM:
        return "wire"
    return "logic depth"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="table written by flow/timing_paths.tcl")
    arguments = parser.parse_args()

    with open(arguments.paths) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    expected = {"slack", "start", "end", "start_master", "end_master", "cells", "cell_ns", "wire_ns", "path_ns",
                "distance_um", "length_um"}
    if rows and set(rows[0]) != expected:
        sys.exit(f"timing_groups.py: unexpected columns {sorted(rows[0])}")

    groups = collections.defaultdict(list)
    for row in rows:
        groups[(unit_of(row["end"]), cause_of(row))].append(row)

    print(f"{len(rows)} failing endpoints")
    print(f"{'unit of the endpoint':36} {'cause':12} {'endpoints':>9} {'worst ns':>9} {'tns ns':>9} "
          f"{'cells':>6} {'wire ns':>8}  worst endpoint")
    ordered = sorted(groups.items(), key=lambda item: min(float(row["slack"]) for row in item[1]))
    for (unit, cause), members in ordered:
        worst = min(members, key=lambda row: float(row["slack"]))
        total = sum(float(row["slack"]) for row in members)
        print(f"{unit:36} {cause:12} {len(members):9d} {float(worst['slack']):9.3f} {total:9.2f} "
              f"{int(worst['cells']):6d} {float(worst['wire_ns']):8.3f}  {worst['end']}")


if __name__ == "__main__":
    main()
