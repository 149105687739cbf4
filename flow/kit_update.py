#!/usr/bin/env python3
"""Apply the kit update to a copy of the installed ASAP7 views.

The update withdraws every two-input XOR and XNOR and the lowest drive of
each AO and OA family in each Vt, and raises the capacitance of every
signal layer by 10%. The copies are written under --out; the installed
kit is never changed.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
VTS = ("RVT", "LVT", "SLVT")
LIB_KINDS = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
             "OA_{vt}_{corner}_nldm_211120.lib.gz", "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
             "SEQ_{vt}_{corner}_nldm_220123.lib")
MACRO_LIBS = ("fakeregfile_64x64.lib",)
CELL_LEFS = tuple(f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL"))
CAP_SCALE = 1.10

XOR_CELL = re.compile(r"^X(N)?OR2")
FAMILY_CELL = re.compile(r"^((?:AO|OA)[0-9]+)x([0-9p]+)_(ASAP7_75t_[A-Z]+)$")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class KitError(Exception):
    pass


# LIBERTY
def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as source:
        return source.read()


def write_text(path, text):
    if path.suffix == ".gz":
        # mtime 0 keeps the bytes, and so the make signatures, the same on a rerun
        with open(path, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", mtime=0) as sink:
            sink.write(text.encode())
    else:
        path.write_text(text)


def liberty_cells(path, text):
    """Name and character span of each cell group at the library's top level."""
    cells = []
    depth = 0
    index = 0
    length = len(text)
    group_start = None
    library_seen = False
    header = re.compile(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    token = re.compile(r'/\*|"|\{|\}')
    while True:
        match = token.search(text, index)
        if not match:
            break
        index = match.start()
        char = match.group()
        if char == "/*":
            end = text.find("*/", index + 2)
            if end < 0:
                raise KitError(f"{path}: comment not closed")
            index = end + 2
            continue
        if char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise KitError(f"{path}: string not closed")
            index = end + 1
            continue
        if char == "{":
            if depth == 0:
                if not re.search(r"library\s*\(\s*[A-Za-z0-9_]+\s*\)\s*$", text[max(0, index - 200):index]):
                    raise KitError(f"{path}: first group is not a library")
                library_seen = True
            elif depth == 1:
                line_start = text.rfind("\n", 0, index) + 1
                match = header.match(text, line_start)
                if match and match.end() == index + 1:
                    group_start = (match.group(1), line_start)
            depth += 1
        else:
            depth -= 1
            if depth < 0:
                raise KitError(f"{path}: unbalanced braces")
            if depth == 1 and group_start is not None:
                name, start = group_start
                end = text.find("\n", index)
                cells.append((name, start, length if end < 0 else end + 1))
                group_start = None
        index += 1
    if depth != 0 or not library_seen:
        raise KitError(f"{path}: library group not closed")
    if not cells:
        raise KitError(f"{path}: no cell found")
    return cells


def withdrawn_cells(names):
    lowest = {}
    withdrawn = set()
    for name in names:
        if XOR_CELL.match(name):
            withdrawn.add(name)
            continue
        match = FAMILY_CELL.match(name)
        if match:
            family, drive, flavor = match.groups()
            strength = float(drive.replace("p", "."))
            key = (family, flavor)
            if key not in lowest or strength < lowest[key][0]:
                lowest[key] = (strength, name)
    withdrawn.update(name for _, name in lowest.values())
    return withdrawn


def update_liberty(kit, out):
    lib_dir = kit / "lib" / "NLDM"
    files = [lib_dir / f"asap7sc7p5t_{kind.format(vt=vt, corner=corner)}"
             for corner in CORNERS for vt in VTS for kind in LIB_KINDS]
    parsed = {}
    for path in files:
        text = read_text(path)
        parsed[path] = (text, liberty_cells(path, text))
    withdrawn = withdrawn_cells({name for _, cells in parsed.values() for name, _, _ in cells})
    removed_by_corner = {}
    (out / "lib").mkdir(parents=True, exist_ok=True)
    for path, (text, cells) in parsed.items():
        pieces = []
        position = 0
        removed = []
        for name, start, end in cells:
            if name in withdrawn:
                pieces.append(text[position:start])
                position = end
                removed.append(name)
        pieces.append(text[position:])
        kept = "".join(pieces)
        left = [name for name, _, _ in liberty_cells(path, kept)]
        if any(name in withdrawn for name in left) or len(left) != len(cells) - len(removed):
            raise KitError(f"{path}: cells left after removal do not add up")
        write_text(out / "lib" / path.name, kept)
        corner = next(c for c in CORNERS if f"_{c}_" in path.name)
        removed_by_corner.setdefault(corner, set()).update(removed)
        print(f"liberty {path.name}: {len(cells)} cells, {len(removed)} removed"
              + (f" ({' '.join(sorted(removed))})" if removed else ""))
    for corner, names in removed_by_corner.items():
        if names != withdrawn:
            raise KitError(f"corner {corner} lacks {len(withdrawn - names)} of the withdrawn cells")
    for name in MACRO_LIBS:
        source = lib_dir / name
        read_text(source)
        (out / "lib" / name).write_text(read_text(source))
        print(f"liberty {name}: copied unchanged")
    return withdrawn


# LEF
def update_lef(kit, out, withdrawn):
    (out / "lef").mkdir(parents=True, exist_ok=True)
    found = set()
    for name in CELL_LEFS:
        path = kit / "lef" / name
        lines = path.read_text().splitlines(keepends=True)
        kept = []
        macro = None
        drop = False
        macros = removed = 0
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words[:1] == ["MACRO"]:
                if macro is not None or len(words) != 2:
                    raise KitError(f"{path}:{number}: MACRO inside {macro} or without a name")
                macro = words[1]
                macros += 1
                drop = macro in withdrawn
                if drop:
                    removed += 1
                    found.add(macro)
            if not drop:
                kept.append(line)
            if macro is not None and words == ["END", macro]:
                macro = None
                drop = False
        if macro is not None or macros == 0 or not "".join(kept).rstrip().endswith("END LIBRARY"):
            raise KitError(f"{path}: MACRO {macro} not closed or no library end")
        (out / "lef" / name).write_text("".join(kept))
        print(f"lef {name}: {macros} macros, {removed} removed")
    missing = withdrawn - found
    if missing:
        raise KitError(f"withdrawn cells with no LEF macro: {' '.join(sorted(missing))}")


# EXTRACTION RULES
def update_rules(kit, out):
    path = kit / "rcx_patterns.rules"
    lines = path.read_text().splitlines()
    fixed = [re.compile(pattern) for pattern in (
        r"^Extraction Rules for OpenRCX$", r"^DIAGMODEL (ON|OFF)$", r"^LayerCount \d+$",
        r"^DensityRate( +\d+)+$", r"^DensityModel \d+$", r"^END DensityModel \d+$",
        rf"^WIDTH Table \d+ entries:( +{NUMBER})*$", r"^$")]
    header = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)( \d+)?( UNDER \d+)?$")
    table = re.compile(rf"^DIST count (\d+) width {NUMBER}$")
    row = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")
    result = []
    kind = None
    rows_left = None
    scaled = kept = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if rows_left is not None:
            if rows_left == 0:
                if text != "END DIST":
                    raise KitError(f"{path}:{number}: expected END DIST")
                rows_left = None
                result.append(line)
                continue
            match = row.match(text)
            if not match:
                raise KitError(f"{path}:{number}: unreadable row '{text}'")
            rows_left -= 1
            if kind == "RESOVER":
                result.append(line)
                continue
            # distance, coupling, fringe, resistance: the two capacitances scale
            distance, coupling, fringe, resistance = match.groups()
            result.append(" ".join((distance, f"{float(coupling) * CAP_SCALE:.6g}",
                                    f"{float(fringe) * CAP_SCALE:.6g}", resistance)))
            continue
        match = header.match(text)
        if match:
            kind = match.group(2)
            result.append(line)
            continue
        match = table.match(text)
        if match:
            if kind is None:
                raise KitError(f"{path}:{number}: table before any Metal header")
            rows_left = int(match.group(1))
            if kind == "RESOVER":
                kept += 1
            else:
                scaled += 1
            result.append(line)
            continue
        if any(pattern.match(text) for pattern in fixed):
            result.append(line)
            continue
        raise KitError(f"{path}:{number}: unreadable line '{text}'")
    if rows_left is not None or scaled == 0:
        raise KitError(f"{path}: last table not closed, or no table scaled")
    (out / path.name).write_text("\n".join(result) + "\n")
    print(f"rules {path.name}: {scaled} capacitance tables scaled by {CAP_SCALE:.2f}, "
          f"{kept} resistance tables kept")


