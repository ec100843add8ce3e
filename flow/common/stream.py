#!/usr/bin/env python3
# =============================================================================
# stream.py  GDS of a routed DEF with the kit's cell layouts
# =============================================================================

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the kit's cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks placed from their own GDS")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # DEF with the platform's layer map
    # The LEF files are named in full here, because the technology file
    # names them relative to the DEF's folder, and a DEF read from anywhere
    # else would lose its vias with only a warning.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream: the DEF has no cell {arguments.top}")

    # Cell layouts
    libraries = []
    for gds in arguments.gds:
        library = db.Layout()
        library.read(gds)
        libraries.append(library)

    # The DEF reader places a mirrored instance of a cell that it read with
    # no layout as if the cell had no height, so its origin lands on the
    # DEF's corner. Each such instance is moved after its layout arrives,
    # so that its lower left corner is that corner.
    corners = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name in arguments.blocks and cell.bbox().empty():
            corners[instance.dcplx_trans.disp] = instance

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    filled = 0
    empty = []
    missing = []
    vias = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith("VIA") or cell.name.endswith("_DEF_FILL"):
            if cell.is_empty():
                missing.append(cell.name)
            vias += 1
            continue
        source = None
        for library in libraries:
            source = library.cell(cell.name)
            if source is not None:
                break
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
            filled += 1
        elif allowed is not None and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)

    moved = 0
    for corner, instance in corners.items():
        box = instance.dbbox()
        if box.empty():
            continue
        shift = db.DVector(corner.x - box.left, corner.y - box.bottom)
        if shift.length() > 1e-6:
            instance.transform(db.DTrans(shift))
            moved += 1

    print(f"stream: {filled} cells from the kit's GDS, {vias} via cells, {moved} mirrored blocks set on their corners")
    for name in sorted(empty):
        print(f"stream: {name} has no layout in the kit and stays an empty cell")
    if missing:
        for name in sorted(missing):
            print(f"stream: {name} has no layout", file=sys.stderr)
        sys.exit(1)

    # Only the top cell's tree is written, with no date, so that the same
    # layout streams to the same file.
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    save_options.select_cell(top.cell_index())
    layout.write(arguments.output, save_options)
    print(f"stream: wrote {arguments.output}")


if __name__ == "__main__":
    main()
