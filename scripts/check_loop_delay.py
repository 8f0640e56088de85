# ==============================================================================
# check_loop_delay.py
# No hold delay inside a lane loop of a layout netlist
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Output pins of the kit's cells and of the memory
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL  = re.compile(r"sg13g2_(s?df|dlh|dll|slgcp|lgcp)|RM_IHPSG13")
DELAY       = re.compile(r"sg13g2_dlygate")
LOOP_REGISTERS = ("u_word_0.dout", "u_list.cand_", "u_list.held_", "u_list.bucket_pending", "u_list.act_",
                  "u_list.walking", "u_list.loop_phase", "u_list.start", "u_list.single", "u_list.credits")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--lanes", type=int, default=3)
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit(f"FAIL missing netlist: {error}")

# Instances with their pin connections, bus pins split into bits

instance_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_re = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)

masters = {}
drivers = {}
loads = defaultdict(list)
outputs = defaultdict(list)
inputs = defaultdict(list)
for master, name, body in instance_re.findall(text):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    name = name.lstrip("\\")
    masters[name] = master
    for pin, connection in pin_re.findall(body):
        nets = [net.strip().lstrip("\\") for net in connection.strip("{}").split(",") if net.strip()]
        for bit, net in enumerate(reversed(nets)):
            key = f"{pin}[{bit}]" if len(nets) > 1 else pin
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                drivers[net] = name
                outputs[name].append(net)
            else:
                loads[net].append((name, key))
                inputs[name].append((key, net))

if len(masters) < 1000:
    sys.exit(f"FAIL unparsed: only {len(masters)} instances read from {args.netlist}")

def backward(pins):
    """Combinational cells behind the given (instance, pin) inputs."""
    seen, stack = set(), [net for net in pins]
    cells = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        cell = drivers.get(net)
        if cell is None or SEQUENTIAL.match(masters[cell]):
            continue
        cells.add(cell)
        stack.extend(net for _, net in inputs[cell])
    return cells

def forward(cells_from):
    """Combinational cells ahead of the given sequential cells."""
    stack = [net for cell in cells_from for net in outputs[cell]]
    seen, cells = set(), set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, _ in loads[net]:
            if SEQUENTIAL.match(masters[cell]) or cell in cells:
                continue
            cells.add(cell)
            stack.extend(outputs[cell])
    return cells

failures = []
for lane in range(args.lanes):
    memory = f"u_lane_{lane}.u_word_0.u_macro"
    if memory not in masters:
        failures.append(f"missing {memory}")
        continue
    address = [net for pin, net in inputs[memory] if pin.startswith("A_ADDR")]
    if len(address) != 9:
        failures.append(f"{memory} has {len(address)} address bits, 9 expected")
        continue

    # Loop registers of the specification's lane loop: word 0 registered at
    # the pins, the candidate, the held head and the walk's control. The
    # bucket head's index (written at a line start), write-back and intake
    # addresses are branches ahead of the select, where hold delay belongs.
    prefixes = tuple(f"u_lane_{lane}.{name}" for name in LOOP_REGISTERS)
    registers = [cell for cell, master in masters.items()
                 if cell.startswith(prefixes) and SEQUENTIAL.match(master) and not master.startswith("RM_")]
    loop = backward(address) & forward(registers)
    delays = sorted(cell for cell in loop if DELAY.match(masters[cell]) or cell.startswith("hold"))
    print(f"lane {lane}: {len(registers)} loop registers, {len(loop)} cells on loop paths to word 0's address, {len(delays)} hold delays")
    if not registers or not loop:
        failures.append(f"lane {lane}: no loop path found")
    if delays:
        failures.append(f"lane {lane}: {len(delays)} hold delays inside the loop, first {delays[:5]}")

for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
