import os
import re
import sys

netlist_path = "build/flow/pbc_slice/6_final.v"
instance = "clkbuf_0_clk"
# A delay cell in place of the root buffer, about 100 ps later at SS. A
# BUFx2 made the root only 19 ps later, which release 1.2's clock margins
# absorb (flat skew 86.2 ps against 100), so flat timing rightly passed it.
weak_cell = "HB1xp67_ASAP7_75t_R"

with open(netlist_path) as handle:
    text = handle.read()
pattern = re.compile(rf"^(\s*)(\S+)(\s+{instance}\s*\()", re.M)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"weak_slice_clock: {len(found)} instances named {instance} in {netlist_path}, 1 expected")
text = pattern.sub(rf"\g<1>{weak_cell}\g<3>", text)

# The copied build may share its files with the real one, so the damaged
# netlist goes to a new file that then takes the name.
damaged = netlist_path + ".weak"
with open(damaged, "w") as handle:
    handle.write(text)
os.replace(damaged, netlist_path)
print(f"weak_slice_clock: {instance} changed from {found[0][1]} to {weak_cell} in {netlist_path}")
