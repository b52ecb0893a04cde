import json
import os
import sys

import odb

design = sys.argv[1]
chain = int(sys.argv[2])
database_path = f"build/flow/{design}/6_final.odb"
with open(f"build/flow/{design}/scan_chains.json") as handle:
    description = json.load(handle)

# FLOP IN THE MIDDLE OF THE CHAIN
if "segments" in description:
    elements = description["segments"][chain]["elements"]
else:
    elements = description["chains"][chain]["top"]["elements"]
flops = [name for name in elements if not name.startswith("scan_lockup_")]
victim = flops[len(flops) // 2]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
inst = block.findInst(victim) or block.findInst(victim.replace("\\", ""))
if inst is None:
    sys.exit(f"open_scan_input: {victim} not in {database_path}")
scan_input = inst.findITerm("SI")
if scan_input is None or scan_input.getNet() is None:
    sys.exit(f"open_scan_input: {victim} has no connected SI")
net = scan_input.getNet().getName()
scan_input.disconnect()

# The copied build may share its files with the real one, so the damaged
# database goes to a new file that then takes the name.
damaged = database_path + ".open_si"
odb.write_db(database, damaged)
os.replace(damaged, database_path)
print(f"open_scan_input: SI of {victim} (chain {chain}) taken off net {net} in {database_path}")
