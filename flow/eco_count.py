#!/usr/bin/env python3
"""Count the instances of withdrawn cells in a gate-level netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--withdrawn", required=True, type=Path, help="one cell name a line")
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()
    try:
        withdrawn = set(args.withdrawn.read_text().split())
        text = args.netlist.read_text()
    except OSError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    if not withdrawn:
        print(f"ERROR: {args.withdrawn} lists no cell", file=sys.stderr)
        return 1
    cells = Counter(match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS)
    if sum(cells.values()) == 0:
        print(f"ERROR: no instance found in {args.netlist}", file=sys.stderr)
        return 1
    found = {name: count for name, count in cells.items() if name in withdrawn}
    total = sum(found.values())
    print(f"withdrawn cells in {args.netlist}: {total} of {sum(cells.values())} instances")
    for name in sorted(found):
        print(f"  {found[name]:6d} {name}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