# WIRE VALUES
def update_wire_values(kit, out):
    path = kit / "setRC.tcl"
    capacitance = re.compile(rf"^(set_(?:layer|wire)_rc .*-capacitance )({NUMBER})(.*)$")
    resistance_only = re.compile(rf"^set_layer_rc -via \S+ -resistance {NUMBER}$")
    result = []
    scaled = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        match = capacitance.match(text)
        if match:
            head, value, tail = match.groups()
            result.append(f"{head}{float(value) * CAP_SCALE:.6g}{tail}")
            scaled += 1
        elif text == "" or text.startswith("#") or resistance_only.match(text):
            result.append(line)
        else:
            raise KitError(f"{path}:{number}: unreadable line '{text}'")
    if scaled == 0:
        raise KitError(f"{path}: no capacitance found")
    (out / path.name).write_text("\n".join(result) + "\n")
    print(f"wire values {path.name}: {scaled} capacitances scaled by {CAP_SCALE:.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, type=Path, help="the platform folder of the installed kit")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    try:
        args.out.mkdir(parents=True, exist_ok=True)
        withdrawn = update_liberty(args.kit, args.out)
        update_lef(args.kit, args.out, withdrawn)
        update_rules(args.kit, args.out)
        update_wire_values(args.kit, args.out)
    except (KitError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    (args.out / "withdrawn.txt").write_text("\n".join(sorted(withdrawn)) + "\n")
    print(f"withdrawn: {len(withdrawn)} cells, listed in {args.out / 'withdrawn.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
