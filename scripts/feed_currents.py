#!/usr/bin/env python3
"""Print the current that each pad and feed point delivers in the sign-off's drop analysis.

Usage: feed_currents.py POWER_TOML IR_DIR [BUMP_X BUMP_Y [PITCH]]

POWER_TOML holds the feed points (sources.VDD and sources.VSS, as
scripts/power_sources.tcl writes them) and IR_DIR the analysis' NET.current.csv
files. The current of a feed point is the sum over the grid branches at the
M7 node nearest to it on its strap, within 1 um. Points are grouped into pads
by the bump field (VDD pad centres at BUMP_X and BUMP_Y plus multiples of
PITCH, VSS moved by half a pitch). It is a reading aid and judges nothing.
"""
import collections
import csv
import os
import re
import sys


def feed_points(path, net):
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"sources.{net} "):
                points = re.findall(r'\["M7", ([-0-9.]+), ([-0-9.]+)\]', line)
                if not points:
                    sys.exit(f"feed_currents: {path} lists no M7 point for {net}")
                return [(float(x), float(y)) for x, y in points]
    sys.exit(f"feed_currents: {path} has no sources.{net}")


def node_currents(path):
    if not os.path.isfile(path):
        sys.exit(f"feed_currents: cannot read {path}")
    nodes = collections.Counter()
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        next(reader, None)
        for line, row in enumerate(reader, start=2):
            try:
                for index in (0, 3):
                    if row[index] == "M7":
                        nodes[(float(row[index + 1]), float(row[index + 2]))] += abs(float(row[6]))
            except (IndexError, ValueError):
                sys.exit(f"feed_currents: {path} line {line} does not parse")
    return nodes


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    toml, folder = sys.argv[1], sys.argv[2]
    bump_x = float(sys.argv[3]) if len(sys.argv) > 3 else 10.806
    bump_y = float(sys.argv[4]) if len(sys.argv) > 4 else 3.515
    pitch = float(sys.argv[5]) if len(sys.argv) > 5 else 50.0
    for net, shift in (("VDD", 0.0), ("VSS", pitch / 2)):
        points = feed_points(toml, net)
        nodes = node_currents(os.path.join(folder, f"{net}.current.csv"))
        columns = collections.defaultdict(list)
        for x, y in nodes:
            columns[round(x, 1)].append((x, y))
        pads = collections.Counter()
        currents = []
        for x, y in points:
            near = [node for node in columns.get(round(x, 1), []) if abs(node[1] - y) < 1.0]
            if not near:
                sys.exit(f"feed_currents: no M7 node of {net} within 1 um of the feed point ({x:.3f}, {y:.3f})")
            current = nodes[min(near, key=lambda node: abs(node[1] - y))]
            currents.append(current)
            pads[(round((x - bump_x - shift) / pitch), round((y - bump_y - shift) / pitch))] += current
        total = sum(currents)
        print(f"{net}: {total * 1e3:.1f} mA from {len(pads)} pads ({min(pads.values()) * 1e3:.1f} to "
              f"{max(pads.values()) * 1e3:.1f} mA a pad) and {len(points)} feed points ({min(currents) * 1e3:.2f} to "
              f"{max(currents) * 1e3:.2f} mA, mean {total / len(points) * 1e3:.2f} mA)")


if __name__ == "__main__":
    main()
