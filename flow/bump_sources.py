import os
import sys

import odb

# BUMP FEED POINTS
# Each rail has a bump every 50 um along each of its groups of M9 straps,
# and the groups of one rail stand 50 um apart, so each rail's bumps form a
# 50 um grid. The other rail's grid is offset by half a pitch. A bump's pad
# is about 16 um across and covers its whole group, so it feeds every strap
# of the group at five points 4 um apart along it. The output is the
# [power] sources table of the top's sign-off configuration.
pitch = 50.0
pad_width = 16.0
pad_points = (-8.0, -4.0, 0.0, 4.0, 8.0)

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

lines = []
for rail, offset in (("VDD", 0.0), ("VSS", pitch / 2)):
    net = block.findNet(rail)
    if net is None:
        sys.exit(f"bump_sources: no net {rail}")
    straps = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            straps.append((box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu, box.yMax() / dbu))
    straps.sort()

    # Straps closer than a pad's width belong to one bump
    groups = []
    for strap in straps:
        if groups and strap[0] - groups[-1][-1][1] < pad_width:
            groups[-1].append(strap)
        else:
            groups.append([strap])

    points = []
    bumps = 0
    for group in groups:
        left = group[0][0]
        right = max(strap[1] for strap in group)
        if right - left > pad_width:
            sys.exit(f"bump_sources: {rail} straps from {left:.3f} to {right:.3f} um are wider than a pad")
        bottom = max(strap[2] for strap in group)
        top = min(strap[3] for strap in group)
        y = bottom + pitch / 2 + offset
        while y + pad_points[0] >= bottom and y + pad_points[-1] <= top:
            for strap in group:
                x = (strap[0] + strap[1]) / 2
                points.extend((x, y + step) for step in pad_points)
            bumps += 1
            y += pitch
    if not points:
        sys.exit(f"bump_sources: {rail} has no M9 strap long enough for a bump")

    # One line for each strap under a bump
    points.sort()
    rows = []
    for start in range(0, len(points), len(pad_points)):
        row = points[start:start + len(pad_points)]
        rows.append("    " + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in row) + ",")
    lines.append(f"sources.{rail} = [\n" + "\n".join(rows) + "\n]")
    print(f"bump_sources: {rail} {bumps} bumps on {len(straps)} straps, {len(points)} points", file=sys.stderr)

output = os.environ.get("SOURCES", "")
text = "\n".join(lines) + "\n"
if output:
    with open(output, "w") as handle:
        handle.write(text)
else:
    sys.stdout.write(text)
