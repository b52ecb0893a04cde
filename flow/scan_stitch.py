import fnmatch
import json
import math
import os
import sys

import numpy
import odb
from openroad import Design, Tech

out = os.environ["OUT"]
source = os.environ.get("SCAN_SOURCE", "5_global")
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/{source}.odb")
design.evalTclString("source $::env(FLOW_DIR)/platform.tcl; source $::env(FLOW_DIR)/$::env(DESIGN).tcl")
hard_blocks = design.evalTclString("set hard_blocks").split()
plain_patterns = design.evalTclString("set plain_flops").split()
spare_prefix = design.evalTclString("set spare_prefix")

block = design.getBlock()
database = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
lockup_master = database.findMaster("DLLx1_ASAP7_75t_R")
port_buffer_master = database.findMaster("BUFx4_ASAP7_75t_R")
failures = []


def fail(message):
    print(f"SCAN ERROR: {message}")
    failures.append(message)


def microns(point):
    return [round(point[0] / dbu, 3), round(point[1] / dbu, 3)]


def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def split_sizes(total, parts):
    return [total // parts + (1 if index < total % parts else 0) for index in range(parts)]


# The clock of a flop is followed back through buffers, inverters and clock
# gates to its port, so that a falling-edge flop and every domain change are
# known before the order is fixed.
def clock_source(inst):
    net = inst.findITerm("CLK").getNet()
    inverted = False
    for _ in range(64):
        if net is None:
            break
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName(), "fall" if inverted else "rise"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        cell = drivers[0].getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "HB")):
            net = cell.findITerm("A").getNet()
        elif master.startswith(("INV", "CKINV")):
            net = cell.findITerm("A").getNet()
            inverted = not inverted
        else:
            break
    return None, None


# Shortest open path by Manhattan distance: nearest neighbour from the
# start, then 2-opt with the start and, if given, the end held fixed.
def order_path(points, start, end=None):
    if not points:
        return []
    xy = numpy.array(points, dtype=float)
    count = len(xy)
    free = numpy.ones(count, dtype=bool)
    here = numpy.array(start, dtype=float)
    order = []
    for _ in range(count):
        distance = numpy.abs(xy - here).sum(axis=1)
        distance[~free] = numpy.inf
        nearest = int(numpy.argmin(distance))
        order.append(nearest)
        free[nearest] = False
        here = xy[nearest]

    path = numpy.vstack([start, xy[order]] + ([end] if end is not None else []))
    order = numpy.array(order)
    last = count
    for _ in range(200):
        improved = False
        for first in range(1, last):
            ends = numpy.arange(first + 1, last + 1)
            before = path[first - 1]
            head = path[first]
            tails = path[ends]
            removed = numpy.full(len(ends), numpy.abs(before - head).sum())
            added = numpy.abs(tails - before).sum(axis=1)
            if end is not None:
                after = path[ends + 1]
                removed = removed + numpy.abs(tails - after).sum(axis=1)
                added = added + numpy.abs(head - after).sum(axis=1)
            else:
                inner = ends < last
                after = path[numpy.minimum(ends + 1, last)]
                removed = removed + numpy.where(inner, numpy.abs(tails - after).sum(axis=1), 0.0)
                added = added + numpy.where(inner, numpy.abs(head - after).sum(axis=1), 0.0)
            gain = removed - added
            best = int(numpy.argmax(gain))
            if gain[best] > 1e-6:
                stop = ends[best]
                path[first:stop + 1] = path[first:stop + 1][::-1].copy()
                order[first - 1:stop] = order[first - 1:stop][::-1].copy()
                improved = True
        if not improved:
            break
    return [int(index) for index in order]


# SCAN FLOPS
# Spare flops stay out of the chains, with their scan pins tied.
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith(spare_prefix)]
plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
clock_of = {}
for flop in flops:
    name = flop.getName()
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in plain_patterns):
        fail(f"{name} is a scan flop but must stay out of the chains")
    root, edge = clock_source(flop)
    if root is None:
        fail(f"clock of {name} does not trace back to a port")
    clock_of[name] = (root, edge)
