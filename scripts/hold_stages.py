#!/usr/bin/env python3
"""Where the hold buffers of a routed Kanab-KGEN layout came from, and what each repairing stage saw.

Inputs are the endpoint tables of flow/hold_endpoints.tcl (one row per endpoint: its worst hold path
at the fast corner, with the hold buffers on that path), the netlists written at the end of each
stage, and the list of the hold-buffer count (flow/hold_buffers.tcl). A buffer belongs to the first
stage whose netlist holds it, and to the endpoint on whose worst path (with sign-off's wires) it lies.

The tables are written in reStructuredText, for the run records.
"""

import argparse
import collections
import csv
import re
import sys

CLASSES = ["flop_d", "scan_in", "sram", "port", "scan_enable"]
CLASS_NAMES = {"flop_d": "flop D", "scan_in": "scan input", "sram": "SRAM input", "port": "output port",
               "scan_enable": "scan enable"}


def read_table(path):
    rows = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if None in row or any(value is None for value in row.values()):
                sys.exit(f"hold_stages: unparsed line in {path}: {row}")
            rows[row["endpoint"]] = row
    if not rows:
        sys.exit(f"hold_stages: no endpoint in {path}")
    return rows


def read_buffers(netlist):
    names = set()
    with open(netlist) as file:
        for line in file:
            match = re.match(r"\s*\S+\s+(hold\d+)\s*\(", line)
            if match:
                names.add(match.group(1))
    return names


def read_count(path):
    unneeded = {}
    header = None
    with open(path) as file:
        for line in file:
            if header is None:
                header = line.strip()
            if line.startswith("hold"):
                name, delay = line.split()
                unneeded[name] = float(delay)
    if header is None:
        sys.exit(f"hold_stages: empty count {path}")
    return header, unneeded


