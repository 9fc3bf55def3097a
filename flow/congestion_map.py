# openroad -python flow/congestion_map.py 5_1_grt.odb IMAGE.png
# The global router keeps each gcell's capacity and usage (blocked tracks included) on every layer in the database.
# The picture shows, for each gcell, its usage summed over M2 to M7 against its capacity there, in ten bands of 10%;
# the summary gives each layer's total and the gcells over capacity.
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from heatmap_image import draw  # noqa: E402

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

database, image = sys.argv[1], sys.argv[2]
if not os.path.isfile(database):
    sys.exit(f"congestion map: {database} not found")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
if grid is None or not grid.getGridX() or not grid.getGridY():
    sys.exit(f"congestion map: {database} has no global routing grid")

die = block.getDieArea()
xs = list(grid.getGridX()) + [die.xMax()]
ys = list(grid.getGridY()) + [die.yMax()]
columns, rows = len(xs) - 1, len(ys) - 1

used = [[0] * columns for _ in range(rows)]
available = [[0] * columns for _ in range(rows)]
summary = []
for name in LAYERS:
    layer = tech.findLayer(name)
    capacity_total = usage_total = 0
    peak = 0.0
    over = 0
    for x in range(columns):
        for y in range(rows):
            capacity = grid.getCapacity(layer, x, y)
            usage = grid.getUsage(layer, x, y)
            capacity_total += capacity
            usage_total += usage
            used[y][x] += usage
            available[y][x] += capacity
            if capacity == 0:
                continue
            percent = 100.0 * usage / capacity
            peak = max(peak, percent)
            over += percent > 100.0
    if capacity_total == 0:
        sys.exit(f"congestion map: no global routing capacity on {name}; was the database globally routed?")
    summary.append(f"{name}: usage {100.0 * usage_total / capacity_total:.1f}% of capacity, peak {peak:.0f}%, "
                   f"{over} gcells over 100%")

tiles = [(xs[x] / dbu, ys[y] / dbu, xs[x + 1] / dbu, ys[y + 1] / dbu,
          100.0 * used[y][x] / available[y][x] if available[y][x] else 100.0)
         for y in range(rows) for x in range(columns)]
outlines = [(die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu)]
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        outlines.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
draw(tiles, image, outlines)
print(f"{columns} x {rows} gcells")
print("\n".join(summary))
