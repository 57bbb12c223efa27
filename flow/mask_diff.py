#!/usr/bin/env python3
# ============================================================================
# mask_diff.py  Layers of two GDS files that differ, by XOR
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", nargs="*", default=[], help="layer/datatype pairs that may differ")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})

    outside = []
    print(f"{'layer':>8s} {'shapes before':>14s} {'shapes after':>13s} {'xor um2':>12s}  state")
    for layer, datatype in layers:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.cell(arguments.top)
            if top is None:
                sys.exit(f"MASK-FAULT no cell {arguments.top} in one of the files")
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store)
            regions.append(region)
        difference = (regions[0] ^ regions[1])
        area = difference.area() * layouts[0].dbu ** 2
        name = f"{layer}/{datatype}"
        state = "equal" if area == 0 else ("differs" if name in arguments.allowed else "DIFFERS, not allowed")
        if area and name not in arguments.allowed:
            outside.append(name)
        print(f"{name:>8s} {regions[0].count():14d} {regions[1].count():13d} {area:12.3f}  {state}")
    if outside:
        sys.exit(f"MASK-FAULT layers differ outside the allowed: {' '.join(outside)}")
    print("masks differ only on the allowed layers")


if __name__ == "__main__":
    main()
