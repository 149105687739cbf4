#!/usr/bin/env python3
"""Write a design description that names the patched RTL copy.

A grade of its own also gives its clock periods (--clock PORT=NS) and its
constraints (--sdc FILE)."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--rtl", required=True, help="folder of the patched RTL copy")
parser.add_argument("--out", required=True)
parser.add_argument("--clock", action="append", default=[], help="PORT=NS: that clock's period and target")
parser.add_argument("--sdc", action="append", default=[], help="the flow's constraints, in place of the design's")
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)

files = []
for name in design["files"]:
    if not name.startswith("rtl/"):
        sys.exit(f"{args.design}: {name} is not under rtl/")
    patched = os.path.join(args.rtl, name[len("rtl/"):])
    if not os.path.isfile(patched):
        sys.exit(f"no patched copy of {name} at {patched}")
    files.append(patched)
design["files"] = files

for setting in args.clock:
    port, _, period = setting.partition("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1 or not period:
        sys.exit(f"{args.design}: --clock {setting} names no single clock with a period")
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)
if args.sdc:
    for name in args.sdc:
        if not os.path.isfile(name):
            sys.exit(f"no constraints file {name}")
    design["flow"]["sdc"] = args.sdc

with open(args.out + ".new", "w") as sink:
    json.dump(design, sink, indent=2)
    sink.write("\n")
os.replace(args.out + ".new", args.out)
