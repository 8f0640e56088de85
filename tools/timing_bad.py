#!/usr/bin/env python3
# ============================================================
# timing_bad.py
# Bad inputs for timing_check.py from a passing run
# ============================================================

import argparse
import os
import re
import sys

SUMMARY = re.compile(r"^(\[tchk\] timing checks \([^)]*\): )(\d+)( violation.*)$", re.M)


def add_rows(log, count):
    return SUMMARY.sub(lambda match: match.group(1) + str(int(match.group(2)) + count) + match.group(3), log, count=1)


def netlist_instance(netlist, name):
    for match in re.finditer(r"^\s*\w+\s+\\?(\S+)\s*\(", open(netlist).read(), re.M):
        if match.group(1).split("$", 1)[0] == name:
            return match.group(1)
    sys.exit(f"timing_bad: no instance {name} in {netlist}")


def row(instance, cell, check, time):
    return f"{time}\t{instance}\t{cell}\t{check}\t{time + 300}\t{time}\t350\t50\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", default="atl_tb.dut.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = open(args.report).read()
    log = open(args.log).read()
    if not SUMMARY.search(log) or "BENCH PASS" not in log:
        sys.exit("timing_bad: the run given did not pass")
    resets = [int(line.split()[3]) for line in log.splitlines() if line.startswith("RESET ")]
    quiet = max(resets) + 1_000_000

    os.makedirs(args.out, exist_ok=True)

    def write(case, report_text, log_text, status):
        if report_text is not None:
            open(f"{args.out}/{case}.violations", "w").write(report_text)
        elif os.path.exists(f"{args.out}/{case}.violations"):
            os.remove(f"{args.out}/{case}.violations")
        open(f"{args.out}/{case}.log", "w").write(log_text)
        open(f"{args.out}/{case}.status", "w").write(f"{status} 0\n")

    # A setup violation, outside every reset, at a register that is no first
    # stage: the ring node's output, a data synchronizer's second stage and a
    # reset synchronizer's second stage
    cases = {"violation": "u_ring.ring_out_data[0]", "second": "u_ring.u_cfg_req_sync.q",
             "release": "u_core_reset.u_sync.q"}
    for case, name in cases.items():
        instance = args.scope + netlist_instance(args.netlist, name)
        write(case, report + row(instance, "sg13g2_sdfrbpq_1", "$setup", quiet), add_rows(log, 1), 0)

    write("empty", "", log, 0)
    write("truncated", report[:-12] if report.count("\n") > 1 else report[:-1], log, 0)
    write("missing", None, log, 0)
    write("bench", report, log.replace("BENCH PASS", "ERROR 1.0 ns cycle 1 [bad] injected\nBENCH FAIL 1 errors"), 1)
    write("timeout", report, log[:len(log) // 2], 124)
    write("crash", report, log[:len(log) // 2], 139)
    write("unchecked", report, SUMMARY.sub("", log), 0)
    print(f"timing_bad: {len(cases) + 7} bad inputs in {args.out}")


if __name__ == "__main__":
    main()
