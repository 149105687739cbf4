#!/usr/bin/env python3
"""Print those of the named nets whose wiring in a DEF reaches above a metal
layer: a wire on a higher metal, or a via whose lower metal is that layer or
higher (VIA45 has its cut on V4).

usage: held_wiring.py --top-metal 4 DEF NET..."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--top-metal", type=int, required=True)
parser.add_argument("nets", nargs="*")
args = parser.parse_args()

wanted = set(args.nets)
text = open(args.def_file).read()
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not section:
    sys.exit(f"{args.def_file} has no NETS")
for entry in section.group(1).split(";"):
    head = re.match(r"\s*- (\S+)", entry)
    if not head or head.group(1) not in wanted:
        continue
    held = False
    for piece in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        words = piece.split()
        metal = re.fullmatch(r"M(\d+)", words[0]) if words else None
        if metal and int(metal.group(1)) > args.top_metal:
            held = True
        for via in re.findall(r"\bVIA(\d)\d", piece):
            if int(via) >= args.top_metal:
                held = True
    if held:
        print(head.group(1))
