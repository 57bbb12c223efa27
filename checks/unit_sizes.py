# ============================================================================
# unit_sizes.py  Cells and area of each unit of a level
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

CELL_PREFIX = "sg13g2_"
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
REGISTER = re.compile(r"^sg13g2_(s?dfr\w*|dl\w*)$")


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


def read_stat(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            name = header.group(1)
            modules[name] = {"cells": defaultdict(lambda: [0, 0.0]), "total": None}
            continue
        if name is None:
            continue
        total = re.match(r"^\s+(\d+)\s+([\d.]+) cells$", line)
        if total:
            modules[name]["total"] = (int(total.group(1)), float(total.group(2)))
            continue
        cell = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if cell:
            count, area, kind = int(cell.group(1)), float(cell.group(2)), cell.group(3)
            modules[name]["cells"][kind][0] += count
            modules[name]["cells"][kind][1] += area
    if "design hierarchy" not in modules:
        fail(f"{path} has no design hierarchy section")
    for name, module in modules.items():
        if module["total"] is None:
            fail(f"{path}: module {name} has no total line")
    return modules


def read_instances(path, modules):
    children = defaultdict(list)
    current = None
    pattern = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\($")
    for line in open(path):
        start = re.match(r"^module\s+(\S+?)\s*\(", line)
        if start:
            current = start.group(1)
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        instance = pattern.match(line)
        if current and instance:
            kind = instance.group(1).lstrip("\\")
            if kind in modules:
                children[current].append((instance.group(2).lstrip("\\"), kind))
    return children


def own_figures(module):
    figures = {"cells": 0, "logic": 0, "registers": 0, "area": 0.0, "boxes": 0, "box_area": 0.0}
    for kind, (count, area) in module["cells"].items():
        if not kind.startswith(CELL_PREFIX):
            figures["boxes"] += count
            figures["box_area"] += area
            continue
        figures["cells"] += count
        figures["area"] += area
        if not BUFFER.match(kind) and not TIE.match(kind):
            figures["logic"] += count
        if REGISTER.match(kind):
            figures["registers"] += count
    return figures


def add(total, part):
    for key in total:
        total[key] += part[key]


def rolled_up(name, modules, children):
    figures = own_figures(modules[name])
    for _, kind in children.get(name, []):
        add(figures, rolled_up(kind, modules, children))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    modules = read_stat(args.stat)
    hierarchy = modules.pop("design hierarchy")["total"]
    if args.top not in modules:
        fail(f"{args.stat} has no module {args.top}")
    children = read_instances(args.netlist, modules)

    # every module of the report must be placed somewhere below the top
    placed = {args.top}
    pending = [args.top]
    while pending:
        for _, kind in children.get(pending.pop(), []):
            if kind not in placed:
                placed.add(kind)
                pending.append(kind)
    unplaced = sorted(set(modules) - placed)
    if unplaced:
        fail(f"modules without an instance: {' '.join(unplaced)}")

    rows = []
    for instance, kind in sorted(children[args.top]):
        rows.append((instance, re.sub(r"(__[0-9a-f]{8})?(\$\d+)?$", "", kind), rolled_up(kind, modules, children)))
    rows.append(("(level logic)", args.top, own_figures(modules[args.top])))
    total = rolled_up(args.top, modules, children)

    check = {"cells": 0, "logic": 0, "registers": 0, "area": 0.0, "boxes": 0, "box_area": 0.0}
    for _, _, figures in rows:
        add(check, figures)
    if check["cells"] + check["boxes"] != hierarchy[0] or abs(check["area"] + check["box_area"] - hierarchy[1]) > 1.0:
        fail(f"units add up to {check['cells'] + check['boxes']} cells, the design hierarchy to {hierarchy[0]}")

    header = f"{'unit':<20} {'module':<22} {'cells':>7} {'logic':>7} {'regs':>6} {'area um2':>11} {'macros':>7}"
    lines = [f"level {args.top}", header]
    for instance, kind, figures in rows + [("total", "", total)]:
        lines.append(f"{instance:<20} {kind:<22} {figures['cells']:>7} {figures['logic']:>7} "
                     f"{figures['registers']:>6} {figures['area']:>11.1f} {figures['boxes']:>7}")
    lines.append("cells and area are standard cells only; logic leaves out buffers and tie cells")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