def quantiles(values, points):
    values = sorted(values)
    if not values:
        return ["-"] * len(points)
    return [f"{values[round(p * (len(values) - 1))]:.1f}" for p in points]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, help="endpoint table with sign-off's wires on the final layout")
    parser.add_argument("--estimate", action="append", default=[], metavar="LABEL=TABLE",
                        help="endpoint table of the final layout with another source of wires")
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=NETLIST=TABLE=ESTIMATE",
                        help="a repairing stage in order: its netlist, the endpoint table of its own database "
                             "with its own wires, and the label of the --estimate that prices its wires")
    parser.add_argument("--before", action="append", default=[], metavar="LABEL=TABLE=MARGIN",
                        help="endpoint table of a stage's database before its hold repair, on that stage's "
                             "wires, and the stage's margin: the share of its repaired ends that met it already")
    parser.add_argument("--count", required=True, help="list of the hold-buffer count")
    parser.add_argument("--final", required=True, help="final netlist")
    parser.add_argument("--near", type=float, default=40.0, help="ends within this hold slack, in ps, at sign-off")
    args = parser.parse_args()

    signoff = read_table(args.signoff)
    estimates = {}
    for item in args.estimate:
        label, path = item.split("=", 1)
        estimates[label] = read_table(path)
    stages = []
    for item in args.stage:
        label, netlist, path, estimate = item.split("=", 3)
        if estimate not in estimates:
            sys.exit(f"hold_stages: stage {label} names no given estimate {estimate}")
        stages.append((label, read_buffers(netlist), read_table(path), estimate))
    header, unneeded = read_count(args.count)
    final = read_buffers(args.final)
    if not final:
        sys.exit(f"hold_stages: no hold buffer in {args.final}")

    stage_of = {}
    for label, names, _, _ in stages:
        for name in names:
            stage_of.setdefault(name, label)
    missing = [name for name in final if name not in stage_of]
    if missing:
        sys.exit(f"hold_stages: {len(missing)} buffers of the final netlist in no stage, such as {missing[0]}")
    endpoint_of = {}
    for endpoint, row in signoff.items():
        for name in filter(None, row["hold_buffers"].split(",")):
            endpoint_of.setdefault(name, endpoint)

    print(f"Count: {header}\n")
    print(f"{len(final)} hold buffers; {len(endpoint_of)} lie on an endpoint's worst hold path with sign-off's wires.\n")

    # Buffers by stage and endpoint class
    rows = []
    for label, _, _, _ in stages:
        names = [name for name in final if stage_of[name] == label]
        spare = [name for name in names if name in unneeded]
        by_class = collections.Counter(signoff[endpoint_of[n]]["class"] for n in names if n in endpoint_of)
        spare_class = collections.Counter(signoff[endpoint_of[n]]["class"] for n in spare if n in endpoint_of)
        share = f"{100.0 * len(spare) / len(names):.0f}%" if names else "-"
        rows.append([label, len(names), f"{len(spare)} ({share})"]
                    + [f"{by_class[c]} / {spare_class[c]}" for c in CLASSES[:3]])
    print(table(["stage", "inserted", "unneeded", "flop D (all / unneeded)", "scan input (shift)", "SRAM input"], rows))
    print()

    # What each stage saw at the ends behind its buffers
    rows = []
    for label, _, own, estimate in stages:
        ends = {endpoint_of[n] for n in final if stage_of[n] == label and n in endpoint_of}
        seen = [float(own[e]["slack"]) for e in ends if e in own]
        real = [float(signoff[e]["slack"]) for e in ends]
        error = [float(estimates[estimate][e]["slack"]) - float(signoff[e]["slack"])
                 for e in ends if e in estimates[estimate]]
        rows.append([label, len(ends), " / ".join(quantiles(seen, (0.1, 0.5, 0.9))),
                     " / ".join(quantiles(real, (0.1, 0.5, 0.9))), estimate, " / ".join(quantiles(error, (0.01, 0.5, 0.99)))])
    print(table(["stage", "endpoints", "slack at stage end, own wires (p10/p50/p90)",
                 "slack at sign-off (p10/p50/p90)", "stage's wires on final layout", "less sign-off (p1/p50/p99)"], rows))
    print()

    # Ends that a stage repaired although they met its margin before its repair: the ends whose worst
    # path on the stage's own database holds a buffer of that stage
    for item in args.before:
        label, path, margin = item.split("=", 2)
        before = read_table(path)
        own = next((stage for stage in stages if stage[0] == label), None)
        if own is None:
            sys.exit(f"hold_stages: --before names no stage {label}")
        ends = [e for e, row in own[2].items()
                if any(stage_of.get(n) == label for n in filter(None, row["hold_buffers"].split(",")))]
        slacks = [float(before[e]["slack"]) for e in ends if e in before]
        met = sum(slack >= float(margin) for slack in slacks)
        if slacks:
            print(f"{label}: {met} of {len(slacks)} ends with a buffer of this stage ({100.0 * met / len(slacks):.0f}%) "
                  f"met the {float(margin):.0f} ps margin before its repair, median {quantiles(slacks, (0.5,))[0]} ps; "
                  f"{sum(1 for row in before.values() if float(row['slack']) < float(margin))} ends of the design were under it\n")

    # Each source of wires against sign-off's, at the ends near hold
    near = [e for e, row in signoff.items() if float(row["slack"]) < args.near]
    rows = []
    for label, rows_of in estimates.items():
        slack = [float(rows_of[e]["slack"]) - float(signoff[e]["slack"]) for e in near if e in rows_of]
        skew = []
        for e in near:
            if e in rows_of:
                ours, theirs = rows_of[e], signoff[e]
                skew.append((float(ours["capture_clock"]) - float(ours["launch_clock"]))
                            - (float(theirs["capture_clock"]) - float(theirs["launch_clock"])))
        points = (0.0, 0.01, 0.5, 0.99, 1.0)
        rows.append([label, len(slack), " / ".join(quantiles(slack, points)), " / ".join(quantiles(skew, points))])
    print(f"Ends within {args.near:.0f} ps of hold at sign-off: {len(near)}\n")
    print(table(["wires", "endpoints", "hold slack less sign-off's (min/p1/p50/p99/max)",
                 "clock skew less sign-off's (min/p1/p50/p99/max)"], rows))


if __name__ == "__main__":
    main()
