#!/usr/bin/env python3
# ==============================================================================
# check_trees.py
# Worst slew of every reset and test-port tree
# ==============================================================================

import re
import sys
from pathlib import Path

ROW = re.compile(r"(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([-\d.]+)\s+(\S+)")


def read_settings(path):
    text = Path(path).read_text()
    settings = {}
    for key in ("synchronizers", "ports"):
        match = re.search(r"set\s+resets\(" + key + r"\)\s+\{([^}]*)\}", text)
        if not match:
            raise ValueError(f"{path}: no resets({key})")
        settings[key] = match[1].split()
    match = re.search(r"set\s+resets\(max_slew\)\s+([\d.]+)", text)
    if not match:
        raise ValueError(f"{path}: no resets(max_slew)")
    settings["max_slew"] = float(match[1])
    return settings


def read_report(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:2] != ["tree", "nets"]:
        raise ValueError(f"{path}: unparsed, no header")
    trees = {}
    for number, line in enumerate(lines[1:], 2):
        match = ROW.fullmatch(line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
        trees[match[1]] = {"loads": int(match[3]), "buffers": int(match[4]),
                           "slew": float(match[5]), "pin": match[6]}
    return trees


def main(argv):
    if len(argv) != 3:
        print("usage: check_trees.py SETUP REPORT", file=sys.stderr)
        return 2
    try:
        settings = read_settings(argv[1])
        trees = read_report(argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    faults = []
    print(f"{'tree':<24} {'loads':>6} {'buffers':>8} {'slew_ns':>8}  worst pin")
    for name in settings["synchronizers"] + settings["ports"]:
        tree = trees.get(name)
        if tree is None:
            faults.append(f"{name}: missing from the report")
            continue
        print(f"{name:<24} {tree['loads']:6d} {tree['buffers']:8d} {tree['slew']:8.3f}  {tree['pin']}")
        if tree["loads"] == 0:
            faults.append(f"{name}: no loads")
        if tree["slew"] > settings["max_slew"]:
            faults.append(f"{name}: slew {tree['slew']:.3f} ns at {tree['pin']} over {settings['max_slew']} ns")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_trees: {len(faults)} fault(s)")
        return 1
    print(f"check_trees: every tree within {settings['max_slew']} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
