#!/usr/bin/env python3
# ==============================================================================
# equiv_netlist.py
# Layout netlist copy without its scan outputs
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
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

open(args.output, "w").write(head + header + body + tail)
print(f"equiv_netlist: {args.output} without {', '.join(args.remove_port) or 'no port'}")
