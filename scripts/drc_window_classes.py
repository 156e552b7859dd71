#!/usr/bin/env python3
"""Sorts the die's DRC windows by what they hold, and counts how many of each kind the sign-off DRC
draws judged: wholly over an SRAM, partly over one, without one, and wholly inside the north-east
keep-out. Reads the judged windows that 'scripts/drc_windows.py --list' writes, the DEF for the die
and the SRAM places, and the SRAMs' LEFs for their sizes."""

import argparse
import glob
import math
import os
import re
import sys

WINDOW = 10.0
KEEPOUT = 36.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--list", required=True, help="judged windows, a 'column row' line each")
    parser.add_argument("--lef-dir", required=True, help="folder searched for the SRAMs' LEFs")
    args = parser.parse_args()

    die = None
    places = []
    with open(args.def_path) as def_file:
        for line in def_file:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            match = re.match(r"\s*- \S+ (fakeram\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                places.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    if die is None or not places:
        sys.exit(f"drc_window_classes: no die area or no SRAM in {args.def_path}")
    units = 1000.0
    sizes = {}
    for master in {place[0] for place in places}:
        lefs = glob.glob(os.path.join(args.lef_dir, "**", master + ".lef"), recursive=True)
        if not lefs:
            sys.exit(f"drc_window_classes: no LEF for {master}")
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lefs[0]).read())
        if not match:
            sys.exit(f"drc_window_classes: no SIZE in {lefs[0]}")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    boxes = []
    for master, x, y, orient in places:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x / units, y / units, x / units + width, y / units + height))

    left, bottom, right, top = (value / units for value in die)
    columns = math.ceil((right - left) / WINDOW - 1e-9)
    rows = math.ceil((top - bottom) / WINDOW - 1e-9)
    step_x = (right - left) / columns
    step_y = (top - bottom) / rows

    judged = set()
    with open(args.list) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 2 or not all(field.isdigit() for field in fields):
                sys.exit(f"drc_window_classes: {args.list}:{number}: not a 'column row' line")
            judged.add((int(fields[0]), int(fields[1])))
    outside = [window for window in judged if window[0] >= columns or window[1] >= rows]
    if outside:
        sys.exit(f"drc_window_classes: windows outside the die's {columns} x {rows}: {outside[:5]}")

    kinds = ["wholly over an SRAM", "partly over an SRAM", "without an SRAM", "wholly inside the keep-out"]
    counts = {kind: [0, 0] for kind in kinds}
    for column in range(columns):
        for row in range(rows):
            x0, y0 = left + column * step_x, bottom + row * step_y
            x1, y1 = x0 + step_x, y0 + step_y
            if x0 >= right - KEEPOUT - 1e-6 and y0 >= top - KEEPOUT - 1e-6:
                kind = kinds[3]
            else:
                covered = sum(max(0.0, min(x1, b[2]) - max(x0, b[0])) * max(0.0, min(y1, b[3]) - max(y0, b[1]))
                              for b in boxes) / (step_x * step_y)
                kind = kinds[0] if covered > 0.99 else kinds[1] if covered > 0 else kinds[2]
            counts[kind][0] += 1
            counts[kind][1] += (column, row) in judged
    for kind in kinds:
        total, seen = counts[kind]
        print(f"{kind}: {seen} of {total} judged ({100.0 * seen / total:.1f}%)")
    print(f"all: {len(judged)} of {columns * rows} judged")


if __name__ == "__main__":
    main()
