#!/usr/bin/env python3
import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="two 10 um wide, 100 um long TopMetal2 straps side by side")
parser.add_argument("out")
parser.add_argument("--gap", type=float, default=3.0, help="um between the straps")
parser.add_argument("--layer", default="134/0")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
layer_number, datatype = (int(v) for v in args.layer.split("/"))
metal = layout.layer(layer_number, datatype)
top = layout.create_cell("straps")
top.shapes(metal).insert(db.DBox(0, 0, 100, 10))

# the second strap sits in a child cell, so that the check must flatten
child = layout.create_cell("strap")
child.shapes(metal).insert(db.DBox(0, 0, 100, 10))
top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(0, 10 + args.gap)))

layout.write(args.out)
