#!/usr/bin/env python3
# ============================================================================
# spare_reach.py  Distance from each logic cell to its nearest spare cluster
# ============================================================================

import argparse
import math
import os
import re
import sys

from settings import read_settings

SKIPPED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "RM_", "sic_")
SHOWN = 10


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Spare list and layout
# ----------------------------------------------------------------------------
def read_clusters(path):
    clusters = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6:
                raise CheckError(f"{path} line {number} is not 'region cluster instance master x y': {line.strip()}")
            region, cluster, _, master, x, y = words
            entry = clusters.setdefault(cluster, {"region": region, "cells": [], "masters": {}})
            entry["cells"].append((float(x), float(y)))
            entry["masters"][master] = entry["masters"].get(master, 0) + 1
    if not clusters:
        raise CheckError(f"{path} lists no spare")
    return clusters


def read_cells(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CheckError(f"{path} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(statements) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components and holds {len(statements)}")

    cells = []
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)\s.*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unplaced or unparsed component: {' '.join(statement.split())[:120]}")
        name, master = match.group(1), match.group(2)
        if master.startswith(SKIPPED) or name.startswith("spare_"):
            continue
        cells.append((name, int(match.group(3)) / scale, int(match.group(4)) / scale))
    if not cells:
        raise CheckError(f"{path} holds no logic cell")
    return cells


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(arguments):
    settings = read_settings(arguments.settings)
    for name in ("spare_cluster", "spare_reach_limit"):
        if name not in settings:
            raise CheckError(f"{arguments.settings} has no {name}")
    words = settings["spare_cluster"]
    wanted = {master: int(count) for master, count in zip(words[::2], words[1::2])}
    limit = float(settings["spare_reach_limit"])

    clusters = read_clusters(arguments.spares)
    cells = read_cells(arguments.define)
    lines = [f"level {arguments.level}  {arguments.define}  {arguments.spares}",
             f"clusters {len(clusters)}, logic cells {len(cells)}, limit {limit:.0f} um"]
    faults = []

    # Contents of each cluster
    centres = []
    for cluster, entry in sorted(clusters.items()):
        missing = [f"{master} {entry['masters'].get(master, 0)} of {count}"
                   for master, count in wanted.items() if entry["masters"].get(master, 0) < count]
        if missing:
            faults.append(f"SPARE-FAULT cluster {cluster} lacks {', '.join(missing)}")
            continue
        xs, ys = zip(*entry["cells"])
        centres.append((cluster, sum(xs) / len(xs), sum(ys) / len(ys)))
    if not centres:
        raise CheckError("no cluster holds every spare type")

    # Reach of the complete clusters
    distances = []
    for name, x, y in cells:
        distance, cluster = min((math.hypot(x - cx, y - cy), cluster) for cluster, cx, cy in centres)
        distances.append((distance, name, x, y, cluster))
    distances.sort(reverse=True)
    beyond = [item for item in distances if item[0] > limit]
    median = distances[len(distances) // 2][0]
    lines.append(f"median distance {median:.0f} um, farthest {distances[0][0]:.0f} um "
                 f"({distances[0][1]} at {distances[0][2]:.1f} {distances[0][3]:.1f} um, nearest {distances[0][4]})")
    lines.append(f"cells farther than the limit: {len(beyond)} ({100.0 * len(beyond) / len(distances):.1f}%)")
    if beyond:
        faults.append(f"SPARE-FAULT {len(beyond)} logic cells farther than {limit:.0f} um from a complete cluster")
        for distance, name, x, y, cluster in beyond[:SHOWN]:
            faults.append(f"SPARE-FAULT {name} at {x:.1f} {y:.1f} um is {distance:.0f} um from {cluster}")
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="define", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    try:
        lines, faults = check(arguments)
    except (CheckError, OSError, ValueError) as error:
        lines, faults = [f"level {arguments.level}"], [f"SPARE-FAULT {error}"]
    lines.extend(faults)
    lines.append(f"result {'FAIL' if faults else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as report:
            report.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
