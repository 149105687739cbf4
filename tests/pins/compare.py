#!/usr/bin/env python3
"""Pin comparison of a DEF against a reference DEF.

  compare.py strict REF DEF      every pin as in the reference: names,
                                 direction, use, layers, shapes,
                                 placement point, orientation and status,
                                 and the order of the pins along each edge
  compare.py listing REF DEF     pins may move along their own edge only;
                                 the moved groups are listed
  compare.py mutate KIND REF OUT a mutated copy of REF (see MUTANTS)
  compare.py faults --top REF --slice REF --dir DIR
                                 the mutants of both references, each
                                 checked with the real command line

Only the PINS section and the header before it (UNITS, DIEAREA, TRACKS) are
read. Coordinates are compared in database units, and only when both files
use the same UNITS DISTANCE MICRONS; the report gives them in um.

Exit code: 0 pass, 1 differences, 2 the check could not be made (missing or
empty file, a PINS section that is not understood, no pins, other units).
"""
import argparse
import collections
import decimal
import os
import re
import subprocess
import sys

SIDES = ("N", "E", "S", "W")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
DIRECTIONS = ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU")
USES = ("SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET")
STATUSES = ("PLACED", "FIXED", "COVER")
BUS_INDEX = re.compile(r"(\[\d+\])+$")


class Unusable(Exception):
    """The check cannot be made (exit code 2)."""


# DEF READING

class Port:
    def __init__(self):
        self.shapes = []        # (kind, layer, mask, rule, coordinates), relative to the point
        self.shape_lines = []   # line index of each shape's keyword
        self.status = None
        self.point = None
        self.orient = None
        self.place_line = None


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.net = None
        self.special = False
        self.direction = None
        self.use = None
        self.properties = []    # NETEXPR, sensitivities, antenna values
        self.ports = []
        self.first_line = line
        self.last_line = line
        self.edge = None        # set by Def.classify
        self.along = None


class Def:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.tracks = {}        # (layer, axis) -> (start, step)
        self.declared = None
        self.pins = collections.OrderedDict()
        self.pins_line = None   # line index of "PINS n ;"
        self.lines = None       # kept only when asked for (mutants)


def tokens_of(line, number):
    out = []
    for word in line.split():
        if word.startswith("#"):
            break
        out.append((word, number))
    return out


def read_def(path, keep_lines=False):
    if not os.path.exists(path):
        raise Unusable(f"no file {path}")
    if not os.path.isfile(path):
        raise Unusable(f"{path} is not a file")
    if os.path.getsize(path) == 0:
        raise Unusable(f"{path} is empty")
    result = Def(path)
    with open(path, encoding="utf-8", errors="replace") as source:
        if keep_lines:
            lines = source.readlines()
            result.lines = lines
            numbered = enumerate(lines)
        else:
            numbered = enumerate(source)
        header = []
        in_pins = False
        statement = []
        for number, line in numbered:
            if not in_pins:
                words = [word for word, _ in tokens_of(line, number)]
                if not words:
                    continue
                if words[0] == "END":
                    header = []
                    continue
                match = re.match(r"^PINS\s+(\d+)\s*;\s*$", line.strip())
                if match:
                    result.declared = int(match.group(1))
                    result.pins_line = number
                    in_pins = True
                    continue
                header.extend(words)
                if words[-1] == ";":
                    read_header_statement(result, header, number)
                    header = []
                continue
            if line.strip() == "END PINS":
                if statement:
                    raise Unusable(f"{path}:{statement[0][1] + 1}: pin statement without its ';'")
                in_pins = None
                break
            statement.extend(tokens_of(line, number))
            if statement and statement[-1][0] == ";":
                pin = parse_pin(path, statement, result.lines)
                if pin.name in result.pins:
                    raise Unusable(f"{path}:{pin.first_line + 1}: pin {pin.name} is defined twice")
                result.pins[pin.name] = pin
                statement = []
    if in_pins is False:
        raise Unusable(f"{path}: no PINS section")
    if in_pins:
        raise Unusable(f"{path}: the file ends inside the PINS section")
    if result.units is None:
        raise Unusable(f"{path}: no UNITS DISTANCE MICRONS before the PINS section")
    if result.die is None:
        raise Unusable(f"{path}: no DIEAREA before the PINS section")
    if result.declared != len(result.pins):
        raise Unusable(f"{path}: PINS {result.declared} declared, {len(result.pins)} pin statements")
    if not result.pins:
        raise Unusable(f"{path}: no pins")
    classify(result)
    return result


