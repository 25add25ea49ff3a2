"""Usage: openroad -python -exit scripts/layout_def.py LEVEL.odb OUT.def

Writes the DEF of a database without the supply straps, which would hide the cells in a picture.
"""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

for net in block.getNets():
    if net.isSpecial():
        for wire in list(net.getSWires()):
            odb.dbSWire.destroy(wire)

odb.write_def(block, sys.argv[2])
