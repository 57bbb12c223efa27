#!/usr/bin/env python3
# ============================================================================
# spare_reach.py  Distance from each logic cell to its nearest spare cluster
# ============================================================================

import argparse
import math
import re

SKIPPED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "RM_", "sic_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="define", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--within", type=float, default=150.0)
    arguments = parser.parse_args()

    clusters = {}
    for line in open(arguments.spares):
        if line.strip() and not line.startswith("#"):
            region, cluster, _, _, x, y = line.split()
            clusters.setdefault(cluster, []).append((float(x), float(y)))
    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for cells in clusters.values()]

    distances = []
    farthest = None
    inside = False
    for line in open(arguments.define):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line) if inside else None
        if not match or match.group(2).startswith(SKIPPED) or match.group(1).startswith("spare_"):
            continue
        x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        distances.append(distance)
        if farthest is None or distance > farthest[0]:
            farthest = (distance, match.group(1), x, y)
    beyond = sum(distance > arguments.within for distance in distances)
    distances.sort()
    print(f"clusters {len(centres)}, logic cells {len(distances)}")
    print(f"median distance to the nearest cluster {distances[len(distances) // 2]:.0f} um")
    print(f"cells farther than {arguments.within:.0f} um: {beyond} ({100.0 * beyond / len(distances):.1f}%)")
    print(f"farthest: {farthest[1]} at {farthest[2]:.1f} {farthest[3]:.1f} um, {farthest[0]:.0f} um from a cluster")


if __name__ == "__main__":
    main()
