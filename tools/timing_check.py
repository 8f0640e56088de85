#!/usr/bin/env python3
# ============================================================
# timing_check.py
# Judges a timed netlist run's timing check report
# ============================================================

import argparse
import re
import sys

HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
RELEASE_CHECKS = {"$recovery", "$removal", "$recrem"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
MULTIPLEXER = re.compile(r"^sg13g2_mux2")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SUMMARY = re.compile(r"^\[tchk\] timing checks \(([^)]*)\): (\d+) violation")
ANNOTATION = re.compile(r"^\[sdf\] .*cells (\d+)/(\d+) matched \((\d+) not found.*TIMINGCHECK (\d+) \((\d+) applied\).*parse errors (\d+)")


class Refused(Exception):
    pass


# ------------------------------------------------------------
# Rules
# ------------------------------------------------------------

def read_rules(path):
    rules = {"clock": {}, "reset": {}, "first": {}, "release": {}, "unreset": []}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        kind = words[0]
        if kind == "clock" and len(words) == 3:
            rules["clock"][words[1]] = int(words[2])
        elif kind == "reset" and len(words) == 4:
            rules["reset"][words[1]] = {"port": words[2], "clock": words[3]}
        elif kind in ("first", "release") and len(words) >= 3:
            rules[kind][words[1]] = " ".join(words[2:])
        elif kind == "unreset" and len(words) >= 4:
            rules["unreset"].append((words[1], words[2], " ".join(words[3:])))
        else:
            raise Refused(f"unparsed rule at {path}:{number}: {line}")
    for name, reset in rules["reset"].items():
        if reset["clock"] not in rules["clock"]:
            raise Refused(f"reset {name} names clock {reset['clock']}, which has no period")
    return rules


# ------------------------------------------------------------
# Netlist: the clock and reset that reach each register
# ------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    ports = set()
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in match.group(1).split(","):
            ports.add(name.strip())
    cells = {}
    pins = {}
    drivers = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    for match in instance.finditer(text):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[name] = cell
        connected = {}
        for pin, net in connection.findall(match.group(3)):
            net = net.strip().lstrip("\\").strip()
            connected[pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
        pins[name] = connected
    if not cells:
        raise Refused(f"no instances in {path}")
    return {"ports": ports, "cells": cells, "pins": pins, "drivers": drivers}


def trace(netlist, net, through_flop=False):
    """Follows a net back through buffers, inverters, delay cells, clock
    gates and the functional arm of multiplexers to a port or a flop."""
    for _ in range(200):
        if net in netlist["ports"]:
            return ("port", net)
        if net not in netlist["drivers"]:
            return ("none", net)
        name, pin = netlist["drivers"][net]
        cell = netlist["cells"][name]
        inputs = netlist["pins"][name]
        if PASS_THROUGH.match(cell):
            net = inputs["A"]
        elif CLOCK_GATE.match(cell) and pin == "GCLK":
            net = inputs["CLK"]
        elif MULTIPLEXER.match(cell):
            net = inputs["A0"]
        elif pin == "Q":
            return ("flop", name)
        else:
            return ("none", name)
    raise Refused(f"no end found tracing {net}")


def rtl_name(instance, scope):
    if not instance.startswith(scope):
        raise Refused(f"instance {instance} is outside the scope {scope}")
    name = instance[len(scope):]
    return name.split("$", 1)[0]


# ------------------------------------------------------------
# Simulation log
# ------------------------------------------------------------

def read_log(path, status_path):
    try:
        status = int(open(status_path).read().split()[0])
    except (OSError, ValueError, IndexError):
        raise Refused(f"no exit status in {status_path}")
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Refused(f"simulation log {path} missing")
    if status == 124:
        raise Refused("simulator timed out")
    if status != 0 and not any(line.startswith("BENCH FAIL") for line in lines):
        raise Refused(f"simulator ended with exit status {status} and no bench verdict (crash)")

    resets = {}
    summary = None
    annotation = None
    verdict = None
    steps = 0
    failures = []
    for line in lines:
        words = line.split()
        if line.startswith("RESET ") and len(words) == 4:
            resets.setdefault(words[1], []).append((int(words[3]), words[2]))
        elif line.startswith("SWEEP "):
            steps += 1
        elif line.startswith("ERROR") or line.startswith("BENCH FAIL"):
            failures.append(line)
        elif line == "BENCH PASS":
            verdict = line
        elif SUMMARY.match(line):
            terms, count = SUMMARY.match(line).groups()
            if "unit 1ps" not in terms:
                raise Refused(f"timing check report not in ps: {line}")
            summary = int(count)
        elif ANNOTATION.match(line):
            annotation = [int(value) for value in ANNOTATION.match(line).groups()]
    problems = [f"bench failed: {line}" for line in failures[:8]]
    if verdict is None and not failures:
        problems.append("bench failed: no BENCH PASS in the log")
    if status != 0 and verdict is not None:
        problems.append(f"simulator ended with exit status {status}")
    if annotation is None:
        raise Refused("no SDF annotation reported in the log")
    matched, cells, missing, checks, applied, errors = annotation
    if matched != cells or missing or errors:
        raise Refused(f"SDF annotation incomplete: {matched}/{cells} cells, {missing} not found, {errors} parse errors")
    # The memories leave one entry of their checks unapplied, which the
    # simulator does not name; more than a thousandth left out fails.
    if checks == 0 or (checks - applied) * 1000 > checks:
        raise Refused(f"SDF timing checks not applied: {applied} of {checks}")
    if summary is None:
        raise Refused("no timing check summary in the log (checks off?)")
    if steps == 0:
        raise Refused("no sweep step in the log")
    return {"resets": resets, "summary": summary, "steps": steps, "checks": (checks, applied), "problems": problems}


def windows(edges, extend):
    """Intervals in ps in which a port reset and what it drives are asserted."""
    spans = []
    start = 0
    for time, level in sorted(edges):
        if level == "0" and start is None:
            start = time
        elif level == "1" and start is not None:
            spans.append((start, time + extend))
            start = None
    if start is not None:
        spans.append((start, float("inf")))
    return spans


# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

def read_report(path, expected):
    try:
        text = open(path).read()
    except OSError:
        raise Refused(f"report {path} missing")
    lines = text.split("\n")
    if lines[0].split("\t") != HEADER:
        raise Refused(f"report {path} unparsed: header {lines[0][:60]!r}")
    if not text.endswith("\n"):
        raise Refused(f"report {path} unparsed: last line cut")
    rows = []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Refused(f"report {path} unparsed at line {number}")
        try:
            numbers = [int(fields[i]) for i in (0, 4, 5, 6, 7)]
        except ValueError:
            raise Refused(f"report {path} unparsed at line {number}")
        rows.append({"t": numbers[0], "instance": fields[1], "cell": fields[2], "check": fields[3],
                     "t_ref": numbers[1], "t_event": numbers[2], "limit": numbers[3], "short": numbers[4]})
    if len(rows) != expected:
        raise Refused(f"report {path} unparsed: {len(rows)} rows, the simulator counted {expected}")
    return rows


# ------------------------------------------------------------
# Judgement
# ------------------------------------------------------------

def judge(args):
    rules = read_rules(args.rules)
    netlist = read_netlist(args.netlist)
    run = read_log(args.log, args.status)
    rows = read_report(args.report, run["summary"])

    # Rule names resolved to the netlist's instances
    by_rtl = {}
    for name in netlist["cells"]:
        by_rtl.setdefault(name.split("$", 1)[0], []).append(name)
    for kind in ("first", "release"):
        for name in rules[kind]:
            if name not in by_rtl:
                raise Refused(f"{kind} stage {name} is not in {args.netlist}")
            print(f"allowed {kind:<7} {', '.join(by_rtl[name])}: {rules[kind][name]}")

    reset_windows = {}
    for name, reset in rules["reset"].items():
        edges = run["resets"].get(reset["port"], [])
        period = rules["clock"][reset["clock"]]
        reset_windows[name] = windows(edges, 2 * period)
        reset_windows["port " + reset["port"]] = windows(edges, 0)

    def inside(spans, row):
        return any(low <= row["t_ref"] <= high and low <= row["t_event"] <= high for low, high in spans)

    def reset_of(name):
        if "RESET_B" not in netlist["pins"].get(name, {}):
            return None
        kind, end = trace(netlist, netlist["pins"][name]["RESET_B"])
        if kind == "none":
            return None
        if kind == "port":
            return "port " + end
        if kind == "flop":
            for sync in rules["reset"]:
                if end.startswith(sync + "."):
                    return sync
        return "unknown " + end

    def clock_of(name):
        connected = netlist["pins"].get(name, {})
        pin = "CLK" if "CLK" in connected else "A_CLK" if "A_CLK" in connected else None
        if pin is None:
            return None
        kind, end = trace(netlist, connected[pin])
        return end if kind == "port" else None

    allowed = {}
    failed = []
    for row in rows:
        name = rtl_name(row["instance"], args.scope)
        instance = row["instance"][len(args.scope):]
        reason = None
        if name in rules["first"]:
            reason = "first stage"
        elif name in rules["release"] and row["check"] in RELEASE_CHECKS:
            reason = "reset release"
        else:
            reset = reset_of(instance)
            if reset is not None:
                if reset in reset_windows and inside(reset_windows[reset], row):
                    reason = f"in its reset ({reset})"
            else:
                clock = clock_of(instance)
                for rule_clock, rule_reset, _ in rules["unreset"]:
                    if clock == rule_clock and inside(reset_windows[rule_reset], row):
                        reason = f"no reset, {clock} register in {rule_reset}"
        if reason:
            allowed[reason] = allowed.get(reason, 0) + 1
        else:
            failed.append(row)

    for reason, count in sorted(allowed.items()):
        print(f"accepted {count:5d}  {reason}")
    for problem in run["problems"]:
        print(f"FAIL {problem}")
    for row in failed:
        print(f"FAIL violation at {row['instance'][len(args.scope):]} ({row['cell']}): {row['check']} at {row['t']} ps, "
              f"reference {row['t_ref']}, event {row['t_event']}, limit {row['limit']}, short by {row['short']}")
    checks, applied = run["checks"]
    print(f"{args.report}: {len(rows)} violations, {len(rows) - len(failed)} accepted, {len(failed)} failed; "
          f"{run['steps']} sweep steps; {applied} of {checks} SDF timing checks applied")
    return not failed and not run["problems"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--scope", default="atl_tb.dut.")
    args = parser.parse_args()
    try:
        passed = judge(args)
    except Refused as refusal:
        print(f"FAIL {refusal}")
        return 1
    except Exception as error:
        print(f"FAIL checker could not run: {error!r}")
        return 1
    print("PASS reset timing" if passed else "FAIL reset timing")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
