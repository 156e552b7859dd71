#!/usr/bin/env python3
"""Compare two synthesized netlists of kgen with eqcheck, registers paired by name, and list the
compare points that differ. Exit 0: equal at every point; 1: the points in OUTPUT differ; 2: no
answer or no run."""

import argparse
import glob
import json
import os
import subprocess
import sys

JOB = """input_paths:
  - ['in/{golden}']
  - ['in/{candidate}']
verilog_design1_top: 'kgen'
verilog_design2_top: 'kgen'
liberty_files: [{libraries}]
registers: paired
clock: ['core_clk', 'ctrl_clk']
control_rule: off
constants: {{scan_en: 0}}
max_reported_differences: 1000000
threads: {threads}
budget_wall_s: {budget}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""


def slow_libraries(lib_dir):
    libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                raise SystemExit(f"eco points: no {group} {vt} slow-corner library in {lib_dir}")
            libs.append(found[0])
    return libs + [f"{lib_dir}/fakeram7_{macro}.lib" for macro in ("256x256", "2048x39", "64x256", "64x21")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("work", help="working folder; both netlists lie in its in/ folder")
    parser.add_argument("output")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900)
    args = parser.parse_args()

    lib_dir = os.environ.get("ASAP7_LIB_DIR")
    if not lib_dir:
        print("eco points: ASAP7_LIB_DIR is not set", file=sys.stderr)
        return 2
    # The checker refuses paths through a link and inputs in its own folder
    work = os.path.realpath(args.work)
    for path in (args.golden, args.candidate):
        if os.path.dirname(os.path.realpath(path)) != os.path.join(work, "in"):
            print(f"eco points: {path} is not in {work}/in", file=sys.stderr)
            return 2
    job = JOB.format(golden=os.path.basename(args.golden), candidate=os.path.basename(args.candidate),
                     libraries=", ".join(f"'{lib}'" for lib in slow_libraries(lib_dir)),
                     threads=args.threads, budget=args.budget)
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write(job)
    report_path = os.path.join(work, "report.json")
    if os.path.exists(report_path):
        os.remove(report_path)
    with open(os.path.join(work, "eqcheck.out"), "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status == 0:
        print("eco points: eqcheck proves every compare point equal")
        return 0
    if not os.path.exists(report_path):
        print(f"eco points: eqcheck ended with {status} and no report, see {work}/eqcheck.out", file=sys.stderr)
        return 2
    with open(report_path) as report_file:
        report = json.load(report_file)
    names = set()
    for item in report.get("diagnosis", {}).get("failing", []):
        names.add(item["candidate"])
    for item in report.get("comparison", {}).get("differences", []):
        names.add(item["candidate"])
    unmatched = report.get("diagnosis", {}).get("unmatched", [])
    if unmatched:
        print(f"eco points: registers without a partner, first {unmatched[0]}", file=sys.stderr)
        return 2
    with open(args.output, "w") as out:
        out.write(f"# eqcheck exit {status}: {report.get('verdict')}, {report.get('why')}\n")
        for name in sorted(names):
            out.write(name + "\n")
    print(f"eco points: eqcheck ended with {status} ({report.get('verdict')}), {len(names)} points differ")
    return 1 if names else 2


if __name__ == "__main__":
    sys.exit(main())
