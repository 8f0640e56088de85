# ==============================================================================
# check_tm2.py
# TopMetal2 left to the chip, with the kit's TM2.bR spacing
# ==============================================================================

import argparse
import sys

import klayout.db as db

# Layer numbers and rule values of the kit's layer table and rule deck
TOPMETAL2   = 134
DRAWING     = 0
PIN         = 2
WIDE_UM     = 5.0
RUN_UM      = 50.0
SPACE_UM    = 5.0

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"FAIL unparsed {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL missing top cell {args.top} in {args.gds}")

failures = []

# Shapes on TopMetal2, flat through the hierarchy
shapes = {}
for datatype in (DRAWING, PIN):
    index = layout.find_layer(TOPMETAL2, datatype)
    region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    shapes[datatype] = region
    if not region.is_empty():
        failures.append(f"TopMetal2 {TOPMETAL2}/{datatype} holds {region.count()} shapes, first at {region.bbox()}")

# TM2.bR: lines wider than 5 um with a parallel run over 50 um need 5 um
drawn = shapes[DRAWING].merged()
dbu = layout.dbu
wide = drawn.sized(-round(WIDE_UM / 2 / dbu)).sized(round(WIDE_UM / 2 / dbu))
grown = wide.sized(1)
pairs = db.EdgePairs()
for pair in drawn.space_check(round(SPACE_UM / dbu), min_projection=round(RUN_UM / dbu) + 1).each():
    if any(not db.Edges([edge]).interacting(grown).is_empty() for edge in (pair.first, pair.second)):
        pairs.insert(pair)
if pairs.count():
    failures.append(f"TM2.bR {pairs.count()} spacings under {SPACE_UM} um, first at {pairs.bbox()}")

print(f"check_tm2: {args.gds} top {args.top}, TopMetal2 shapes {drawn.count()}, TM2.bR pairs {pairs.count()}")
for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
