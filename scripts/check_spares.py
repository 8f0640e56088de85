#!/usr/bin/env python3
# ==============================================================================
# check_spares.py
# Spare islands of a routed base against their rules
# ==============================================================================

"""Reads a DEF and the layout settings, and checks every spare cell:

- fixed, inside the core, off the memories' halos and the channel mouths,
  and at least spares(word0_clear) from each word 0's pin edge;
- gates, buffers, delay gates and diodes with every input on a tie-low net
  of their own island and no output net;
- flops with data on a tie-low net, the clock on an ungated leaf whose
  loads are all flops or memories and whose root is the island's clock, the reset on a net of that
  clock's reset tree, the scan enable on the scan_en tree, and the scan
  input and output on a chain;
- tie nets within the fanout limit.

Prints a population table and exits 1 on any failure."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("settings", help="settings file of the stage (array.key<tab>value)")
parser.add_argument("--lef", required=True, help="LEF of the memory macro")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

settings = {}
for line in open(args.settings):
    if not line.strip():
        continue
    if "\t" not in line:
        sys.exit(f"check_spares: {args.settings}: unparsed line: {line.strip()}")
    key, value = line.rstrip("\n").split("\t", 1)
    settings[key] = value
for key in ("spares.word0_clear", "spares.tie_fanout", "spares.flop", "spares.gates", "macros.halo", "spares.clock,clk", "spares.clock,ring_clk"):
    if key not in settings:
        sys.exit(f"check_spares: {args.settings} has no {key}")
word0_clear = float(settings["spares.word0_clear"])
tie_fanout = int(settings["spares.tie_fanout"])
halo = float(settings["macros.halo"])
flop_master = settings["spares.flop"]
gate_masters = settings["spares.gates"].split()
domains = {clock: settings[f"spares.clock,{clock}"].split() for clock in ("clk", "ring_clk")}

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

text = open(args.def_file).read()
units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units_match:
    sys.exit(f"check_spares: {args.def_file}: no units")
units = int(units_match[1])


def section(name):
    match = re.search(rf"\n{name} (\d+) ;\n(.*?)\nEND {name}", text, re.S)
    if not match:
        sys.exit(f"check_spares: {args.def_file}: no {name} section")
    return match[2]


lef = open(args.lef).read()
macro = re.search(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)
memory_name, memory_w, memory_h = macro[1], float(macro[2]), float(macro[3])

cells = {}
for entry in section("COMPONENTS").split(";"):
    entry = entry.strip()
    if not entry:
        continue
    match = re.match(r"- (\S+) (\S+)(?: .*?\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+))?", entry, re.S)
    if not match:
        sys.exit(f"check_spares: unparsed component: {entry[:80]}")
    name, master, status, x, y, orient = match.groups()
    cells[name.replace("\\", "")] = (master, status, int(x or 0) / units, int(y or 0) / units, orient)

nets = {}
pins_of = collections.defaultdict(dict)
for entry in section("NETS").split(";"):
    entry = entry.strip()
    if not entry:
        continue
    match = re.match(r"- (\S+)", entry)
    if not match:
        sys.exit(f"check_spares: unparsed net: {entry[:80]}")
    name = match[1].replace("\\", "")
    head = entry.split("+", 1)[0]
    connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    nets[name] = connections
    for inst, pin in connections:
        pins_of[inst][pin] = name

blockages = []
blockage_match = re.search(r"\nBLOCKAGES \d+ ;\n(.*?)\nEND BLOCKAGES", text, re.S)
if blockage_match:
    for x0, y0, x1, y1 in re.findall(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockage_match[1]):
        blockages.append(tuple(int(value) / units for value in (x0, y0, x1, y1)))

keepouts = []
for name, (master, status, x, y, orient) in cells.items():
    if master != memory_name:
        continue
    keepouts.append((x - halo, y - halo, x + memory_w + halo, y + memory_h + halo, f"halo of {name}"))
    if re.search(r"u_word_0\W", name):
        edge = y + memory_h if orient in ("FS", "MX") else y
        keepouts.append((x - word0_clear, edge - word0_clear, x + memory_w + word0_clear, edge + word0_clear, f"pin edge of {name}"))
keepouts += [(x0, y0, x1, y1, "channel mouth") for x0, y0, x1, y1 in blockages]
if not keepouts:
    fail(f"no {memory_name} in {args.def_file}")

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

spares = {name: cell for name, cell in cells.items() if name.startswith("spare_")}
if not spares:
    fail("no spare cell")
island_of = {}
for name in spares:
    match = re.match(r"spare_(f\d+|lane\d+_[a-z0-9]+|[a-z]+)_", name)
    if not match:
        fail(f"{name} names no island")
        continue
    island_of[name] = match[1]


def driver(net):
    for inst, pin in nets.get(net, []):
        master = cells.get(inst, ("",))[0]
        if pin in ("X", "Y", "Q", "L_LO", "L_HI", "GCLK"):
            return inst, master
    return None, None


def root_of(net, depth=0):
    """The port that a clock net comes from, through buffers and gates."""
    if depth > 40:
        return None
    for inst, pin in nets.get(net, []):
        if inst == "PIN":
            return pin
    inst, master = driver(net)
    if inst is None:
        return None
    source = pins_of[inst].get("A") or pins_of[inst].get("CLK")
    return root_of(source, depth + 1) if source else None


def gated(net, depth=0):
    """Whether a clock net lies behind a clock gate."""
    if depth > 40:
        return False
    inst, master = driver(net)
    if inst is None:
        return False
    if "GCLK" in pins_of[inst] and pins_of[inst]["GCLK"] == net:
        return True
    source = pins_of[inst].get("A") or pins_of[inst].get("CLK")
    return gated(source, depth + 1) if source else False


def reset_source(net, depth=0):
    """The synchronizer at the root of a reset tree."""
    if depth > 40:
        return None
    inst, master = driver(net)
    if inst is None:
        return None
    if master and "buf" not in master and "inv" not in master:
        return inst
    return reset_source(pins_of[inst].get("A"), depth + 1)


population = collections.Counter()
tie_masters = ("sg13g2_tielo", "sg13g2_tiehi")
for name, (master, status, x, y, orient) in sorted(spares.items()):
    population[master] += 1
    island = island_of.get(name, "?")
    if status not in ("FIXED", "FIRM"):
        fail(f"{name} is {status}, not fixed")
    for x0, y0, x1, y1, what in keepouts:
        if x0 < x + 1.0 and x < x1 and y0 < y + 3.0 and y < y1:
            fail(f"{name} at ({x:.2f}, {y:.2f}) lies on the {what}")
            break
    pins = pins_of.get(name, {})
    if master in tie_masters:
        continue
    if master == flop_master:
        clock = next((clock for clock, (port, reset) in domains.items() if root_of(pins.get("CLK")) == port), None)
        if clock is None:
            fail(f"{name}: clock pin on {pins.get('CLK')}, which no spare clock reaches")
            continue
        leaf = pins.get("CLK")
        loads = [(inst, pin) for inst, pin in nets.get(leaf, []) if inst not in ("PIN",) and pin not in ("X", "Y", "GCLK")]
        if any(cells.get(inst, ("",))[0].find("dfr") < 0 and cells.get(inst, ("",))[0] != memory_name for inst, pin in loads):
            fail(f"{name}: leaf {leaf} also drives other than flops and memories")
        if gated(leaf):
            fail(f"{name}: leaf {leaf} lies behind a clock gate")
        if reset_source(pins.get("RESET_B")) != domains[clock][1]:
            fail(f"{name}: reset on {pins.get('RESET_B')}, not on the tree of {domains[clock][1]}")
        if not (pins.get("D") or "").startswith(f"spare_{island}_low_"):
            fail(f"{name}: data on {pins.get('D')}, not on its island's tie net")
        if not (pins.get("SCE") or "").startswith("scan_en"):
            fail(f"{name}: scan enable on {pins.get('SCE')}")
        if not pins.get("SCD") or not pins.get("Q"):
            fail(f"{name}: not on a scan chain")
        continue
    if master not in gate_masters:
        fail(f"{name}: {master} is no spare type")
        continue
    for pin, net in pins.items():
        if pin in ("VDD", "VSS"):
            continue
        if pin in ("X", "Y", "Q"):
            fail(f"{name}: output {pin} on {net}")
        elif not net.startswith(f"spare_{island}_low_"):
            fail(f"{name}: input {pin} on {net}, not on its island's tie net")

for net, connections in nets.items():
    if net.startswith("spare_") and "_low_" in net:
        loads = [1 for inst, pin in connections if pin not in ("L_LO",)]
        if len(loads) > tie_fanout:
            fail(f"tie net {net} has {len(loads)} loads, over {tie_fanout}")

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

instances = sum(1 for master, *rest in cells.values() if not master.startswith("sg13g2_fill"))
spare_count = sum(count for master, count in population.items() if master not in tie_masters)
print(f"{'type':24s} {'cells':>6s}")
for master, count in sorted(population.items()):
    print(f"{master:24s} {count:6d}")
print(f"{'islands':24s} {len(set(island_of.values())):6d}")
print(f"{'spares':24s} {spare_count:6d}  {100.0 * spare_count / instances:.2f} % of {instances} placed instances, fill left out")
if failures:
    print(f"check_spares: {len(failures)} failures")
    sys.exit(1)
print("check_spares: every spare keeps its rules")
