#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layer_above_m7.py : small stream, abstract and DEF with one M8 strap
# ----------------------------------------------------------------------------

import sys

import klayout.db as db

stem = sys.argv[1]

# Stream
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("raglan_einj")
for layer in (19, 70, 80):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(0, 0, 10, 0.544))
layout.write(f"{stem}.gds")

# Abstract
with open(f"{stem}.lef", "w") as lef:
    lef.write("""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO raglan_einj
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 0 0 10 0.544 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 10 10 ;
    LAYER M8 ;
      RECT 0 0 10 0.544 ;
  END
END raglan_einj
END LIBRARY
""")

# DEF
with open(f"{stem}.def", "w") as def_file:
    def_file.write("""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN raglan_einj ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 * )
      NEW M7 544 + SHAPE STRIPE ( 0 272 ) ( 10000 * )
      NEW M8 544 + SHAPE STRIPE ( 0 272 ) ( 10000 * ) ;
END SPECIALNETS
END DESIGN
""")
