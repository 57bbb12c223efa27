# ============================================================================
# density.py  Metal density of each routing layer from the GDS
# ============================================================================

import argparse
import json
import multiprocessing
import os
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers and the kit's density rules
# ----------------------------------------------------------------------------
# Drawing, filler and slit datatypes of the kit's layer map
DRAWING, FILLER, SLIT = 0, 22, 24

# name, GDS layer, global rule pair and limits, window rule pair or None
LAYERS = [
    ("Metal1",    8,   ("M1.j", "M1.k"),   (0.35, 0.60), ("M1Fil.h", "M1Fil.k")),
    ("Metal2",    10,  ("M2.j", "M2.k"),   (0.35, 0.60), ("M2Fil.h", "M2Fil.k")),
    ("Metal3",    30,  ("M3.j", "M3.k"),   (0.35, 0.60), ("M3Fil.h", "M3Fil.k")),
    ("Metal4",    50,  ("M4.j", "M4.k"),   (0.35, 0.60), ("M4Fil.h", "M4Fil.k")),
    ("Metal5",    67,  ("M5.j", "M5.k"),   (0.35, 0.60), ("M5Fil.h", "M5Fil.k")),
    ("TopMetal1", 126, ("TM1.c", "TM1.d"), (0.25, 0.70), None),
    ("TopMetal2", 134, ("TM2.c", "TM2.d"), (0.25, 0.70), None),
]

WINDOW        = 800.0
WINDOW_STEP   = 400.0
WINDOW_LIMITS = (0.25, 0.75)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
# The grid starts at the die's lower left corner. Where it stops short of the
# upper or right edge, one more row or column of windows is laid flush with
# that edge, as the kit's deck does, so that no strip of the die is missed.
def window_starts(low, high):
    if high - low <= WINDOW:
        return [low]
    starts = []
    start = low
    while start + WINDOW <= high + 1e-6:
        starts.append(start)
        start += WINDOW_STEP
    if starts[-1] + WINDOW < high - 1e-6:
        starts.append(high - WINDOW)
    return starts


