# ============================================================================
# route_violations.py : detailed-route violations by rule, place and cell
# ============================================================================

import argparse
import collections
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb", help="placed database of the route")
parser.add_argument("report", help="violation report of one route iteration")
parser.add_argument("--tile", type=float, default=20.0, help="tile of the map, um")
parser.add_argument("--top", type=int, default=15)
args = parser.parse_args()

violation = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
box = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")

entries = []
kind = None
with open(args.report) as handle:
    for line in handle:
        match = violation.match(line)
        if match:
            kind = match.group(1)
            continue
        match = box.search(line)
        if match:
            if kind is None:
                sys.exit(f"route-violations: a box without its rule: {line.strip()}")
            x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
            entries.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
            kind = None
if not entries:
    sys.exit("route-violations: no violation read from " + args.report)

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
columns = int(die.xMax() / dbu // args.tile) + 1
rows = int(die.yMax() / dbu // args.tile) + 1

print(f"route-violations: {len(entries)} violations in {args.report}")
by_rule = collections.Counter((kind, layer) for kind, layer, _, _ in entries)
for (kind, layer), count in by_rule.most_common(args.top):
    print(f"  {kind:24s} {layer:4s} {count:7d}")

# map, north at the top
grid = [[0] * columns for _ in range(rows)]
for _, _, x, y in entries:
    grid[min(int(y // args.tile), rows - 1)][min(int(x // args.tile), columns - 1)] += 1
print(f"map in {args.tile:.0f} um tiles, north at the top:")
for row in reversed(grid):
    print(" ".join(f"{count:6d}" for count in row))

# cells under each violation, against their count in the block
instances = collections.Counter()
under = collections.Counter()
rows_by_y = collections.defaultdict(list)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    kind = re.sub(r"_ASAP7_75t_\w+$", "", master.getName())
    instances[kind] += 1
    bbox = inst.getBBox()
    rows_by_y[(bbox.yMin(), bbox.yMax())].append((bbox.xMin(), bbox.xMax(), kind))
for key in rows_by_y:
    rows_by_y[key].sort()
row_keys = sorted(rows_by_y)
for _, _, x, y in entries:
    px, py = int(x * dbu), int(y * dbu)
    for key in row_keys:
        if key[0] <= py < key[1]:
            for x_low, x_high, kind in rows_by_y[key]:
                if x_low <= px <= x_high:
                    under[kind] += 1
                    break
print("cells under violations (violations, cells, violations per cell):")
for kind, count in sorted(under.items(), key=lambda item: -item[1])[:args.top]:
    print(f"  {kind:20s} {count:7d} {instances[kind]:7d} {count / instances[kind]:8.2f}")