for inst in plain:
    if not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in plain_patterns):
        fail(f"{inst.getName()} is a plain flop outside the excluded groups")


def from_port(net, port):
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith(("BUF", "HB")):
            return False
        net = drivers[0].findITerm("A").getNet()
    return False


# SHIFT ENABLE
gates = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith("ICG") and not inst.getName().startswith(spare_prefix)]
for inst in flops + gates:
    if not from_port(inst.findITerm("SE").getNet(), "scan_enable"):
        fail(f"SE of {inst.getName()} is not driven from scan_enable")
if failures:
    sys.exit(1)


# A synchronizer's first stage is found by the register name that pbc_sync
# gives it. The reset synchronizers are plain flops and never reach here.
def first_stage(inst):
    return inst.getName().endswith("stage1_reg") and "reset" not in inst.getName()


# Each run of one clock starts and ends on a rising-edge flop, so that a
# falling-edge flop (the TAP's tdo) only sees half-cycle paths of its own clock.
def settle_run(run):
    falling = [flop for flop in run if clock_of[flop.getName()][1] == "fall"]
    if not falling:
        return run
    rising = [flop for flop in run if clock_of[flop.getName()][1] == "rise"]
    if len(rising) < 2:
        fail(f"clock run with {len(falling)} falling-edge flops has fewer than two rising-edge flops")
        return run
    edges = [clock_of[flop.getName()][1] for flop in run]
    if edges[0] == "fall":
        first = edges.index("rise")
        run = [run[first]] + run[:first] + run[first + 1:]
    edges = [clock_of[flop.getName()][1] for flop in run]
    if edges[-1] == "fall":
        last = len(edges) - 1 - edges[::-1].index("rise")
        run = run[:last] + run[last + 1:] + [run[last]]
    return run


# A synchronizer's first stage must not end a clock run, where it would
# launch into a lockup latch, a slice or a scan output instead of a flop.
def keep_first_stage_inside(run):
    if len(run) > 1 and first_stage(run[-1]):
        edge = clock_of[run[-1].getName()][1]
        for index in range(len(run) - 2, -1, -1):
            if not first_stage(run[index]) and clock_of[run[index].getName()][1] == edge:
                run[index], run[-1] = run[-1], run[index]
                break
    if first_stage(run[-1]):
        fail(f"clock run ends on synchronizer first stage {run[-1].getName()}")
    return run


def order_segment(members, start, end):
    groups = {}
    for flop in members:
        groups.setdefault(clock_of[flop.getName()][0], []).append(flop)
    roots = sorted(groups, key=lambda root: (root == "clk", root))
    ordered = []
    here = start
    for root in roots:
        run = groups[root]
        points = [center(flop.getBBox()) for flop in run]
        run = [run[index] for index in order_path(points, here, end if root == roots[-1] else None)]
        run = keep_first_stage_inside(settle_run(run))
        ordered.extend(run)
        here = center(run[-1].getBBox())
    return ordered


# Net seen by the chain at a scan input: past the port buffer if there is one.
def input_net(bterm):
    net = bterm.getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
        return loads[0].getInst().findITerm("Y").getNet()
    return net


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


# Buffers that repair put between a top scan input and a slice pin drive
# nothing once the pin is taken over by a lockup, so they are removed back to
# the port buffer.
def remove_dangling(net):
    while net is not None and not net.getBTerms() and not [iterm for iterm in net.getITerms() if iterm.isInputSignal()]:
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0]):
            return
        feed = drivers[0].findITerm("A").getNet()
        if feed is None or feed.getBTerms():
            return
        odb.dbInst_destroy(drivers[0])
        odb.dbNet_destroy(net)
        net = feed


# Follow single-load buffer chains forward from a net.
def through_buffers(net):
    for _ in range(64):
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not is_buffer(loads[0].getInst()):
            return net
        net = loads[0].getInst().findITerm("Y").getNet()
    return net


