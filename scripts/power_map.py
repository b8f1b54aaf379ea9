#!/usr/bin/env python3
"""Print a coarse map of power density from the sign-off's power table and layout.

Usage: power_map.py SIGNOFF_DIR [BIN_UM] [CLASS]

SIGNOFF_DIR is the sign-off's output folder of the design; the script reads
power/instances.tsv (power by instance) and layout/final.def (where each
instance stands). It prints the power of the cells in each square of BIN_UM
(10 by default) in uW, north at the top and x from 0 at the left, on the same
grid as ir_map.py, so that each square of the drop map can be read against the
current drawn in it. Macros are left out (the specification's estimates are
not in the table); their squares show 'M' where no cell power falls. CLASS
limits the map to clock cells ('clock': clock gates and cells whose name the
clock-tree builder gave) or to the rest ('logic'); 'all' is the default.
The map is a reading aid and judges nothing. A missing file, an instance of
the table that the layout lacks or a line that does not parse stops it with
an error.
"""
import os
import re
import sys


def fail(message):
    sys.exit(f"power_map: {message}")


def read_power(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has the header {header}")
        for number, line in enumerate(handle, start=2):
            parts = line.rstrip("\n").split("\t")
            try:
                power[parts[0]] = (parts[1], float(parts[5]))
            except (IndexError, ValueError):
                fail(f"{path} line {number} does not parse")
    if not power:
        fail(f"{path} holds no instances")
    return power


def read_placement(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    units, die, places = None, None, {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[2:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = component.match(line)
                if not match:
                    fail(f"{path}: cannot read the component line '{line.strip()[:80]}'")
                name, cell, x, y = match.groups()
                places[name.replace("\\", "")] = (cell, float(x), float(y))
    if units is None or die is None or not places:
        fail(f"{path} lacks its units, its die area or its components")
    return units, die, places


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    size = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0
    kind = sys.argv[3] if len(sys.argv) > 3 else "all"
    if kind not in ("all", "clock", "logic"):
        fail(f"unknown class {kind}")
    power = read_power(os.path.join(folder, "power", "instances.tsv"))
    units, die, places = read_placement(os.path.join(folder, "layout", "final.def"))
    bins, macros = {}, set()
    total = 0.0
    for name, (cell, watts) in power.items():
        if name not in places:
            fail(f"instance {name} of the power table is not in the layout")
        _, x, y = places[name]
        key = (int(x / units // size), int(y / units // size))
        if cell.startswith("fakeregfile"):
            macros.add(key)
            continue
        clock = cell.startswith("ICG") or name.startswith(("clkbuf", "clkload", "clkinv"))
        if kind == "clock" and not clock or kind == "logic" and clock:
            continue
        bins[key] = bins.get(key, 0.0) + watts
        total += watts
    columns = int(die[0] / units // size) + 1
    rows = int(die[1] / units // size) + 1
    area = die[0] * die[1] / units / units
    print(f"Power of the {kind} cells in uW in each {size:g} um square, north at the top; "
          f"x from 0 at the left, one column a square; M: macro origin")
    for row in range(rows - 1, -1, -1):
        cells = []
        for col in range(columns):
            if (col, row) in bins:
                cells.append(f"{bins[(col, row)] * 1e6:4.0f}")
            else:
                cells.append("   M" if (col, row) in macros else "   .")
        print(f"{row * size:6.0f} {''.join(cells)}")
    worst = max(bins.items(), key=lambda item: item[1])
    print(f"{kind}: {total * 1e3:.3f} mW in all, {total * 1e6 / area * size * size:.0f} uW a square on average "
          f"over the die; most {worst[1] * 1e6:.0f} uW at x {worst[0][0] * size:g}, y {worst[0][1] * size:g}")


if __name__ == "__main__":
    main()
