import fnmatch
import os
import sys

from openroad import Design, Tech

out = os.environ["OUT"]
stage = os.environ.get("CHECK_STAGE", "6_place")
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/{stage}.odb")
design.evalTclString("source $::env(FLOW_DIR)/platform.tcl; source $::env(FLOW_DIR)/$::env(DESIGN).tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def check(item, passed, detail):
    print(f"CHECK {item}: {'pass' if passed else 'FAIL'} ({detail})")
    if not passed:
        failures.append(item)


def microns(value):
    return value / dbu


insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
halo = float(setting("macro_halo")) * dbu
hard_blocks = setting("hard_blocks").split()

# UTILIZATION
# A slice counts cells, taps and macros over the core, as sign-off does. Its
# core was sized for 53% at synthesis, and placement repair may add a few
# points. The top's cells must fit the area that the slices and their
# keep-outs leave, at no more than the placement density.
def area(inst):
    box = inst.getBBox()
    return microns(box.getDX()) * microns(box.getDY())


core_area = microns(core.dx()) * microns(core.dy())
utilization = sum(map(area, insts)) / core_area
if not hard_blocks:
    check("utilization", 0.50 <= utilization <= 0.60, f"{100 * utilization:.1f}% of {core_area:.0f} um2, 50 to 60% allowed")
else:
    kept_out = sum((microns(m.getBBox().getDX()) + 2 * microns(halo)) * (microns(m.getBBox().getDY()) + 2 * microns(halo)) for m in macros)
    density = sum(map(area, cells)) / (core_area - kept_out)
    limit = float(setting("place_density"))
    check("utilization", density <= limit, f"cells fill {100 * density:.1f}% of the {core_area - kept_out:.0f} um2 outside the slices, "
          f"at most {100 * limit:.0f}%, {100 * utilization:.1f}% of the core with the slices")

# MACROS
# Every macro is placed and fixed, inside the core, on the manufacturing
# grid and clear of every other macro's keep-out.
grid = tech.getDB().getTech().getManufacturingGrid()
illegal = []
for inst in macros:
    box = inst.getBBox()
    if not inst.isPlaced() or not inst.isFixed():
        illegal.append(f"{inst.getName()} not placed and fixed")
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        illegal.append(f"{inst.getName()} outside the core")
    if box.xMin() % grid or box.yMin() % grid:
        illegal.append(f"{inst.getName()} off the manufacturing grid")
    for other in macros:
        if other is inst or other.getId() < inst.getId():
            continue
        near = other.getBBox()
        apart = max(near.xMin() - box.xMax(), box.xMin() - near.xMax(), near.yMin() - box.yMax(), box.yMin() - near.yMax())
        if apart < 2 * halo:
            illegal.append(f"{inst.getName()} and {other.getName()} {microns(apart):.2f} um apart")
check("macros", not illegal, "; ".join(illegal[:4]) or f"{len(macros)} placed, fixed, inside the core and apart")

# KEEP-OUTS
intruders = []
for inst in cells:
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    for macro in macros:
        near = macro.getBBox()
        if box.xMax() > near.xMin() - halo and box.xMin() < near.xMax() + halo and box.yMax() > near.yMin() - halo and box.yMin() < near.yMax() + halo:
            intruders.append(f"{inst.getName()} by {macro.getName()}")
check("keep-outs", not intruders, "; ".join(intruders[:4]) or f"no cell within {microns(halo):.1f} um of a macro")

# MACRO ORIENTATION
# A slice's SRAMs stand on the south edge with their pin side facing a
# channel. The top's south row is upright and its north row mirrored about
# the x axis, so every slice faces the spine.
facing = []
if not hard_blocks:
    channel = float(setting("macro_channel")) * dbu
    for inst in macros:
        box = inst.getBBox()
        orient = inst.getOrient()
        if orient not in ("R0", "MY"):
            facing.append(f"{inst.getName()} is {orient}, pins not on a long side")
            continue
        if box.yMin() - core.yMin() > grid * 48:
            facing.append(f"{inst.getName()} not on the south edge")
        # Pins are on the LEF's west side: west for R0, east for MY
        if orient == "R0":
            space = box.xMin() - max([core.xMin()] + [m.getBBox().xMax() for m in macros if m.getBBox().xMax() <= box.xMin()])
        else:
            space = min([core.xMax()] + [m.getBBox().xMin() for m in macros if m.getBBox().xMin() >= box.xMax()]) - box.xMax()
        if space < channel - grid:
            facing.append(f"{inst.getName()} pins face {microns(space):.2f} um, channel is {microns(channel):.2f} um")
else:
    middle = (core.yMin() + core.yMax()) / 2
    for inst in macros:
        box = inst.getBBox()
        south = box.yMax() <= middle
        wanted = "R0" if south else "MX"
        if inst.getOrient() != wanted:
            facing.append(f"{inst.getName()} is {inst.getOrient()}, {'south' if south else 'north'} row wants {wanted}")
check("macro orientation", not facing, "; ".join(facing[:4]) or "every macro faces its channel or the spine")

# PIN SIDES
# Each rule is a port pattern, the edge and the share of that edge it may use.
def side_of(box):
    edges = {"south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(), "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
    return min(edges, key=edges.get)


rules = [rule.split(":") for rule in setting("pin_sides").split()]
misplaced = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = bterm.getBPins()
    if not pins or not pins[0].getBoxes():
        misplaced.append(f"{name} unplaced")
        continue
    box = pins[0].getBBox()
    rule = next((rule for rule in rules if fnmatch.fnmatchcase(name, rule[0])), None)
    if rule is None:
        misplaced.append(f"{name} has no side")
        continue
    pattern, edge, start, end = rule[0], rule[1], float(rule[2]), float(rule[3])
    along = (box.xMin() + box.xMax()) / 2 if edge in ("north", "south") else (box.yMin() + box.yMax()) / 2
    length = die.dx() if edge in ("north", "south") else die.dy()
    if side_of(box) != edge or not start * length <= along <= end * length:
        misplaced.append(f"{name} at {microns(along):.1f} um on the {side_of(box)} edge, wanted {edge} {start:g} to {end:g}")
check("pin sides", not misplaced, "; ".join(misplaced[:4]) or f"{len(block.getBTerms())} ports on their edges")

# ROUTING LAYERS
# Signal layers of the flow's settings and of the pins, and the supply pins'
# layer, against the level's limits.
layer_number = {f"M{index}": index for index in range(1, 10)}
signal_top = setting("signal_layers").split("-")[1]
wanted_top = setting("top_signal_layer")
supply_layer = setting("supply_pin_layer")
problems = []
if layer_number[signal_top] > layer_number[wanted_top]:
    problems.append(f"signals route up to {signal_top}, limit {wanted_top}")
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            name = box.getTechLayer().getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                if name != supply_layer:
                    problems.append(f"supply pin {bterm.getName()} on {name}, wanted {supply_layer}")
            elif layer_number.get(name, 0) > layer_number[wanted_top]:
                problems.append(f"pin {bterm.getName()} on {name}")
check("routing layers", not problems, "; ".join(sorted(set(problems))[:4]) or f"signals to {signal_top}, supply pins on {supply_layer}")

# SUPPLIES
# Every power and ground pin of every instance is on its supply net, and
# each supply net has grid wiring and block pins or is fed from above.
unconnected = []
for inst in insts:
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() != kind:
            unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None or not net.getSWires():
        unconnected.append(f"{name} has no grid")
    elif not net.getBTerms():
        unconnected.append(f"{name} has no pin")
check("supplies", not unconnected, "; ".join(unconnected[:4]) or "every supply pin on VDD or VSS, both nets gridded with pins")

# SCAN
# Every flop is a scan flop but those the level lists as plain.
plain = setting("plain_flops").split()
unscanned = [inst.getName() for inst in cells if inst.getMaster().getName().startswith("DFF")
             and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in plain)]
scan_flops = sum(inst.getMaster().getName().startswith("SDF") for inst in cells)
check("scan flops", not unscanned, ", ".join(unscanned[:4]) or f"{scan_flops} scan flops, {len(plain)} plain patterns")

# THRESHOLD FLAVOURS
logic = [inst for inst in cells if not inst.getMaster().getName().startswith("TAPCELL")]
slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in logic)
check("SLVT share", slvt <= 0.28 * len(logic), f"{slvt} of {len(logic)} cells, {100 * slvt / len(logic):.1f}%, at most 28%")

print(f"CHECK floorplan {'FAILED: ' + ', '.join(failures) if failures else 'passed'}")
sys.exit(1 if failures else 0)
