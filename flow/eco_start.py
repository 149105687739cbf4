#!/usr/bin/env python3
"""Write the signed-off DEF without its withdrawn cells, as the start that
the ECO's sign-off compares ports, pins and outline with.

Sign-off reads the start with the updated kit's cell LEFs, which lack the
withdrawn cells, so the DEF as signed off cannot be read there. Only the
instances of withdrawn cells and their pins on nets are left out; the
die, rows, tracks, ports and every other line stay as they were.
"""

import argparse
import re
import sys
from pathlib import Path

CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--withdrawn", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    withdrawn = set(args.withdrawn.read_text().split())
    lines = args.def_file.read_text().splitlines(keepends=True)
    if not withdrawn:
        sys.exit(f"ERROR: {args.withdrawn} lists no cell")

    section = None
    dropped = set()
    kept = []
    declared = found = 0
    count_line = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            section = "components"
            declared = int(words[1])
            count_line = len(kept)
        elif words[:2] == ["END", "COMPONENTS"]:
            section = None
        elif words[:1] == ["NETS"]:
            section = "nets"
        elif words[:2] == ["END", "NETS"]:
            section = None
        elif section == "components":
            if words[:1] != ["-"] or not line.rstrip().endswith(";") or len(words) < 3:
                sys.exit(f"ERROR: {args.def_file}:{number}: component not on one line")
            found += 1
            if words[2] in withdrawn:
                dropped.add(words[1])
                continue
        elif section == "nets" and dropped and not words[:1] == ["NEW"] and not words[:2] == ["+", "ROUTED"]:
            line = CONNECTION.sub(lambda match: "" if match.group(1) in dropped else match.group(0), line)
        kept.append(line)
    if count_line is None or found != declared:
        sys.exit(f"ERROR: {args.def_file}: {found} components against {declared} declared")
    kept[count_line] = f"COMPONENTS {declared - len(dropped)} ;\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(kept))
    print(f"start {args.out}: {len(dropped)} of {declared} components left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
