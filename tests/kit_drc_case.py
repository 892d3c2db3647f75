#!/usr/bin/env python3
"""Writes the kit DRC check's test layouts on Metal1, 100 x 60 um, for a cut into two tiles
at x = 50 um with a halo of 5 um.

usage: kit_drc_case.py OUT_GDS good|bad|over|fill|macro
Each layout holds a plate across the cut, a bar that the western tile's window cuts to a
sliver inside its halo, and a cell named as a kit macro with two bars 0.10 um apart (rule
M1.b) inside it. The bad one places a cell with the same two bars once in each tile's core,
the over one draws two such bars in the top cell within the macro's outline, and the fill one
a Metal1 fill shape. macro writes the macro's cell alone, as its own GDS.
"""
import sys

import klayout.db as db

METAL1 = (8, 0)
METAL2 = (10, 0)
METAL1_FILL = (8, 22)


def two_bars(layout, name):
    cell = layout.create_cell(name)
    shapes = cell.shapes(layout.layer(*METAL1))
    shapes.insert(db.DBox(0, 0, 1, 10))
    shapes.insert(db.DBox(1.1, 0, 2, 10))
    return cell


def main():
    out, kind = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    if kind == "macro":
        macro = two_bars(layout, "RM_IHPSG13_case")
        macro.shapes(layout.layer(*METAL2)).insert(db.DBox(0, 0, 10, 12))
        layout.write(out)
        return
    top = layout.create_cell("kit_drc_case")
    shapes = top.shapes(layout.layer(*METAL1))
    shapes.insert(db.DBox(0, 0, 100, 20))
    shapes.insert(db.DBox(54.95, 30, 56, 40))
    macro = two_bars(layout, "RM_IHPSG13_case")
    macro.shapes(layout.layer(*METAL2)).insert(db.DBox(0, 0, 10, 12))
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DVector(30, 45))))
    if kind == "over":
        shapes.insert(db.DBox(35, 46, 36, 56))
        shapes.insert(db.DBox(36.1, 46, 37, 56))
    if kind == "bad":
        bars = two_bars(layout, "bars")
        top.insert(db.DCellInstArray(bars.cell_index(), db.DTrans(db.DVector(20, 45))))
        top.insert(db.DCellInstArray(bars.cell_index(), db.DTrans(db.DVector(70, 45))))
    if kind == "fill":
        top.shapes(layout.layer(*METAL1_FILL)).insert(db.DBox(80, 30, 82, 32))
    layout.write(out)


if __name__ == "__main__":
    main()
