import os
import re
import struct
import sys

import pya

# Placeholder cells that the kit's memory layouts leave empty on purpose.
ALLOWED_EMPTY = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
    r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

GDS_ENDLIB = 0x04
GDS_STRNAME = 0x06


def fail(message):
    print("gds merge: FAIL, " + message)
    sys.exit(1)


# structure names of a written stream
# KLayout merges structures of one name when it reads a file, so the records
# are counted in the stream itself.
def structure_counts(path):
    with open(path, "rb") as stream:
        data = stream.read()
    counts = {}
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4:
            break
        if record == GDS_STRNAME:
            name = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii")
            counts[name] = counts.get(name, 0) + 1
        elif record == GDS_ENDLIB:
            return counts
        offset += length
    print("gds structures: FAIL, %s ends at byte %d without ENDLIB" % (path, offset))
    sys.exit(1)


def require_unique_structures(path):
    counts = structure_counts(path)
    twice = sorted(name for name, count in counts.items() if count > 1)
    if twice:
        for name in twice:
            print("gds structures: FAIL, %s defines %s %d times" % (path, name, counts[name]))
        sys.exit(1)
    print("gds structures: PASS, %s defines %d structures, each once" % (path, len(counts)))


# A cell's shapes as polygons, since the DEF reader draws a via's boxes as
# polygons, and its instances by cell name.
def cell_content(layout, cell):
    items = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            geometry = shape.polygon if shape.polygon is not None else shape
            items.append("%d/%d %s" % (info.layer, info.datatype, geometry))
    for instance in cell.each_inst():
        placement = "%s %s" % (layout.cell(instance.cell_index).name, instance.cplx_trans)
        if instance.is_regular_array():
            placement += " %s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb)
        items.append(placement)
    return sorted(items)


def defined_cells(layout):
    found = {}
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes or cell.child_instances():
            found[cell.name] = (shapes, cell.child_instances())
    return found


# a stream alone
if "check_gds" in globals():
    require_unique_structures(check_gds)
    sys.exit(0)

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
# A partition's GDS brings the kit's cells, the memories and vias of the same
# name again. A cell that is already defined keeps its layout, and the later
# copy must match it and is skipped, because KLayout would otherwise add the
# copy's shapes to the cell.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_gds.split():
    wanted = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            wanted.add(cell.name)
    name = os.path.splitext(os.path.basename(path))[0]
    if name.startswith("RM_IHPSG13_") and name not in wanted:
        continue
    before = defined_cells(layout)
    source = pya.Layout()
    source.read(path)
    if source.dbu != layout.dbu:
        fail("%s has a database unit of %g um, not %g" % (path, source.dbu, layout.dbu))
    skipped = [cell for cell in source.each_cell() if cell.name in before]
    for cell in skipped:
        if cell_content(source, cell) != cell_content(layout, layout.cell(cell.name)):
            fail("%s holds another layout of %s" % (path, cell.name))
    layout.read(path, cell_options)
    after = defined_cells(layout)
    changed = sorted(cell_name for cell_name in before if after.get(cell_name) != before[cell_name])
    if changed:
        fail("%s adds to %d cells that are already defined: %s" % (path, len(changed), " ".join(changed[:20])))
    filled = sorted(cell_name for cell_name in wanted if cell_name in after and cell_name not in before)
    print("read %s: %d cells defined, %d copies of defined cells skipped" % (path, len(filled), len(skipped)))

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

require_unique_structures(gds_file)
