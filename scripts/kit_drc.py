#!/usr/bin/env python3
"""The kit's KLayout DRC on a GDS, one rule table a run, whole or in tiles.

A tile overlaps its neighbours by a halo, which must exceed every rule's reach, and a marker
counts in the tile whose core holds its centre, so the cut's own false markers at a tile's
edge are left out.

The kit's macros (cells named by --black-box) break some of the kit's own rules. Each table is
therefore also run on every such macro's own GDS alone (--macro-gds), and a marker in a
macro's cells or wholly inside its outline is set apart only where the macro's own run has a
marker of the same rule at the same place relative to the macro. Any other marker there, such
as one of the level's own shapes drawn over the macro, counts. A macro placed in the layout
without its own GDS fails the check.
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

# the kit's fill shapes, whose own rule tables check them against the drawn layers
FILL_DATATYPE = 22


def macro_outlines(layout, top, black_box):
    """Outlines of the black-box macros in the top cell, each as (outline, placement, name);
    the walk never enters a macro, whose own hierarchy can be very large."""
    outlines = []
    holds_macro = {}

    def has_macro(cell):
        if cell.cell_index() not in holds_macro:
            holds_macro[cell.cell_index()] = bool(black_box.match(cell.name)) or any(
                has_macro(layout.cell(child)) for child in cell.each_child_cell())
        return holds_macro[cell.cell_index()]

    def walk(cell, outer):
        for instance in cell.each_inst():
            child = instance.cell
            if not has_macro(child):
                continue
            for place in instance.dcell_inst.each_cplx_trans():
                if black_box.match(child.name):
                    outlines.append((outer * place * child.dbbox(), outer * place, child.name))
                else:
                    walk(child, outer * place)

    walk(top, db.DCplxTrans())
    return outlines


def cut_tiles(layout, top, columns, rows, halo_um, work):
    die = top.dbbox()
    width = die.width() / columns
    height = die.height() / rows
    tiles = []
    for column in range(columns):
        for row in range(rows):
            core = db.DBox(die.left + column * width, die.bottom + row * height,
                           die.left + (column + 1) * width, die.bottom + (row + 1) * height)
            window = core.enlarged(halo_um, halo_um) & die
            name = f"tile_{column}_{row}"
            cell_index = layout.clip(top.cell_index(), window)
            layout.rename_cell(cell_index, name)
            path = os.path.join(work, f"{name}.gds")
            options = db.SaveLayoutOptions()
            options.add_cell(cell_index)
            layout.write(path, options)
            layout.prune_cell(cell_index, -1)
            tiles.append((name, path, core, column == columns - 1, row == rows - 1))
            print(f"tile {name}: core {core}, window {window}", flush=True)
    return tiles


def run_table(kit_runner, gds, cell, table, run_dir, threads, timeout, extra, keep):
    report = os.path.join(run_dir, f"{os.path.splitext(os.path.basename(gds))[0]}_{cell}_{table}.lyrdb")
    log_path = os.path.join(run_dir, "run.log")
    if keep and os.path.isfile(report) and os.path.isfile(log_path) and "Total DRC Run time" in open(log_path).read():
        return report, None
    command = [sys.executable, kit_runner, f"--path={gds}", f"--topcell={cell}", "--mp=1",
               f"--density_thr={threads}", "--no_density", f"--run_dir={run_dir}", f"--table={table}"] + extra
    os.makedirs(run_dir, exist_ok=True)
    with open(log_path, "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, f"time-out after {timeout} s"
    if not os.path.isfile(report):
        return None, f"no report {report}"
    return report, None


def marker_centres(report, top_name, black_box, outlines):
    """Each marker's centre in the top cell, once for every placement of the cell that holds
    it. Markers in a black-box macro's cells, or wholly inside its outline (the kit runs some
    rules, such as the grid, on each placement, so its own shapes' markers land in the parent
    cell), are returned apart, with the macro that holds them and their centre relative to it
    (None where no outline holds the centre)."""
    database = rdb.ReportDatabase()
    database.load(report)
    placements = {}

    def placed(cell_id):
        if cell_id in placements:
            return placements[cell_id]
        cell = database.cell_by_id(cell_id)
        name = cell.name()
        references = list(cell.each_reference())
        if not references:
            if name != top_name:
                raise ValueError(f"{report}: cell {cell.qname()} is not placed in {top_name}")
            result = [(db.DCplxTrans(), False)]
        else:
            result = []
            for reference in references:
                for outer, boxed in placed(reference.parent_cell_id):
                    result.append((outer * reference.trans, boxed))
        boxed_here = black_box.match(name) is not None
        result = [(trans, boxed or boxed_here) for trans, boxed in result]
        placements[cell_id] = result
        return result

    markers = {}
    boxed_markers = {}
    for category in database.each_category():
        if category.num_items() == 0:
            continue
        for item in database.each_item_per_category(category.rdb_id()):
            box = db.DBox()
            for value in item.each_value():
                for kind in ("edge_pair", "polygon", "box", "edge", "path"):
                    if getattr(value, f"is_{kind}")():
                        box += getattr(value, kind)().bbox()
                        break
                else:
                    if value.is_string() or value.is_text():
                        continue
                    raise ValueError(f"{report}: unread marker value {value}")
            if box.empty():
                raise ValueError(f"{report}: marker of {category.name()} without a shape")
            for trans, boxed in placed(item.cell_id()):
                placed_box = trans * box
                holder = next(((trans, name) for outline, trans, name in outlines
                               if outline.contains(placed_box.p1) and outline.contains(placed_box.p2)), None)
                if not (boxed or holder):
                    markers.setdefault(category.name(), []).append(placed_box.center())
                    continue
                if holder is None:
                    holder = next(((trans, name) for outline, trans, name in outlines
                                   if outline.contains(placed_box.center())), None)
                relative = None if holder is None else (holder[1], holder[0].inverted() * placed_box.center())
                boxed_markers.setdefault(category.name(), []).append((placed_box.center(), relative))
    return markers, boxed_markers


def grid_key(point):
    """A marker's centre on the half database-unit grid on which the centres of drawn shapes
    lie, so that the same place read through different placements gives the same key."""
    return (round(point.x * 2000), round(point.y * 2000))


def inside(point, core, last_column, last_row):
    in_x = core.left <= point.x < core.right or (last_column and point.x == core.right)
    in_y = core.bottom <= point.y < core.top or (last_row and point.y == core.top)
    return in_x and in_y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("--kit-runner", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--table", action="append", required=True)
    parser.add_argument("--tiles", default="1x1", help="columns x rows")
    parser.add_argument("--halo", type=float, default=20.0, help="um")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--main-rules", action="store_true", help="leave the extra rules out")
    parser.add_argument("--fill-tables-out", action="store_true",
                        help="the layout must hold no fill, whose tables are then not run")
    parser.add_argument("--keep", action="store_true",
                        help="take a table's report from an earlier run in the same work folder that finished")
    parser.add_argument("--black-box", default="^RM_IHPSG13_",
                        help="cells whose inside is the kit's own, as a regular expression")
    parser.add_argument("--macro-gds", action="append", default=[],
                        help="a kit macro's own GDS, whose markers alone are set apart (repeatable)")
    args = parser.parse_args()

    known = set()
    for folder, _, files in os.walk(os.path.join(os.path.dirname(os.path.abspath(args.kit_runner)), "rule_decks")):
        for file in files:
            parts = os.path.splitext(file)[0].split("_")
            if file.endswith(".drc") and len(parts) >= 3:
                known.add("_".join(parts[2:]))
    unknown = [table for table in args.table if table not in known]
    if unknown:
        print(f"FAIL: the kit has no rule table {' '.join(unknown)}, so it did not finish")
        return 1

    black_box = re.compile(args.black_box)
    os.makedirs(args.work, exist_ok=True)
    columns, rows = (int(part) for part in args.tiles.lower().split("x"))
    extra = ["--disable_extra_rules"] if args.main_rules else []
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.topcell)
    if top is None:
        sys.exit(f"kit drc: {args.gds} has no cell {args.topcell}")
    if args.fill_tables_out:
        fill = [info for info in layout.layer_infos() if info.datatype == FILL_DATATYPE
                and not top.begin_shapes_rec(layout.layer(info)).at_end()]
        if fill:
            print(f"FAIL: fill tables left out, but the layout has fill on {' '.join(map(str, fill))}")
            return 1
        print(f"fill tables not run: no shape on a fill layer (datatype {FILL_DATATYPE})", flush=True)
    outlines = macro_outlines(layout, top, black_box)
    print(f"black-box macros: {len(outlines)}", flush=True)
    macro_files = {}
    for path in args.macro_gds:
        macro_layout = db.Layout()
        macro_layout.read(path)
        macro_files[macro_layout.top_cell().name] = os.path.abspath(path)
    placed_macros = sorted({name for _, _, name in outlines})
    lacking = [name for name in placed_macros if name not in macro_files]
    if lacking:
        print(f"FAIL: no own GDS (--macro-gds) for the placed macros {' '.join(lacking)}")
        return 1
    if columns * rows == 1:
        tiles = [(args.topcell, os.path.abspath(args.gds), top.dbbox(), True, True)]
    else:
        tiles = cut_tiles(layout, top, columns, rows, args.halo, args.work)
    del layout

    # each table on each placed macro alone: the markers that the macro's own layout has
    never = re.compile(r"(?!)")
    own_markers = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        own_jobs = {}
        for table in args.table:
            for name in placed_macros:
                run_dir = os.path.join(args.work, table, f"macro_{name}")
                future = pool.submit(run_table, args.kit_runner, macro_files[name], name, table, run_dir,
                                     args.threads, args.timeout, extra, args.keep)
                own_jobs[future] = (table, name)
        for future in concurrent.futures.as_completed(own_jobs):
            table, name = own_jobs[future]
            report, error = future.result()
            if not error:
                try:
                    markers, _ = marker_centres(report, name, never, [])
                except Exception as problem:
                    error = str(problem)
            if error:
                errors.append(f"{table} {name} alone: {error}")
                print(f"ERROR {table} {name} alone: {error}", flush=True)
                continue
            own_markers[(table, name)] = {(rule, grid_key(point)) for rule, centres in markers.items()
                                          for point in centres}
            print(f"done {table} {name} alone: {len(own_markers[(table, name)])} markers of the macro's own",
                  flush=True)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for table in args.table:
            for name, path, core, last_column, last_row in tiles:
                run_dir = os.path.join(args.work, table, name)
                future = pool.submit(run_table, args.kit_runner, path, name, table, run_dir,
                                     args.threads, args.timeout, extra, args.keep)
                jobs[future] = (table, name, core, last_column, last_row)

        counts = {}
        boxed_counts = {}
        for future in concurrent.futures.as_completed(jobs):
            table, name, core, last_column, last_row = jobs[future]
            report, error = future.result()
            if error:
                errors.append(f"{table} {name}: {error}")
                print(f"ERROR {table} {name}: {error}", flush=True)
                continue
            try:
                markers, boxed_markers = marker_centres(report, name, black_box, outlines)
            except Exception as problem:
                errors.append(f"{table} {name}: {problem}")
                print(f"ERROR {table} {name}: {problem}", flush=True)
                continue
            found = 0
            left_out = 0
            for rule, centres in markers.items():
                kept = [point for point in centres if inside(point, core, last_column, last_row)]
                left_out += len(centres) - len(kept)
                if kept:
                    counts[rule] = counts.get(rule, 0) + len(kept)
                    found += len(kept)
                    for point in kept[:5]:
                        print(f"  {rule} at {point.x:.3f} {point.y:.3f}", flush=True)
            set_apart = 0
            for rule, entries in boxed_markers.items():
                for point, relative in entries:
                    if not inside(point, core, last_column, last_row):
                        continue
                    if relative is not None and (rule, grid_key(relative[1])) in own_markers.get((table, relative[0]), ()):
                        boxed_counts[rule] = boxed_counts.get(rule, 0) + 1
                        set_apart += 1
                        continue
                    counts[rule] = counts.get(rule, 0) + 1
                    found += 1
                    where = "in no macro's outline" if relative is None else f"inside {relative[0]}, not in its own run"
                    print(f"  {rule} at {point.x:.3f} {point.y:.3f} ({where})", flush=True)
            print(f"done {table} {name}: {found} markers, {left_out} in the halo left out, "
                  f"{set_apart} of the kit macros' own set apart", flush=True)

    print(f"tables {len(args.table)}, tiles {len(tiles)}, runs {len(jobs)}, failed runs {len(errors)}")
    for rule in sorted(boxed_counts):
        print(f"the kit macros' own, not counted: {rule}: {boxed_counts[rule]}")
    for rule in sorted(counts):
        print(f"rule {rule}: {counts[rule]}")
    if errors:
        print("FAIL: runs that did not finish")
        for error in errors:
            print(f"  {error}")
        return 1
    if counts:
        print(f"FAIL: {sum(counts.values())} markers")
        return 1
    print("PASS: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
