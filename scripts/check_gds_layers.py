#!/usr/bin/env python3
# GDS layer check

import glob
import re
import sys

import klayout.db as db


def read_layer_names(folder):
    names = {}
    for path in sorted(glob.glob(f"{folder}/*.lyp")) + sorted(glob.glob(f"{folder}/*.lyt")):
        with open(path) as settings:
            text = settings.read()
        for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
            name = re.search(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)", block)
            if name:
                names[(int(name.group(1)), int(name.group(2)))] = name.group(3)
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name.split(".")[0])
    return names


if len(sys.argv) not in (3, 4):
    print("usage: check_gds_layers.py GDS PLATFORM_KLAYOUT_DIR [KIT_KLAYOUT_DIR]")
    sys.exit(2)
gds_file, platform_dir = sys.argv[1:3]

# Name every layer that the seven-layer set-up knows
allowed = read_layer_names(platform_dir)
kit_names = read_layer_names(sys.argv[3]) if len(sys.argv) == 4 else {}
if not allowed:
    print(f"GDS layers: FAIL, no layers in {platform_dir}")
    sys.exit(1)

# Find the layers that hold shapes under the top cell
layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"GDS layers: FAIL, {len(tops)} top cells in {gds_file}")
    sys.exit(1)
top = tops[0]
used = []
for index in layout.layer_indexes():
    if not top.begin_shapes_rec(index).at_end():
        info = layout.get_info(index)
        used.append((info.layer, info.datatype))
print(f"GDS layers: {gds_file}, top cell {top.name}, {len(used)} layers with shapes")

# Refuse every layer that the set-up does not have, such as M8, M9 and their cuts
def above_m7(name):
    level = re.fullmatch(r"([MV])(\d+)", name)
    return name == "Pad" or (level is not None and int(level.group(2)) >= (8 if level.group(1) == "M" else 7))


unknown = sorted(key for key in used if key not in allowed or above_m7(allowed[key]))
for layer, datatype in unknown:
    name = allowed.get((layer, datatype)) or kit_names.get((layer, datatype), "a layer the set-up lacks")
    print(f"GDS layers: FAIL, shapes on {layer}/{datatype} ({name})")
metals = sorted({allowed[key] for key in used if re.fullmatch(r"M\d+", allowed.get(key, ""))},
                key=lambda name: int(name[1:]))
if metals:
    print(f"GDS layers: metals {' '.join(metals)}")
if unknown:
    sys.exit(1)
print("GDS layers: pass, no geometry above M7")
