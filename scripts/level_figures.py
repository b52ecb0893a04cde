import argparse
import json
import os
import sys

import odb

SLVT_LIMIT = 0.28
CHAIN_SPREAD_LIMIT = 0.02
CHANNEL_LIMIT_UM = 12.0
CHAIN_COUNT = 16
SLICE_SEGMENTS = 2
SLICE_COPIES = 8
SLICE_ROWS = 2

# "About" an aspect ratio in the specification is read as within 10% of it.
# Utilization takes the flow check's window, because repair and the clock
# tree add a few points to the 53% that the core was sized for.
SLICE_ASPECT = 1.2
TOP_ASPECT = 2.0
ASPECT_TOLERANCE = 0.10
SLICE_UTILIZATION = (0.50, 0.60)

# Fill and decap are CORE SPACER in the kit's LEF, taps CORE WELLTAP
NOT_COUNTED = {"CORE_SPACER", "CORE_WELLTAP", "BLOCK"}

# Spare cells are counted apart and never toward size or shares. A spare
# group must lie within the reach of an unbuffered metal fix of every
# register (integration notes, spare cells).
SPARE_PREFIX = "spare_"
SPARE_REACH_UM = 40.0

failures = []


def stop(message):
    print(f"LEVEL ERROR: {message}")
    sys.exit(1)


def judge(line, passed):
    print(f"LEVEL {line}: {'pass' if passed else 'FAIL'}")
    if not passed:
        failures.append(line)


def read_block(path):
    if not os.path.isfile(path):
        stop(f"cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{path} holds no design")
    return chip.getBlock()


def read_chains(path):
    if not os.path.isfile(path):
        stop(f"cannot read {path}")
    with open(path) as handle:
        return json.load(handle)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, inst):
    box = inst.getBBox()
    return microns(block, box.getDX()) * microns(block, box.getDY())


def spare(inst):
    return inst.getName().startswith(SPARE_PREFIX)


def counted(inst):
    return inst.getMaster().getType() not in NOT_COUNTED and not spare(inst)


def slvt_counts(block):
    cells = [inst for inst in block.getInsts() if counted(inst)]
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
    return len(slvt), len(cells)


def scan_flops(block):
    return sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH") and not spare(inst))


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# Each group's centre is the mean of its cells' centres (spare_<group>_...)
def spare_figures(block):
    groups = {}
    spares = [inst for inst in block.getInsts() if spare(inst)]
    for inst in spares:
        groups.setdefault(inst.getName()[len(SPARE_PREFIX):].split("_")[0], []).append(centre(inst))
    sites = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) for points in groups.values()]
    registers = [centre(inst) for inst in block.getInsts()
                 if not spare(inst) and not inst.getMaster().isBlock() and inst.getMaster().isSequential()]
    farthest = 0.0
    for x, y in registers:
        farthest = max(farthest, min(abs(x - site_x) + abs(y - site_y) for site_x, site_y in sites)) if sites else float("inf")
    spare_area = sum(area(block, inst) for inst in spares)
    return len(groups), len(spares), spare_area, microns(block, farthest), len(registers)


def spread(lengths):
    return (max(lengths) - min(lengths)) / max(lengths)


parser = argparse.ArgumentParser()
parser.add_argument("--slice-odb", default="build/flow/pbc_slice/6_final.odb")
parser.add_argument("--top-odb", default="build/flow/graupel_pbc/6_final.odb")
parser.add_argument("--slice-chains", default="build/flow/pbc_slice/scan_chains.json")
parser.add_argument("--top-chains", default="build/flow/graupel_pbc/scan_chains.json")
args = parser.parse_args()

slice_block = read_block(args.slice_odb)
top_block = read_block(args.top_odb)
slice_chains = read_chains(args.slice_chains)
top_chains = read_chains(args.top_chains)
if slice_block.getName() != "pbc_slice" or top_block.getName() != "graupel_pbc":
    stop(f"databases hold {slice_block.getName()} and {top_block.getName()}, pbc_slice and graupel_pbc expected")
print(f"LEVEL inputs: {args.slice_odb}, {args.top_odb}")

# SLVT SHARE
slice_slvt, slice_cells = slvt_counts(slice_block)
top_slvt, top_cells = slvt_counts(top_block)
copies = [inst for inst in top_block.getInsts() if inst.getMaster().getName() == "pbc_slice"]
if len(copies) != SLICE_COPIES:
    stop(f"{len(copies)} pbc_slice instances in the top, {SLICE_COPIES} expected")
for name, slvt, cells in (("pbc_slice", slice_slvt, slice_cells), ("graupel_pbc", top_slvt, top_cells)):
    if not cells:
        stop(f"{name} holds no standard cells")
    judge(f"{name} SLVT {slvt:,} of {cells:,} cells ({100 * slvt / cells:.1f}%), limit {100 * SLVT_LIMIT:.0f}%",
          slvt <= SLVT_LIMIT * cells)
# SPARE CELLS
for block, cells in ((slice_block, slice_cells), (top_block, top_cells)):
    groups, spares, spare_area, farthest, registers = spare_figures(block)
    design_area = sum(area(block, inst) for inst in block.getInsts() if counted(inst))
    print(f"LEVEL {block.getName()} cells {cells:,} without spares, {cells + spares:,} with {spares:,} spares in "
          f"{groups} groups ({spare_area:.1f} um2, {100 * spare_area / design_area:.2f}% of {design_area:.1f} um2)")
    judge(f"{block.getName()} farthest of {registers:,} registers {farthest:.1f} um from a spare group, "
          f"limit {SPARE_REACH_UM:.0f} um", groups > 0 and farthest <= SPARE_REACH_UM)

