#!/usr/bin/env python3
"""Two releases of one Kanab-KGEN layout side by side, for the run records.

Each layout is given as LABEL=REPORT=FOLDER[,FOLDER...][=COUNT]: the sign-off command's report.json
of its run, and the routed folders that hold its stage netlists, its hold-buffer count
(hold_buffers_fast.txt, or the file COUNT) and its clock reports (clock_report_slow.txt,
clock_report_fast.txt), the last folder being the layout's own. Hold buffers are counted by the first stage netlist that holds
them, in the order of --stages. The table is written in reStructuredText.
"""

import argparse
import json
import os
import re
import sys

from hold_stages import read_buffers


def read_count(path):
    with open(path) as file:
        header = file.readline()
    match = re.match(r"corner fast: (\d+) of (\d+) hold buffers .* margin of (\d+) ps", header)
    if not match:
        sys.exit(f"release_compare: unparsed count header in {path}: {header.strip()}")
    return int(match.group(1)), int(match.group(2)), int(match.group(3))


def read_skew(path):
    with open(path) as file:
        for line in file:
            match = re.match(r"core_clk: (\d+) registers, .* skew ([\d.]+) ps", line)
            if match:
                return float(match.group(2))
    sys.exit(f"release_compare: no core_clk skew in {path}")


def figure(figures, key, scale=1.0, digits=1):
    if key not in figures:
        sys.exit(f"release_compare: the report has no figure {key}")
    return f"{figures[key] * scale:,.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--layout", action="append", required=True, metavar="LABEL=REPORT=FOLDERS")
    parser.add_argument("--stages", required=True,
                        help="stage netlists in order, as LABEL:FILE,... with FILE relative to the folders")
    args = parser.parse_args()

    stages = [item.split(":", 1) for item in args.stages.split(",")]
    columns = []
    for item in args.layout:
        parts = item.split("=")
        if len(parts) not in (3, 4):
            sys.exit(f"release_compare: --layout {item} is not LABEL=REPORT=FOLDERS[=COUNT]")
        label, report, folders = parts[:3]
        folders = folders.split(",")
        count = parts[3] if len(parts) == 4 else os.path.join(folders[-1], "hold_buffers_fast.txt")
        with open(report) as file:
            figures = json.load(file)["figures"]
        stage_of = {}
        for stage, netlist in stages:
            for folder in folders:
                path = os.path.join(folder, netlist)
                if os.path.exists(path):
                    for name in read_buffers(path):
                        stage_of.setdefault(name, stage)
        own = folders[-1]
        final = read_buffers(os.path.join(own, "kgen.v"))
        missing = [name for name in final if name not in stage_of]
        if missing:
            sys.exit(f"release_compare: {len(missing)} hold buffers of {own}/kgen.v in no stage netlist")
        unneeded, total, margin = read_count(count)
        if total != len(final):
            sys.exit(f"release_compare: the count has {total} hold buffers, the netlist {len(final)}")
        by_stage = ", ".join(f"{stage} {sum(1 for n in final if stage_of[n] == stage):,}" for stage, _ in stages
                             if any(stage_of[n] == stage for n in final))
        rows = [
            ("Hold buffers", f"{total:,}"),
            ("by stage", by_stage),
            ("unneeded at FF", f"{unneeded:,} ({100.0 * unneeded / total:.1f}%) at a {margin} ps margin"),
            ("Placed cells", f"{figures['placed_cells']:,.0f}"),
            ("Cell area", figure(figures, "cell_area_um2", digits=0) + " um2"),
            ("Leakage power, TT", figure(figures, "leakage_power_mw", digits=2) + " mW"),
            ("Total power, TT", figure(figures, "power_mw") + " mW"),
            ("Setup slack, SS", figure(figures, "setup_slack_func_SS_ns", 1000.0) + " ps"),
            ("Hold slack, FF / TT / SS", " / ".join(figure(figures, f"hold_slack_func_{c}_ns", 1000.0)
                                                     for c in ("FF", "TT", "SS")) + " ps"),
            ("Clock skew, core_clk, SS / FF", f"{read_skew(os.path.join(own, 'clock_report_slow.txt')):.1f} / "
                                              f"{read_skew(os.path.join(own, 'clock_report_fast.txt')):.1f} ps"),
            ("Static drop, worst rail", figure(figures, "ir_drop_pct", digits=2) + " %"),
            ("Wire length", figure(figures, "wire_length_um", digits=0) + " um"),
        ]
        columns.append((label, rows))

    names = [name for name, _ in columns[0][1]]
    header = ["Figure"] + [label for label, _ in columns]
    table = [[name] + [dict(rows)[name] for _, rows in columns] for name in names]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *table)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
