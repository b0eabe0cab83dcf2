# ============================================================================
# check_offgrid.py  Drawing grid of the pin layers in a GDS, macros left out
# ============================================================================
"""Checks that every shape of the given layers lies on the drawing grid.

At the top, sign-off's design-rule check treats the kit's SRAMs that the
top places as black boxes, but reads the same SRAMs inside the hardened
partition's GDS, where the kit's own layout has zero-area Metal1 pin
shapes off the 5 nm grid (513 in RM_IHPSG13_1P_256x48_c2_bm_bist). This
check stands in for the kit's rule 3.1 (metal1_pin_Offgrid) there: it
reads the whole hierarchy, partitions included, and leaves out only the
cells named as black boxes.

Usage: python3 flow/check_offgrid.py GDS [--top CELL] [--layer L/D ...]
           [--black-box CELL ...] [--grid NM] [--report FILE]

Exit status 0 when no shape is off the grid, 1 when one is, 2 when the
input cannot be read.
"""
import argparse
import sys

import klayout.db as db


def parse_arguments(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--layer", action="append", default=[], help="layer/datatype, repeatable (default 8/2)")
    parser.add_argument("--black-box", action="append", default=[], help="cell left out with all below it")
    parser.add_argument("--grid", type=int, default=5, help="grid in nm (default 5)")
    parser.add_argument("--report", help="file for the off-grid shapes")
    return parser.parse_args(arguments)


def main(arguments):
    options = parse_arguments(arguments)
    layers = options.layer or ["8/2"]
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        print(f"FAIL off-grid check: cannot read {options.gds}: {error}")
        return 2
    if options.top:
        top = layout.cell(options.top)
        if top is None:
            print(f"FAIL off-grid check: no cell {options.top} in {options.gds}")
            return 2
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            print(f"FAIL off-grid check: {len(tops)} top cells in {options.gds}; name one with --top")
            return 2
        top = tops[0]
    # Grid in database units
    grid = round(options.grid * 1e-3 / layout.dbu)
    if grid < 1:
        print(f"FAIL off-grid check: grid {options.grid} nm is below the database unit")
        return 2
    for name in options.black_box:
        if layout.cell(name) is None:
            print(f"FAIL off-grid check: black box {name} is not in {options.gds}")
            return 2

    shapes = 0
    offgrid = []
    for spec in layers:
        layer_number, datatype = (int(part) for part in spec.split("/"))
        index = layout.find_layer(layer_number, datatype)
        if index is None:
            print(f"note: layer {spec} has no shapes in {options.gds}")
            continue
        iterator = top.begin_shapes_rec(index)
        for name in options.black_box:
            iterator.unselect_cells(name)
        while not iterator.at_end():
            shape = iterator.shape()
            transform = iterator.trans()
            points = []
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                points = list(shape.polygon.transformed(transform).each_point_hull())
            elif shape.is_text():
                points = [shape.text.transformed(transform).trans.disp]
            shapes += 1
            for point in points:
                if point.x % grid or point.y % grid:
                    cell = layout.cell(iterator.cell_index()).name
                    offgrid.append((spec, cell, point.x * layout.dbu, point.y * layout.dbu))
                    break
            iterator.next()

    lines = [f"{spec} in {cell} at ({x:.4f}, {y:.4f})" for spec, cell, x, y in offgrid]
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + ("\n" if lines else ""))
    left_out = ", ".join(options.black_box) or "none"
    print(f"off-grid check of {options.gds} ({top.name}), layers {' '.join(layers)}, "
          f"grid {options.grid} nm, black boxes: {left_out}")
    print(f"{shapes} shapes read, {len(offgrid)} off the grid")
    for line in lines[:10]:
        print(f"  {line}")
    if shapes == 0:
        print("FAIL off-grid check: no shape was read")
        return 1
    if offgrid:
        print("FAIL off-grid check")
        return 1
    print("PASS off-grid check")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
