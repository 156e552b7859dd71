#!/usr/bin/env python3
"""Which windows of the die the sign-off DRC runs judged, from the window layouts that each run leaves
in its drc folder, and the share of the die that the runs judged together. The die is split into
ceil(width / 10 um) by ceil(height / 10 um) equal windows."""

import argparse
import glob
import json
import math
import os
import sys

import klayout.db as db

WINDOW = 10.0
REACH = 13.0
# V2 to M9 in the kit's layer map
WIRING_LAYERS = {25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}
BOUNDARY = (235, 0)


def window_of(path):
    # A window's layout holds the wires of V2 and above clipped to the window and its halo, while
    # straps that cross it stay whole along their length, and whole cells reach out of it. The
    # clipped wiring layers span the window, so their joint extent gives its centre.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    lefts, rights, bottoms, tops = [], [], [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if (info.layer, info.datatype) == BOUNDARY:
            die = box
            continue
        if info.layer not in WIRING_LAYERS:
            continue
        if box.width() <= REACH:
            lefts.append(box.left)
            rights.append(box.right)
        if box.height() <= REACH:
            bottoms.append(box.bottom)
            tops.append(box.top)
    if not lefts or not bottoms or die is None:
        sys.exit(f"drc_windows: {path} holds no clipped wiring or no die boundary")
    columns = math.ceil(die.width() / WINDOW - 1e-9)
    rows = math.ceil(die.height() / WINDOW - 1e-9)
    centre_x = (min(lefts) + max(rights)) / 2.0
    centre_y = (min(bottoms) + max(tops)) / 2.0
    column = int((centre_x - die.left) / (die.width() / columns))
    row = int((centre_y - die.bottom) / (die.height() / rows))
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/ and report.json")
    parser.add_argument("--list", help="write the judged windows to this file, a 'column row' line each, "
                        "counted from the die's south-west corner")
    args = parser.parse_args()

    judged = set()
    total = None
    for run in args.runs:
        report = json.load(open(os.path.join(run, "report.json")))
        drc = report["checks"].get("drc")
        if not drc or drc.get("status") not in ("pass", "fail"):
            sys.exit(f"drc_windows: {run} has no finished drc check")
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"drc_windows: {run} holds no window layout")
        windows = {window_of(path) for path in paths}
        if len(windows) != len(paths):
            sys.exit(f"drc_windows: {run}: {len(paths)} window layouts map to {len(windows)} windows")
        note = next((n for n in drc.get("notes", []) if "windows" in n), "")
        count = [int(word) for word in note.replace(",", "").split() if word.isdigit()]
        if len(count) < 2 or count[0] != len(paths):
            sys.exit(f"drc_windows: {run}: the report's note '{note}' does not match {len(paths)} windows")
        total = count[1]
        new = windows - judged
        judged |= windows
        figures = drc.get("figures", {})
        print(f"{run}: {drc['status']}, {figures.get('drc_violations', {}).get('value')} violations, "
              f"{len(windows)} windows, {len(new)} not judged before, {len(judged)} so far")
    print(f"judged {len(judged)} of {total} windows ({100.0 * len(judged) / total:.1f}% of the die)")
    if args.list:
        with open(args.list, "w") as listing:
            for column, row in sorted(judged):
                listing.write(f"{column} {row}\n")


if __name__ == "__main__":
    main()
