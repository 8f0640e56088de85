#!/usr/bin/env python3
# ==============================================================================
# clock_report.py
# Insertion delay and skew of every clock sink
# ==============================================================================

import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

LIMIT_KEYS = ("max_latency", "max_skew", "max_fanout", "memory_ahead")


def read_limits(path):
    limits = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+clock\((\w+)\)\s+([-\d.]+)\s*$", line)
        if match:
            limits[match[1]] = float(match[2])
    missing = [key for key in LIMIT_KEYS if key not in limits]
    if missing:
        raise CheckError(f"{path}: no clock({', '.join(missing)})")
    match = re.search(r"set\s+clock\(loop_memory\)\s+(\S+)", Path(path).read_text())
    if not match:
        raise CheckError(f"{path}: no clock(loop_memory)")
    limits["loop_memory"] = match[1]
    return limits


# ------------------------------------------------------------------------------
# Latency reports
# ------------------------------------------------------------------------------

# The report of one scene holds, for each clock and edge, the earliest early
# and the latest late arrival over the register and memory clock pins, with
# the pins that give them.
def read_latency(path):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    clocks = {}
    clock = edge = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if line.startswith("Clock "):
            clock = words[1]
            clocks[clock] = {}
        elif re.fullmatch(r"(rise|fall) -> (rise|fall)", line.strip()):
            if clock is None:
                raise CheckError(f"{path}:{number}: edge outside a clock")
            edge = line.strip()
            clocks[clock][edge] = {}
        elif edge is None:
            continue
        elif "network latency" in line and len(words) == 4:
            # The early figure stands in the min column, the late one in max.
            indent = len(line) - len(line.lstrip())
            clocks[clock][edge]["early_pin" if indent < 6 else "late_pin"] = words[-1]
        elif words[-1:] == ["latency"] and len(words) == 3:
            clocks[clock][edge]["early"] = float(words[0])
            clocks[clock][edge]["late"] = float(words[1])
        elif words[-1:] == ["skew"] and len(words) == 2:
            clocks[clock][edge]["skew"] = float(words[0])
    if not clocks:
        raise CheckError(f"{path}: unparsed, no clock found")
    for clock, edges in clocks.items():
        for edge, figures in edges.items():
            if not {"early", "late", "skew"} <= figures.keys():
                raise CheckError(f"{path}: unparsed, clock {clock} {edge} lacks latency or skew")
        if not edges:
            raise CheckError(f"{path}: unparsed, clock {clock} has no edge")
    return clocks


# ------------------------------------------------------------------------------
# Memory taps
# ------------------------------------------------------------------------------

TAP_LINE = re.compile(r"(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)")


def read_taps(path):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:2] != ["memory", "leaf"]:
        raise CheckError(f"{path}: unparsed, no header")
    taps = []
    for number, line in enumerate(lines[1:], 2):
        match = TAP_LINE.fullmatch(line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
        taps.append({"memory": match[1], "leaf": match[2], "sinks": int(match[3]),
                     "shared": int(match[4]), "memory_ns": float(match[5]), "flops_ns": float(match[6])})
    return taps


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main(argv):
    if len(argv) < 5:
        print("usage: clock_report.py CLOCK_SETTINGS REPORT_PREFIX MEMORIES SCENE...", file=sys.stderr)
        return 2
    settings, prefix, memories, scenes = argv[1], argv[2], int(argv[3]), argv[4:]
    faults = []
    try:
        limits = read_limits(settings)
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"{'scene':<12} {'clock':<10} {'edge':<13} {'early_ns':>9} {'late_ns':>9} {'skew_ns':>9}")
    for scene in scenes:
        try:
            clocks = read_latency(Path(f"{prefix}.latency.{scene}"))
        except CheckError as error:
            faults.append(str(error))
            continue
        for clock, edges in clocks.items():
            for edge, figures in edges.items():
                print(f"{scene:<12} {clock:<10} {edge:<13} {figures['early']:9.3f} {figures['late']:9.3f} {figures['skew']:9.3f}")
                if figures["late"] > limits["max_latency"]:
                    faults.append(f"{scene} {clock} {edge}: insertion {figures['late']:.3f} ns over {limits['max_latency']} ns"
                                  f" at {figures.get('late_pin', '?')}")
                if figures["skew"] > limits["max_skew"]:
                    faults.append(f"{scene} {clock} {edge}: skew {figures['skew']:.3f} ns over {limits['max_skew']} ns")

    print()
    print(f"{'memory':<34} {'leaf':<24} {'sinks':>5} {'shared':>6} {'ahead_ns':>9}")
    try:
        taps = read_taps(Path(f"{prefix}.taps"))
    except CheckError as error:
        faults.append(str(error))
        taps = None
    if taps is not None:
        if len(taps) != memories:
            faults.append(f"taps: {len(taps)} memories listed, {memories} expected")
        for tap in taps:
            ahead = tap["flops_ns"] - tap["memory_ns"]
            print(f"{tap['memory']:<34} {tap['leaf']:<24} {tap['sinks']:5d} {tap['shared']:6d} {ahead:9.3f}")
            # A loop memory is tapped by timing, off its flops' leaves.
            loop = tap["memory"].endswith("." + limits["loop_memory"])
            if tap["shared"] == 0 and not loop:
                faults.append(f"{tap['memory']}: clock pin is on no leaf of its output flops")
            if loop and ahead <= 0:
                faults.append(f"{tap['memory']}: loop memory clocked {-ahead:.3f} ns after its flops")
            if tap["sinks"] > limits["max_fanout"]:
                faults.append(f"{tap['memory']}: leaf {tap['leaf']} drives {tap['sinks']} sinks, over {limits['max_fanout']:.0f}")
            if ahead > limits["memory_ahead"]:
                faults.append(f"{tap['memory']}: clocked {ahead:.3f} ns ahead of its flops, over {limits['memory_ahead']} ns")

    print()
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"clock_report: {len(faults)} fault(s)")
        return 1
    print("clock_report: every clock within its limits")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
