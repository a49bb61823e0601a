# Run as: python3 tests/cases/antenna_long_wire.py OUT.gds
# The first inverter's input sees a ratio of about 1,240 and the second's about 209, which may stand. The third
# input's wire reaches a driver through Metal3 only, which the kit's own deck counts as protected.
import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# sg13g2_inv_1 pins on Metal1, A with a gate area of 0.2418 um2 in the kit's LEF
PIN_A = (0.31, 1.52, 0.625, 1.85)
PIN_Y = (0.855, 0.61, 1.085, 3.175)
WIRE_WIDTH = 0.3

if len(sys.argv) != 2:
    sys.exit("usage: antenna_long_wire.py OUT.gds")

library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = db.Layout()
layout.read(library)
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_long_wire")


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


def square(layer, x, y, half):
    top.shapes(layout.layer(*layer)).insert(box(x - half, y - half, x + half, y + half))


# One inverter with a via on its input pin and a Metal2 wire of the given length running east from it
def wired_inverter(y, length):
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, y)))
    x_centre = (PIN_A[0] + PIN_A[2]) / 2
    y_centre = y + (PIN_A[1] + PIN_A[3]) / 2
    square(VIA1, x_centre, y_centre, 0.095)
    square(METAL1, x_centre, y_centre, 0.15)
    top.shapes(layout.layer(*METAL2)).insert(
        box(x_centre - 0.15, y_centre - WIRE_WIDTH / 2, x_centre + length, y_centre + WIRE_WIDTH / 2))
    return x_centre + length - 0.15, y_centre


wired_inverter(0.0, 1000.0)
wired_inverter(20.0, 168.0)

# Driver 10 um north of the third wire's end, joined to it on Metal3
wire_x, wire_y = wired_inverter(40.0, 600.0)
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(wire_x - 1.0, 50.0)))
driver_x = wire_x - 1.0 + (PIN_Y[0] + PIN_Y[2]) / 2
driver_y = 50.0 + (PIN_Y[1] + PIN_Y[3]) / 2
square(VIA1, driver_x, driver_y, 0.095)
square(METAL2, driver_x, driver_y, 0.15)
square(VIA2, driver_x, driver_y, 0.095)
square(VIA2, wire_x, wire_y, 0.095)
metal3 = layout.layer(*METAL3)
top.shapes(metal3).insert(box(wire_x - 0.15, wire_y - 0.15, wire_x + 0.15, driver_y + 0.15))
top.shapes(metal3).insert(box(min(wire_x, driver_x) - 0.15, driver_y - 0.15, max(wire_x, driver_x) + 0.15,
                              driver_y + 0.15))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(sys.argv[1], options)
