#!/usr/bin/env python3
# ============================================================================
# macro_place.py  Die size and macro positions for a level
# ============================================================================

import argparse
import json
import math
import sys

from settings import number, read_lef_macros, read_settings, snap_down, snap_up

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def standard_cell_area(stat_path, macros):
    """Sum the area of the cells in a synthesis statistic, macros left out."""
    area = 0.0
    count = 0
    with open(stat_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3 or not words[0].isdigit() or words[2] in ("cells", "ports"):
                continue
            if words[2] in macros:
                continue
            count += int(words[0])
            area += float(words[1])
    if count == 0:
        sys.exit(f"error: no standard cells found in {stat_path}")
    return count, area


def macro(settings, name, lefs):
    pattern, master = settings[name]
    if master not in lefs:
        sys.exit(f"error: {master} is in no LEF given")
    width, height, _ = lefs[master]
    return {"pattern": pattern, "master": master, "width": width, "height": height}


def stage_plan(settings, lefs, stat_path):
    cell_count, cell_area = standard_cell_area(stat_path, lefs)
    ib = macro(settings, "fp_macro_ib", lefs)
    est0 = macro(settings, "fp_macro_est0", lefs)
    est1 = macro(settings, "fp_macro_est1", lefs)
    hist = macro(settings, "fp_macro_hist", lefs)
    blocks = [ib, est0, est1, hist]
    macro_area = sum(block["width"] * block["height"] for block in blocks)
    utilization = number(settings, "fp_utilization")
    margin_x = snap_up(number(settings, "fp_margin"), SITE_WIDTH)
    margin_y = snap_up(number(settings, "fp_margin"), ROW_HEIGHT)
    halo = number(settings, "fp_macro_halo")

    # Square core from the cell area expected after routing at the target
    # utilization. Scan, placement repair, the clock tree and hold repair
    # all come after synthesis:
    #   A_final = A_synth * growth + A_tree_hold
    #   A_core  = A_macros + A_final / utilization
    growth = number(settings, "fp_place_growth")
    tree_hold = number(settings, "fp_tree_hold_area")
    final_area = cell_area * growth + tree_hold
    core_area = final_area / utilization + macro_area
    side = math.sqrt(core_area)
    widest = max(block["width"] for block in blocks)
    least_width = widest + halo + number(settings, "fp_east_column_min")
    core_width = snap_up(max(side, least_width), SITE_WIDTH)
    core_height = snap_up(side, ROW_HEIGHT)
    die_width = round(core_width + 2 * margin_x, 3)
    die_height = round(core_height + 2 * margin_y, 3)
    x0, y0 = margin_x, margin_y
    x1, y1 = x0 + core_width, y0 + core_height

    # Stack against the west edge of the core
    placed = []
    ib_y = y0
    hist_y = snap_down(y1 - hist["height"] - y0, ROW_HEIGHT) + y0
    pair_height = snap_up(est0["height"], ROW_HEIGHT) + est1["height"]
    free = (hist_y - halo) - (ib_y + ib["height"] + halo) - pair_height
    if free < 0:
        sys.exit("error: the core is too low for the macro stack")
    share = number(settings, "fp_band_a_share")
    est0_y = snap_down(ib_y + ib["height"] + halo + share * free - y0, ROW_HEIGHT) + y0
    est1_y = est0_y + snap_up(est0["height"], ROW_HEIGHT)

    # Both estimate copies take one write word on pins that face opposite
    # bands, so each write bit and every net between the bands turns round an
    # end of the pair. The pair stands off the core edge, so that the turn at
    # the west end gets a channel wider than the die margin.
    pair_x = x0 + snap_up(number(settings, "fp_pair_west_channel"), SITE_WIDTH)
    for block, x, y, orient in ((ib, x0, ib_y, "MX"), (est0, pair_x, est0_y, "R0"), (est1, pair_x, est1_y, "MX"),
                                (hist, x0, hist_y, "R0")):
        placed.append(dict(block, x=round(x, 3), y=round(y, 3), orient=orient))

    band_a = (ib_y + ib["height"] + halo, est0_y - halo)
    band_b = (est1_y + est1["height"] + halo, hist_y - halo)
    east_column = (x0 + widest + halo, x1)
    used = final_area / (core_width * core_height - macro_area)

    print(f"standard cells          {cell_count:10d}")
    print(f"standard cell area      {cell_area:12.1f} um2")
    print(f"macro area              {macro_area:12.1f} um2")
    print(f"placement growth        {growth:12.3f}")
    print(f"tree and hold cells     {tree_hold:12.1f} um2")
    print(f"expected final area     {final_area:12.1f} um2 (synthesis x growth + tree and hold)")
    print(f"target utilization      {utilization:12.3f}")
    print(f"core area needed        {core_area:12.1f} um2 (final area / utilization + macros)")
    print(f"square side             {side:12.2f} um")
    print(f"core                    {core_width:9.2f} x {core_height:.2f} um")
    print(f"die                     {die_width:9.2f} x {die_height:.2f} um")
    print(f"utilization reached     {used:12.3f}")
    print(f"band A                  {band_a[0]:9.2f} to {band_a[1]:.2f} um")
    print(f"band B                  {band_b[0]:9.2f} to {band_b[1]:.2f} um")
    print(f"east column             {east_column[0]:9.2f} to {east_column[1]:.2f} um")
    print(f"estimate pair           {pair_x - x0:12.2f} um off the west core edge")
    return {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)],
        "macros": placed,
        "band_a": band_a,
        "band_b": band_b,
        "east_column": east_column,
        "halo": halo,
        "cell_area": cell_area,
        "final_area": final_area,
        "utilization": used,
    }


