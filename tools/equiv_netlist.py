#!/usr/bin/env python3
# ==============================================================================
# equiv_netlist.py
# Layout netlist copy without scan outputs or clock gate copies
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--merge-gate-copies", metavar="CELL")
args = parser.parse_args()

text = open(args.netlist).read()

# Top module
start = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\b", text, re.M)
if not start:
    sys.exit(f"equiv_netlist: no module {args.top} in {args.netlist}")
end = text.find("endmodule", start.end())
header_end = text.index(";", start.end()) + 1
head, header = text[:start.start()], text[start.start():header_end]
body, tail = text[header_end:end], text[end:]

# A removed output becomes a wire, so its drivers stay and nothing reads them.
for port in args.remove_port:
    header, listed = re.subn(r"\s*\b" + re.escape(port) + r"\b\s*,?", "", header, count=1)
    body, declared = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                             lambda match: f"wire{match.group(1) or ''} {port};", body, count=1)
    if not listed or not declared:
        sys.exit(f"equiv_netlist: no output {port} in {args.top} of {args.netlist}")
header = re.sub(r",\s*\)", ")", header)

# Clock gate copies
# The designed clock tree copies a clock gate (NAME) for each region as
# NAME_rBC, which the checker can't pair. A copy whose enable, test enable
# and clock come from the same nets as its original's, through buffers,
# delay cells and the same parity of inverters alone, is the same function:
# its loads go to the original's output and the copy is left out. Any other
# copy stops the run.
merged = 0
if args.merge_gate_copies:
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
    cells = {}
    feeds = {}
    for match in instance.finditer(body):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        pins = dict(pin.findall(match.group(3)))
        cells[name] = (cell, pins, match.span())
        if re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", cell) and "X" in pins and "A" in pins:
            feeds[pins["X"]] = (pins["A"], 0)
        if re.fullmatch(r"sg13g2_inv_\d+", cell) and "Y" in pins and "A" in pins:
            feeds[pins["Y"]] = (pins["A"], 1)

    # The net behind buffers and inverters, and whether an odd number of
    # inverters lies between
    def source(net):
        inverted = 0
        for _ in range(256):
            if net not in feeds:
                return net, inverted
            net, flip = feeds[net]
            inverted ^= flip
        sys.exit(f"equiv_netlist: buffer loop at {net}")

    renames = {}
    dropped = []
    for name, (cell, pins, span) in cells.items():
        original = re.fullmatch(r"(.+)_r\d+", name)
        if cell != args.merge_gate_copies or not original or original.group(1) not in cells:
            continue
        base_cell, base_pins, _ = cells[original.group(1)]
        if base_cell != cell:
            sys.exit(f"equiv_netlist: {name} is a {cell}, its original a {base_cell}")
        for input_pin in ("GATE", "SCE", "CLK"):
            if source(pins[input_pin]) != source(base_pins[input_pin]):
                sys.exit(f"equiv_netlist: {name}/{input_pin} comes from {source(pins[input_pin])}, "
                         f"the original's from {source(base_pins[input_pin])}")
        renames[pins["GCLK"]] = base_pins["GCLK"]
        dropped.append(span)
    for start_at, end_at in sorted(dropped, reverse=True):
        body = body[:start_at] + "\n" + body[end_at:]
    # An escaped name ends at a space, which the rewritten pin keeps.
    def rename(match):
        net = renames.get(match.group(2))
        if net is None:
            return match.group(0)
        return f".{match.group(1)}({net}{' ' if net.startswith(chr(92)) else ''})"
    body = pin.sub(rename, body)
    merged = len(dropped)

open(args.output, "w").write(head + header + body + tail)
print(f"equiv_netlist: {args.output} without {', '.join(args.remove_port) or 'no port'}, {merged} gate copies merged")