def read_header_statement(result, words, number):
    if words[0] == "DESIGN" and len(words) == 3:
        result.design = words[1]
    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        if len(words) != 5 or not words[3].isdigit() or int(words[3]) <= 0:
            raise Unusable(f"{result.path}:{number + 1}: UNITS not understood: {' '.join(words)}")
        result.units = int(words[3])
    elif words[0] == "DIEAREA":
        points = []
        rest = words[1:-1]
        while rest:
            if len(rest) < 4 or rest[0] != "(" or rest[3] != ")":
                raise Unusable(f"{result.path}:{number + 1}: DIEAREA not understood: {' '.join(words)}")
            try:
                points.append((int(rest[1]), int(rest[2])))
            except ValueError:
                raise Unusable(f"{result.path}:{number + 1}: DIEAREA not understood: {' '.join(words)}")
            rest = rest[4:]
        if len(points) != 2:
            raise Unusable(f"{result.path}:{number + 1}: DIEAREA is not a rectangle "
                           f"({len(points)} points); only rectangles are handled")
        (x1, y1), (x2, y2) = points
        result.die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    elif words[0] == "TRACKS" and len(words) >= 8 and words[1] in ("X", "Y"):
        try:
            start, step = int(words[2]), int(words[6])
        except ValueError:
            return
        if "LAYER" in words:
            for layer in words[words.index("LAYER") + 1:-1]:
                result.tracks.setdefault((layer, words[1]), (start, step))


class Cursor:
    def __init__(self, path, tokens, lines):
        self.path, self.tokens, self.lines, self.at = path, tokens, lines, 0

    def fail(self, what):
        number = self.tokens[min(self.at, len(self.tokens) - 1)][1]
        text = self.lines[number].strip() if self.lines else None
        if text is None:
            with open(self.path, encoding="utf-8", errors="replace") as source:
                for index, line in enumerate(source):
                    if index == number:
                        text = line.strip()
                        break
        raise Unusable(f"{self.path}:{number + 1}: PINS line not understood ({what}): {text}")

    def peek(self):
        return self.tokens[self.at][0] if self.at < len(self.tokens) else None

    def take(self, what="a word"):
        if self.at >= len(self.tokens) or self.tokens[self.at][0] == ";":
            self.fail(f"{what} expected")
        word = self.tokens[self.at][0]
        self.at += 1
        return word

    def line(self):
        return self.tokens[self.at][1]

    def expect(self, word):
        if self.peek() != word:
            self.fail(f"'{word}' expected")
        self.at += 1

    def integer(self):
        word = self.take("a number")
        if not re.fullmatch(r"-?\d+", word):
            self.at -= 1
            self.fail(f"integer expected, not '{word}'")
        return int(word)

    def point(self):
        self.expect("(")
        x = self.integer()
        y = self.integer()
        self.expect(")")
        return (x, y)