design_slvt = top_slvt + len(copies) * slice_slvt
design_cells = top_cells + len(copies) * slice_cells
judge(f"design SLVT {design_slvt:,} of {design_cells:,} cells ({100 * design_slvt / design_cells:.1f}%, "
      f"top and {len(copies)} slices), limit {100 * SLVT_LIMIT:.0f}%", design_slvt <= SLVT_LIMIT * design_cells)

# OUTLINE AND UTILIZATION
# Utilization counts cells, taps and macros over the core, without fill and spares.
for block, target in ((slice_block, SLICE_ASPECT), (top_block, TOP_ASPECT)):
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    core_width, core_height = microns(block, core.dx()), microns(block, core.dy())
    if not (width and height and core_width and core_height):
        stop(f"{block.getName()} has no die or core outline")
    used = sum(area(block, inst) for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER" and not spare(inst))
    spares = sum(area(block, inst) for inst in block.getInsts() if spare(inst))
    utilization = used / (core_width * core_height)
    aspect = width / height
    judge(f"{block.getName()} die {width:.2f} x {height:.2f} um, aspect {aspect:.2f}:1, target {target:.1f}:1 "
          f"within {100 * ASPECT_TOLERANCE:.0f}%", abs(aspect / target - 1) <= ASPECT_TOLERANCE)
    line = (f"{block.getName()} core {core_width:.2f} x {core_height:.2f} um, utilization {100 * utilization:.1f}% "
            f"without spares ({100 * (used + spares) / (core_width * core_height):.1f}% with)")
    if block is slice_block:
        low, high = SLICE_UTILIZATION
        judge(f"{line}, target {100 * low:.0f} to {100 * high:.0f}%", low <= utilization <= high)
    else:
        print(f"LEVEL {line} with the slices, no target")

# CHANNELS
# Slices in one row share a y, and each channel is the gap to the next
# slice along the row.
rows = {}
for inst in copies:
    box = inst.getBBox()
    rows.setdefault(box.yMin(), []).append(box)
shape = sorted(len(row) for row in rows.values())
if shape != [SLICE_COPIES // SLICE_ROWS] * SLICE_ROWS:
    judge(f"slices stand in rows of {', '.join(map(str, shape))}, {SLICE_ROWS} rows of {SLICE_COPIES // SLICE_ROWS} expected", False)
else:
    gaps = []
    for row in rows.values():
        row.sort(key=lambda box: box.xMin())
        gaps += [microns(top_block, right.xMin() - left.xMax()) for left, right in zip(row, row[1:])]
    judge(f"channels {min(gaps):.2f} to {max(gaps):.2f} um between slices in {SLICE_ROWS} rows of "
          f"{SLICE_COPIES // SLICE_ROWS}, limit {CHANNEL_LIMIT_UM:.0f} um", 0 <= min(gaps) and max(gaps) <= CHANNEL_LIMIT_UM)

# SCAN CHAINS
# The records must belong to these databases: their flop counts are held
# to the databases, and the slice part of every top chain to the slice's
# own segment.
segments = slice_chains.get("segments", [])
chains = top_chains.get("chains", [])
if slice_chains.get("flops") != scan_flops(slice_block):
    stop(f"{args.slice_chains} counts {slice_chains.get('flops')} scan flops, {args.slice_odb} holds {scan_flops(slice_block)}")
if top_chains.get("flops") != scan_flops(top_block):
    stop(f"{args.top_chains} counts {top_chains.get('flops')} scan flops, {args.top_odb} holds {scan_flops(top_block)}")
if len(segments) != SLICE_SEGMENTS or len(chains) != CHAIN_COUNT:
    stop(f"{len(segments)} slice segments and {len(chains)} chains, {SLICE_SEGMENTS} and {CHAIN_COUNT} expected")
segment_flops = {segment["segment"]: segment["flops"] for segment in segments}
for chain in chains:
    inside = chain["flops"] - chain["top"]["flops"]
    if inside != segment_flops.get(chain["slice_segment"]):
        stop(f"chain {chain['chain']} counts {inside} flops in {chain['slice']}, its segment holds {segment_flops.get(chain['slice_segment'])}")

lengths = [segment["flops"] for segment in segments]
judge(f"pbc_slice segments {min(lengths):,} to {max(lengths):,} flops, spread {100 * spread(lengths):.2f}%, "
      f"limit {100 * CHAIN_SPREAD_LIMIT:.0f}%", spread(lengths) <= CHAIN_SPREAD_LIMIT)
lengths = [chain["flops"] for chain in chains]
judge(f"graupel_pbc chains {min(lengths):,} to {max(lengths):,} flops over {len(chains)} chains, "
      f"spread {100 * spread(lengths):.2f}%, limit {100 * CHAIN_SPREAD_LIMIT:.0f}%", spread(lengths) <= CHAIN_SPREAD_LIMIT)

# RESULT
if failures:
    print(f"LEVEL result: FAIL ({len(failures)} missed)")
    sys.exit(1)
print("LEVEL result: pass")
