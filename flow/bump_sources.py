import os
import sys

import odb

# BUMP FEED POINTS
# Each rail has a bump every 50 um along each of its M9 straps, and the
# straps of one rail stand 50 um apart, so each rail's bumps form a 50 um
# grid. The other rail's grid is offset by half a pitch. A bump's pad
# covers about 16 um of its 6 um strap, so it feeds the strap at five
# points 4 um apart along it, in three rows 2 um apart across it. The output
# is the [power] sources table of the top's sign-off configuration.
pitch = 50.0
pad_points = (-8.0, -4.0, 0.0, 4.0, 8.0)
pad_rows = (-2.0, 0.0, 2.0)

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

lines = []
for rail, offset in (("VDD", 0.0), ("VSS", pitch / 2)):
    net = block.findNet(rail)
    if net is None:
        sys.exit(f"bump_sources: no net {rail}")
    points = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            x = (box.xMin() + box.xMax()) / 2 / dbu
            bottom = box.yMin() / dbu
            top = box.yMax() / dbu
            y = bottom + pitch / 2 + offset
            while y + pad_points[0] >= bottom and y + pad_points[-1] <= top:
                points.extend((x + row, y + step) for row in pad_rows for step in pad_points)
                y += pitch
    if not points:
        sys.exit(f"bump_sources: {rail} has no M9 strap long enough for a bump")
    entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sorted(points))
    lines.append(f"sources.{rail} = [{entries}]")
    print(f"bump_sources: {rail} {len(points) // (len(pad_points) * len(pad_rows))} bumps", file=sys.stderr)

output = os.environ.get("SOURCES", "")
text = "\n".join(lines) + "\n"
if output:
    with open(output, "w") as handle:
        handle.write(text)
else:
    sys.stdout.write(text)
