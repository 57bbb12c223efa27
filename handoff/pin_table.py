#!/usr/bin/env python3
# ============================================================================
# pin_table.py  Pins of a routed level by edge, layer and order
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict


def read_pins(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit("pin_table: no PINS section")
    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        for layer, place in re.findall(r"\+ LAYER (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+ -?\d+) \)", entry, re.S):
            x, y = (int(value) for value in place.split())
            pins.append({"name": name.group(1), "net": name.group(2), "layer": layer, "x": x, "y": y,
                         "direction": direction.group(1).lower() if direction else "-",
                         "use": use.group(1).lower() if use else "signal"})
    return units, die, pins


def edge(pin, die):
    left, bottom, right, top = die
    gaps = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    groups = defaultdict(list)
    for pin in pins:
        side = edge(pin, die)
        bus = re.sub(r"\[\d+\]$", "", pin["net"] if pin["use"] in ("power", "ground") else pin["name"])
        groups[(side, pin["layer"], bus, pin["direction"])].append(pin)

    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows = []
    for (side, layer, bus, direction), members in groups.items():
        along = "x" if side in ("north", "south") else "y"
        members.sort(key=lambda pin: pin[along])
        first = members[0][along] / units
        last = members[-1][along] / units
        bits = [int(match.group(1)) for pin in members for match in [re.search(r"\[(\d+)\]$", pin["name"])] if match]
        if bits and len(bits) == len(members) and bus == re.sub(r"\[\d+\]$", "", members[0]["name"]):
            toward = {"x": "west to east", "y": "south to north"}[along]
            sequence = f"[{bits[0]}] to [{bits[-1]}], {toward}"
        else:
            sequence = "-"
        rows.append((order[side], first, side, layer, bus, direction, len(members), f"{first:.2f} to {last:.2f}", sequence))
    rows.sort()

    header = ("Edge", "Layer", "Pins", "Dir", "Count", "Span (um)", "Bit order")
    table = [header] + [row[2:] for row in rows]
    table = [tuple(str(cell) for cell in row) for row in table]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
