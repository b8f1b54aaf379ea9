#!/usr/bin/env python3
"""Print a coarse map of static IR drop from the sign-off's voltage files.

Usage: ir_map.py IR_DIR [BIN_UM] [NOMINAL_V]

IR_DIR holds VDD.voltage.csv and VSS.voltage.csv, with the columns Instance,
Terminal, Layer, X location, Y location and Voltage, as the sign-off's drop
analysis writes them. For each net the script prints the largest drop in mV
within each square of BIN_UM (10 by default), north at the top, and the
worst point. It is a reading aid for the grid design and judges nothing.
"""
import csv
import os
import sys


def read_drops(path, nominal):
    drops = []
    if not os.path.isfile(path):
        sys.exit(f"ir_map: cannot read {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            sys.exit(f"ir_map: {path} lacks the columns {sorted(wanted)}")
        for line, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                sys.exit(f"ir_map: {path} line {line} does not parse")
            drops.append((x, y, abs(nominal - volts), row["Instance"]))
    if not drops:
        sys.exit(f"ir_map: {path} holds no points")
    return drops


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    size = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0
    supply = float(sys.argv[3]) if len(sys.argv) > 3 else 0.7
    for net, nominal in (("VDD", supply), ("VSS", 0.0)):
        drops = read_drops(os.path.join(folder, f"{net}.voltage.csv"), nominal)
        bins = {}
        for x, y, drop, _ in drops:
            key = (int(x // size), int(y // size))
            bins[key] = max(bins.get(key, 0.0), drop)
        columns = max(key[0] for key in bins) + 1
        rows = max(key[1] for key in bins) + 1
        worst = max(drops, key=lambda entry: entry[2])
        print(f"{net}: largest drop in mV in each {size:g} um square, north at the top; "
              f"x from 0 at the left, one column a square")
        for row in range(rows - 1, -1, -1):
            cells = " ".join(f"{bins[(col, row)] * 1000:3.0f}" if (col, row) in bins else "  ." for col in range(columns))
            print(f"{row * size:6.0f} {cells}")
        print(f"{net}: worst {worst[2] * 1000:.1f} mV ({100 * worst[2] / supply:.2f}%) at {worst[3]} "
              f"({worst[0]:.3f}, {worst[1]:.3f}), {len(drops)} points")


if __name__ == "__main__":
    main()
