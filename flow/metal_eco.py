import json
import os
import re
import sys

import odb
from openroad import Design, Tech

# Lines reach the stage's log as they are printed
sys.stdout.reconfigure(line_buffering=True)
out = os.environ["OUT"]
base = os.environ["ECO_BASE"]
step = os.environ["ECO_STEP"]  # check, edit, extract or timing

tech = Tech()
design = Design(tech)
design.evalTclString("source $::env(FLOW_DIR)/load.tcl")
spare_prefix = design.evalTclString("set spare_prefix")
block = None


def fail(message):
    print(f"ECO ERROR: {message}")
    sys.exit(1)


# A Tcl command whose error stops the step, since evalTclString returns an
# error's message like a result
def tcl(command, stop=True):
    design.evalTclString(f"set eco_failed [catch {{{command}}} eco_result]")
    failed = design.evalTclString("set eco_failed") != "0"
    result = design.evalTclString("set eco_result")
    if failed and stop:
        fail(f"{command.split()[0]}: {result}")
    return (failed, result) if not stop else result


def tcl_list(value):
    count = int(design.evalTclString(f"llength {{{value}}}"))
    return [design.evalTclString(f"lindex {{{value}}} {index}") for index in range(count)]


# NAMES
# The database keeps the brackets of flattened names escaped, while the
# netlist and the change list write them plain.
def plain(name):
    return name.replace("\\", "")


def find(lookup, name):
    return lookup(name) or lookup(re.sub(r"([\[\]])", r"\\\1", name))


def microns(value):
    return value / block.getDbUnitsPerMicron()


def pin_name(term):
    if isinstance(term, odb.dbITerm):
        return f"{plain(term.getInst().getName())}/{term.getMTerm().getName()}"
    return plain(term.getName())


