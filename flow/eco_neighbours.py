#!/usr/bin/env python3
"""Neighbours of the nets that a metal-only ECO routes again.

usage: eco_neighbours.py victims BASE.spef ROUTED.spef CHANGED LIB.. --limit PS
       eco_neighbours.py keep-outs DEF NETS --layer LAYER=PITCH,WIDTH..
       eco_neighbours.py held BASE.def FINAL.def CHANGED

victims: every other net whose capacitance moves between the two
extractions, with its driver's delay per fF at the slow corner from the
Liberty files, so that the move in delay is estimated; those over the limit
are printed as "net delta_ff ps_per_ff move_ps", largest first.
keep-outs: the free stretches of the tracks on both sides of the named
nets' wiring on the layers given, as "LAYER x1 y1 x2 y2" in DEF units.
held: fails if any net but the changed ones has other wiring in FINAL."""
import argparse
import gzip
import re
import sys

# A port has no driver in the netlist: the constraints' driving cell
PORT_DRIVER = "BUFx4_ASAP7_75t_L"


def fail(message):
    sys.exit(f"FAIL eco_neighbours: {message}")


def read_spef(path):
    names = {}
    total = {}
    driver = {}
    net = None
    in_map = in_conn = False
    with open(path) as source:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith(("*D_NET", "*PORTS", "*POWER", "*GROUND")):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                total[net] = float(words[2])
                in_conn = False
            elif line.startswith("*CONN"):
                in_conn = True
            elif line.startswith(("*CAP", "*RES", "*END")):
                in_conn = False
            elif in_conn and line.startswith("*I ") and " O " in line:
                words = line.split()
                driver[net] = words[-1]
            elif in_conn and line.startswith("*P ") and " I " in line:
                driver.setdefault(net, PORT_DRIVER)
    if not total:
        fail(f"{path} has no net")
    return total, driver


# Delay per fF of each output, the largest over its arcs, between the
# table's second and fourth loads at its third input slew
def read_drive(paths):
    drive = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        parts = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
        for index in range(1, len(parts), 2):
            best = 0.0
            for table in re.finditer(r"cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{(.*?)\}", parts[index + 1], re.S):
                loads = re.search(r"index_2\s*\(\s*\"([^\"]+)\"", table.group(1))
                values = re.search(r"values\s*\((.*?)\);", table.group(1), re.S)
                if not loads or not values:
                    continue
                loads = [float(word) for word in loads.group(1).split(",")]
                rows = re.findall(r"\"([^\"]+)\"", values.group(1))
                row = [float(word) for word in rows[min(2, len(rows) - 1)].split(",")]
                best = max(best, (row[3] - row[1]) / (loads[3] - loads[1]))
            drive[parts[index]] = best
    if not drive:
        fail("no cell in the Liberty files")
    return drive


def victims(args):
    changed = set(open(args.changed).read().split())
    base, _ = read_spef(args.base)
    routed, driver = read_spef(args.routed)
    drive = read_drive(args.libs)
    found = []
    for net, after in routed.items():
        if net in changed or net not in base:
            continue
        delta = (after - base[net]) * 1000.0
        master = driver.get(net)
        if master is None:
            continue
        if master not in drive:
            fail(f"no Liberty cell {master} drives {net}")
        move = delta * drive[master]
        if abs(move) > args.limit:
            found.append((abs(move), net, delta, drive[master], move))
    for _, net, delta, per_ff, move in sorted(found, reverse=True):
        print(f"{net} {delta:+.3f} {per_ff:.2f} {move:+.2f}")


def def_nets(path):
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS")
    nets = {}
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if head:
            nets[head.group(1).replace("\\", "")] = entry
    return nets


# Wire segments, via points and patches of one DEF net entry, as
# (layer, x1, y1, x2, y2, width); a via gives its point on both metals
def shapes(entry, widths):
    for piece in re.split(r"\+ ROUTED|\+ FIXED|\+ SHIELD|\bNEW\b", entry)[1:]:
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        width = int(words[1]) if len(words) > 1 and words[1].isdigit() and int(words[1]) > 0 else widths.get(layer, 0)
        patch = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", piece)
        if patch:
            x, y, dx1, dy1, dx2, dy2 = (int(word) for word in patch.groups())
            yield layer, x + dx1, y + dy1, x + dx2, y + dy2, 0
            continue
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", piece):
            last = points[-1] if points else (0, 0)
            points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            yield layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), width
        via = re.search(r"\)\s*(VIA(\d)(\d)\w*|\S*via(\d)_(\d)\w*)\s*$", piece.strip())
        if via and points:
            lower, upper = (via.group(2), via.group(3)) if via.group(2) else (via.group(4), via.group(5))
            x, y = points[-1]
            for metal in (lower, upper):
                yield f"M{metal}", x, y, x, y, -1


