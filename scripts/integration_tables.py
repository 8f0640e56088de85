#!/usr/bin/env python3
# ==============================================================================
# integration_tables.py
# Generated tables of the integration datasheet
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
CLOCKS  = ("clk", "ring_clk")


class TableError(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise TableError(f"missing {path}: {error.strerror}")


# The last column wraps onto continuation lines, whose first column is blank.
def table(header, rows, wrap=60):
    lines = []
    for row in rows:
        words = str(row[-1]).split(" ")
        pieces = [""]
        for word in words:
            if pieces[-1] and len(pieces[-1]) + len(word) + 1 > wrap:
                pieces.append("")
            pieces[-1] = f"{pieces[-1]} {word}".strip()
        lines.append(list(row[:-1]) + [pieces[0]])
        lines += [[""] * (len(row) - 1) + [piece] for piece in pieces[1:]]
    widths = [max(len(str(row[index])) for row in [header] + lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in lines] + [rule]


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def pin_rows(lef_path, top):
    text = read(lef_path)
    size = re.search(rf"MACRO {top}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not size:
        raise TableError(f"unparsed {lef_path}: no macro {top}")
    width, height = float(size[1]), float(size[2])
    groups = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer, *box = re.search(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+)", body).groups()
        x0, y0, x1, y1 = (float(value) for value in box)
        gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        side = min(gaps, key=gaps.get)
        base = name.split("[")[0]
        entry = groups.setdefault((side, layer), {})
        entry[base] = entry.get(base, 0) + 1
    order = {"north": 0, "south": 1, "west": 2, "east": 3}
    rows = []
    for (side, layer), ports in sorted(groups.items(), key=lambda item: order[item[0][0]]):
        names = ", ".join(f"``{base}``" + (f" ({count})" if count > 1 else "") for base, count in ports.items())
        rows.append([side.capitalize(), layer, sum(ports.values()), names])
    return table(["Edge", "Layer", "Pins", "Ports (bits)"], rows)


# ------------------------------------------------------------------------------
# Clock insertion delay
# ------------------------------------------------------------------------------

def latency(reports, corner):
    text = read(Path(reports) / f"final.latency.func_{corner}")
    found = {}
    for clock, body in re.findall(r"^Clock (\S+)\n(.*?)(?=^Clock |\Z)", text, re.S | re.M):
        rise = body.split("fall -> fall")[0]
        span = re.search(r"^\s*([\d.]+)\s+([\d.]+) latency\s*$", rise, re.M)
        skew = re.search(r"^\s*([\d.]+) skew\s*$", rise, re.M)
        if not span or not skew:
            raise TableError(f"unparsed latency of {clock} at {corner}")
        found[clock] = (span[1], span[2], skew[1])
    return found


def tree_paths(liberty, clock):
    text = read(liberty)
    pin = re.search(rf'pin\("{clock}"\) \{{(.*?)\n    \}}', text, re.S)
    if not pin:
        raise TableError(f"unparsed {liberty}: no pin {clock}")
    paths = {}
    for kind in ("min", "max"):
        group = re.search(rf"timing_type : {kind}_clock_tree_path;.*?cell_rise\(\S+\) \{{\s*values\(\"([-\d.]+)", pin[1], re.S)
        if not group:
            raise TableError(f"unparsed {liberty}: no {kind} clock tree path at {clock}")
        paths[kind] = float(group[1])
    return f"{paths['min']:.3f} / {paths['max']:.3f}"


def latency_rows(reports, views, top):
    rows = []
    for corner in CORNERS:
        found = latency(reports, corner)
        for clock in CLOCKS:
            if clock not in found:
                raise TableError(f"no latency of {clock} at {corner}")
            low, high, skew = found[clock]
            rows.append([corner.capitalize(), f"``{clock}``", low, high, skew,
                         tree_paths(Path(views) / f"{top}_{corner}.lib", clock)])
    return table(["Corner", "Clock", "Earliest (ns)", "Latest (ns)", "Skew (ns)", "Model tree path (ns)"], rows)


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def chain_rows(reports, setup):
    core = re.search(r"^set scan\(core_chains\)\s+(\d+)", read(setup), re.M)
    if not core:
        raise TableError(f"unparsed {setup}: no scan(core_chains)")
    rows = []
    for line in read(Path(reports) / "place.chains").splitlines()[1:]:
        words = line.split()
        if len(words) < 2 or not words[0].isdigit():
            raise TableError(f"unparsed chain line: {line}")
        chain = int(words[0])
        clock = "clk" if chain < int(core[1]) else "ring_clk"
        rows.append([chain, f"``{clock}``", f"{int(words[1]):,}", f"``scan_in[{chain}]``", f"``scan_out[{chain}]``"])
    if not rows:
        raise TableError("no scan chains")
    return table(["Chain", "Clock", "Flops", "Input", "Output"], rows)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def replace(text, name, lines, run):
    pattern = re.compile(rf"(^\.\. generated: {name}\n)(.*?)(^\.\. end of generated: {name}\n)", re.S | re.M)
    if not pattern.search(text):
        raise TableError(f"no generated section '{name}' in the document")
    body = "\n" + "\n".join(lines) + f"\n\nFrom run {run}.\n\n"
    return pattern.sub(lambda match: match[1] + body + match[3], text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--setup", default="flow/atl/setup.tcl")
    parser.add_argument("--update", required=True)
    args = parser.parse_args()
    try:
        text = read(args.update)
        text = replace(text, "pins", pin_rows(args.lef, args.top), args.run)
        text = replace(text, "latency", latency_rows(args.reports, Path(args.lef).parent, args.top), args.run)
        text = replace(text, "chains", chain_rows(args.reports, args.setup), args.run)
    except TableError as error:
        sys.exit(f"integration_tables: {error}")
    Path(args.update).write_text(text)
    print(f"integration_tables: {args.update} updated from run {args.run}")


if __name__ == "__main__":
    main()
