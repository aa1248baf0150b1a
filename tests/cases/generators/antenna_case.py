# writes the layouts of the antenna check's cases: $PYTHON_EXE antenna_case.py bad|good OUT.gds
#
# Each structure is one gate of 0.25 um2 (GatPoly over Activ) whose poly is contacted to Metal1 and through Via1 to
# a Metal2 wire of 100 um2, a ratio of 400 on Metal2 against the kit's 200:
#   bad:  "bare", with nothing else on the net, and "high_diode", with a diode (contacted Activ of 1 um2) that only
#         Metal3 joins to the net, which the kit's deck counts for the whole net and the strict deck does not
#   good: "low_diode", with the same diode joined on Metal1 beside the gate
import sys
import klayout.db as db

kind, target = sys.argv[1], sys.argv[2]
if kind not in ("bad", "good"):
    sys.exit(f"unknown case {kind}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
layers = {name: layout.layer(number, 0) for name, number in
          (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Metal2", 10), ("Via1", 19), ("Via2", 29),
           ("Metal3", 30))}


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))


def via_stack(cell, x, y, cut, lower, upper):
    box(cell, cut, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, lower, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    box(cell, upper, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def gate_with_wire(name, y0):
    cell = layout.create_cell(name)
    box(cell, "Activ", 0.0, 0.0, 2.0, 0.5)             # gate of 0.5 x 0.5 where the poly crosses
    box(cell, "GatPoly", 0.75, -0.5, 1.25, 3.0)
    box(cell, "Cont", 0.92, 2.42, 1.08, 2.58)            # poly contact on field oxide
    box(cell, "Metal1", 0.7, 2.2, 1.3, 2.8)
    via_stack(cell, 1.0, 2.5, "Via1", "Metal1", "Metal2")
    box(cell, "Metal2", 0.75, 2.25, 200.75, 2.75)       # 200 x 0.5 um
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(0.0, y0)))
    return cell


def diode(cell, x, y):
    box(cell, "Activ", x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    box(cell, "Cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(cell, "Metal1", x - 0.3, y - 0.3, x + 0.3, y + 0.3)


if kind == "bad":
    gate_with_wire("bare", 0.0)
    cell = gate_with_wire("high_diode", 20.0)
    # the diode sits past the wire's far end, joined by Metal1, Via1, a Metal2 pad, Via2 and a Metal3 bridge that
    # lands on the wire through Via2
    diode(cell, 204.0, 2.5)
    via_stack(cell, 204.0, 2.5, "Via1", "Metal1", "Metal2")
    via_stack(cell, 204.0, 2.5, "Via2", "Metal2", "Metal3")
    via_stack(cell, 200.4, 2.5, "Via2", "Metal2", "Metal3")
    box(cell, "Metal3", 200.2, 2.25, 204.2, 2.75)
else:
    cell = gate_with_wire("low_diode", 0.0)
    diode(cell, 1.0, 4.2)
    box(cell, "Metal1", 0.7, 2.2, 1.3, 4.5)

layout.write(target)
print(f"antenna_case: wrote {kind} to {target}")