# A flop whose output has no functional load gets a net of its own
def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is None:
        iterm.connect(odb.dbNet.create(block, f"scan_open_{len(opened)}"))
        opened.append(inst.getName())
    return iterm.getNet()


opened = []


lockups = []


def add_lockup(name, launch, net):
    latch = odb.dbInst.create(block, lockup_master, name)
    latch.findITerm("D").connect(net)
    latch.findITerm("CLK").connect(launch.findITerm("CLK").getNet())
    latched = odb.dbNet.create(block, f"{name}_q")
    latch.findITerm("Q").connect(latched)
    box = launch.getBBox()
    latch.setLocation(box.xMin(), box.yMin())
    latch.setPlacementStatus("PLACED")
    lockups.append(latch)
    return latched


# The slice's scan outputs leave through a port buffer, as every other output
# does after placement, so that the lockup latch drives one short wire and the
# top's load is the buffer's.
def port_buffer(name, net, point):
    buffer = odb.dbInst.create(block, port_buffer_master, name)
    buffer.findITerm("A").connect(net)
    buffered = odb.dbNet.create(block, f"{name}_y")
    buffer.findITerm("Y").connect(buffered)
    buffer.setLocation(int(point[0]), int(point[1]))
    buffer.setPlacementStatus("PLACED")
    return buffered


# Stitch one segment from a net to a sink (a port or a slice pin), with a
# lockup wherever the clock changes and, if asked, before the sink.
def stitch(ordered, net, label, lockup_at_end):
    entries = []
    previous = None
    for flop in ordered:
        if previous is not None and clock_of[previous.getName()][0] != clock_of[flop.getName()][0]:
            name = f"scan_lockup_{label}_{len(entries)}"
            net = add_lockup(name, previous, net)
            entries.append({"name": name, "kind": "lockup", "clock": clock_of[previous.getName()][0]})
        si = flop.findITerm("SI")
        if si.getNet() is not None:
            fail(f"{flop.getName()} SI already connected")
            si.disconnect()
        si.connect(net)
        root, edge = clock_of[flop.getName()]
        entries.append({"name": flop.getName(), "kind": "flop", "clock": root, "edge": edge})
        net = output_net(flop, "QN")
        previous = flop
    if lockup_at_end:
        name = f"scan_lockup_{label}_out"
        net = add_lockup(name, previous, net)
        entries.append({"name": name, "kind": "lockup", "clock": clock_of[previous.getName()][0]})
    return net, entries


def shift_cycles(edges):
    # Bits enter a quarter period after the rising edge and leave by the
    # next one, so a falling-edge flop between rising ones adds no cycle.
    time = 0.25
    for edge in edges:
        phase = 0.0 if edge == "rise" else 0.5
        time = math.floor(time - phase) + 1 + phase
    return math.floor(time)


def describe(entries):
    flop_entries = [entry for entry in entries if entry["kind"] == "flop"]
    return {
        "flops": len(flop_entries),
        "shift_cycles": shift_cycles([entry["edge"] for entry in flop_entries]),
        "parity": len(flop_entries) % 2,
        "lockups": [entry for entry in entries if entry["kind"] == "lockup"],
        "clocks": sorted({entry["clock"] for entry in flop_entries}),
        "elements": [entry["name"] for entry in entries],
    }


chains_json = {"design": block.getName(), "source": f"{source}.odb", "flops": len(flops), "plain_flops": sorted(inst.getName() for inst in plain)}

