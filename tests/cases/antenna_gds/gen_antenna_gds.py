#!/usr/bin/env python3
# ============================================================================
# gen_antenna_gds.py  Small layouts for the GDS antenna check's own test
# ============================================================================
#
# Writes three GDS files into the folder given, one top cell each, drawn on
# the kit's layer numbers. Each has one transistor gate of 0.12 um2 whose
# poly is contacted to a Metal1 wire of 45 um2 (ratio 375, against the
# limit of 200):
#
#   m1_no_diode    no diode: the check must fail (Ant.b_Metal1)
#   m1_diode       a diode joined to the wire on Metal1: the check must pass
#   m2_diode       a diode joined only through Metal2: the check must fail
#                  (Ant.b_Metal1), although the kit's own deck counts the
#                  diode and passes it
#
# The files are written at test time and not committed.
#
# Usage: gen_antenna_gds.py DIR

import os
import sys

import klayout.db as kdb

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(kdb.DBox(x1, y1, x2, y2))


def write(folder, name, diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    # Gate: poly across active, 0.2 x 0.6 um, contacted beyond the active
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 0.6)
    box(cell, layout, GATPOLY, 0.4, -0.3, 0.6, 1.6)
    box(cell, layout, CONT, 0.42, 1.22, 0.58, 1.38)
    # The wire: 150 x 0.3 um of Metal1 over the contact
    box(cell, layout, METAL1, 0.3, 1.15, 150.3, 1.45)
    if diode:
        # An n-type active of 1 um2, contacted to a Metal1 pad
        box(cell, layout, ACTIV, 10.0, 5.0, 11.0, 6.0)
        box(cell, layout, CONT, 10.42, 5.42, 10.58, 5.58)
        box(cell, layout, METAL1, 10.2, 5.2, 10.8, 5.8)
    if diode == "metal1":
        box(cell, layout, METAL1, 10.2, 1.15, 10.5, 5.8)
    elif diode == "metal2":
        box(cell, layout, VIA1, 10.25, 1.2, 10.44, 1.39)
        box(cell, layout, VIA1, 10.25, 5.3, 10.44, 5.49)
        box(cell, layout, METAL2, 10.1, 1.1, 10.6, 5.7)
    layout.write(os.path.join(folder, name + ".gds"))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gen_antenna_gds.py DIR")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(folder, "m1_no_diode", None)
    write(folder, "m1_diode", "metal1")
    write(folder, "m2_diode", "metal2")


if __name__ == "__main__":
    main()