def def_sections(path):
    text = open(path).read()
    found = {}
    for name in ("NETS", "SPECIALNETS"):
        section = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not section:
            fail(f"{path} has no {name}")
        found[name] = section.group(1).split(";")
    return found


# Stretches of the tracks beside each named net's wiring that no other
# shape comes near, each as a wire of the layer's width: a changed net then
# cannot take a track next to those nets, and fixed wiring sees only
# legal spacing to the keep-outs.
def keep_outs(args):
    rule = {}
    for item in args.layer:
        layer, pitch, width = item.split("=")[0], *map(int, item.split("=")[1].split(","))
        rule[layer] = (pitch, width)
    widths = {layer: width for layer, (pitch, width) in rule.items()}
    wanted = set(open(args.nets).read().split())
    sections = def_sections(args.def_file)
    victims = []
    blocked = {layer: {} for layer in rule}
    found = set()
    for entry in sections["NETS"] + sections["SPECIALNETS"]:
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        mine = name in wanted
        found.add(name) if mine else None
        for layer, x1, y1, x2, y2, width in shapes(entry, widths):
            if layer not in rule:
                continue
            pitch, default = rule[layer]
            horizontal = int(layer[1:]) % 2 == 0
            if mine and width > 0 and (x1 != x2 or y1 != y2):
                victims.append((layer, x1, y1, x2, y2))
            half = 2 * pitch if width < 0 else width // 2
            if width == 0:
                box = (x1, y1, x2, y2)
            else:
                box = (x1 - half, y1 - half, x2 + half, y2 + half)
            across = (box[1], box[3]) if horizontal else (box[0], box[2])
            along = (box[0], box[2]) if horizontal else (box[1], box[3])
            reach = default + default // 2 + default
            for track in range((across[0] - reach) // pitch, (across[1] + reach) // pitch + 1):
                blocked[layer].setdefault(track, []).append((across, along))
    missing = wanted - found
    if missing:
        fail(f"no net {sorted(missing)[0]} in {args.def_file}")
    for layer, x1, y1, x2, y2 in victims:
        pitch, width = rule[layer]
        horizontal = int(layer[1:]) % 2 == 0
        centre = y1 if horizontal else x1
        start, end = (x1, x2) if horizontal else (y1, y2)
        for side in (-1, 1):
            track = centre + side * pitch
            low, high = track - width // 2, track + width // 2
            free = [(start - pitch, end + pitch)]
            for across, along in blocked[layer].get(track // pitch, []):
                if across[0] < high + width and across[1] > low - width:
                    cut = (along[0] - 2 * pitch, along[1] + 2 * pitch)
                    free = [piece for a, b in free for piece in ((a, min(b, cut[0])), (max(a, cut[1]), b)) if piece[1] - piece[0] >= 2 * pitch]
            for a, b in free:
                if horizontal:
                    print(layer, a, low, b, high)
                else:
                    print(layer, low, a, high, b)


def held(args):
    changed = set(open(args.changed).read().split())
    base = def_nets(args.base)
    final = def_nets(args.final)
    moved = sorted(name for name in set(base) | set(final)
                   if name not in changed and " ".join(base.get(name, "").split()) != " ".join(final.get(name, "").split()))
    print(f"held nets: {len(set(base) - changed)}, with other wiring: {len(moved)}")
    if moved:
        fail(f"{len(moved)} held nets have other wiring: {' '.join(moved[:5])}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("victims")
command.add_argument("base")
command.add_argument("routed")
command.add_argument("changed")
command.add_argument("libs", nargs="+")
command.add_argument("--limit", type=float, required=True, help="ps")
command = commands.add_parser("keep-outs")
command.add_argument("def_file")
command.add_argument("nets")
command.add_argument("--layer", nargs="+", required=True, help="LAYER=PITCH,WIDTH in DEF units")
command = commands.add_parser("held")
command.add_argument("base")
command.add_argument("final")
command.add_argument("changed")
args = parser.parse_args()
{"victims": victims, "keep-outs": keep_outs, "held": held}[args.command](args)