def position(term):
    if isinstance(term, odb.dbITerm):
        found, x, y = term.getAvgXY()
        if found:
            return x, y
        box = term.getInst().getBBox()
    else:
        box = term.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(a, b):
    return microns(abs(a[0] - b[0]) + abs(a[1] - b[1]))


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] + \
        [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + \
        [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]


def signal_iterms(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getIoType() == io_type and iterm.getSigType() not in ("POWER", "GROUND")]


def wire_lengths():
    return {net.getName(): net.getWire().getLength() for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None}


# TIMING OF ONE DATABASE
# Extraction runs in a session of its own and the timing session reads its
# SPEF back, as in the flow's final stage.
if step in ("extract", "timing"):
    timed = os.environ["ECO_TIMED"]
    database = f"{base}/6_final.odb" if timed == "base" else f"{out}/6_final.odb"
    spef = f"{out}/{timed}.spef"
    if step == "extract":
        tcl("read_libs slow")
        design.readDb(database)
        tcl("define_process_corner -ext_model_index 0 X")
        tcl("extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules")
        tcl(f"write_spef {spef}")
        sys.exit(0)

    tcl("define_corners slow fast")
    tcl("foreach corner {slow fast} {foreach lib [concat [corner_libs $corner] $sram_libs [lmap {lef lib} "
        "[block_views $corner] {set lib}]] {read_liberty -corner $corner $lib}}")
    design.readDb(database)
    block = design.getBlock()
    mode = os.environ.get("ECO_MODE", "func")
    tcl("set ::clock_tree_built 1")
    tcl(f"read_mode {mode}")
    tcl("set_propagated_clock [all_clocks]")
    for corner in ("slow", "fast"):
        tcl(f"read_spef -corner {corner} {spef}")

    figures = {
        "setup": float(tcl("sta::time_sta_ui [sta::worst_slack_cmd max]")),
        "tns": float(tcl("sta::time_sta_ui [sta::total_negative_slack_cmd max]")),
        "hold": float(tcl("sta::time_sta_ui [sta::worst_slack_cmd min]")),
        "pins": {},
    }
    with open(f"{out}/metal_eco_pins.txt") as file:
        names = file.read().split()
    for name in names:
        instance, _, terminal = name.rpartition("/")
        inst = find(block.findInst, instance)
        if inst is None or inst.findITerm(terminal) is None:
            continue
        pin = f"[get_pins -of_objects [get_cells {{{inst.getName()}}}] -filter {{lib_pin_name == {terminal}}}]"
        paths = {}
        for delay, key in (("max", "setup"), ("min", "hold")):
            found = tcl_list(tcl(f"find_timing_paths -through {pin} -path_delay {delay} -group_path_count 1"))
            if found:
                path = found[0]
                paths[key] = [float(tcl(f"get_property {path} slack")),
                              plain(tcl(f"get_full_name [get_property {path} startpoint]")),
                              plain(tcl(f"get_full_name [get_property {path} endpoint]"))]
        figures["pins"][name] = paths
    with open(f"{out}/timing_{timed}.json", "w") as file:
        json.dump(figures, file, indent=1)
    print(f"ECO timing {timed} {mode}: worst setup slack {figures['setup']:.1f} ps, TNS {figures['tns']:.1f} ps, "
          f"worst hold slack {figures['hold']:.1f} ps")

    # The result's session writes the comparison into the report
    if timed == "eco":
        with open(f"{out}/timing_base.json") as file:
            before = json.load(file)
        lines = [f"TIMING {mode}, extracted, slow and fast corners (ps)",
                 f"  whole level  setup {before['setup']:.1f} -> {figures['setup']:.1f}, "
                 f"TNS {before['tns']:.1f} -> {figures['tns']:.1f}, hold {before['hold']:.1f} -> {figures['hold']:.1f}"]
        for name, paths in figures["pins"].items():
            old = before["pins"].get(name, {})
            for key in ("setup", "hold"):
                if key not in paths:
                    continue
                slack, start, end = paths[key]
                was = f"{old[key][0]:.1f}" if key in old else "none"
                lines.append(f"  {name}  {key} {was} -> {slack:.1f} ({start} to {end})")
            if not paths:
                lines.append(f"  {name}  no timed path")
        with open(f"{out}/timing.rpt", "w") as file:
            file.write("\n".join(lines) + "\n")
        print("\n".join(lines))
    sys.exit(0)

# CHANGE LIST
# Every signal is resolved on the start database before anything changes,
# so the order of the lines does not alter what @INSTANCE/PIN names.
design.readDb(f"{base}/6_final.odb")
block = design.getBlock()
changes = os.environ["CHANGES"]
statements = []
declared = {}


def find_pin(text, number):
    instance, _, terminal = text.rpartition("/")
    inst = find(block.findInst, instance)
    if inst is None:
        fail(f"line {number}: no instance {instance}")
    iterm = inst.findITerm(terminal)
    if iterm is None:
        fail(f"line {number}: {instance} ({inst.getMaster().getName()}) has no pin {terminal}")
    return iterm


def find_signal(text, number):
    if text == "low":
        return ("low", None)
    if text.startswith("@"):
        net = find_pin(text[1:], number).getNet()
        if net is None:
            fail(f"line {number}: {text[1:]} is on no net")
        return ("net", net)
    if text in declared:
        return ("new", text)
    net = find(block.findNet, text)
    if net is None:
        fail(f"line {number}: no net {text} (a new net needs a 'net' line first)")
    return ("net", net)


with open(changes) as file:
    for number, line in enumerate(file, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        keyword, operands = words[0], words[1:]
        if keyword == "net" and len(operands) == 1:
            if find(block.findNet, operands[0]) is not None or operands[0] in declared:
                fail(f"line {number}: net {operands[0]} exists already")
            declared[operands[0]] = None
        elif keyword == "gate" and len(operands) >= 3:
            pins = {}
            for operand in operands[2:]:
                terminal, equals, signal = operand.partition("=")
                if not equals or terminal in pins:
                    fail(f"line {number}: '{operand}' is not PIN=SIGNAL of a pin named once")
                pins[terminal] = find_signal(signal, number)
            statements.append(("gate", number, operands[0], operands[1], pins))
        elif keyword == "connect" and len(operands) == 2:
            signal = find_signal(operands[1], number)
            if signal[0] == "low":
                fail(f"line {number}: 'low' serves only a spare's own pins")
            statements.append(("connect", number, find_pin(operands[0], number), signal))
        elif keyword == "disconnect" and len(operands) == 1:
            iterm = find_pin(operands[0], number)
            if not iterm.isOutputSignal():
                fail(f"line {number}: an input is moved onto another signal by 'connect', never left open")
            statements.append(("disconnect", number, iterm))
        elif keyword == "revision" and len(operands) == 2 and operands[1] in ("0", "1"):
            statements.append(("revision", number, operands[0], int(operands[1])))
        else:
            fail(f"line {number}: cannot read '{line.strip()}'")

# SPARES
# A spare is free while every input is on its group's tie net and no
# output has a net with another pin.
spares = {}
for inst in block.getInsts():
    match = re.fullmatch(rf"{re.escape(spare_prefix)}(\d+)_(\w+?)_(\d+)", plain(inst.getName()))
    if match is None or match.group(2) == "tie":
        continue
    tie_net = block.findNet(f"{spare_prefix}{match.group(1)}_low")
    inputs = signal_iterms(inst, "INPUT")
    free = tie_net is not None and all(iterm.getNet() == tie_net for iterm in inputs) and \
        all(iterm.getNet() is None or len(iterm.getNet().getITerms()) + len(iterm.getNet().getBTerms()) == 1
            for iterm in signal_iterms(inst, "OUTPUT"))
    if free:
        spares.setdefault(match.group(2), []).append((inst, tie_net))
print("ECO free spares: " + ", ".join(f"{kind} {len(cells)}" for kind, cells in sorted(spares.items())))

# Loads that each net will have, for the centroids
future_loads = {}
for statement in statements:
    if statement[0] == "connect":
        kind, signal = statement[3]
        key = signal if kind == "new" else signal.getName()
        future_loads.setdefault(key, []).append(statement[2])

# ROUTING STATE
# The incremental global route is opened before the first edit, so that it
# records every net that changes. The check step (ECO_STEP=check) applies
# the list in memory only, to show the spares that it would take.
lengths_before = wire_lengths()
if step == "edit":
    signal_layers, clock_layers, top_layer = (design.evalTclString(f"set {name}")
                                              for name in ("signal_layers", "clock_layers", "top_signal_layer"))
    tcl(f"set_routing_layers -signal {signal_layers} -clock {clock_layers}")
    tcl("set_global_routing_layer_adjustment M2 0.5")
    tcl(f"set_global_routing_layer_adjustment M3-{top_layer} 0.25")
    tcl("global_route -start_incremental")

changed = set()
held_insts = set()
held_nets = set()


def release(inst=None, net=None):
    if inst is not None and inst.isDoNotTouch():
        inst.setDoNotTouch(False)
        held_insts.add(inst)
    if net is not None and net.isDoNotTouch():
        net.setDoNotTouch(False)
        held_nets.add(net)


def move(iterm, net):
    old = iterm.getNet()
    release(iterm.getInst(), old)
    release(net=net)
    if old is not None:
        iterm.disconnect()
        changed.add(old.getName())
    iterm.connect(net)
    changed.add(net.getName())


# EDITS
for name in declared:
    declared[name] = odb.dbNet_create(block, name)
    changed.add(name)


def net_of(signal):
    kind, value = signal
    return declared[value] if kind == "new" else value


report = [f"METAL ECO {block.getName()} from {base}/6_final.odb, change list {changes}"]
moved_pins = []
spare_pins = []
used = []
for statement in statements:
    keyword, number = statement[0], statement[1]
    if keyword == "gate":
        label, kind, pins = statement[2:]
        if not spares.get(kind):
            fail(f"line {number}: no free spare of kind {kind}")

        # Centroid of the drivers of its inputs and the loads of its outputs,
        # those that the list will add included
        master = spares[kind][0][0].getMaster()
        points = []
        for terminal, signal in pins.items():
            mterm = master.findMTerm(terminal)
            if signal[0] == "low" or mterm is None:
                continue
            net = net_of(signal)
            if mterm.getIoType() == "OUTPUT":
                points += [position(term) for term in loads(net) + future_loads.get(net.getName(), [])]
            else:
                points += [position(term) for term in drivers(net)]
        if not points:
            fail(f"line {number}: gate {label} connects to no placed pin")
        centroid = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        inst, tie_net = min(spares[kind], key=lambda spare: (distance(centre(spare[0]), centroid), spare[0].getName()))
        spares[kind].remove((inst, tie_net))

        inputs = {iterm.getMTerm().getName(): iterm for iterm in signal_iterms(inst, "INPUT")}
        outputs = {iterm.getMTerm().getName(): iterm for iterm in signal_iterms(inst, "OUTPUT")}
        unknown = [terminal for terminal in pins if terminal not in inputs and terminal not in outputs]
        missing = [terminal for terminal in inputs if terminal not in pins]
        if unknown or missing:
            fail(f"line {number}: {inst.getMaster().getName()} has inputs {' '.join(inputs)} and outputs "
                 f"{' '.join(outputs)}; every input needs a signal or 'low'")
        for terminal, signal in pins.items():
            iterm = inputs.get(terminal) or outputs[terminal]
            if signal[0] == "low":
                continue
            net = net_of(signal)
            if terminal in outputs and drivers(net):
                fail(f"line {number}: {terminal} of {label} would drive {net.getName()}, which has a driver")
            move(iterm, net)
            if terminal in outputs:
                spare_pins.append(pin_name(iterm))
        used.append((label, kind, inst, centroid, pins))
        print(f"ECO line {number}: {label} ({kind}) on {plain(inst.getName())}, "
              f"{distance(centre(inst), centroid):.1f} um from the centroid of its pins")
    elif keyword == "connect":
        iterm, signal = statement[2], statement[3]
        move(iterm, net_of(signal))
        moved_pins.append(pin_name(iterm))
    elif keyword == "disconnect":
        iterm = statement[2]
        net = iterm.getNet()
        if net is not None:
            release(iterm.getInst(), net)
            iterm.disconnect()
            changed.add(net.getName())
        moved_pins.append(pin_name(iterm))
    elif keyword == "revision":
        # Both tie cells of the wrapper stay placed: the bit's net moves from
        # the driving one to the other.
        instance, value = statement[2], statement[3]
        ties = {}
        for inst in block.getInsts():
            name = plain(inst.getName())
            master = inst.getMaster().getName()
            if (name.startswith(instance + ".") or name.startswith(instance + "/")) and master.startswith(("TIEHI", "TIELO")):
                ties.setdefault(1 if master.startswith("TIEHI") else 0, []).append(inst)
        if sorted(ties) != [0, 1] or len(ties[0]) != 1 or len(ties[1]) != 1:
            found = ", ".join(plain(inst.getName()) for group in ties.values() for inst in group) or "none"
            fail(f"line {number}: {instance} needs exactly one tie-high and one tie-low cell, found {found}")
        outputs = {bit: signal_iterms(ties[bit][0], "OUTPUT")[0] for bit in (0, 1)}
        driving = [bit for bit in (0, 1) if outputs[bit].getNet() is not None and loads(outputs[bit].getNet())]
        if len(driving) != 1:
            fail(f"line {number}: {instance} has {len(driving)} tie cells with loads, expected one")
        if driving[0] == value:
            fail(f"line {number}: {instance} is {value} already")
        net = outputs[driving[0]].getNet()
        idle = outputs[value].getNet()
        release(ties[driving[0]][0], net)
        release(ties[value][0])
        if idle is not None:
            odb.dbNet_destroy(idle)
        outputs[driving[0]].disconnect()
        outputs[value].connect(net)
        changed.add(net.getName())
        moved_pins.append(pin_name(outputs[value]))
        report.append(f"REVISION {instance} {driving[0]} -> {value}: net {plain(net.getName())} "
                      f"({len(loads(net))} loads) moved from {plain(ties[driving[0]][0].getName())} "
                      f"to {plain(ties[value][0].getName())}")
        print(f"ECO line {number}: {report[-1]}")

for inst in held_insts:
    inst.setDoNotTouch(True)
for net in held_nets:
    net.setDoNotTouch(True)

# NET CHECK
# Every changed net ends with exactly one driver, or with no pin at all.
for name in sorted(changed):
    net = block.findNet(name)
    count = len(drivers(net))
    if count > 1 or (count == 0 and loads(net)):
        fail(f"net {plain(name)} has {count} drivers and {len(loads(net))} loads")
    if count == 1 and not loads(net):
        print(f"ECO net {plain(name)} is left without a load")
if step == "check":
    print("\n".join(report))
    sys.exit(0)

# ROUTING
# Only the changed nets lose their wires. When the router stops with
# DRT-1231 (a pin without an access point), the nets on the cells within
# 2 um of the pin that it names lose their wires too and the route runs
# again, and so does a route that ends with violations, for the nets that
# they name. A route on a routed block has stopped so on nets that it was
# never given.
rerouted = set()


def destroy_wires(names):
    for name in names:
        net = block.findNet(name) or find(block.findNet, plain(name))
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        rerouted.add(net.getName())


destroy_wires(changed)
tcl("global_route -end_incremental")
route_threads = os.environ.get("ECO_ROUTE_THREADS", os.environ["THREADS"])
drc_report = f"{out}/metal_eco_drc.rpt"
attempts = 5
for attempt in range(1, attempts + 1):
    if os.path.exists(drc_report):
        os.remove(drc_report)
    tcl(f"set_thread_count {route_threads}")
    design.evalTclString("utl::teeStringBegin")
    failed, message = tcl(f"detailed_route -output_drc {drc_report} -droute_end_iter 64 -verbose 1", stop=False)
    log = design.evalTclString("utl::teeStringEnd")
    tcl(f"set_thread_count {os.environ['THREADS']}")
    text = open(drc_report).read() if os.path.exists(drc_report) else ""
    violations = len(re.findall(r"^\s*violation type:", text, re.MULTILINE))
    if failed:
        match = re.search(r"DRT-1231\] Pin (\S+) does not have access point", log + message)
        if match is None or attempt == attempts:
            fail(f"detailed_route: {message}")
        iterm = find_pin(plain(match.group(1)), 0)
        x, y = position(iterm)
        reach = 2 * block.getDbUnitsPerMicron()
        around = set()
        for inst in block.getInsts():
            box = inst.getBBox()
            if box.xMin() - reach <= x <= box.xMax() + reach and box.yMin() - reach <= y <= box.yMax() + reach:
                around |= {other.getNet().getName() for other in inst.getITerms()
                           if other.getNet() is not None and other.getSigType() not in ("POWER", "GROUND")}
        print(f"ECO route attempt {attempt} stopped with DRT-1231 on {plain(match.group(1))}: "
              f"wires of {len(around)} nets around it destroyed")
        destroy_wires(around)
        continue
    named = set(re.findall(r"net:(\S+)", text))
    if violations == 0 or not named or attempt == attempts:
        break
    print(f"ECO route attempt {attempt}: {violations} violations on {len(named)} nets, their wires destroyed")
    destroy_wires(named)

# FIGURES
lengths_after = wire_lengths()
others = [name for name in lengths_after if name not in rerouted and lengths_after[name] != lengths_before.get(name)]
added = microns(sum(lengths_after.values()) - sum(lengths_before.values()))
report.append(f"SPARES used {len(used)}")
for label, kind, inst, centroid, pins in used:
    report.append(f"  {label}: {kind} {plain(inst.getName())} ({inst.getMaster().getName()}), "
                  f"{distance(centre(inst), centroid):.1f} um from the centroid of its pins")
    for terminal, signal in pins.items():
        if signal[0] == "low":
            report.append(f"    {terminal} stays on its tie")
            continue
        # An input's distance is to its driver, an output's to its loads
        net = net_of(signal)
        iterm = inst.findITerm(terminal)
        here = position(iterm)
        ends = loads(net) if iterm.isOutputSignal() else drivers(net)
        far = ", ".join(f"{pin_name(term)} {distance(here, position(term)):.1f} um" for term in ends[:6])
        more = f" and {len(ends) - 6} more" if len(ends) > 6 else ""
        length = microns(lengths_after.get(net.getName(), 0))
        report.append(f"    {terminal} on {plain(net.getName())} ({length:.1f} um of wire): {far}{more}")
report.append(f"NETS changed {len(changed)}, rerouted {len(rerouted)}: " + " ".join(sorted(plain(n) for n in rerouted)))
report.append(f"NETS whose wires the router changed beside those: {len(others)}")
report.append(f"WIRE signal length {microns(sum(lengths_before.values())):.1f} -> "
              f"{microns(sum(lengths_after.values())):.1f} um, added {added:.1f} um")
report.append(f"ROUTE {attempt} detailed route attempts, {violations} violations")
with open(f"{out}/metal_eco.rpt", "w") as file:
    file.write("\n".join(report) + "\n")
with open(f"{out}/metal_eco_pins.txt", "w") as file:
    file.write("\n".join(moved_pins + spare_pins) + "\n")
print("\n".join(report))
if violations:
    fail(f"the route ends with {violations} violations ({drc_report})")

# HAND-OFF FILES
# Written before any extraction, which drops the router's patches
tcl(f"write_db {out}/6_final.odb")
tcl(f"write_def {out}/6_final.def")
tcl(f"write_verilog -remove_cells [concat {{DECAP* FILLER* TAPCELL*}}] {out}/6_final.v")
