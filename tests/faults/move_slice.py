import os
import sys

import odb

database_path = "build/flow/graupel_pbc/6_final.odb"
name = "g_slice[1].u_slice"
shift_um = 5.4

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
if inst is None:
    sys.exit(f"move_slice: {name} not in {database_path}")
# A FIRM instance cannot move, so it is released for the move and fixed again
status = inst.getPlacementStatus()
inst.setPlacementStatus("PLACED")
x, y = inst.getLocation()
inst.setLocation(x + round(shift_um * block.getDbUnitsPerMicron()), y)
inst.setPlacementStatus(status)

# The copied build may share its files with the real one, so the damaged
# database goes to a new file that then takes the name.
damaged = database_path + ".moved"
odb.write_db(database, damaged)
os.replace(damaged, database_path)
print(f"move_slice: {name} moved {shift_um} um east in {database_path}")
