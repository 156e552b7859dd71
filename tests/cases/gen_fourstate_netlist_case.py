#!/usr/bin/env python3
"""Copies a netlist with the driver of one output port left with open inputs, for the four-state
run's bad case on a netlist: the port then reads unknown after reset."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--port", default="irq")
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = open(args.netlist).read()

# one instance a statement: MASTER NAME ( .PIN(NET), ... );
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
driver = None
for match in instance.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    if pins.get("Y", "").strip() == args.port:
        driver = match
        break
if driver is None:
    sys.exit(f"gen_fourstate_netlist_case: no cell drives {args.port} from its Y pin")

opened = re.sub(r"\.(?!Y\()(\w+)\(([^()]*)\)", r".\1()", driver.group(0))
with open(args.output, "w") as copy:
    copy.write(text[:driver.start()] + opened + text[driver.end():])
print(f"gen_fourstate_netlist_case: {driver.group(1)} {driver.group(2)} drives {args.port}; its inputs are left open")
