# ==============================================================================
# eco_mutants.py
# Runs the ECO bench on each mutant of the ECO logic
# ==============================================================================

import argparse
import json
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def plant(mutant, source, tree):
    for part in ("rtl", "model", "tb"):
        shutil.rmtree(tree / part, ignore_errors=True)
        shutil.copytree(source / part, tree / part)
    path = tree / "rtl" / mutant["file"]
    text = path.read_text()
    found = text.count(mutant["from"])
    occurrence = mutant.get("occurrence")
    if occurrence is None and found != 1:
        return f"text found {found} times in {mutant['file']}"
    if occurrence is not None and found < occurrence:
        return f"text found {found} times in {mutant['file']}, occurrence {occurrence} asked"
    at = -1
    for _ in range(occurrence or 1):
        at = text.index(mutant["from"], at + 1)
    path.write_text(text[:at] + mutant["to"] + text[at + len(mutant["from"]):])
    return None


# A run passes as the sign-off bench judges it: exit 0 and a last line of
# BENCH PASS. A run past the time limit counts as caught, as a hang.
def bench_run(command, tree, args, log, limit):
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            code = subprocess.run(f"{command} {args}", shell=True, cwd=tree, stdout=out,
                                  stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return False, f"no end after {limit} s", time.monotonic() - start
    lines = Path(log).read_text(errors="replace").splitlines()
    passed = code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"
    reason = ""
    if not passed:
        errors = [line for line in lines if line.startswith("ERROR")]
        reason = errors[0] if errors else (lines[-1] if lines else f"exit {code}, no output")
    return passed, reason, time.monotonic() - start


def judge(mutant, source, work, command, runs, limit):
    tree = work / mutant["name"]
    tree.mkdir(parents=True, exist_ok=True)
    refusal = plant(mutant, source, tree)
    if refusal:
        return {"verdict": "unplanted", "run": "", "reason": refusal, "seconds": 0.0}
    total = 0.0
    for number, args in runs:
        passed, reason, seconds = bench_run(command, tree, args, tree / f"run{number}.log", limit)
        total += seconds
        if not passed:
            return {"verdict": "caught", "run": args, "reason": reason, "seconds": total}
    return {"verdict": "survived", "run": "", "reason": "", "seconds": total}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="bench command, run in the mutant's tree")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--limit", type=int, default=300, help="seconds for one run")
    parser.add_argument("--only", default="", help="mutant names, with commas between them")
    options = parser.parse_args()

    mutants = tomllib.loads(Path(options.mutants).read_text())["mutant"]
    if options.only:
        wanted = options.only.split(",")
        mutants = [m for m in mutants if m["name"] in wanted]
    plusargs = json.loads(Path(options.design).read_text())["bench"]["plusargs"]

    # The runs aimed at the cull go first, so that most mutants end early
    runs = sorted(enumerate(plusargs, 1), key=lambda run: ("cull" not in run[1], run[0]))

    source = Path(options.source)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda m: judge(m, source, work, options.simulate, runs, options.limit), mutants))

    caught = survived = expected = unexpected = 0
    rows = []
    for mutant, result in zip(mutants, results):
        verdict = result["verdict"]
        known = "survives" in mutant
        if verdict == "caught":
            caught += 1
            note = f"{result['run']}: {result['reason']}"
            if known:
                unexpected += 1
                note = "listed as a survivor, but " + note
        elif verdict == "survived":
            survived += 1
            if known:
                expected += 1
                note = "expected: " + mutant["survives"]
            else:
                unexpected += 1
                note = "no run fails"
        else:
            unexpected += 1
            note = result["reason"]
        rows.append(f"{verdict.upper():9}  {mutant['name']:30}  {mutant['area']:17}  {result['seconds']:6.1f} s  {note}")

    summary = "\n".join(rows)
    summary += f"\neco-mutants: {caught} caught, {survived} survived ({expected} expected), {unexpected} unexpected\n"
    (work / "summary.txt").write_text(summary)
    print(summary, end="")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
