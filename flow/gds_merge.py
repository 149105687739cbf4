import argparse
import re
import sys

import klayout.db as kdb


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(
        description="Streams a routed DEF to GDS, with the cells' own layouts in place of their LEF views.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its LEF relative to the DEF's folder, and a
    # DEF read elsewhere would lose its vias, so every LEF is given in full.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"expected one top cell in {args.def_file}, found {len(tops)}")
    top = tops[0]

    library = kdb.Layout()
    for path in args.gds:
        library.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    macros = lef_macros(args.lef)
    replaced = 0
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = library.cell(cell.name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            replaced += 1
        elif allowed and allowed.fullmatch(cell.name):
            cell.clear()
            empty.append(cell.name)
        else:
            missing.append(cell.name)

    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing))}")

    # No time stamps, so that the same DEF always streams to the same file
    save = kdb.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {top.name}, {replaced} cells from the libraries, "
          f"{len(empty)} left empty ({' '.join(sorted(empty)) or 'none'}), written to {args.out}")


if __name__ == "__main__":
    main()