# ----------------------------------------------------------------------------
# One layer of one GDS
# ----------------------------------------------------------------------------
def measure(job):
    path, name, number, unused = job
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        return {"name": name, "error": f"{path} has {len(tops)} top cells"}
    top = tops[0]
    scale = layout.dbu

    die = top.bbox()
    if die.empty() or die.area() == 0:
        return {"name": name, "error": f"{path} has an empty outline"}

    def region(datatype):
        index = layout.find_layer(number, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(DRAWING) + region(FILLER)
    metal -= region(SLIT)
    metal.merge()
    if metal.is_empty():
        if unused:
            return {"name": name, "unused": True, "die": (die.width() * scale, die.height() * scale)}
        return {"name": name, "error": f"{path} has no shapes on {name} ({number}/{DRAWING})"}

    die_area = die.area() * scale * scale
    total = metal.area(die) * scale * scale

    left, bottom, right, top_edge = (die.left * scale, die.bottom * scale, die.right * scale, die.top * scale)
    windows = []
    for x in window_starts(left, right):
        for y in window_starts(bottom, top_edge):
            width = min(WINDOW, right - left)
            height = min(WINDOW, top_edge - bottom)
            box = db.DBox(x, y, x + width, y + height).to_itype(scale)
            windows.append((metal.area(box) * scale * scale / (width * height), x, y))
    lowest = min(windows)
    highest = max(windows)
    return {"name": name, "area": total, "die_area": die_area, "global": total / die_area,
            "window_min": lowest[0], "window_min_at": lowest[1:], "window_max": highest[0],
            "window_max_at": highest[1:], "windows": len(windows),
            "die": (right - left, top_edge - bottom)}


# ----------------------------------------------------------------------------
# Bad inputs from a case description
# ----------------------------------------------------------------------------
def write_case(case_path, gds_path):
    with open(case_path) as case_file:
        case = json.load(case_file)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(case["top"])
    numbers = {name: number for name, number, *_ in LAYERS}
    for name, boxes in case["shapes"].items():
        index = layout.layer(numbers[name], DRAWING)
        for box in boxes:
            top.shapes(index).insert(db.DBox(*box))
    os.makedirs(os.path.dirname(os.path.abspath(gds_path)), exist_ok=True)
    layout.write(gds_path)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def state(value, limits):
    if value < limits[0]:
        return "below min"
    if value > limits[1]:
        return "above max"
    return "within"


# Margin in points over the minimum, the least of which is reported for
# each level, over the die and in a window.
def margin(value, limits):
    return (value - limits[0]) * 100


def level_lines(label, path, results):
    die = results[0]["die"]
    windows = max(result.get("windows", 0) for result in results)
    lines = [f"level {label}  {path}  die {die[0]:.2f} x {die[1]:.2f} um  "
             f"windows {WINDOW:.0f} x {WINDOW:.0f} um, step {WINDOW_STEP:.0f} um, {windows} in all",
             f"{'layer':<10} {'metal um2':>12} {'global':>7} {'margin':>7} {'rules':<12} {'limits':<9} {'state':<10} "
             f"{'win min':>7} {'margin':>7} {'win max':>7} {'rules':<16} {'state':<10}"]
    least_global = least_window = None
    for (name, _, global_rules, global_limits, window_rules), result in zip(LAYERS, results):
        if result.get("unused"):
            lines.append(f"{name:<10} {'none':>12}  not used by this level, no figure")
            continue
        global_margin = margin(result["global"], global_limits)
        if least_global is None or global_margin < least_global[0]:
            least_global = (global_margin, name)
        window_margin = margin(result["window_min"], WINDOW_LIMITS) if window_rules else None
        if window_margin is not None and (least_window is None or window_margin < least_window[0]):
            least_window = (window_margin, name)
        global_state = state(result["global"], global_limits)
        limits = f"{global_limits[0] * 100:.0f}-{global_limits[1] * 100:.0f}%"
        if window_rules:
            low_state = state(result["window_min"], WINDOW_LIMITS)
            high_state = state(result["window_max"], WINDOW_LIMITS)
            window_state = low_state if low_state != "within" else high_state
            window_rule = "/".join(window_rules)
        else:
            window_state = "no rule"
            window_rule = "-"
        window_text = f"{window_margin:>+7.2f}" if window_margin is not None else f"{'-':>7}"
        lines.append(f"{name:<10} {result['area']:>12.0f} {result['global'] * 100:>6.2f}% {global_margin:>+7.2f} "
                     f"{'/'.join(global_rules):<12} "
                     f"{limits:<9} {global_state:<10} {result['window_min'] * 100:>6.2f}% {window_text} "
                     f"{result['window_max'] * 100:>6.2f}% {window_rule:<16} {window_state:<10} "
                     f"min at {result['window_min_at'][0]:.0f},{result['window_min_at'][1]:.0f}  "
                     f"max at {result['window_max_at'][0]:.0f},{result['window_max_at'][1]:.0f}")
    lines.append(f"least margin {label}: {least_global[0]:+.2f} points over the die ({least_global[1]})"
                 + (f", {least_window[0]:+.2f} points in a window ({least_window[1]})" if least_window else ""))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", nargs="+", default=[], help="LABEL=PATH for each level")
    parser.add_argument("--unused", nargs="*", default=[], help="LABEL=LAYER that the level does not draw")
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--make-case", nargs=2, metavar=("CASE", "GDS"))
    args = parser.parse_args()

    if args.make_case:
        write_case(*args.make_case)
        print(f"case {args.make_case[0]} written to {args.make_case[1]}")
        return 0

    lines = []
    errors = []
    levels = []
    for item in args.gds:
        label, _, path = item.partition("=")
        if not path:
            errors.append(f"argument {item} is not LABEL=PATH")
        elif not os.path.isfile(path) or os.path.getsize(path) == 0:
            errors.append(f"missing GDS {path}")
        else:
            levels.append((label, path))
    if not args.gds:
        errors.append("no GDS given")

    unused = {tuple(item.split("=", 1)) for item in args.unused}
    known = {name for name, *_ in LAYERS}
    for item in unused:
        if len(item) != 2 or item[1] not in known:
            errors.append(f"unused layer {'='.join(item)} is not LABEL=LAYER")
    jobs = [(path, name, number, (label, name) in unused)
            for label, path in levels for name, number, *_ in LAYERS]
    results = []
    if jobs and not errors:
        try:
            with multiprocessing.Pool(args.threads) as pool:
                results = pool.map(measure, jobs)
        except Exception as error:
            errors.append(f"density could not be computed: {error}")

    for index, (label, path) in enumerate(levels):
        level = results[index * len(LAYERS):(index + 1) * len(LAYERS)]
        if len(level) != len(LAYERS):
            continue
        failed = [result["error"] for result in level if "error" in result]
        if failed:
            errors.extend(failed)
            continue
        lines.extend(level_lines(label, path, level))
        lines.append("")

    # Unfilled blocks sit below the kit's minimum on purpose, so density
    # against the limits is reported and never fails the check.
    if errors:
        lines.extend(f"ERROR {error}" for error in errors)
        lines.append("result FAIL")
    else:
        lines.append("limits are reported only: the sign-off judges the kit's density rules on the top")
        lines.append("result PASS")
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(text)
    print(text, end="")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