def top_plan(settings, lefs):
    stage = macro(settings, "fp_macro_stage", lefs)
    pll = macro(settings, "fp_macro_pll", lefs)
    count = int(number(settings, "fp_stage_count"))
    channel = number(settings, "fp_stage_channel")
    west = number(settings, "fp_west_end")
    east = number(settings, "fp_east_end")
    north = number(settings, "fp_north_channel")
    south = number(settings, "fp_south_channel")
    margin_x = snap_up(number(settings, "fp_margin"), SITE_WIDTH)
    margin_y = snap_up(number(settings, "fp_margin"), ROW_HEIGHT)
    keepout = number(settings, "fp_pll_keepout")

    # Partitions in a row on the site grid, the channels at most the setting
    pitch = snap_down(stage["width"] + channel, SITE_WIDTH)
    stage_x0 = snap_up(west, SITE_WIDTH)
    stage_y0 = snap_up(south, ROW_HEIGHT)
    die_width = snap_up(stage_x0 + (count - 1) * pitch + stage["width"] + east, SITE_WIDTH)
    die_height = snap_up(stage_y0 + stage["height"] + north, ROW_HEIGHT)
    core = [margin_x, margin_y, round(die_width - margin_x, 3), round(die_height - margin_y, 3)]
    placed = []
    for index in range(count):
        name = stage["pattern"].replace("#", str(index))
        placed.append(dict(stage, pattern=name, x=round(stage_x0 + index * pitch, 3), y=stage_y0, orient="R0"))

    # PLL against the west edge, its keep-out reaching the die edge
    pll_x = snap_up(keepout, SITE_WIDTH)
    pll_y = snap_down((die_height - pll["height"]) / 2, ROW_HEIGHT)
    placed.append(dict(pll, x=pll_x, y=pll_y, orient="R0"))
    keepout_box = [0.0, round(pll_y - keepout, 3), round(pll_x + pll["width"] + keepout, 3),
                   round(pll_y + pll["height"] + keepout, 3)]

    print(f"partition               {stage['width']:9.2f} x {stage['height']:.2f} um")
    print(f"partition pitch         {pitch:12.2f} um (channel {pitch - stage['width']:.2f} um)")
    print(f"west end                {stage_x0:12.2f} um")
    print(f"east end                {die_width - placed[count - 1]['x'] - stage['width']:12.2f} um")
    print(f"south channel           {stage_y0:12.2f} um")
    print(f"north channel           {die_height - stage_y0 - stage['height']:12.2f} um")
    print(f"die                     {die_width:9.2f} x {die_height:.2f} um (aspect {die_width / die_height:.2f})")
    print(f"PLL                     {pll_x:9.2f}, {pll_y:.2f} um, keep-out {keepout:.1f} um")
    return {
        "die": [0.0, 0.0, die_width, die_height],
        "core": core,
        "macros": placed,
        "pll_keepout": keepout_box,
        "halo": number(settings, "fp_macro_halo"),
        "west_end": [0.0, stage_x0],
        "east_end": [placed[count - 1]["x"] + stage["width"], die_width],
        "below_pll": [0.0, keepout_box[1]],
    }


def write_tcl(plan, path):
    die = " ".join(f"{value:.3f}" for value in plan["die"])
    core = " ".join(f"{value:.3f}" for value in plan["core"])
    lines = [
        "# Generated by flow/macro_place.py from the synthesis statistic and the macro LEFs",
        f"initialize_floorplan -die_area {{{die}}} -core_area {{{core}}} -site CoreSite",
        "",
    ]
    for block in plan["macros"]:
        lines.append(f"place_macro -macro_name [find_macro {block['pattern']} {block['master']}] "
                     f"-location {{{block['x']:.3f} {block['y']:.3f}}} -orientation {block['orient']} -exact")
    if "pll_keepout" in plan:
        box = " ".join(f"{value:.3f}" for value in plan["pll_keepout"])
        lines.append(f"set pll_keepout {{{box}}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the floorplan and macro placement of a level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stat", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = read_lef_macros(args.lef)
    if args.level == "monowai_sic":
        plan = top_plan(settings, lefs)
    else:
        plan = stage_plan(settings, lefs, args.stat)
    write_tcl(plan, args.tcl)
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1)


if __name__ == "__main__":
    main()
