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


def graft(target, source, source_cell, target_cell):
    """Fills target_cell with the shapes of source_cell, and places the cells
    of the target that bear its children's names, making those it lacks."""
    target_cell.clear()
    for index in source.layer_indexes():
        target_cell.shapes(target.layer(source.get_info(index))).insert(source_cell.shapes(index))
    for inst in source_cell.each_inst():
        child = source.cell(inst.cell_index)
        existing = target.cell(child.name)
        if existing is None:
            existing = target.create_cell(child.name)
            graft(target, source, child, existing)
        array = inst.cell_inst.dup()
        array.cell_index = existing.cell_index()
        target_cell.insert(array)


def main():
    parser = argparse.ArgumentParser(
        description="Streams a routed DEF to GDS, with the cells' own layouts in place of their LEF views.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--block-gds", action="append", default=[],
                        help="layout of a hardened block, whose top cell names its master")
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

    # A block's own cells keep the names of the library's, so they are placed
    # from the cells already in the layout rather than copied under new names.
    blocks = {}
    for path in args.block_gds:
        block = kdb.Layout()
        block.read(path)
        if len(block.top_cells()) != 1 or block.dbu != layout.dbu:
            sys.exit(f"{path}: expected one top cell at {layout.dbu} um a unit")
        blocks[block.top_cell().name] = block

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    macros = lef_macros(args.lef)
    replaced = 0
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros or cell.name in blocks:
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

    grafted = []
    for name, block in blocks.items():
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"the design has no instance of block {name}")
        graft(layout, block, block.top_cell(), cell)
        grafted.append(name)

    # No time stamps, so that the same DEF always streams to the same file
    save = kdb.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {top.name}, {replaced} cells from the libraries, {len(grafted)} blocks ({' '.join(grafted) or 'none'}), "
          f"{len(empty)} left empty ({' '.join(sorted(empty)) or 'none'}), written to {args.out}")


if __name__ == "__main__":
    main()