def parse_pin(path, tokens, lines):
    cur = Cursor(path, tokens, lines)
    cur.expect("-")
    pin = Pin(cur.take("pin name"), tokens[0][1])
    pin.last_line = tokens[-1][1]
    implicit = None

    def port_for_geometry():
        # geometry before any PORT forms one port of its own
        nonlocal implicit
        if implicit is None:
            implicit = Port()
            pin.ports.append(implicit)
        return implicit

    explicit_ports = False
    while cur.peek() != ";":
        cur.expect("+")
        line = cur.line()
        keyword = cur.take("keyword")
        if keyword == "NET":
            pin.net = cur.take("net name")
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword == "DIRECTION":
            direction = cur.take("direction")
            if direction not in DIRECTIONS:
                cur.at -= 1
                cur.fail(f"direction '{direction}'")
            if direction == "OUTPUT" and cur.peek() == "TRISTATE":
                cur.at += 1
                direction = "OUTPUT TRISTATE"
            pin.direction = direction
        elif keyword == "USE":
            use = cur.take("use")
            if use not in USES:
                cur.at -= 1
                cur.fail(f"use '{use}'")
            pin.use = use
        elif keyword in ("SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            pin.properties.append(f"{keyword} {cur.take()}")
        elif keyword == "NETEXPR":
            words = [cur.take("expression")]
            while not (words[-1].endswith('"') and (len(words) > 1 or len(words[0]) > 1)):
                words.append(cur.take("end of the expression"))
            pin.properties.append(f"NETEXPR {' '.join(words)}")
        elif keyword.startswith("ANTENNA"):
            words = [keyword, cur.take("antenna value")]
            if cur.peek() == "LAYER":
                cur.at += 1
                words += ["LAYER", cur.take("layer")]
            pin.properties.append(" ".join(words))
        elif keyword == "PORT":
            if implicit is not None:
                cur.at -= 1
                cur.fail("PORT after geometry outside a PORT")
            explicit_ports = True
            pin.ports.append(Port())
        elif keyword in ("LAYER", "POLYGON"):
            port = pin.ports[-1] if explicit_ports else port_for_geometry()
            layer = cur.take("layer")
            mask = rule = None
            while cur.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                word = cur.take()
                value = cur.integer()
                if word == "MASK":
                    mask = value
                else:
                    rule = (word, value)
            if keyword == "LAYER":
                (x1, y1), (x2, y2) = cur.point(), cur.point()
                shape = ("RECT", layer, mask, rule, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                points = []
                while cur.peek() == "(":
                    points.append(cur.point())
                if len(points) < 3:
                    cur.fail("a polygon needs three points")
                shape = ("POLYGON", layer, mask, rule, tuple(points))
            port.shapes.append(shape)
            port.shape_lines.append(line)
        elif keyword == "VIA":
            port = pin.ports[-1] if explicit_ports else port_for_geometry()
            via = cur.take("via name")
            mask = None
            if cur.peek() == "MASK":
                cur.at += 1
                mask = cur.integer()
            port.shapes.append(("VIA", via, mask, None, cur.point()))
            port.shape_lines.append(line)
        elif keyword in STATUSES:
            port = pin.ports[-1] if explicit_ports else port_for_geometry()
            if port.status is not None:
                cur.at -= 1
                cur.fail("a second placement for one port")
            port.status = keyword
            port.point = cur.point()
            orient = cur.take("orientation")
            if orient not in ORIENTS:
                cur.at -= 1
                cur.fail(f"orientation '{orient}'")
            port.orient = orient
            port.place_line = line
        else:
            cur.at -= 1
            cur.fail(f"keyword '{keyword}'")
    if cur.at != len(tokens) - 1:
        cur.fail("words after ';'")
    if pin.net is None:
        cur.fail("no NET")
    return pin


# GEOMETRY

def orient_point(orient, x, y):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }[orient]


def oriented_shapes(port):
    """The port's shapes after its orientation, relative to its point, sorted."""
    orient = port.orient or "N"
    out = []
    for kind, layer, mask, rule, coords in port.shapes:
        if kind == "RECT":
            x1, y1 = orient_point(orient, coords[0], coords[1])
            x2, y2 = orient_point(orient, coords[2], coords[3])
            coords = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        elif kind == "POLYGON":
            coords = tuple(orient_point(orient, x, y) for x, y in coords)
        else:
            coords = orient_point(orient, *coords)
        out.append((kind, layer, mask, rule, coords))
    return sorted(out, key=repr)


def port_box(port):
    """Bounding box of the placed port in absolute coordinates, or None."""
    if port.point is None:
        return None
    px, py = port.point
    xs, ys = [], []
    for kind, _, _, _, coords in oriented_shapes(port):
        if kind == "RECT":
            xs += [coords[0], coords[2]]
            ys += [coords[1], coords[3]]
        elif kind == "POLYGON":
            xs += [x for x, _ in coords]
            ys += [y for _, y in coords]
        else:
            xs.append(coords[0])
            ys.append(coords[1])
    if not xs:
        xs, ys = [0], [0]
    return (px + min(xs), py + min(ys), px + max(xs), py + max(ys))


def classify(design):
    """Edge of every pin: N, E, S, W, a corner such as N+W, interior or unplaced,
    and its doubled centre along that edge."""
    xlo, ylo, xhi, yhi = design.die
    for pin in design.pins.values():
        labels = []
        along = None
        for port in pin.ports:
            box = port_box(port)
            if box is None:
                labels.append("unplaced")
                continue
            sides = [side for side, touches in (("N", box[3] >= yhi), ("E", box[2] >= xhi),
                                               ("S", box[1] <= ylo), ("W", box[0] <= xlo)) if touches]
            label = "+".join(sides) if sides else "interior"
            labels.append(label)
            if along is None and label in SIDES:
                along = box[1] + box[3] if label in ("E", "W") else box[0] + box[2]
        if not labels:
            labels = ["unplaced"]
        unique = sorted(set(labels))
        pin.edge = unique[0] if len(unique) == 1 else "/".join(unique)
        pin.along = along


def edge_sequences(design, names=None):
    sequences = {}
    for side in SIDES:
        members = [pin for pin in design.pins.values() if pin.edge == side
                   and (names is None or pin.name in names)]
        members.sort(key=lambda pin: (pin.along, pin.name))
        sequences[side] = [pin.name for pin in members]
    return sequences


def group_of(name):
    return BUS_INDEX.sub("", name)


# FORMATTING IN UM

class Units:
    def __init__(self, units):
        self.units = decimal.Decimal(units)

    def v(self, value):
        text = f"{(decimal.Decimal(value) / self.units).normalize():f}"
        return "0" if text in ("-0", "0") else text

    def pt(self, point):
        return "none" if point is None else f"({self.v(point[0])}, {self.v(point[1])})"

    def shape(self, shape):
        kind, layer, mask, rule, coords = shape
        extra = (f" MASK {mask}" if mask is not None else "") + \
                (f" {rule[0]} {self.v(rule[1])}" if rule else "")
        if kind == "RECT":
            body = f"{self.pt(coords[:2])} {self.pt(coords[2:])}"
        elif kind == "POLYGON":
            body = " ".join(self.pt(p) for p in coords)
        else:
            return f"VIA {layer}{extra} {self.pt(coords)}"
        return f"{layer}{extra} {body}" if kind == "RECT" else f"POLYGON {layer}{extra} {body}"

    def shapes(self, shapes, limit=3):
        text = "; ".join(self.shape(s) for s in shapes[:limit])
        if len(shapes) > limit:
            text += f"; ... {len(shapes)} shapes"
        return text or "no shapes"

    def box(self, box):
        return f"{self.pt(box[:2])} {self.pt(box[2:])}"


def layers_of(port):
    return sorted(shape[1] if shape[0] != "VIA" else f"via {shape[1]}" for shape in port.shapes)


# COMPARISON

class Result:
    def __init__(self):
        self.differences = []          # (pin, kind, old, new)
        self.kinds = collections.Counter()
        self.pins = set()

    def add(self, pin, kind, old, new):
        self.differences.append((pin, kind, old, new))
        self.kinds[kind] += 1
        if pin != "-":
            self.pins.add(pin)


def compare_common(ref, new, result, u):
    if ref.design != new.design:
        result.add("-", "design", ref.design, new.design)
    if ref.die != new.die:
        result.add("-", "outline", u.box(ref.die), u.box(new.die))
    for name in ref.pins:
        if name not in new.pins:
            result.add(name, "missing", f"{ref.pins[name].edge} {u.pt(first_point(ref.pins[name]))}", "absent")
    for name in new.pins:
        if name not in ref.pins:
            result.add(name, "added", "absent", f"{new.pins[name].edge} {u.pt(first_point(new.pins[name]))}")


def first_point(pin):
    return pin.ports[0].point if pin.ports else None


def compare_strict(ref, new, result, u):
    compare_common(ref, new, result, u)
    for name, old in ref.pins.items():
        pin = new.pins.get(name)
        if pin is None:
            continue
        # The name of the net behind a pin is the layout's own and is not compared.
        for kind, a, b in (("direction", old.direction, pin.direction),
                           ("use", old.use, pin.use), ("special", old.special, pin.special),
                           ("property", old.properties, pin.properties)):
            if a != b:
                result.add(name, kind, a, b)
        if len(old.ports) != len(pin.ports):
            result.add(name, "ports", len(old.ports), len(pin.ports))
            continue
        for index, (a, b) in enumerate(zip(old.ports, pin.ports)):
            tag = f" (port {index + 1})" if len(old.ports) > 1 else ""
            if layers_of(a) != layers_of(b):
                result.add(name, "layer" + tag, " ".join(layers_of(a)), " ".join(layers_of(b)))
            elif sorted(a.shapes, key=repr) != sorted(b.shapes, key=repr):
                result.add(name, "shape" + tag, u.shapes(sorted(a.shapes, key=repr)),
                           u.shapes(sorted(b.shapes, key=repr)))
            if a.point != b.point:
                result.add(name, "position" + tag, u.pt(a.point), u.pt(b.point))
            if a.orient != b.orient:
                result.add(name, "orientation" + tag, a.orient, b.orient)
            if a.status != b.status:
                result.add(name, "status" + tag, a.status, b.status)
        if old.edge != pin.edge:
            result.add(name, "edge", old.edge, pin.edge)
    compare_order(ref, new, result)


def compare_order(ref, new, result):
    """Name sequence of every edge, over the pins that lie on that same edge
    in both files (a pin that is missing, added or on another edge is
    reported as such)."""
    same = {name for name, pin in ref.pins.items() if name in new.pins and new.pins[name].edge == pin.edge}
    old_seq, new_seq = edge_sequences(ref, same), edge_sequences(new, same)
    for side in SIDES:
        a, b = old_seq[side], new_seq[side]
        if a == b:
            continue
        first = next(i for i in range(len(a)) if a[i] != b[i])
        last = max(i for i in range(len(a)) if a[i] != b[i])
        moved = sum(1 for i in range(len(a)) if a[i] != b[i])
        window = slice(max(0, first - 1), min(len(a), first + 3))
        result.add(f"({side} edge)", "order", f"from #{window.start + 1}: " + " ".join(a[window]),
                   " ".join(b[window]) + f"  ({moved} of {len(a)} places differ, #{first + 1} to #{last + 1})")


def compare_listing(ref, new, result, u):
    """Pins may move along their own edge. Returns {group: [moved, total, largest]}."""
    compare_common(ref, new, result, u)
    totals = collections.Counter(group_of(name) for name in ref.pins)
    groups = {}
    for name, old in ref.pins.items():
        pin = new.pins.get(name)
        if pin is None:
            continue
        if old.direction != pin.direction:
            result.add(name, "direction", old.direction, pin.direction)
        if len(old.ports) != len(pin.ports):
            result.add(name, "ports", len(old.ports), len(pin.ports))
            continue
        failed = False
        for a, b in zip(old.ports, pin.ports):
            if layers_of(a) != layers_of(b):
                result.add(name, "layer", " ".join(layers_of(a)), " ".join(layers_of(b)))
                failed = True
            elif oriented_shapes(a) != oriented_shapes(b):
                result.add(name, "shape", u.shapes(oriented_shapes(a)), u.shapes(oriented_shapes(b)))
                failed = True
        if old.edge != pin.edge:
            result.add(name, "edge", f"{old.edge} {u.pt(first_point(old))}", f"{pin.edge} {u.pt(first_point(pin))}")
            continue
        if failed:
            continue
        moved = [(a, b) for a, b in zip(old.ports, pin.ports) if a.point != b.point]
        if not moved:
            continue
        if old.edge not in SIDES:
            a, b = moved[0]
            result.add(name, "position", f"{old.edge} {u.pt(a.point)}",
                       f"{pin.edge} {u.pt(b.point)} (moved, but not on one edge)")
            continue
        moves = [abs(b.point[0] - a.point[0]) + abs(b.point[1] - a.point[1]) for a, b in moved]
        entry = groups.setdefault(group_of(name), [0, totals[group_of(name)], 0, old.edge])
        entry[0] += 1
        entry[2] = max(entry[2], max(moves))
        if old.edge not in entry[3].split("/"):
            entry[3] += "/" + old.edge
    return groups


def edge_counts(design):
    counts = collections.Counter(pin.edge for pin in design.pins.values())
    order = [side for side in SIDES if counts[side]] + sorted(e for e in counts if e not in SIDES)
    return ", ".join(f"{edge} {counts[edge]}" for edge in order)


def run_compare(mode, ref_path, new_path, show, out):
    try:
        ref = read_def(ref_path)
        new = read_def(new_path)
    except Unusable as error:
        out(f"FAIL pins {mode}: {error}")
        return 2
    if ref.units != new.units:
        out(f"FAIL pins {mode}: units differ, reference {ref.units} per um, checked {new.units} per um; "
            "not compared")
        return 2
    u = Units(ref.units)
    result = Result()
    out(f"reference {ref_path}: {ref.design}, {len(ref.pins)} pins, die {u.box(ref.die)} um, "
        f"{ref.units} units per um")
    out(f"checked   {new_path}: {new.design}, {len(new.pins)} pins, die {u.box(new.die)} um")
    out(f"edges of the reference: {edge_counts(ref)}")
    out(f"edges of the checked:   {edge_counts(new)}")
    groups = None
    if mode == "strict":
        compare_strict(ref, new, result, u)
    else:
        groups = compare_listing(ref, new, result, u)
    common = len(set(ref.pins) & set(new.pins))
    out(f"pins: reference {len(ref.pins)}, checked {len(new.pins)}, in both {common}, "
        f"missing {result.kinds['missing']}, added {result.kinds['added']}")
    if result.differences:
        kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(result.kinds.items()))
        out(f"differences: {len(result.differences)} in {len(result.pins)} pins ({kinds})")
        out(f"first {min(show, len(result.differences))} differences (pin: what: old -> new, um):")
        for name, kind, old, new_value in result.differences[:show]:
            out(f"  {name}: {kind}: {old} -> {new_value}")
    else:
        out("differences: 0")
    if groups is not None:
        moved = sum(entry[0] for entry in groups.values())
        out(f"moved along their edge: {moved} pins in {len(groups)} groups")
        if groups:
            width = max(len(group) for group in groups)
            for group in sorted(groups):
                count, total, largest, edge = groups[group]
                out(f"  {group.ljust(width)}  {count:4d} of {total:4d} pins moved, largest {u.v(largest)} um, "
                    f"edge {edge}")
    if result.differences:
        out(f"FAIL pins {mode} {ref.design}: {len(result.differences)} differences in "
            f"{len(result.pins)} pins against {ref_path}")
        return 1
    if mode == "strict":
        out(f"PASS pins strict {ref.design}: all {len(ref.pins)} pins as in {ref_path} "
            f"(positions, layers, shapes, orientation, order along {sum(1 for s in SIDES if edge_sequences(ref)[s])} edges)")
    else:
        out(f"PASS pins listing {ref.design}: {len(ref.pins)} pins on their edges, layers and shapes "
            f"as in {ref_path}, outline the same")
    return 0