if not hard_blocks:
    # SLICE SEGMENTS
    # Two segments split west and east of the port column, each a loop from
    # its scan_in pin out into its half and back to its scan_out pin.
    scan_in = [block.findBTerm(f"scan_in[{k}]") for k in range(2)]
    scan_out = [block.findBTerm(f"scan_out[{k}]") for k in range(2)]
    ties = set()
    for bterm in scan_out:
        net = bterm.getNet()
        if net is not None:
            ties.update(iterm.getInst() for iterm in net.getITerms() if iterm.getInst().getMaster().getName().startswith("TIELO"))
            bterm.disconnect()
    for tie in ties:
        net = tie.findITerm("L").getNet()
        if net is not None and len(net.getITerms()) == 1 and not net.getBTerms():
            odb.dbNet_destroy(net)
            odb.dbInst_destroy(tie)

    by_x = sorted(flops, key=lambda flop: center(flop.getBBox()))
    sizes = split_sizes(len(by_x), 2)
    halves = [by_x[:sizes[0]], by_x[sizes[0]:]]
    segments = []
    for k in range(2):
        start = center(scan_in[k].getBBox())
        end = center(scan_out[k].getBBox())
        ordered = order_segment(halves[k], start, end)
        net, entries = stitch(ordered, input_net(scan_in[k]), f"segment{k}", True)
        scan_out[k].connect(port_buffer(f"scan_out_{k}_buffer", net, end))
        segment = {"segment": k, "scan_in": f"scan_in[{k}]", "scan_out": f"scan_out[{k}]", **describe(entries)}
        segments.append(segment)
    chains_json["segments"] = segments
