#!/usr/bin/env python3
# ==============================================================================
# unit_table.py
# Table of cells and area by unit
# ==============================================================================

import argparse
import csv
import sys
from pathlib import Path


class TableError(Exception):
    pass


HEADER = ["kind", "unit", "cells", "registers", "area_um2"]


# ------------------------------------------------------------------------------
# Input
# ------------------------------------------------------------------------------

def read_rows(path):
    with Path(path).open(newline="") as handle:
        lines = list(csv.reader(handle))
    if not lines or lines[0] != HEADER:
        raise TableError(f"{path}: header is not {','.join(HEADER)}")

    rows = []
    for number, fields in enumerate(lines[1:], start=2):
        try:
            kind, unit, cells, registers, area = fields
            row = {"kind": kind, "unit": unit, "cells": int(cells),
                   "registers": int(registers), "area": float(area)}
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed line {','.join(fields)}")
        if kind not in ("unit", "memory", "flat") or not unit:
            raise TableError(f"{path}:{number}: unparsed line {','.join(fields)}")
        rows.append(row)
    return rows


def split_rows(rows, memories):
    units = [row for row in rows if row["kind"] == "unit"]
    memory = [row for row in rows if row["kind"] == "memory"]
    flat = [row for row in rows if row["kind"] == "flat"]
    if not units or len(memory) != 1 or len(flat) != 1:
        raise TableError("need unit rows, one memory row and one flat row")
    memory, flat = memory[0], flat[0]

    # Both runs keep every register by name, so their counts must agree.
    registers = sum(row["registers"] for row in units)
    if registers != flat["registers"]:
        raise TableError(f"units hold {registers} registers, the flat run {flat['registers']}")
    if memories is not None and memory["cells"] != memories:
        raise TableError(f"{memory['cells']} memories, expected {memories}")
    return units, memory, flat


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def table(units, memory, flat):
    total_cells = sum(row["cells"] for row in units)
    total_area = sum(row["area"] for row in units)

    body = [[row["unit"], f"{row['cells']:,}", f"{row['registers']:,}",
             f"{row['area']:,.0f}", f"{100 * row['area'] / total_area:.1f}"] for row in units]
    body.append(["Total of the units", f"{total_cells:,}", f"{sum(row['registers'] for row in units):,}",
                 f"{total_area:,.0f}", "100.0"])
    body.append(["Flat synthesis", f"{flat['cells']:,}", f"{flat['registers']:,}",
                 f"{flat['area']:,.0f}", "\\-"])
    body.append(["Memories", f"{memory['cells']:,}", "\\-",
                 f"{memory['area']:,.0f}", "\\-"])

    head = ["Unit", "Cells", "Registers", "Area (um2)", "Share (%)"]
    widths = [max(len(line[column]) for line in [head] + body) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)

    def text(line):
        return "  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip()

    return "\n".join([rule, text(head), rule] + [text(line) for line in body] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("-o", "--output")
    parser.add_argument("--memories", type=int)
    args = parser.parse_args()

    try:
        units, memory, flat = split_rows(read_rows(args.csv), args.memories)
    except (OSError, TableError) as error:
        print(f"FAIL {error}")
        return 1

    result = table(units, memory, flat)
    if args.output:
        Path(args.output).write_text(result)
    else:
        sys.stdout.write(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
