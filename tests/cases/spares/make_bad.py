#!/usr/bin/env python3
# ==============================================================================
# make_bad.py
# Copies of a routed DEF with one spare rule broken
# ==============================================================================

import re
import sys

case, source, target = sys.argv[1:4]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])

if case == "output":
    # The first spare NAND's output joins its own tie net.
    match = re.search(r"\n(\s+- (spare_\w+_low_\d+) \( \S+ L_LO \))( \( (spare_\w+?_nand2_1_\d+) \S+ \))", text)
    if not match:
        sys.exit("make_bad: no spare NAND on a tie net")
    text = text.replace(match[0], f"{match[0]} ( {match[4]} Y )", 1)
elif case == "data":
    # The first spare flop's data pin leaves the tie net's list.
    match = re.search(r" \( (spare_\w+_sdfrbpq_1_\d+) D \)", text)
    if not match:
        sys.exit("make_bad: no spare flop data pin on a net")
    text = text.replace(match[0], "", 1)
elif case == "edge":
    # The first field island's first cell moves onto lane 0's word 0 pin
    # edge, 10 um above it.
    memory = re.search(r"- u_lane_0\.u_word_0\.u_macro \S+ \+ FIXED \( (\d+) (\d+) \) (\w+)", text)
    cell = re.search(r"(- spare_f\d+_\S+ \S+ \+ FIXED \( )(\d+) (\d+)( \))", text)
    if not memory or not cell:
        sys.exit("make_bad: no word 0 or no field spare")
    edge = int(memory[2]) + round(191.34 * units)
    text = text.replace(cell[0], f"{cell[1]}{int(memory[1]) + 100 * units} {edge + 10 * units}{cell[4]}", 1)
else:
    sys.exit(f"make_bad: unknown case {case}")

open(target, "w").write(text)
