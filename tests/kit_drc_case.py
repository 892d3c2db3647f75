#!/usr/bin/env python3
"""Writes the kit DRC check's test layouts on Metal1, 100 x 60 um, for a cut into two tiles
at x = 50 um with a halo of 5 um.

usage: kit_drc_case.py OUT_GDS good|bad
Both hold a plate across the cut and a bar that the western tile's window cuts to a sliver
inside its halo, so that a tile's false marker would show. The bad one adds two bars 0.10 um
apart in the eastern tile's core (rule M1.b).
"""
import sys

import klayout.db as db

METAL1 = (8, 0)


def main():
    out, kind = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kit_drc_case")
    shapes = top.shapes(layout.layer(*METAL1))
    shapes.insert(db.DBox(0, 0, 100, 20))
    shapes.insert(db.DBox(54.95, 30, 56, 40))
    if kind == "bad":
        shapes.insert(db.DBox(70, 50, 71, 60))
        shapes.insert(db.DBox(71.1, 50, 72, 60))
    layout.write(out)


if __name__ == "__main__":
    main()
