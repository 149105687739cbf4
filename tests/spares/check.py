#!/usr/bin/env python3
"""Spare cells of a routed level: coverage, ties and counts.

usage: check.py DEF LEF... --radius UM --groups N [--without-flop N] --settings FILE [--start DEF] [--out FILE]

Every standard cell that is not fill, decap or tap must lie within the
radius of a spare group's centre. In the base, every input of a spare gate
is on its group's tie net and every output is open. With --start (the
base's DEF) the level is an ECO, and a spare that changed its connections
is listed as used. A spare flip-flop must keep its scan input and output
on a chain either way.
"""
import argparse
import collections
import math
import re
import sys

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def fail(message):
    print(f"FAIL spare cells: {message}")
    sys.exit(1)


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", match.group(2), re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            if size:
                masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return masters


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS")
    components = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units)
        elif entry.strip():
            fail(f"{path}: unplaced or unread component: {entry.strip()[:80]}")
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS")
    pins = {}
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        net = head.group(1)
        connections = entry.split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            pins[(inst, pin)] = net
    return components, pins


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("lefs", nargs="+")
parser.add_argument("--radius", type=float, required=True)
parser.add_argument("--groups", type=int, required=True, help="groups placed by the floorplan's rule")
parser.add_argument("--without-flop", type=int, default=0, help="groups placed without a flip-flop")
parser.add_argument("--settings", required=True, help="the level's settings, which name the group's cells")
parser.add_argument("--start", help="the base's DEF, for an ECO")
parser.add_argument("--out", help="file for the spare list: instance, cell, location, state")
args = parser.parse_args()

masters = read_lef(args.lefs)
components, pins = read_def(args.def_file)
settings = open(args.settings).read()
group_kinds = []
for key in ("spare_gates", "spare_flop", "spare_tie"):
    match = re.search(r"^set %s (\{[^}]*\}|\S+)" % key, settings, re.M)
    if not match:
        fail(f"{args.settings} does not set {key}")
    group_kinds += match.group(1).strip("{}").split()

# GROUPS
groups = collections.defaultdict(dict)
for name, (master, x, y) in components.items():
    match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
    if match:
        groups[int(match.group(1))][match.group(2)] = (name, master, x, y)
if len(groups) != args.groups:
    fail(f"{len(groups)} groups, the rule places {args.groups}")
# Repair may size the flip-flop like any other register, so any drive of
# its scan flip-flop counts.
def kind_of(master):
    return re.sub(r"x\d+(_ASAP7_75t_L)$", r"\1", master) if master.startswith("SDFH") else master

without_flop = 0
for index, members in sorted(groups.items()):
    kinds = sorted(kind_of(member[1]) for member in members.values())
    expected = [kind_of(kind) for kind in group_kinds]
    if "flop" not in members:
        without_flop += 1
        expected.remove(kind_of(group_kinds[-2]))
    if kinds != sorted(expected):
        fail(f"group {index} holds {kinds}, not the group's cells")
if without_flop != args.without_flop:
    fail(f"{without_flop} groups have no flip-flop, the rule places {args.without_flop}")

centres = []
for index, members in sorted(groups.items()):
    xs = []
    ys = []
    for name, master, x, y in members.values():
        width, height, _ = masters[master]
        xs.append(x + width / 2)
        ys.append(y + height / 2)
    centres.append((index, sum(xs) / len(xs), sum(ys) / len(ys)))

# COVERAGE
spare_names = {member[0] for members in groups.values() for member in members.values()}
worst = (0.0, None)
cells = 0
for name, (master, x, y) in components.items():
    if master.startswith(PHYSICAL) or name in spare_names:
        continue
    if master not in masters:
        fail(f"{name}: master {master} not in the LEFs")
    width, height, _ = masters[master]
    if height > 1.0:
        continue
    cells += 1
    cx = x + width / 2
    cy = y + height / 2
    nearest = min(math.hypot(cx - gx, cy - gy) for _, gx, gy in centres)
    if nearest > worst[0]:
        worst = (nearest, name)

# CONNECTIONS
start_pins = read_def(args.start)[1] if args.start else None
used = []
rows = []
for index, members in sorted(groups.items()):
    tie_net = pins.get((members["tie"][0], "L")) or pins.get((members["tie"][0], "H"))
    if tie_net is None:
        fail(f"group {index}: tie cell drives no net")
    for kind, (name, master, x, y) in sorted(members.items()):
        state = "free"
        for pin, direction in masters[master][2].items():
            if pin in ("VDD", "VSS"):
                continue
            net = pins.get((name, pin))
            if kind == "flop" and pin in ("SI", "QN", "SE", "CLK"):
                if net is None:
                    fail(f"{name}/{pin} is open, so the flip-flop is off its chain")
                continue
            base = start_pins.get((name, pin)) if start_pins is not None else net
            if net != base:
                state = "used"
            elif kind == "tie":
                continue
            elif direction == "INPUT" and net != tie_net:
                fail(f"{name}/{pin} is on {net}, not on its group's tie net")
            elif direction == "OUTPUT" and net is not None and start_pins is None:
                fail(f"{name}/{pin} drives {net} in the base")
        if state == "used":
            used.append(name)
        rows.append(f"{name} {master} {x:.3f} {y:.3f} {state}")

# COUNTS
spare_count = len(spare_names)
print(f"spare cells: {len(groups)} groups ({without_flop} without a flip-flop), {spare_count} cells, {cells} other standard cells, "
      f"share {100.0 * spare_count / cells:.2f}%")
kinds = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", member[1])
                            for members in groups.values() for member in members.values())
print("spare kinds: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
area = sum(masters[member[1]][0] * masters[member[1]][1]
           for members in groups.values() for member in members.values())
print(f"spare area: {area:.1f} um2")
print(f"coverage: farthest cell {worst[1]} at {worst[0]:.1f} um from a group, limit {args.radius:.1f} um")
if start_pins is not None:
    print(f"spares used: {len(used)}" + (": " + " ".join(sorted(used)) if used else ""))
if args.out:
    with open(args.out, "w") as sink:
        sink.write("# instance cell x_um y_um state\n")
        sink.write("\n".join(rows) + "\n")
if worst[0] > args.radius:
    fail(f"{worst[1]} is {worst[0]:.1f} um from the nearest group")
print("PASS spare cells")
