#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layer_above_m7.py : a small stream with one M8 strap
# ----------------------------------------------------------------------------

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("raglan_einj")
for layer in (19, 70, 80):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(0, 0, 10, 0.544))
layout.write(sys.argv[1])
