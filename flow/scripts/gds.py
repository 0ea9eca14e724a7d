import os
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# cell layouts from the kit and the memories, looked up by macro name
cells = pya.Layout()
for path in gds.split():
    cells.read(path)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
# the reader takes relative LEF paths from the DEF's folder
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.macro_layouts = [cells]
# the memories' LEFs name no FOREIGN cell, so every macro takes the GDS cell of its own name
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001

layout = pya.Layout()
layout.read(source, options)

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != top:
    fail(f"expected one top cell {top}, found {[cell.name for cell in tops]}")

# every placed master must have come with its layout
empty = []
for instance in tops[0].each_inst():
    cell = instance.cell
    if cell.bbox().empty() or cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    fail(f"{len(set(empty))} cells have no layout, such as {sorted(set(empty))[:5]}")

# signal vias come from the technology LEF; without them the wires are open
via2 = layout.find_layer(69, 44)
if via2 is None or tops[0].begin_shapes_rec(via2).at_end():
    fail("the top cell has no vias between met2 and met3")

layout.write(target)
print(f"gds: wrote {target}, {layout.cells()} cells")
