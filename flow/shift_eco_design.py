#!/usr/bin/env python3
"""Write a design description that names the patched RTL copy.

A grade of its own also gives its clock periods (--clock PORT=NS) and its
constraints (--sdc FILE), and a release that changes the specification its
own copies of the benches and the reference model (--bench FOLDER) and its
list of bench runs (--runs FILE, one run's plusargs a line)."""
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
parser.add_argument("--bench", help="folder with patched copies of the bench's files, at the same paths")
parser.add_argument("--runs", help="file of bench runs, one run's plusargs a line")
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

if args.bench:
    def patched_bench(name):
        copy = os.path.join(args.bench, name)
        if not os.path.isfile(copy):
            sys.exit(f"no patched copy of {name} at {copy}")
        return copy
    design["bench"]["files"] = [patched_bench(name) for name in design["bench"]["files"]]
    design["model"] = patched_bench(design["model"])

if args.runs:
    with open(args.runs) as source:
        runs = [line.strip() for line in source if line.strip()]
    if not runs:
        sys.exit(f"{args.runs}: no runs")
    design["bench"]["plusargs"] = runs

with open(args.out + ".new", "w") as sink:
    json.dump(design, sink, indent=2)
    sink.write("\n")
os.replace(args.out + ".new", args.out)
