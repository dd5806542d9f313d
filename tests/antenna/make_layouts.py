"""Small layouts for the strict antenna check's own test, written into OUT (not committed).

Each is one sg13g2_inv_1 from the kit's GDS whose input A is joined to a Metal1 line:
  long.gds     a 240 um line: cumulative Metal1 ratio about 250, against the limit of 200: must fail
  standing.gds a 205 um line: ratio about 213, which may stand: listed, passes
  short.gds    a 100 um line: ratio about 104: passes
  diode.gds    the 240 um line with an sg13g2_antennanp joined to it on Metal1: passes

Usage: python3 make_layouts.py KIT_GDS OUT
"""
import sys
import klayout.db as db

kit_gds, out = sys.argv[1], sys.argv[2]
METAL1 = (8, 0)


def layout(name, length, diode):
    lib = db.Layout()
    lib.read(kit_gds)
    ly = db.Layout()
    ly.dbu = lib.dbu
    top = ly.create_cell("antenna_test")
    for cell_name, x in [("sg13g2_inv_1", 0.0)] + ([("sg13g2_antennanp", -20.0)] if diode else []):
        src = lib.cell(cell_name)
        new = ly.create_cell(cell_name)
        new.copy_tree(src)
        top.insert(db.DCellInstArray(new.cell_index(), db.DTrans(x, 0.0)))
    m1 = ly.layer(*METAL1)
    # the line runs west from inside pin A (0.31..0.625, 1.52..1.85) at the height of the
    # diode's pin A (0.38..0.63, 1.13..2.68), clear of the supply rails
    top.shapes(m1).insert(db.DBox(0.4 - length, 1.55, 0.5, 1.80))
    ly.write(f"{out}/{name}.gds")


layout("long", 240.0, False)
layout("standing", 205.0, False)
layout("short", 100.0, False)
layout("diode", 240.0, True)
