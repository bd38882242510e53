import os
import re
import sys

import pya

# Placeholder cells that the kit's memory layouts leave empty on purpose.
ALLOWED_EMPTY = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
    r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def fail(message):
    print("gds merge: error: " + message)
    sys.exit(1)


# routed design
# Every placed cell comes in empty, by its name, and takes its layout from the
# kit's GDS below. Pins are drawn on the drawing and pin datatypes of their
# layer and named by a label, as the layer map gives them.
config = pya.LEFDEFReaderConfiguration()
config.map_file = layer_map
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.dbu = 0.001
def_options = pya.LoadLayoutOptions()
def_options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, def_options)
top = layout.cell(top_cell)
if top is None:
    fail("the DEF has no cell " + top_cell)

# cell layouts
wanted = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        wanted.add(cell.name)
for path in cell_gds.split():
    name = os.path.splitext(os.path.basename(path))[0]
    if name.startswith("RM_IHPSG13_") and name not in wanted:
        continue
    layout.read(path)
    print("read " + path)

# drop library cells that the design does not use
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    layout.prune_cell(index, -1)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if (cell.is_ghost_cell() or cell.is_empty()) and not ALLOWED_EMPTY.match(cell.name):
        missing.append(cell.name)
if missing:
    fail("no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:20])))

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
# no write time in the file, so the same layout always gives the same GDS
save_options.gds2_write_timestamps = False
save_options.select_cell(top.cell_index())
layout.write(gds_file, save_options)
print("wrote %s: %d cells under %s" % (gds_file, len(top.called_cells()), top_cell))
