#!/usr/bin/env python3
"""Writes a copy of a top's GDS or of a block's LEF with one fault, for the own LVS check's
test of hardened blocks.

usage: lvs_block_case.py short GDS TOP BLOCK LAYER DATATYPE OUT
       lvs_block_case.py pin LEF OUT

'short' adds a small rectangle to the top cell, on the given layer, over the middle of the
first shape of that layer in the block's own cell that lies away from its pins: a wire of the
level above that touches the block's metal. 'pin' moves the first RECT of the LEF's first pin
by 1 um. What was changed is printed.
"""
import re
import sys


def short(gds, top_name, block_name, layer, datatype, out):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(gds)
    top, block = layout.cell(top_name), layout.cell(block_name)
    index = layout.layer(int(layer), int(datatype))
    pin = layout.layer(int(layer), 2)
    pins = kdb.Region(block.shapes(pin))
    placement = next(inst for inst in top.each_inst() if inst.cell_index == block.cell_index())
    for shape in block.shapes(index).each():
        box = shape.bbox()
        if box.width() < 200 or box.height() < 200 or not pins.interacting(kdb.Region(box)).is_empty():
            continue
        center = box.center()
        patch = kdb.Box(center.x - 50, center.y - 50, center.x + 50, center.y + 50).transformed(placement.cplx_trans)
        top.shapes(index).insert(patch)
        print("lvs block case: %d/%d rectangle %s added to %s over %s" % (int(layer), int(datatype), patch, top_name, block_name))
        layout.write(out)
        return
    sys.exit("lvs block case: no shape of %s/%s in %s to cover" % (layer, datatype, block_name))


def pin(lef, out):
    with open(lef) as handle:
        text = handle.read()
    match = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", text)
    if not match:
        sys.exit("lvs block case: no RECT in %s" % lef)
    x1, y1, x2, y2 = (float(v) for v in match.groups())
    moved = "RECT %.3f %.3f %.3f %.3f ;" % (x1 + 1, y1, x2 + 1, y2)
    text = text[:match.start()] + moved + text[match.end():]
    print("lvs block case: %s became %s" % (match.group(0), moved))
    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    if len(sys.argv) == 8 and sys.argv[1] == "short":
        short(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "pin":
        pin(*sys.argv[2:])
    else:
        sys.exit(__doc__)
