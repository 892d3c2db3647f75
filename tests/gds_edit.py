#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--grow-cell", required=True, help="a cell that gets one more Metal1 box")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
cell = layout.cell(arguments.grow_cell)
if cell is None:
    sys.exit(f"gds_edit: no cell {arguments.grow_cell}")
cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 160, 160))
layout.write(arguments.out)
