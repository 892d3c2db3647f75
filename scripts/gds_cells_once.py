#!/usr/bin/env python3
"""Keep each cell of a level's GDS once, as the block GDS files that hold it draw it.

The GDS writer of the layout flow copies the cells of every file that it is given, and a
cell that two files hold gets the shapes and instances of both. A hardened block's GDS
holds the kit's cells that it places and the via cells that its level drew, so a level
above it that also gives the writer the kit's files, or draws the same vias, gets those
cells with their contents twice. Inside the SRAM, whose cells nest seven levels deep, each
level doubles the instances below it: the top's SRAM cell held 113 times its Metal2
shapes.

For every cell of the written GDS that a block GDS also holds, this script requires the
cell to hold a whole number of copies of the block's cell, the same shapes on each layer
and the same instances by cell name and placement, each the same number of times, and
keeps one copy. Repeats within the block's own cell (the kit's cells hold some identical
contact boxes) stay as the block has them. The script fails, and writes nothing, where a
cell is not such a multiple, since it then holds something that neither file drew alike.
Cells that no block holds (the level's own cell and the kit's cells placed only at this
level) are left as they are.

    gds_cells_once.py WRITTEN.gds OUT.gds --block BLOCK.gds [--block BLOCK2.gds ...]
"""
import argparse
import collections
import os
import sys

import klayout.db as db


def shape_keys(cell, layer):
    return [shape.to_s() for shape in cell.shapes(layer).each()]


def inst_key(inst):
    # the placed cell's name, its transformation and its array, with properties
    return (inst.cell.name, inst.to_s(True), inst.prop_id)


def layer_pairs(cell, ref):
    """The cell's and the reference's layer index for each layer that either layout has."""
    layout, ref_layout = cell.layout(), ref.layout()
    infos = {}
    for layer in layout.layer_indexes():
        infos.setdefault(str(layout.get_info(layer)), [None, None])[0] = layer
    for layer in ref_layout.layer_indexes():
        infos.setdefault(str(ref_layout.get_info(layer)), [None, None])[1] = layer
    return sorted(infos.items())


def keep_one_copy(cell, ref):
    """Make the cell hold what ref holds, where it holds that a whole number of times.

    Return (copies, shapes removed, instances removed, differences). Where the cell is not
    a whole number of copies of ref, copies is None, nothing is removed and the differences
    say why."""
    groups = []  # (what, count in the cell, count in ref, the cell's items with their keys)
    for name, (mine, theirs) in layer_pairs(cell, ref):
        items = [(shape.to_s(), shape) for shape in cell.shapes(mine).each()] if mine is not None else []
        want = collections.Counter(shape_keys(ref, theirs)) if theirs is not None else collections.Counter()
        groups.append((f"layer {name}", collections.Counter(key for key, _ in items), want, items))
    items = [(inst_key(inst), inst) for inst in cell.each_inst()]
    groups.append(("instances", collections.Counter(key for key, _ in items),
                   collections.Counter(inst_key(inst) for inst in ref.each_inst()), items))

    def multiple(have, want):
        """The whole number of copies of want that have is, or None."""
        if set(have) != set(want):
            return None
        counts = {have[key] // count if have[key] % count == 0 else None for key, count in want.items()}
        return counts.pop() if len(counts) == 1 else None

    found = [(name, multiple(have, want), have, want) for name, have, want, _ in groups if have or want]
    copies = collections.Counter(n for _, n, _, _ in found)
    if None in copies or len(copies) > 1:
        usual = max((n for n in copies if n is not None), key=lambda n: copies[n], default=None)
        out = []
        for name, n, have, want in found:
            if n is None or n != usual:
                extra, missing = have - want, want - have
                example = next(iter(extra or missing or want))
                out.append(f"{name}: {sum(have.values())} here against {sum(want.values())} in the block, "
                           f"{'not a whole number of copies' if n is None else str(n) + ' copies'}"
                           f"{'' if usual is None else ' where the rest is ' + str(usual)}"
                           f" (e.g. {example if isinstance(example, str) else example[1]})")
        return None, 0, 0, out
    removed = [0, 0]
    for name, _, want, items in groups:
        left = dict(want)
        for key, item in items:
            if left[key] > 0:
                left[key] -= 1
            else:
                item.delete()
                removed[name == "instances"] += 1
    return (next(iter(copies)) if copies else 1), removed[0], removed[1], []


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("written")
    parser.add_argument("out")
    parser.add_argument("--block", action="append", required=True,
                        help="a block's own GDS, its whole hierarchy (repeatable)")
    args = parser.parse_args()

    for path in [args.written] + args.block:
        if not os.path.isfile(path):
            sys.exit(f"gds_cells_once: FAIL: no file {path}")
    layout = db.Layout()
    layout.read(args.written)
    refs, blocks = {}, []
    for path in args.block:
        block = db.Layout()
        block.read(path)
        if block.dbu != layout.dbu:
            sys.exit(f"gds_cells_once: FAIL: {path} has a database unit of {block.dbu}, "
                     f"the written GDS {layout.dbu}")
        for cell in block.each_cell():
            refs.setdefault(cell.name, cell)
        blocks.append(block)  # the cells live as long as their layout

    shapes_removed = insts_removed = checked = 0
    copies = collections.Counter()
    failures, details = [], []
    for cell in layout.each_cell():
        ref = refs.get(cell.name)
        if ref is None:
            continue
        n, shapes, insts, lines = keep_one_copy(cell, ref)
        checked += 1
        copies[n] += 1
        shapes_removed += shapes
        insts_removed += insts
        if lines:
            failures.append(cell.name)
            details.extend(f"{cell.name}: {line}" for line in lines)
    missing = [name for name in refs if layout.cell(name) is None]

    held = ", ".join(f"{count} in {n} copies" if n else f"{count} in no whole number of copies"
                     for n, count in sorted(copies.items(), key=lambda item: item[0] or 0))
    print(f"gds_cells_once: {checked} cells also held by a block ({held}); {shapes_removed} shapes "
          f"and {insts_removed} instances of the extra copies removed")
    if missing:
        failures.extend(missing)
        details.append("cells of a block that the written GDS lacks: " + ", ".join(sorted(missing)[:10]))
    if failures:
        for line in details[:40]:
            print("gds_cells_once:   " + line)
        print(f"gds_cells_once: FAIL: {len(failures)} cells are not whole copies of the blocks' own")
        return 1
    # the same bytes from the same input: no time stamps, and the writer's library name kept
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    libname = layout.meta_info_value("libname")
    if libname:
        options.gds2_libname = libname
    layout.write(args.out, options)
    print(f"gds_cells_once: every such cell equals its block's copy; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
