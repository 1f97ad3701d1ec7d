#!/usr/bin/env python3
"""Write a GDS that breaks the antenna ratio: one transistor gate joined by a contact to a Metal1
plate of 100 x 100 um, with no diode. The stricter antenna deck must report it.

    antenna_plate.py OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_plate")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000)))


box(1, 0.0, 0.0, 1.0, 0.5)          # Activ
box(5, 0.4, -0.3, 0.53, 1.5)        # GatPoly across it: a gate of 0.13 x 0.5 um
box(6, 0.35, 1.0, 0.51, 1.16)       # Cont on the poly
box(8, 0.2, 0.9, 100.2, 100.9)      # Metal1 plate over the contact
layout.write(sys.argv[1])
print(f"antenna_plate: wrote {sys.argv[1]}")
