#!/usr/bin/env python3
"""Drop path"""
# Splits the worst drop of each net, and of each named region, along its path from the nearest feed
# point: the cells within a micron of the feed point give the drop at the feed, the cells within a
# micron of the feed point's strap at the worst point's height give the drop along that strap, and
# the rest is the sideways run over M6 and the rails. A reading aid for the drop budget.
import csv
import math
import re
import sys


def fail(text):
    print(f"Drop path: FAIL, {text}")
    sys.exit(1)


def read_voltages(path, net):
    points = []
    try:
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
                fail(f"{path} has no header of instance voltages")
            for number, row in enumerate(reader, start=2):
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except (IndexError, ValueError):
                    fail(f"{path} line {number} does not parse")
                points.append((x, y, volts))
    except OSError as error:
        fail(str(error))
    if not points:
        fail(f"{path} holds no point")
    supply = max(volts for _, _, volts in points) if net == "VDD" else 0.0
    return points, supply


def read_sources(path, net):
    sources = []
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    match = re.search(rf"^sources\.{net}\s*=\s*(.*)$", text, re.M)
    if not match:
        fail(f"no sources of {net} in {path}")
    for x, y in re.findall(r'\["M7", ([0-9.]+), ([0-9.]+)\]', match.group(1)):
        sources.append((float(x), float(y)))
    if not sources:
        fail(f"no feed point of {net} in {path}")
    return sources


def drop_near(points, supply, net, x, y, radius):
    drops = [drop(volts, supply, net) for px, py, volts in points if abs(px - x) <= radius and abs(py - y) <= radius]
    return max(drops) if drops else None


def drop(volts, supply, net):
    return 1e3 * (supply - volts if net == "VDD" else volts)


def split(points, supply, sources, net, region):
    inside = [p for p in points if region is None or (region[0] <= p[0] < region[2] and region[1] <= p[1] < region[3])]
    if not inside:
        return None
    x, y, volts = max(inside, key=lambda p: drop(p[2], supply, net))
    worst = drop(volts, supply, net)

    # Take the feed point whose strap runs nearest the worst point, nearest in y among those
    strap_x = min({sx for sx, _ in sources}, key=lambda sx: abs(sx - x))
    feed_y = min((sy for sx, sy in sources if sx == strap_x), key=lambda sy: abs(sy - y))
    at_feed = drop_near(points, supply, net, strap_x, feed_y, 1.0)
    at_strap = drop_near(points, supply, net, strap_x, y, 1.0)
    if at_feed is None or at_strap is None:
        return (x, y, worst, strap_x, feed_y, None, None)
    return (x, y, worst, strap_x, feed_y, at_feed, max(0.0, at_strap - at_feed))


def main():
    if len(sys.argv) < 3:
        fail("usage: drop_path.py IR_DIR POWER_SOURCES [NAME:X0,Y0,X1,Y1 ...]")
    folder, sources_file = sys.argv[1], sys.argv[2]
    regions = [(None, None)]
    for argument in sys.argv[3:]:
        name, _, box = argument.partition(":")
        try:
            regions.append((name, [float(value) for value in box.split(",")]))
        except ValueError:
            fail(f"region {argument} does not parse")
    for net in ("VDD", "VSS"):
        points, supply = read_voltages(f"{folder}/{net}.voltage.csv", net)
        sources = read_sources(sources_file, net)
        for name, region in regions:
            result = split(points, supply, sources, net, region)
            label = name or "whole die"
            if result is None:
                print(f"{net} {label}: no cell")
                continue
            x, y, worst, strap_x, feed_y, at_feed, along = result
            if at_feed is None:
                print(f"{net} {label}: worst {worst:.1f} mV at ({x:.1f}, {y:.1f}), no cells beside the strap at {strap_x:.1f}")
                continue
            sideways = worst - at_feed - along
            print(f"{net} {label}: worst {worst:.1f} mV at ({x:.1f}, {y:.1f}); feed at ({strap_x:.1f}, {feed_y:.1f}) "
                  f"{at_feed:.1f}, along the strap {along:.1f}, sideways {sideways:.1f} over {abs(x - strap_x):.1f} um")


if __name__ == "__main__":
    main()
