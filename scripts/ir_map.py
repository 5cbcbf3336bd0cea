#!/usr/bin/env python3
# =============================================================================
# ir_map.py : text map of static IR drop from sign-off's voltages
# =============================================================================

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="nominal volts (0 for a ground net)")
    parser.add_argument("--columns", type=int, default=10)
    parser.add_argument("--rows", type=int, default=6)
    arguments = parser.parse_args()

    points = []
    with open(arguments.voltages, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["Layer"] != "M1":
                continue
            drop = abs(arguments.supply - float(row["Voltage"]))
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"ir_map.py: no M1 point in {arguments.voltages}")

    x0 = min(p[0] for p in points)
    x1 = max(p[0] for p in points)
    y0 = min(p[1] for p in points)
    y1 = max(p[1] for p in points)
    worst = [[0.0] * arguments.columns for _ in range(arguments.rows)]
    for x, y, drop in points:
        column = min(arguments.columns - 1, int((x - x0) / (x1 - x0) * arguments.columns))
        row = min(arguments.rows - 1, int((y1 - y) / (y1 - y0) * arguments.rows))
        worst[row][column] = max(worst[row][column], drop)

    print(f"worst drop in mV per tile, {arguments.columns} x {arguments.rows} tiles "
          f"over x {x0:.1f} to {x1:.1f} um, y {y1:.1f} (top) to {y0:.1f} um")
    for line in worst:
        print(" ".join(f"{1000 * value:5.1f}" for value in line))
    print(f"worst {1000 * max(p[2] for p in points):.2f} mV over {len(points)} M1 points")


if __name__ == "__main__":
    main()
