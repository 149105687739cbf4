import argparse
import collections
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BLOCKS = {"fakeregfile_64x64", "ssc_slice"}
PLACED = {"PLACED", "FIXED", "FIRM", "COVER"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


class ParseError(Exception):
    pass


def read_def(path):
    """Masters of the placed components, and the instance names of each block."""
    masters = collections.Counter()
    blocks = collections.defaultdict(list)
    declared = None
    statement = []
    with open(path) as source:
        inside = False
        for line in source:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-" or len(words) < 4:
                raise ParseError(f"{path}: component not understood: {' '.join(words)}")
            name, master = words[1], words[2]
            status = next((word for word in words if word in PLACED or word == "UNPLACED"), None)
            if status not in PLACED:
                raise ParseError(f"{path}: {name} ({master}) is not placed")
            masters[master] += 1
            if master in BLOCKS:
                blocks[master].append(name)
    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if statement:
        raise ParseError(f"{path}: COMPONENTS ends inside a statement")
    if sum(masters.values()) != declared:
        raise ParseError(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return masters, blocks


def read_netlist(path):
    """Masters of the instances in a flat netlist of one module."""
    masters = collections.Counter()
    modules = 0
    with open(path) as source:
        for line in source:
            if line.startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    if modules != 1:
        raise ParseError(f"{path}: {modules} modules, expected one")
    return masters


def count_vts(masters, path):
    """Standard cells by Vt, without physical-only cells and blocks."""
    vts = collections.Counter()
    for master, count in masters.items():
        if master in BLOCKS:
            continue
        match = CELL.match(master)
        if not match:
            raise ParseError(f"{path}: unknown master {master}")
        if not PHYSICAL.match(match.group(1)):
            vts[match.group(2)] += count
    return vts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--slices", type=int, default=8)
    arguments = parser.parse_args()

    levels = {}
    try:
        for level, def_path, netlist_path in (
            ("slice", arguments.slice_def, arguments.slice_netlist),
            ("top", arguments.top_def, arguments.top_netlist),
        ):
            masters, blocks = read_def(def_path)
            vts = count_vts(masters, def_path)
            # The netlist must hold the same cells, or the two come from
            # different runs.
            listed = count_vts(read_netlist(netlist_path), netlist_path)
            if listed != vts:
                raise ParseError(f"{netlist_path} and {def_path} differ: {dict(listed)} against {dict(vts)}")
            if sum(vts.values()) == 0:
                raise ParseError(f"{def_path}: no standard cell")
            levels[level] = (vts, blocks)
    except (OSError, ParseError) as error:
        print(f"FAIL vt: {error}")
        return 1

    slices = levels["top"][1].get("ssc_slice", [])
    if len(slices) != arguments.slices:
        print(f"FAIL vt: the top places {len(slices)} slices, expected {arguments.slices}")
        return 1
    design = collections.Counter()
    for vt, count in levels["slice"][0].items():
        design[vt] += count * len(slices)
    design.update(levels["top"][0])

    failed = False
    print(f"{'level':<8} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'share':>8}")
    for level, vts in (("slice", levels["slice"][0]), ("top", levels["top"][0]), ("design", design)):
        total = sum(vts.values())
        share = 100.0 * vts["SL"] / total
        print(f"{level:<8} {total:>8} {vts['SL']:>8} {vts['L']:>8} {vts['R']:>8} {share:>7.2f}%")
        print(f"FIGURE slvt_share_{level}_pct {share:.2f}")
        if share > arguments.limit_pct:
            failed = True
            print(f"FAIL vt: {level} SLVT share {share:.2f}% above {arguments.limit_pct:g}%")
    if failed:
        return 1
    print(f"PASS vt: SLVT at most {arguments.limit_pct:g}% of the standard cells at every level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