# MUTANTS
# Each edit changes whole lines of the reference as OpenROAD writes them:
# one placement per line, one shape per line, one line per statement start.

PLACE_LINE = re.compile(r"^(\s*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\).*)$", re.S)
LAYER_LINE = re.compile(r"^(\s*\+\s+LAYER\s+)(\S+)(\s.*)$", re.S)


def simple_pins(design):
    """Signal pins with one port of one rectangle, placed on a side."""
    out = []
    for pin in design.pins.values():
        if pin.special or pin.use in ("POWER", "GROUND") or len(pin.ports) != 1:
            continue
        port = pin.ports[0]
        if len(port.shapes) != 1 or port.shapes[0][0] != "RECT" or port.point is None:
            continue
        if pin.edge in SIDES and port.place_line is not None:
            out.append(pin)
    return out


def set_point(design, pin, point):
    line = design.lines[pin.ports[0].place_line]
    match = PLACE_LINE.match(line)
    if not match:
        raise Unusable(f"cannot edit the placement of {pin.name}: {line.strip()}")
    design.lines[pin.ports[0].place_line] = f"{match.group(1)}{point[0]}{match.group(3)}{point[1]}{match.group(5)}"


def along_axis(edge):
    # pins of the west and east edges move in y, along horizontal tracks (TRACKS Y)
    return "Y" if edge in ("E", "W") else "X"


