#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py
# Overflowing gcells over the floorplan, as SVG
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True, help="LEF of the memory macro")
parser.add_argument("--congestion", required=True)
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Die and memories
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
lef = open(args.lef).read()
macro = re.search(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)
name, width, height = macro[1], float(macro[2]), float(macro[3])
memories = [(int(x) / units, int(y) / units, orient) for x, y, orient in
            re.findall(r"- \S+ " + re.escape(name) + r" .*?\+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\w+)", text)]
if not memories:
    sys.exit(f"congestion_map: no {name} placed in {args.def_file}")

# Overflowing gcell edges
edges = []
lines = open(args.congestion).read().splitlines()
for index, line in enumerate(lines):
    match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
    if match:
        over = [re.search(r"congestion:(\d+)", other) for other in lines[max(0, index - 3):index]]
        over = [found for found in over if found]
        if not over:
            sys.exit(f"congestion_map: {args.congestion}:{index + 1}: box without its congestion line")
        edges.append([float(value) for value in match.groups()] + [int(over[-1][1])])
total = sum(edge[4] for edge in edges)

# Drawing, 1 px per 3 um, y up
scale = 1 / 3.0
width_px = die[2] * scale
height_px = die[3] * scale + 40
out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width_px:.0f}" height="{height_px:.0f}">',
       f'<rect x="0" y="40" width="{width_px:.1f}" height="{die[3] * scale:.1f}" fill="white" stroke="black"/>',
       f'<text x="4" y="16" font-family="sans-serif" font-size="14">{args.title}</text>',
       f'<text x="4" y="34" font-family="sans-serif" font-size="12">{len(edges)} gcell edges over the adjusted capacity, '
       f'{total} tracks in all (red, drawn 5x enlarged)</text>']


def y_px(y):
    return 40 + (die[3] - y) * scale


for x, y, orient in memories:
    out.append(f'<rect x="{x * scale:.1f}" y="{y_px(y + height):.1f}" width="{width * scale:.1f}" '
               f'height="{height * scale:.1f}" fill="#d8d8e8" stroke="#606080"/>')
for x0, y0, x1, y1, over in edges:
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    size = 5 * (x1 - x0) * scale
    out.append(f'<rect x="{cx * scale - size / 2:.1f}" y="{y_px(cy) - size / 2:.1f}" width="{size:.1f}" '
               f'height="{size:.1f}" fill="red" fill-opacity="{min(1.0, 0.4 + 0.3 * over):.1f}"/>')
out.append("</svg>")
open(args.out, "w").write("\n".join(out) + "\n")
print(f"congestion_map: {args.out}: {len(memories)} memories, {len(edges)} edges, {total} tracks")
