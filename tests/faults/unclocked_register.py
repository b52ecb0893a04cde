import os
import re
import sys

netlist_path = "build/flow/graupel_pbc/6_final.v"
# A scan flop behind a clock gate, its clock pin tied low: the register that
# a shift session with the gates' test enable held at 1 also leaves
# without a clock.
instance = r"\u_core_ctl/tiles_x[0]_reg"

with open(netlist_path) as handle:
    text = handle.read()
start = text.find(f" {instance} ")
if start < 0 or text.find(f" {instance} ", start + 1) >= 0:
    sys.exit(f"unclocked_register: {instance} is not found once in {netlist_path}")
end = text.index(");", start)
ports = text[start:end]
tied, count = re.subn(r"\.CLK\([^)]*\)", ".CLK(1'b0)", ports)
if count != 1:
    sys.exit(f"unclocked_register: {instance} has {count} CLK pins, 1 expected")
text = text[:start] + tied + text[end:]

# The copied build may share its files with the real one, so the damaged
# netlist goes to a new file that then takes the name.
damaged = netlist_path + ".unclocked"
with open(damaged, "w") as handle:
    handle.write(text)
os.replace(damaged, netlist_path)
print(f"unclocked_register: CLK of {instance} tied low in {netlist_path}")
