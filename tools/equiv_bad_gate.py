#!/usr/bin/env python3
# ==============================================================================
# equiv_bad_gate.py
# Netlist copy with one gate made its dual
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--unit", default="u_lane_0.")
parser.add_argument("--driver-of", help="take the gate that drives INSTANCE/PIN, the instance named by its start")
args = parser.parse_args()

text = open(args.netlist).read()

# Two-input and three-input gates and their duals, of any drive strength
gate = re.compile(r"\bsg13g2_(and|or|nand|nor|a21oi|o21ai|a22oi|o22ai)([23]?)_(\d+)(\s+\\?(\S+)\s*\(([^;]*)\);)")
duals = {"and": "or", "or": "and", "nand": "nor", "nor": "nand",
         "a21oi": "o21ai", "o21ai": "a21oi", "a22oi": "o22ai", "o22ai": "a22oi"}

if args.driver_of:
    instance, pin = args.driver_of.rsplit("/", 1)
    found = re.search(r"\s\\?" + re.escape(instance) + r"\S*\s*\(([^;]*)\);", text)
    if not found:
        sys.exit(f"equiv_bad_gate: no instance {instance} in {args.netlist}")
    connection = re.search(r"\." + re.escape(pin) + r"\(\s*(\\?\S+?)\s*\)", found.group(1))
    if not connection:
        sys.exit(f"equiv_bad_gate: no pin {pin} on {instance}")
    net = connection.group(1)

    # Back through the buffers and inverters that repair put in front
    buffer = re.compile(r"\bsg13g2_(buf|inv)_\d+\s+\\?\S+\s*\(([^;]*)\);")
    for depth in range(16):
        driver = next((found for found in buffer.finditer(text)
                       if re.search(r"\.[XY]\(\s*" + re.escape(net) + r"\s*\)", found.group(2))), None)
        if driver is None:
            break
        net = re.search(r"\.A\(\s*(\\?\S+?)\s*\)", driver.group(2)).group(1)
    chosen = lambda match: re.search(r"\.[XY]\(\s*" + re.escape(net) + r"\s*\)", match.group(6))
else:
    # First two-input AND that reads a net of the unit
    chosen = lambda match: match.group(1) == "and" and match.group(2) == "2" and match.group(3) == "1" \
        and "\\" + args.unit in match.group(6)

# Repair may remap the driver into a gate with one inverted input, whose
# dual has its pins the other way round: !(!A_N & B) becomes !(B | !A_N).
inverted = re.compile(r"\bsg13g2_(nand2b|nor2b)_(\d+)(\s+\\?(\S+)\s*\(([^;]*)\);)")
if args.driver_of:
    for match in inverted.finditer(text):
        if re.search(r"\.Y\(\s*" + re.escape(net) + r"\s*\)", match.group(5)):
            if match.group(1) == "nand2b":
                changed, pins = "sg13g2_nor2b", {"A_N": "B_N", "B": "A"}
            else:
                changed, pins = "sg13g2_nand2b", {"A": "B", "B_N": "A_N"}
            changed += f"_{match.group(2)}"
            body = re.sub(r"\.(\w+)\(", lambda pin: f".{pins.get(pin.group(1), pin.group(1))}(", match.group(3))
            text = text[:match.start()] + changed + body + text[match.end():]
            open(args.output, "w").write(text)
            print(f"equiv_bad_gate: {match.group(4)} is now {changed} in {args.output}")
            sys.exit(0)

for match in gate.finditer(text):
    if chosen(match):
        break
else:
    sys.exit(f"equiv_bad_gate: no gate to change in {args.netlist}")

changed = f"sg13g2_{duals[match.group(1)]}{match.group(2)}_{match.group(3)}"
text = text[:match.start()] + changed + match.group(4) + text[match.end():]
open(args.output, "w").write(text)
print(f"equiv_bad_gate: {match.group(5)} is now {changed} in {args.output}")
