# Writes a small layout that breaks the antenna rule only where a protection
# diode counts from the metal that joins it, not before: the input of one
# sg13g2_inv_1 takes a 2,000 um Metal2 wire through Via1, and an
# sg13g2_antennanp joins that wire only through Metal3. The kit's deck as it
# stands excuses the Metal2 by the diode; with the diode counted only from
# Metal3 up, the ratio of Metal2 to gate area is about 1,100 (limit 200).
# klayout -b -zz -r scripts/antenna_bad_gds.py -rd cell_gds=LIBRARY.gds -rd output=OUT.gds
import klayout.db as db

INVERTER = "sg13g2_inv_1"
DIODE = "sg13g2_antennanp"
TOP = "antenna_bad"
METAL1_PIN = (8, 2)
PIN_LABEL = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
VIA_SIZE_UM = 0.19
STUB_UM = 0.5
WIRE_LENGTH_UM = 2000.0
WIRE_WIDTH_UM = 0.5


def fail(text):
    print(f"antenna bad input: FAIL, {text}")
    raise SystemExit(1)


layout = db.Layout()
layout.read(cell_gds)
dbu = layout.dbu
top = layout.create_cell(TOP)


def um(value):
    return int(round(value / dbu))


def input_pin(cell_name):
    """The Metal1 pin box under the cell's label A."""
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"{cell_name} is not in {cell_gds}")
    label_layer = layout.find_layer(*PIN_LABEL)
    pin_layer = layout.find_layer(*METAL1_PIN)
    if label_layer is None or pin_layer is None:
        fail(f"{cell_gds} has no Metal1 pins or labels")
    labels = [s.text for s in cell.shapes(label_layer).each() if s.is_text() and s.text_string == "A"]
    if len(labels) != 1:
        fail(f"{cell_name} has {len(labels)} labels A")
    point = db.Point(labels[0].x, labels[0].y)
    boxes = [s.bbox() for s in cell.shapes(pin_layer).each() if s.bbox().contains(point)]
    if len(boxes) != 1:
        fail(f"{cell_name}: {len(boxes)} Metal1 pin shapes under the label A")
    return cell, boxes[0]


def square(center, size):
    half = um(size) // 2
    return db.Box(center.x - half, center.y - half, center.x + half, center.y + half)


inverter, inverter_pin = input_pin(INVERTER)
diode, diode_pin = input_pin(DIODE)
offset = db.Vector(inverter.bbox().width(), 0)
diode_pin = diode_pin.moved(offset)
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
top.insert(db.CellInstArray(diode.cell_index(), db.Trans(offset)))
layer = {name: layout.layer(*spec) for name, spec in
         (("via1", VIA1), ("metal2", METAL2), ("via2", VIA2), ("metal3", METAL3))}

# the inverter's input: Via1 and the long Metal2 wire, which runs west
y = inverter_pin.center().y
gate_via = square(db.Point(inverter_pin.center().x, y), VIA_SIZE_UM)
if not gate_via.inside(inverter_pin):
    fail(f"the Via1 leaves the inverter's pin {inverter_pin}")
top.shapes(layer["via1"]).insert(gate_via)
half_width = um(WIRE_WIDTH_UM) // 2
wire = db.Box(gate_via.right - um(WIRE_LENGTH_UM), y - half_width, gate_via.right, y + half_width)
top.shapes(layer["metal2"]).insert(wire)

# the diode: Via1 to a Metal2 stub of its own, joined to the wire by Metal3
diode_via = square(db.Point(diode_pin.center().x, y), VIA_SIZE_UM)
if not diode_via.inside(diode_pin):
    fail(f"the Via1 leaves the diode's pin {diode_pin}")
stub = square(diode_via.center(), STUB_UM)
if stub.overlaps(wire) or stub.touches(wire):
    fail("the diode's stub touches the wire")
top.shapes(layer["via1"]).insert(diode_via)
top.shapes(layer["metal2"]).insert(stub)
wire_via = square(db.Point(wire.right - um(STUB_UM), y), VIA_SIZE_UM)
top.shapes(layer["via2"]).insert(wire_via)
top.shapes(layer["via2"]).insert(square(diode_via.center(), VIA_SIZE_UM))
top.shapes(layer["metal3"]).insert(db.Box(wire_via.left - um(0.1), stub.bottom, stub.right, stub.top))

# only the new top cell and the two cells it uses are written
options = db.SaveLayoutOptions()
options.clear_cells()
options.add_cell(top.cell_index())
layout.write(output, options)
print(f"antenna bad input: wrote {output}, cell {TOP}")
