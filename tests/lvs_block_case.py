#!/usr/bin/env python3
"""Writes a copy of a top's GDS or of a block's LEF with one fault, for the own LVS check's
test of hardened blocks.

usage: lvs_block_case.py short GDS TOP BLOCK LAYER DATATYPE OUT [UNDER_LAYER UNDER_DATATYPE]
       lvs_block_case.py open GDS TOP BLOCK LEF LAYER_NAME LAYER OUT
       lvs_block_case.py pin LEF OUT

'short' adds a small rectangle to the top cell, on the given layer, over the middle of the
first shape of that layer (or of the under layer, for a via) in the block's own cell that lies
away from its pins: a wire or via of the level above that touches the block's metal. 'open'
takes out of the top cell every shape and every instance other than a block whose shapes on
the given layer (LEF name and GDS number) touch the LEF's VSS pin shapes on that layer at the
block's first placement, so that the level above leaves that placement's VSS pin open. 'pin' moves the first RECT of the
LEF's first pin by 1 um. What was changed is printed.
"""
import re
import sys


def short(gds, top_name, block_name, layer, datatype, out, under_layer=None, under_datatype=None):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(gds)
    top, block = layout.cell(top_name), layout.cell(block_name)
    index = layout.layer(int(layer), int(datatype))
    if under_layer is None:
        under_layer, under_datatype = layer, datatype
    under = layout.layer(int(under_layer), int(under_datatype))
    pin = layout.layer(int(under_layer), 2)
    pins = kdb.Region(block.shapes(pin))
    placement = next(inst for inst in top.each_inst() if inst.cell_index == block.cell_index())
    for shape in block.shapes(under).each():
        box = shape.bbox()
        if box.width() < 200 or box.height() < 200 or not pins.interacting(kdb.Region(box)).is_empty():
            continue
        center = box.center()
        patch = kdb.Box(center.x - 50, center.y - 50, center.x + 50, center.y + 50).transformed(placement.cplx_trans)
        top.shapes(index).insert(patch)
        print("lvs block case: %d/%d rectangle %s added to %s over %s" % (int(layer), int(datatype), patch, top_name, block_name))
        layout.write(out)
        return
    sys.exit("lvs block case: no shape of %s/%s in %s to cover" % (under_layer, under_datatype, block_name))


def open_vss(gds, top_name, block_name, lef, layer_name, layer, out):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(gds)
    top, block = layout.cell(top_name), layout.cell(block_name)
    pin = layout.layer(int(layer), 2)
    # the VSS pin shapes: the LEF's rectangles of pin VSS on the layer (a label marks only one)
    with open(lef) as handle:
        text = handle.read()
    macro = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (block_name, block_name), text, re.S)
    body = re.search(r"PIN\s+VSS\b(.*?)END\s+VSS\b", macro.group(1), re.S) if macro else None
    if not body:
        sys.exit("lvs block case: %s has no pin VSS of %s" % (lef, block_name))
    rects, on_layer = [], None
    for words in re.findall(r"(LAYER\s+\S+|RECT(?:\s+[-\d.]+){4})", body.group(1)):
        fields = words.split()
        if fields[0] == "LAYER":
            on_layer = fields[1]
        elif on_layer == layer_name:
            x1, y1, x2, y2 = (round(float(v) / layout.dbu) for v in fields[1:])
            rects.append(kdb.Box(x1, y1, x2, y2))
    vss = kdb.Region(rects)
    if vss.is_empty():
        sys.exit("lvs block case: pin VSS of %s has no shape on %s" % (block_name, layer_name))
    placement = next(inst for inst in top.each_inst() if inst.cell_index == block.cell_index())
    vss = vss.transformed(placement.cplx_trans)
    # on the pin's layer only: a strap of the layer above that merely crosses the pins stays
    shapes = 0
    for index in (layout.layer(int(layer), 0), pin):
        doomed = [shape for shape in top.shapes(index).each_overlapping(vss.bbox())
                  if shape.polygon and not vss.interacting(kdb.Region(shape.polygon)).is_empty()]
        for shape in doomed:
            top.shapes(index).erase(shape)
        shapes += len(doomed)
    drawing = layout.layer(int(layer), 0)
    doomed = [inst for inst in top.each_overlapping_inst(vss.bbox()) if inst.cell_index != block.cell_index()
              and not vss.interacting(kdb.Region(inst.cell.begin_shapes_rec(drawing)).transformed(inst.cplx_trans)).is_empty()]
    for inst in doomed:
        inst.delete()
    instances = len(doomed)
    print("lvs block case: %d shapes and %d instances over the VSS pins of %s's first placement taken out of %s"
          % (shapes, instances, block_name, top_name))
    layout.write(out)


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
    if len(sys.argv) in (8, 10) and sys.argv[1] == "short":
        short(*sys.argv[2:])
    elif len(sys.argv) == 9 and sys.argv[1] == "open":
        open_vss(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "pin":
        pin(*sys.argv[2:])
    else:
        sys.exit(__doc__)
