#!/usr/bin/env python3
# ============================================================================
# flat_versus_signoff.py  Flat slacks against the sign-off of both levels
# ============================================================================

import argparse
import os
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def fail(message):
    sys.exit(f"flat_versus_signoff: {message}")


def signoff_slacks(folder, mode, corner, inner_only):
    """Worst setup and hold slack of one sign-off timing run."""
    path = os.path.join(folder, "timing", mode, CORNERS[corner], "sta.tsv")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    worst = {}
    ended = False
    with open(path) as facts:
        for line in facts:
            words = line.rstrip("\n").split("\t")
            if words[0] == "end":
                ended = True
            if words[0] != "slack":
                continue
            side, port, slack, start = words[1], words[3], float(words[4]), words[6]
            # The partition's port paths end at its budgets, which the flat
            # run replaces by the real paths through the top.
            if inner_only and (port == "1" or "/" not in start):
                continue
            worst[side] = min(worst.get(side, slack), slack)
    if not ended or set(worst) != {"max", "min"}:
        fail(f"{path} is incomplete")
    return worst


def flat_slacks(folder, mode, corner):
    path = os.path.join(folder, f"flat_{mode}_{corner}.txt")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    worst = {}
    with open(path) as rows:
        for line in rows:
            words = line.split()
            worst[{"setup": "max", "hold": "min"}[words[2]]] = float(words[3])
    if set(worst) != {"max", "min"}:
        fail(f"{path} is incomplete")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--limit", type=float, default=0.020)
    args = parser.parse_args()

    failed = 0
    print(f"{'mode':6} {'corner':6} {'check':5} {'top':>8} {'stage':>8} {'signoff':>8} {'flat':>8} {'diff':>7}  result")
    for mode in ("func", "shift"):
        for corner in CORNERS:
            top = signoff_slacks(args.top, mode, corner, False)
            stage = signoff_slacks(args.stage, mode, corner, True)
            flat = flat_slacks(args.flat, mode, corner)
            for side, check in (("max", "setup"), ("min", "hold")):
                reference = min(top[side], stage[side])
                difference = flat[side] - reference
                result = "pass" if abs(difference) <= args.limit + 0.0005 else "FAIL"
                failed += result == "FAIL"
                print(f"{mode:6} {corner:6} {check:5} {top[side]:8.3f} {stage[side]:8.3f} {reference:8.3f} "
                      f"{flat[side]:8.3f} {difference * 1000:+6.1f}  {result}")
    print(f"slack in ns, difference in ps, limit {args.limit * 1000:.0f} ps; "
          f"the partition's figure leaves out its port paths")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
