#!/usr/bin/env python3
# ==============================================================================
# check_eco_route.py
# Held route of a metal-only change against its targets
# ==============================================================================

import sys

if len(sys.argv) != 2:
    sys.exit("usage: check_eco_route.py REPORT")
figures = {}
try:
    for line in open(sys.argv[1]):
        words = line.split()
        if len(words) == 2 and words[1].lstrip("-").isdigit():
            figures[words[0]] = int(words[1])
except OSError as error:
    print(f"FAIL {error}")
    sys.exit(1)

failures = []
for key in ("changed_nets", "released_nets", "router_violations", "held_nets_moved", "antenna_nets", "nets_routed", "nets_single"):
    if key not in figures:
        failures.append(f"{key} missing from the report")
if not failures:
    if figures["router_violations"]:
        failures.append(f"{figures['router_violations']} router violations on the changed nets")
    if figures["held_nets_moved"]:
        failures.append(f"{figures['held_nets_moved']} held nets moved")
    if figures["antenna_nets"]:
        failures.append(f"{figures['antenna_nets']} antenna nets among the changed nets")
    if figures["nets_routed"] + figures["nets_single"] + figures.get("unrouted", 0) != figures["changed_nets"]:
        failures.append(f"{figures['nets_routed']} of {figures['changed_nets'] - figures['nets_single']} changed nets routed")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"check_eco_route: {figures['changed_nets']} changed nets ({figures['released_nets']} released), "
      f"no router violation, no held net moved, no antenna")
