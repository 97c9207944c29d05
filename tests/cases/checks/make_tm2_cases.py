#!/usr/bin/env python3
"""Writes tm2_bad.gds and tm2_good.gds beside this script for scripts/tm2_spacing.py.

Run with $PYTHON_EXE (klayout module) or klayout -b -r.
"""

import os

try:
    import pya as db
except ImportError:
    import klayout.db as db

TOPMETAL2 = (134, 0)
here = os.path.dirname(os.path.abspath(__file__))


def write(name, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TM2_CASE")
    layer = layout.layer(*TOPMETAL2)
    for left, bottom, right, top_edge in boxes:
        top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))
    layout.write(os.path.join(here, name))


# Two 6 um lines 3 um apart over 60 um
write("tm2_bad.gds", [
    (0.0, 0.0, 60.0, 6.0),
    (0.0, 9.0, 60.0, 15.0),
])

# Cases just inside the rule
write("tm2_good.gds", [
    # 6 um lines exactly 5 um apart over 200 um
    (0.0, 0.0, 200.0, 6.0),
    (0.0, 11.0, 200.0, 17.0),
    # 6 um lines 3 um apart, but side by side for only 50 um
    (0.0, 100.0, 80.0, 106.0),
    (30.0, 109.0, 130.0, 115.0),
    # 5 um lines, not wider than 5 um, 3 um apart over 200 um
    (0.0, 200.0, 200.0, 205.0),
    (0.0, 208.0, 200.0, 213.0),
    # a 6 um ring corner joined to a strap, as in the core ring
    (300.0, 0.0, 306.0, 200.0),
    (300.0, 194.0, 500.0, 200.0),
])
