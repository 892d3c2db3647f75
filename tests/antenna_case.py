#!/usr/bin/env python3
"""Writes the strict antenna check's test layouts: one inverter of the kit whose input pin
is joined on Metal1 alone to a plate of the given area, with no diode on the net.

usage: antenna_case.py KIT_CELL_GDS OUT_GDS PLATE_UM
A plate of 0 leaves the pin as the cell has it.
"""
import sys

import klayout.db as db

METAL1 = (8, 0)
CELL = "sg13g2_inv_1"
# the input pin's Metal1 shape in the cell, from the kit's LEF (um)
PIN = (0.31, 1.52, 0.625, 1.85)


def main():
    kit_gds, out, plate = sys.argv[1], sys.argv[2], float(sys.argv[3])
    layout = db.Layout()
    layout.read(kit_gds)
    cell = layout.cell(CELL)
    if cell is None:
        sys.exit(f"antenna case: {kit_gds} has no cell {CELL}")
    top = layout.create_cell("antenna_case")
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(0, 0)))
    if plate > 0:
        metal1 = layout.layer(*METAL1)
        x0, y0, x1, y1 = PIN
        # a wire from the pin out of the cell to the left, then the plate
        top.shapes(metal1).insert(db.DBox(-10.0, y0, x1, y1))
        top.shapes(metal1).insert(db.DBox(-10.0 - plate, y0, -10.0, y0 + plate))
    top_only = db.SaveLayoutOptions()
    top_only.add_cell(top.cell_index())
    layout.write(out, top_only)


if __name__ == "__main__":
    main()
