#!/usr/bin/env python3
"""Writes the inputs of scripts/kit_drc.py's self-test (generated, not committed):

    good.gds  top cell 'good': two Metal1 rectangles 1 um apart
    bad.gds   top cell 'bad': the same two rectangles 0.10 um apart, under
              the kit's Metal1 spacing of 0.18 um (M1.b, back-end rules), a
              Metal1 square of 0.04 um2, under its minimum area of 0.09 um2
              (M1.d, which the maximal deck holds), and, in a cell placed
              in it, an Activ strip 0.10 um wide, under its minimum width of
              0.15 um (Act.a, front-end rules)

    make_cases.py OUTDIR
"""
import os
import sys

import klayout.db as db

METAL1 = (8, 0)
ACTIV = (1, 0)


def write(path, name, gap):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    layer = layout.layer(*METAL1)
    cell.shapes(layer).insert(db.DBox(0.0, 0.0, 2.0, 2.0))
    cell.shapes(layer).insert(db.DBox(2.0 + gap, 0.0, 4.0 + gap, 2.0))
    if gap < 0.18:
        cell.shapes(layer).insert(db.DBox(10.0, 0.0, 10.2, 0.2))
        # in a cell of its own, which deep mode reports in that cell's coordinates
        sub = layout.create_cell("sub")
        sub.shapes(layout.layer(*ACTIV)).insert(db.DBox(0.0, 0.0, 0.1, 1.0))
        cell.insert(db.DCellInstArray(sub.cell_index(), db.DTrans(db.DVector(20.0, 0.0))))
    layout.write(path)


if __name__ == "__main__":
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "good.gds"), "good", 1.0)
    write(os.path.join(out, "bad.gds"), "bad", 0.10)
