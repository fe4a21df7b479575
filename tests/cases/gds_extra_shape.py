"""Copy a GDS with one rectangle added to the top cell on LAYER/DATATYPE.

usage: $PYTHON_EXE tests/cases/gds_extra_shape.py IN.gds OUT.gds LAYER DATATYPE
"""
import sys

import klayout.db as db

source, target, number, datatype = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
top.shapes(layout.layer(number, datatype)).insert(db.DBox(20.0, 20.0, 22.0, 22.0))
layout.write(target)