def track_step(design, pin):
    layer = pin.ports[0].shapes[0][1]
    track = design.tracks.get((layer, along_axis(pin.edge)))
    if not track:
        return None
    return track[1]


def mutant_shift(design):
    """One pin moved by one routing track along its edge, between its neighbours."""
    sequences = edge_sequences(design)
    simple = {pin.name for pin in simple_pins(design)}
    xlo, ylo, xhi, yhi = design.die
    for side in ("W", "S", "E", "N"):
        names = sequences[side]
        for index, name in enumerate(names):
            pin = design.pins[name]
            step = track_step(design, pin) if name in simple else None
            if not step:
                continue
            low = design.pins[names[index - 1]].along if index > 0 else None
            high = design.pins[names[index + 1]].along if index + 1 < len(names) else None
            for sign in (1, -1):
                along = pin.along + 2 * sign * step
                if (low is not None and along <= low) or (high is not None and along >= high):
                    continue
                x, y = pin.ports[0].point
                new = (x, y + sign * step) if side in ("E", "W") else (x + sign * step, y)
                box = port_box(pin.ports[0])
                if side in ("E", "W") and not (ylo <= box[1] + sign * step and box[3] + sign * step <= yhi):
                    continue
                if side in ("N", "S") and not (xlo <= box[0] + sign * step and box[2] + sign * step <= xhi):
                    continue
                set_point(design, pin, new)
                return (f"{name} ({side} edge, {pin.ports[0].shapes[0][1]}) moved by one track "
                        f"({Units(design.units).v(step)} um) from {Units(design.units).pt((x, y))} "
                        f"to {Units(design.units).pt(new)}")
    raise Unusable("no pin that can move by one track between its neighbours")


