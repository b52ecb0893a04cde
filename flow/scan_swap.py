import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

out = os.environ["OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/2_floorplan.odb")
design.evalTclString(f"source $::env(FLOW_DIR)/$::env(DESIGN).tcl")
plain_patterns = design.evalTclString("set plain_flops").split()

block = design.getBlock()
database = block.getDataBase()
scan_master = database.findMaster("SDFHx1_ASAP7_75t_R")
scan_enable = block.findBTerm("scan_enable").getNet()

# SCAN FLOPS
# The instance keeps its name and its D, CLK and QN nets. SI stays open
# until the chains are stitched by placement.
swapped = 0
plain = []
matched = {pattern: 0 for pattern in plain_patterns}
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("DFFHQN"):
        continue
    name = inst.getName()
    hits = [pattern for pattern in plain_patterns if fnmatch.fnmatchcase(name, pattern)]
    if hits:
        for pattern in hits:
            matched[pattern] += 1
        plain.append(name)
        continue
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    odb.dbInst_destroy(inst)
    scan = odb.dbInst.create(block, scan_master, name)
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(scan_enable)
    swapped += 1

# CLOCK GATE TEST ENABLES
# Gates that synthesis inferred have SE tied low; shift must open them too.
joined = 0
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("ICG"):
        continue
    test_enable = inst.findITerm("SE")
    net = test_enable.getNet()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    if net is None or any(driver.getInst().getMaster().getName().startswith("TIELO") for driver in drivers):
        test_enable.disconnect()
        test_enable.connect(scan_enable)
        joined += 1

# Tie cells left without a load
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith(("TIELO", "TIEHI")):
        net = inst.findITerm("L" if "TIELO" in inst.getMaster().getName() else "H").getNet()
        if net is None or len(net.getITerms()) == 1 and not net.getBTerms():
            if net is not None:
                odb.dbNet_destroy(net)
            odb.dbInst_destroy(inst)

unmatched = [pattern for pattern, count in matched.items() if not count]
print(f"SCAN {swapped} flops swapped to SDFHx1, {len(plain)} kept plain, {joined} clock gates joined to scan_enable")
for name in plain:
    print(f"SCAN plain {name}")
if unmatched:
    print(f"SCAN ERROR: plain-flop patterns that match no flop: {' '.join(unmatched)}")
    sys.exit(1)
left = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQ") and inst.getName() not in plain]
if left:
    print(f"SCAN ERROR: {len(left)} flops left unswapped, such as {left[0]}")
    sys.exit(1)
design.writeDb(f"{out}/3_scan.odb")
