#!/usr/bin/env python3
# ============================================================================
# hop_budget.py  Slew of one driver and wire against the slew limit
# ============================================================================
"""Estimates the far-end slew of a hop before routing: the driver's output
transition from its Liberty table at the hop's load, and the wire's own
delay added in quadrature, with the flow's resistance and capacitance of the
layer. An estimate for planning, not a sign-off figure."""

import argparse
import bisect
import math
import re
import sys


def read_cells(path, wanted):
    """Output transition tables and input capacitance of the wanted cells."""
    text = open(path).read()
    cells = {}
    for name in wanted:
        start = text.find(f"cell ({name})")
        if start < 0:
            sys.exit(f"HOP-FAULT {name} is not in {path}")
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        tables = []
        for match in re.finditer(r"(rise|fall)_transition \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*"
                                 r"index_2 \(\"([^\"]+)\"\);\s*values \(([^;]+)\);", body):
            slews = [float(value) for value in match.group(2).split(",")]
            loads = [float(value) for value in match.group(3).split(",")]
            rows = [[float(value) for value in row.split(",")]
                    for row in re.findall(r"\"([^\"]+)\"", match.group(4))]
            tables.append((slews, loads, rows))
        capacitance = re.search(r"pin \((?:A|D)\) \{[^}]*?capacitance : ([0-9.]+)", body)
        cells[name] = (tables, float(capacitance.group(1)) if capacitance else 0.0)
    return cells


def interpolate(axis, value):
    index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, slew, load):
    slews, loads, rows = table
    i, u = interpolate(slews, slew)
    j, v = interpolate(loads, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--rc", required=True, help="the flow's set_layer_rc file")
    parser.add_argument("--hop", action="append", required=True,
                        help="NAME:DRIVER:LOAD_CELL:LOADS:LENGTH_UM:LAYER")
    parser.add_argument("--input-slew", type=float, default=0.2)
    parser.add_argument("--limit", type=float, default=0.8)
    arguments = parser.parse_args()

    rc = {}
    for match in re.finditer(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", open(arguments.rc).read()):
        rc[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
    hops = [hop.split(":") for hop in arguments.hop]
    cells = read_cells(arguments.liberty, {hop[1] for hop in hops} | {hop[2] for hop in hops})

    print(f"{'hop':34s} {'driver':18s} {'loads':>5s} {'um':>6s} {'layer':7s} {'C pF':>7s} {'near ns':>8s} {'far ns':>7s}  limit {arguments.limit}")
    over = 0
    for name, driver, load_cell, loads, length, layer in hops:
        ohms_per_um, pf_per_um = rc[layer]
        wire_c = pf_per_um * float(length)
        wire_r = ohms_per_um * float(length)
        load_c = int(loads) * cells[load_cell][1]
        near = max(lookup(table, arguments.input_slew, wire_c + load_c) for table in cells[driver][0])
        wire_delay = wire_r * (wire_c / 2 + load_c) * 1e-3
        far = math.sqrt(near ** 2 + (2.2 * wire_delay) ** 2)
        verdict = "over" if far > arguments.limit else "within"
        over += far > arguments.limit
        print(f"{name:34s} {driver:18s} {loads:>5s} {float(length):6.0f} {layer:7s} {wire_c + load_c:7.4f} {near:8.3f} {far:7.3f}  {verdict}")
    print(f"{over} of {len(hops)} hops over the limit")


if __name__ == "__main__":
    main()