def mutant_layer(design):
    """One pin moved to another layer, shape and point kept."""
    simple = simple_pins(design)
    for pin in simple:
        layer = pin.ports[0].shapes[0][1]
        others = collections.Counter(p.ports[0].shapes[0][1] for p in simple if p.edge == pin.edge)
        del others[layer]
        if others:
            target = others.most_common(1)[0][0]
        else:
            axis = along_axis(pin.edge)
            candidates = sorted(l for (l, a) in design.tracks if a == axis and l != layer)
            if not candidates:
                continue
            target = candidates[0]
        number = pin.ports[0].shape_lines[0]
        match = LAYER_LINE.match(design.lines[number])
        if not match or match.group(2) != layer:
            continue
        design.lines[number] = f"{match.group(1)}{target}{match.group(3)}"
        return f"{pin.name} ({pin.edge} edge) moved from layer {layer} to {target}, point and shape kept"
    raise Unusable("no pin whose layer can be changed")


def mutant_swap(design):
    """Two neighbouring pins of one edge, of one direction, layer and shape,
    exchange their points, so the order along the edge changes."""
    sequences = edge_sequences(design)
    simple = {pin.name for pin in simple_pins(design)}
    u = Units(design.units)
    for side in ("W", "S", "E", "N"):
        names = sequences[side]
        for first, second in zip(names, names[1:]):
            a, b = design.pins[first], design.pins[second]
            if first not in simple or second not in simple or a.direction != b.direction:
                continue
            pa, pb = a.ports[0], b.ports[0]
            if (pa.shapes, pa.orient, pa.status) != (pb.shapes, pb.orient, pb.status):
                continue
            point_a, point_b = pa.point, pb.point
            set_point(design, a, point_b)
            set_point(design, b, point_a)
            return (f"{first} {u.pt(point_a)} and {second} {u.pt(point_b)} ({side} edge, "
                    f"{pa.shapes[0][1]}) swapped")
    raise Unusable("no two neighbouring pins of the same kind")