else:
    # TOP SEGMENTS
    # Top flops go to the chain whose slice they sit nearest: four columns
    # of the die by x, then south or north row by y, then the slice's west
    # or east segment by x. Sizes are fixed first, so every top segment is
    # within one flop of the others.
    slice_chains = json.loads(open(os.path.join(os.environ["BLOCK_DIR"], "scan_chains.json")).read())
    slice_segments = {segment["segment"]: segment for segment in slice_chains["segments"]}
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in hard_blocks),
                    key=lambda inst: int(inst.getName().split("[")[1].split("\\")[0].split("]")[0]))
    chain_count = 2 * len(slices)
    columns = len(slices) // 2
    sizes = split_sizes(len(flops), chain_count)
    members = {}
    by_x = sorted(flops, key=lambda flop: center(flop.getBBox())[0])
    taken = 0
    for column in range(columns):
        south = [2 * column, 2 * column + 1]
        north = [2 * (column + columns), 2 * (column + columns) + 1]
        width = sum(sizes[c] for c in south + north)
        group = sorted(by_x[taken:taken + width], key=lambda flop: center(flop.getBBox())[1])
        taken += width
        lower = sum(sizes[c] for c in south)
        for row, chains in ((group[:lower], south), (group[lower:], north)):
            row = sorted(row, key=lambda flop: center(flop.getBBox())[0])
            members[chains[0]] = row[:sizes[chains[0]]]
            members[chains[1]] = row[sizes[chains[0]]:]

    chains = []
    for chain in range(chain_count):
        instance = slices[chain // 2]
        segment = chain % 2
        pin = instance.findITerm(f"scan_in[{segment}]")
        port = block.findBTerm(f"scan_in[{chain}]")
        pin_net = pin.getNet()
        pin.disconnect()
        remove_dangling(pin_net)
        start_net = input_net(port)
        ordered = order_segment(members[chain], center(port.getBBox()), center(pin.getBBox()))
        net, entries = stitch(ordered, start_net, f"chain{chain}", True)
        pin.connect(net)
        top_part = describe(entries)
        slice_part = slice_segments[segment]
        flop_edges = [entry["edge"] for entry in entries if entry["kind"] == "flop"] + ["rise"] * slice_part["flops"]
        chains.append({
            "chain": chain,
            "scan_in": f"scan_in[{chain}]",
            "scan_out": f"scan_out[{chain}]",
            "slice": instance.getName(),
            "slice_segment": segment,
            "flops": top_part["flops"] + slice_part["flops"],
            "shift_cycles": shift_cycles(flop_edges),
            "parity": (top_part["parity"] + slice_part["parity"]) % 2,
            "top": top_part,
            "slice_lockups": [f"{instance.getName()}/{entry['name']}" for entry in slice_part["lockups"]],
        })
    chains_json["slice_source"] = slice_chains["source"]
    chains_json["chains"] = chains

# LEGALIZE
design.evalTclString("global_connect")
design.evalTclString("detailed_placement")
design.evalTclString("optimize_mirroring")
design.evalTclString("check_placement -verbose")


# CHECK BY TRACING
# Walk every segment again through the netlist as written: from the scan
# input net along SI and lockup D loads to the sink, and compare the walk with
# the intended order.
def walk(net, sink):
    visited = []
    for _ in range(len(flops) + len(lockups) + 2):
        if sink(net):
            return visited, True
        loads = [iterm for iterm in net.getITerms()
                 if (iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH"))
                 or (iterm.getMTerm().getName() == "D" and iterm.getInst().getName().startswith("scan_lockup_"))]
        if len(loads) != 1:
            return visited, False
        inst = loads[0].getInst()
        visited.append(inst.getName())
        net = inst.findITerm("QN" if inst.getMaster().getName().startswith("SDFH") else "Q").getNet()
        if net is None:
            return visited, False
    return visited, False


chained = []
if not hard_blocks:
    for segment in chains_json["segments"]:
        port = block.findBTerm(segment["scan_out"])
        visited, reached = walk(input_net(block.findBTerm(segment["scan_in"])), lambda net: port in through_buffers(net).getBTerms())
        if not reached or visited != segment["elements"]:
            fail(f"segment {segment['segment']} does not trace from {segment['scan_in']} to {segment['scan_out']} as ordered")
        chained += [name for name in visited if not name.startswith("scan_lockup_")]
else:
    for chain in chains_json["chains"]:
        pin = block.findInst(chain["slice"]).findITerm(f"scan_in[{chain['slice_segment']}]")
        visited, reached = walk(input_net(block.findBTerm(chain["scan_in"])), lambda net: pin in net.getITerms())
        if not reached or visited != chain["top"]["elements"]:
            fail(f"chain {chain['chain']} does not trace from {chain['scan_in']} to {chain['slice']} as ordered")
        out_net = block.findInst(chain["slice"]).findITerm(f"scan_out[{chain['slice_segment']}]").getNet()
        if out_net is None or block.findBTerm(chain["scan_out"]) not in through_buffers(out_net).getBTerms():
            fail(f"{chain['slice']} scan_out[{chain['slice_segment']}] does not reach {chain['scan_out']}")
        chained += [name for name in visited if not name.startswith("scan_lockup_")]
missing = {flop.getName() for flop in flops} - set(chained)
if missing or len(chained) != len(set(chained)):
    fail(f"{len(missing)} scan flops outside every chain, {len(chained) - len(set(chained))} chained twice")
open_si = [flop.getName() for flop in flops if flop.findITerm("SI").getNet() is None]
if open_si:
    fail(f"{len(open_si)} scan flops with SI open, such as {open_si[0]}")

# REPORT
# Wire length is the Manhattan path through the cell centres after
# legalization, from the scan input pin to the sink.
def wire_length(start, names, end):
    points = [start] + [center(block.findInst(name).getBBox()) for name in names] + [end]
    hops = [(abs(a[0] - b[0]) + abs(a[1] - b[1])) / dbu for a, b in zip(points, points[1:])]
    return round(sum(hops), 1), round(max(hops), 1)


lines = [f"Scan chains of {block.getName()}, stitched on {source}.odb", ""]
lines.append(f"scan flops {len(flops)}, plain flops {len(plain)}, lockup latches {len(lockups)}")
lines.append(f"SE of {len(flops)} scan flops and {len(gates)} clock gates traced to scan_enable, {len(opened)} flop outputs given a scan net")
for name in sorted(inst.getName() for inst in plain):
    lines.append(f"  plain {name}")
lines.append("")
if not hard_blocks:
    lines.append(f"{'segment':<8} {'flops':>6} {'cycles':>7} {'parity':>7} {'lockups':>8} {'wire um':>8} {'hop um':>7}  first / last")
    for segment in chains_json["segments"]:
        flop_names = [name for name in segment["elements"] if not name.startswith("scan_lockup_")]
        segment["wire_um"], segment["longest_hop_um"] = wire_length(center(block.findBTerm(segment["scan_in"]).getBBox()),
                                                                    segment["elements"], center(block.findBTerm(segment["scan_out"]).getBBox()))
        lines.append(f"{segment['segment']:<8} {segment['flops']:>6} {segment['shift_cycles']:>7} {segment['parity']:>7} "
                     f"{len(segment['lockups']):>8} {segment['wire_um']:>8.0f} {segment['longest_hop_um']:>7.1f}  {flop_names[0]} / {flop_names[-1]}")
    counts = [segment["flops"] for segment in chains_json["segments"]]
    balance = max(counts) - min(counts)
    lines.append("")
    lines.append(f"segment balance: {balance} flop(s), allowed 1: {'pass' if balance <= 1 else 'FAIL'}")
    if balance > 1:
        fail(f"slice segments differ by {balance} flops")
else:
    lines.append(f"{'chain':<6} {'top':>5} {'slice':>6} {'flops':>6} {'cycles':>7} {'parity':>7} {'top lockups':>12} {'top wire um':>12} {'hop um':>7} clocks")
    for chain in chains_json["chains"]:
        pin = block.findInst(chain["slice"]).findITerm(f"scan_in[{chain['slice_segment']}]")
        chain["top"]["wire_um"], chain["top"]["longest_hop_um"] = wire_length(center(block.findBTerm(chain["scan_in"]).getBBox()),
                                                                              chain["top"]["elements"], center(pin.getBBox()))
        lines.append(f"{chain['chain']:<6} {chain['top']['flops']:>5} {chain['flops'] - chain['top']['flops']:>6} {chain['flops']:>6} "
                     f"{chain['shift_cycles']:>7} {chain['parity']:>7} {len(chain['top']['lockups']):>12} {chain['top']['wire_um']:>12.0f} "
                     f"{chain['top']['longest_hop_um']:>7.1f} "
                     f"{' '.join(chain['top']['clocks'])}")
    tops = [chain["top"]["flops"] for chain in chains_json["chains"]]
    cycles = [chain["shift_cycles"] for chain in chains_json["chains"]]
    spread = (max(cycles) - min(cycles)) / max(cycles)
    lines.append("")
    lines.append(f"top segment balance: {max(tops) - min(tops)} flop(s), allowed 1: {'pass' if max(tops) - min(tops) <= 1 else 'FAIL'}")
    lines.append(f"chain spread: {max(cycles) - min(cycles)} cycles of {max(cycles)}, {100 * spread:.3f}%, allowed 2%: {'pass' if spread <= 0.02 else 'FAIL'}")
    if max(tops) - min(tops) > 1:
        fail("top segments differ by more than one flop")
    if spread > 0.02:
        fail(f"chain lengths spread {100 * spread:.2f}%")
lines.append("")
lines.append("lockup latches (DLLx1, transparent while the launching clock is low)")
for latch in lockups:
    lines.append(f"  {latch.getName():<28} D {latch.findITerm('D').getNet().getName():<34} CLK {latch.findITerm('CLK').getNet().getName():<20} "
                 f"at {microns(center(latch.getBBox()))}")
lines.append("")
lines.append("result: " + ("FAIL" if failures else "pass"))
for message in failures:
    lines.append(f"  {message}")
text = "\n".join(lines) + "\n"
print(text)
with open(f"{out}/scan_chains.rpt", "w") as handle:
    handle.write(text)
with open(f"{out}/scan_chains.json", "w") as handle:
    json.dump(chains_json, handle, indent=1)
    handle.write("\n")
if failures:
    sys.exit(1)
design.writeDb(f"{out}/scan_place.odb")
