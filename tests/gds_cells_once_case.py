#!/usr/bin/env python3
"""Small layouts for the test of scripts/gds_cells_once.py, written into a folder.

block.gds    a block "blk" that places a library cell "lib" (which holds two identical
             contact boxes, as some of the kit's cells do) and a via cell "via"
doubled.gds  a level "lvl" that places "blk", as the layout writer gives it: "lib" and "via"
             in two copies, as when the kit's file and the block's both hold them
extra.gds    as doubled.gds, with one more box in one copy of "lib"
uneven.gds   as doubled.gds, with "via" held once on one layer and twice on the other

    gds_cells_once_case.py FOLDER
"""
import os
import sys

import klayout.db as db

CONT, M1, M2, V1 = (6, 0), (8, 0), (10, 0), (19, 0)


def library_cell(layout, copies=1, extra=False):
    cell = layout.cell("lib") or layout.create_cell("lib")
    for _ in range(copies):
        cell.shapes(layout.layer(*CONT)).insert(db.Box(0, 0, 160, 160))
        cell.shapes(layout.layer(*CONT)).insert(db.Box(0, 0, 160, 160))
        cell.shapes(layout.layer(*M1)).insert(db.Box(-50, -50, 210, 900))
    if extra:
        cell.shapes(layout.layer(*M1)).insert(db.Box(400, 0, 500, 900))
    return cell


def via_cell(layout, m1_copies=1, v1_copies=1, m2_copies=1):
    cell = layout.cell("via") or layout.create_cell("via")
    for layer, copies in ((M1, m1_copies), (V1, v1_copies), (M2, m2_copies)):
        for _ in range(copies):
            cell.shapes(layout.layer(*layer)).insert(db.Box(-100, -100, 100, 100))
    return cell


def block(layout, copies=1):
    blk = layout.cell("blk") or layout.create_cell("blk")
    lib, via = layout.cell("lib"), layout.cell("via")
    for _ in range(copies):
        for x in (0, 2000, 4000):
            blk.insert(db.CellInstArray(lib.cell_index(), db.Trans(db.Vector(x, 0))))
        blk.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(1000, 500))))
        blk.shapes(layout.layer(*M2)).insert(db.Box(0, 400, 5000, 600))
    return blk


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    layout = db.Layout()
    layout.dbu = 0.001
    library_cell(layout)
    via_cell(layout)
    block(layout)
    write(layout, os.path.join(folder, "block.gds"))

    for name, lib_args, via_args in (("doubled", {"copies": 2}, {"m1_copies": 2, "v1_copies": 2, "m2_copies": 2}),
                                     ("extra", {"copies": 2, "extra": True},
                                      {"m1_copies": 2, "v1_copies": 2, "m2_copies": 2}),
                                     ("uneven", {"copies": 2}, {"m1_copies": 1, "v1_copies": 2, "m2_copies": 2})):
        layout = db.Layout()
        layout.dbu = 0.001
        library_cell(layout, **lib_args)
        via_cell(layout, **via_args)
        blk = block(layout)
        level = layout.create_cell("lvl")
        level.insert(db.CellInstArray(blk.cell_index(), db.Trans(db.Vector(10000, 10000))))
        level.insert(db.CellInstArray(layout.cell("via").cell_index(), db.Trans(db.Vector(500, 500))))
        level.shapes(layout.layer(*M2)).insert(db.Box(0, 0, 20000, 1000))
        write(layout, os.path.join(folder, f"{name}.gds"))


if __name__ == "__main__":
    main()