def mutant_remove(design):
    """One pin removed, and the count of the PINS section lowered by one."""
    simple = simple_pins(design)
    pin = simple[len(simple) // 2]
    first, last = pin.first_line, pin.last_line
    if not design.lines[first].lstrip().startswith("- ") or not design.lines[last].rstrip().endswith(";"):
        raise Unusable(f"cannot cut {pin.name} out of lines {first + 1}..{last + 1}")
    for number in range(first, last + 1):
        design.lines[number] = ""
    header = design.lines[design.pins_line]
    design.lines[design.pins_line] = re.sub(r"\d+", str(design.declared - 1), header, count=1)
    return f"{pin.name} ({pin.edge} edge) removed, PINS {design.declared} -> {design.declared - 1}"


def mutant_edge(design):
    """One pin moved to the opposite edge, layer, shape and place along the edge kept."""
    opposite = {"W": "E", "E": "W", "S": "N", "N": "S"}
    xlo, ylo, xhi, yhi = design.die
    u = Units(design.units)
    for pin in simple_pins(design):
        port = pin.ports[0]
        x, y = port.point
        box = port_box(port)
        if pin.edge == "W":
            new = (x + (xhi - box[2]), y)
        elif pin.edge == "E":
            new = (x - (box[0] - xlo), y)
        elif pin.edge == "S":
            new = (x, y + (yhi - box[3]))
        else:
            new = (x, y - (box[1] - ylo))
        set_point(design, pin, new)
        return (f"{pin.name} moved from the {pin.edge} edge {u.pt((x, y))} to the "
                f"{opposite[pin.edge]} edge {u.pt(new)}, layer and shape kept")
    raise Unusable("no pin to move to another edge")


MUTANTS = {
    "none": lambda design: "unchanged copy",
    "shift": mutant_shift,
    "layer": mutant_layer,
    "swap": mutant_swap,
    "remove": mutant_remove,
    "edge": mutant_edge,
    "slide": mutant_shift,
}


def write_mutant(kind, ref_path, out_path):
    design = read_def(ref_path, keep_lines=True)
    what = MUTANTS[kind](design)
    os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
    with open(out_path + ".tmp", "w", encoding="utf-8") as sink:
        sink.writelines(design.lines)
    os.replace(out_path + ".tmp", out_path)
    return what


# FAULTS
# (name, level, kind, mode, expected exit, what the report must hold)
FAULTS = [
    ("top_copy", "top", "none", "strict", 0, None),
    ("top_shift_track", "top", "shift", "strict", 1, ": position: "),
    ("top_other_layer", "top", "layer", "strict", 1, ": layer: "),
    ("top_swap_neighbours", "top", "swap", "strict", 1, ": order: "),
    ("top_pin_removed", "top", "remove", "strict", 1, ": missing: "),
    ("slice_copy", "slice", "none", "listing", 0, None),
    ("slice_other_edge", "slice", "edge", "listing", 1, ": edge: "),
    ("slice_slide_control", "slice", "slide", "listing", 0, "1 of"),
]


def run_faults(top, slice_, folder):
    script = os.path.abspath(__file__)
    os.makedirs(folder, exist_ok=True)
    refs = {"top": top, "slice": slice_}
    failed = 0
    for name, level, kind, mode, expected, marker in FAULTS:
        mutant = os.path.join(folder, f"{name}.def")
        report = os.path.join(folder, f"{name}.txt")
        try:
            what = write_mutant(kind, refs[level], mutant)
        except Unusable as error:
            print(f"FAIL {name}: mutant not written: {error}")
            failed += 1
            continue
        code = subprocess.run([sys.executable, script, mode, refs[level], mutant, "--report", report],
                              stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
        with open(report, encoding="utf-8") as source:
            text = source.read()
        verdict = text.strip().splitlines()[-1] if text.strip() else "(no report)"
        ok = code == expected
        if ok and marker and kind == "slide":
            group = group_of(what.split(" ")[0])
            ok = any(re.match(rf"\s*{re.escape(group)}\s+{marker} ", line) for line in text.splitlines())
        elif ok and marker:
            ok = marker in text
        word = "refused" if code == 1 else "passed" if code == 0 else f"error {code}"
        need = "refused" if expected == 1 else "passed"
        state = "ok" if ok else "WRONG"
        print(f"{state:5s} {name:21s} {mode:7s} {word}, must be {need}: {what}")
        if not ok:
            print(f"      {verdict}")
            failed += 1
    if failed:
        print(f"FAIL pins faults: {failed} of {len(FAULTS)} cases wrong, reports in {folder}")
        return 1
    print(f"PASS pins faults: {sum(1 for f in FAULTS if f[4] == 1)} mutants refused, "
          f"{sum(1 for f in FAULTS if f[4] == 0)} copies and controls passed, reports in {folder}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    for mode in ("strict", "listing"):
        check = sub.add_parser(mode)
        check.add_argument("reference")
        check.add_argument("checked")
        check.add_argument("--show", type=int, default=20, help="differences listed (20)")
        check.add_argument("--report", help="also write the report to this file")
    mutate = sub.add_parser("mutate")
    mutate.add_argument("kind", choices=sorted(MUTANTS))
    mutate.add_argument("reference")
    mutate.add_argument("out")
    faults = sub.add_parser("faults")
    faults.add_argument("--top", required=True)
    faults.add_argument("--slice", required=True)
    faults.add_argument("--dir", required=True)
    args = parser.parse_args()

    if args.command in ("strict", "listing"):
        lines = []

        def out(text):
            print(text, flush=True)
            lines.append(text)
        code = run_compare(args.command, args.reference, args.checked, args.show, out)
        if args.report:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            with open(args.report, "w", encoding="utf-8") as sink:
                sink.write("\n".join(lines) + "\n")
        return code
    if args.command == "mutate":
        try:
            print(write_mutant(args.kind, args.reference, args.out))
        except Unusable as error:
            print(f"FAIL pins mutate: {error}")
            return 2
        return 0
    return run_faults(args.top, args.slice, args.dir)


if __name__ == "__main__":
    sys.exit(main())
