#!/usr/bin/env python3
"""Prove a netlist of kgen equal to the RTL with eqcheck."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
VERDICTS = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
            4: "job, library or reference refused", 5: "could not run"}


def fail(message):
    print(f"equiv: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def slow_libraries(lib_dir):
    libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {vt} slow-corner library in {lib_dir}")
            libs.append(found[0])
    for macro in ("256x256", "2048x39", "64x256", "64x21"):
        path = f"{lib_dir}/fakeram7_{macro}.lib"
        if not os.path.isfile(path):
            fail(f"no library {path}")
        libs.append(path)
    return libs


def remove_physical_cells(text):
    """Drop taps, fillers and decaps, which have no function and no pins in the netlist."""
    return re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)


def remove_ports(text, ports):
    """Take output ports off a flat netlist, leaving the logic behind them unread."""
    for port in ports:
        before = text
        text = re.sub(rf",(\s*){port}\)", r")", text, count=1)
        text = re.sub(rf"(\(|,)\s*{port},", r"\1", text, count=1)
        text = re.sub(rf"^\s*output\s*(\[\d+:\d+\])?\s*{port};\n", "", text, count=1, flags=re.M)
        text = re.sub(rf"^\s*assign\s+{port}(\[\d+\])?\s*=[^;]*;\n", "", text, flags=re.M)
        text = re.sub(rf"\.(\w+)\(\s*{port}(\[\d+\])?\s*\)", r".\1()", text)
        if text == before or re.search(rf"\b{port}\b(?!_)", text):
            fail(f"could not take port {port} off the netlist")
    return text


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True, help="working folder, on a real path")
parser.add_argument("--stages", help="synthesis stages, given to the search as hints")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=300, help="wall-clock budget in seconds")
parser.add_argument("--job", default=os.path.join(HERE, "kgen.job"))
parser.add_argument("rtl", nargs="+")
args = parser.parse_args()

lib_dir = os.environ.get("ASAP7_LIB_DIR")
if not lib_dir:
    fail("ASAP7_LIB_DIR is not set")
libs = slow_libraries(lib_dir)
for path in [args.netlist, args.job] + args.rtl:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# The checker refuses paths through a link and inputs in its own folder
work = os.path.realpath(args.work)
inputs = os.path.join(work, "in")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)

# Reference from the RTL
reference = ["gatesyn", "ref", "--top", "kgen", "-o", f"{inputs}/ref.v", "--findings", f"{inputs}/findings.txt"]
for lib in libs:
    reference += ["--lib", lib]
for port in args.remove_port:
    reference += ["--remove-port", port]
with open(f"{work}/reference.log", "w") as log:
    if subprocess.run(reference + args.rtl, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"the reference could not be written, see {work}/reference.log")
with open(f"{inputs}/findings.txt") as findings:
    stops = [line for line in findings if line.startswith("stop")]
if stops:
    fail("the reference was refused: " + stops[0].strip())

# Netlist copy without physical cells and the removed ports
with open(args.netlist) as source:
    netlist = source.read()
with open(f"{inputs}/netlist.v", "w") as copy:
    copy.write(remove_ports(remove_physical_cells(netlist), args.remove_port))

# Job
hints = [os.path.realpath(args.stages)] if args.stages else []
if hints and not os.path.isdir(hints[0]):
    fail(f"no stages folder {args.stages}")
with open(args.job) as template:
    job = template.read()
job = job.replace("@LIBERTY@", "[" + ", ".join(f"'{lib}'" for lib in libs) + "]")
job = job.replace("@HINTS@", "[" + ", ".join(f"'{hint}'" for hint in hints) + "]")
job = job.replace("@THREADS@", str(args.threads))
job = job.replace("@BUDGET@", str(args.budget))
with open(f"{work}/job.yaml", "w") as out:
    out.write(job)

# Only exit 0 passes. No answer within the budget is a failure too.
start = time.monotonic()
with open(f"{work}/eqcheck.out", "w") as log:
    status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log,
                            stderr=subprocess.STDOUT).returncode
seconds = time.monotonic() - start
with open(f"{work}/eqcheck.out") as log:
    lines = [line.rstrip() for line in log if "search is at work" not in line]
for line in lines[-12:]:
    print(line)
verdict = VERDICTS.get(status, f"exit {status}")
if status != 0:
    fail(f"{args.netlist}: {verdict} after {seconds:.0f} s, see {work}")
print(f"equiv: PASS: {args.netlist} equals the RTL ({seconds:.0f} s)")
