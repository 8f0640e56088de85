#!/usr/bin/env python3
# ==============================================================================
# equiv_bad_gate.py
# Netlist copy with one lane AND gate made an OR
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--unit", default="u_lane_0.")
args = parser.parse_args()

text = open(args.netlist).read()

# First two-input AND that reads a net of the unit
gate = re.compile(r"\bsg13g2_and2_1(\s+(\S+)\s*\(([^;]*)\);)")
for match in gate.finditer(text):
    if "\\" + args.unit in match.group(3):
        break
else:
    sys.exit(f"equiv_bad_gate: no sg13g2_and2_1 reads a net of {args.unit} in {args.netlist}")

text = text[:match.start()] + "sg13g2_or2_1" + match.group(1) + text[match.end():]
open(args.output, "w").write(text)
print(f"equiv_bad_gate: {match.group(2)} is now sg13g2_or2_1 in {args.output}")
