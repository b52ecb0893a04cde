import math
import os
import sys

import odb

# BUMP FEED POINTS
# The chip's bump array has a 50 um pitch, is centred on the die, and every
# site over the block is a supply bump, VDD where the column and row numbers
# add to an even number and VSS where they add to an odd one. A pad is about
# 16 um across and feeds every M9 strap of its rail that it covers, at five
# points 4 um apart along the strap. The output is the [power] sources
# table of the top's sign-off configuration.
pitch = 50.0
pad_width = 16.0
pad_points = (-8.0, -4.0, 0.0, 4.0, 8.0)

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.dx() / dbu
die_height = die.dy() / dbu

# SITES
columns = math.floor((die_width - pad_width) / pitch) + 1
rows = math.floor((die_height - pad_width) / pitch) + 1
left = (die_width - (columns - 1) * pitch) / 2
bottom = (die_height - (rows - 1) * pitch) / 2
sites = {"VDD": [], "VSS": []}
for column in range(columns):
    for row in range(rows):
        rail = "VDD" if (column + row) % 2 == 0 else "VSS"
        sites[rail].append((left + column * pitch, bottom + row * pitch))

lines = []
for rail in ("VDD", "VSS"):
    net = block.findNet(rail)
    if net is None:
        sys.exit(f"bump_sources: no net {rail}")
    straps = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            straps.append((box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not straps:
        sys.exit(f"bump_sources: {rail} has no M9 strap")

    # Straps wholly under a pad, and long enough for its feed points
    feeds = []
    for x, y in sites[rail]:
        covered = [strap for strap in straps
                   if strap[0] >= x - pad_width / 2 and strap[1] <= x + pad_width / 2
                   and strap[2] <= y + pad_points[0] and strap[3] >= y + pad_points[-1]]
        if not covered:
            sys.exit(f"bump_sources: no {rail} strap under the bump at ({x:.3f}, {y:.3f}) um")
        for strap in sorted(covered):
            centre = (strap[0] + strap[1]) / 2
            line = ", ".join(f'["M9", {centre:.3f}, {y + step:.3f}]' for step in pad_points)
            feeds.append((centre, y, f"    {line},"))
    feeds.sort()
    lines.append(f"sources.{rail} = [\n" + "\n".join(row[2] for row in feeds) + "\n]")
    print(f"bump_sources: {rail} {len(sites[rail])} bumps, {len(feeds) * len(pad_points)} points", file=sys.stderr)

output = os.environ.get("SOURCES", "")
text = "\n".join(lines) + "\n"
if output:
    with open(output, "w") as handle:
        handle.write(text)
else:
    sys.stdout.write(text)
