#!/usr/bin/env python3
"""Draws the frontend's placeholder layout: its outline and labelled pins, nothing else.

Run with a Python that has klayout's module, for example $PYTHON_EXE.
"""

import argparse
import pathlib
import sys

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import make_views  # noqa: E402

# GDS layer and datatype of the kit's layer map
DRAWING = {"Metal3": (30, 0), "TopMetal2": (134, 0)}
PIN = {"Metal3": (30, 2), "TopMetal2": (134, 2)}
LABEL = {"Metal3": (30, 25), "TopMetal2": (134, 25)}
BOUNDARY = (189, 4)


def box(layout, x0, y0, x1, y1):
    return db.Box(*(round(value / layout.dbu) for value in (x0, y0, x1, y1)))


def draw(path):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(make_views.NAME)
    cell.shapes(layout.layer(*BOUNDARY)).insert(box(layout, 0.0, 0.0, make_views.WIDTH, make_views.HEIGHT))

    shapes = [(name, make_views.PIN_LAYER, x0, y0, x1, y1) for name, x0, y0, x1, y1 in make_views.signal_pins()]
    shapes += [(name, layer, x0, y0, x1, y1) for name, _, layer, x0, y0, x1, y1 in make_views.supply_pins()]
    for name, layer, x0, y0, x1, y1 in shapes:
        shape = box(layout, x0, y0, x1, y1)
        cell.shapes(layout.layer(*DRAWING[layer])).insert(shape)
        cell.shapes(layout.layer(*PIN[layer])).insert(shape)
        label = db.Text(name, db.Trans(shape.center().x, shape.center().y))
        cell.shapes(layout.layer(*LABEL[layer])).insert(label)

    path.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", nargs="?", default="build/frontend/frontend.gds")
    draw(pathlib.Path(parser.parse_args().output))


if __name__ == "__main__":
    main()
