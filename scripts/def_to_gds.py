#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


# layer and datatype alone: the DEF reader names its layers, a GDS file does not
def number(info):
    return info.layer, info.datatype


# a box read from GDS is drawn by the DEF reader as a polygon
def outline(shape):
    if shape.is_text():
        return shape.text.to_s()
    return shape.polygon.to_s()


class Merge:
    def __init__(self, layout):
        self.layout = layout
        self.sources = {}
        self.signatures = {}
        self.files = []
        self.layers = {number(layout.get_info(layer)): layer for layer in layout.layer_indexes()}

    def layer(self, info):
        key = number(info)
        if key not in self.layers:
            self.layers[key] = self.layout.layer(db.LayerInfo(*key))
        return self.layers[key]

    def signature(self, cell):
        key = (id(cell.layout()), cell.cell_index())
        if key not in self.signatures:
            layout = cell.layout()
            layers = []
            for layer in layout.layer_indexes():
                shapes = sorted(outline(shape) for shape in cell.shapes(layer).each())
                if shapes:
                    layers.append((number(layout.get_info(layer)), shapes))
            insts = sorted((inst.cell.name, inst.to_s(True)) for inst in cell.each_inst())
            self.signatures[key] = (sorted(layers), insts)
        return self.signatures[key]

    def take(self, source, index, origin):
        cell = source.cell(index)
        name = cell.name
        if name in self.sources:
            kept, kept_origin = self.sources[name]
            if self.signature(kept) != self.signature(cell):
                sys.exit(f"def_to_gds: cell {name} differs between {kept_origin} and {origin}")
            return self.layout.cell(name).cell_index()

        target = self.layout.cell(name)
        if target is None:
            target = self.layout.create_cell(name)
        elif not target.is_ghost_cell():
            if self.signature(target) != self.signature(cell):
                sys.exit(f"def_to_gds: cell {name} of the DEF differs from {origin}'s")
            self.sources[name] = (cell, origin)
            return target.cell_index()

        # the source's own shapes and instances, once
        for layer in source.layer_indexes():
            shapes = cell.shapes(layer)
            if not shapes.is_empty():
                target.shapes(self.layer(source.get_info(layer))).insert(shapes)
        for inst in cell.each_inst():
            child = self.take(source, inst.cell_index, origin)
            array = inst.cell_inst.dup()
            array.cell_index = child
            if inst.prop_id:
                target.insert(array, self.layout.properties_id(source.properties(inst.prop_id)))
            else:
                target.insert(array)
        target.ghost_cell = False
        self.sources[name] = (cell, origin)
        return target.cell_index()


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[], help="cell layouts, kit files first")
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(arguments.tech)), lefdef.map_file)

layout = db.Layout()
layout.read(arguments.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"def_to_gds: the DEF gives {len(tops)} top cells")
top = tops[0]

# fill each placed macro from the first file that holds it
merge = Merge(layout)
for path in arguments.gds:
    source = db.Layout()
    source.read(path)
    merge.files.append(source)
    wanted = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    for name in wanted:
        cell = source.cell(name)
        if cell is not None:
            merge.take(source, cell.cell_index(), path)

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if empty:
    sys.exit("def_to_gds: no layout for " + " ".join(empty))

# no dates in the file, so that a rebuild gives the same bytes
layout.cleanup()
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(arguments.out, save)
print(f"def_to_gds: {top.name}, {layout.cells()} cells, {len(merge.sources)} from {len(arguments.gds)} files")
