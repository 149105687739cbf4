#!/usr/bin/env python3
"""Write a design description that names the patched RTL copy."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--rtl", required=True, help="folder of the patched RTL copy")
parser.add_argument("--out", required=True)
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

with open(args.out + ".new", "w") as sink:
    json.dump(design, sink, indent=2)
    sink.write("\n")
os.replace(args.out + ".new", args.out)
