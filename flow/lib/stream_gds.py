# DEF to GDS with the cells' own layouts, on the kit's layer map
import os
import sys

import pya

def variable(name):
    value = globals().get(name)
    if value is None:
        sys.exit(f"stream_gds: -rd {name}=... is missing")
    return value

def_file = variable("def_file")
gds_out = variable("gds_out")
map_file = variable("map_file")
lef_files = variable("lef_files").split()
cell_gds = variable("cell_gds").split()

# cell layouts that the DEF's instances take
macros = []
for path in cell_gds:
    layout = pya.Layout()
    layout.read(path)
    macros.append(layout)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = macros
config.macro_resolution_mode = 2
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every instance must have drawn layers
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    sys.exit(f"stream_gds: {len(empty)} cells without layout, first {empty[0]}")

# The router ends wires at a port's pin shape, which must also be drawn metal.
# Only the top cell's own pins are copied.
copied = 0
for number in range(68, 73):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    region = pya.Region(top.shapes(pin)) - pya.Region(top.shapes(drawing))
    if not region.is_empty():
        top.shapes(drawing).insert(region)
        copied += region.count()

layout.write(gds_out)
print(f"stream_gds: {top.name} with {layout.cells()} cells, {copied} pin shapes copied to drawing")
