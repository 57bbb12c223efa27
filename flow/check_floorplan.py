# ============================================================================
# check_floorplan.py  Holds a placed level to its floorplan targets
# ============================================================================

import argparse
import fnmatch
import re
import sys

from settings import read_lef_macros, read_settings

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
UTILIZATION       = 0.52
UTILIZATION_UPPER = 0.525
ROUTING_TOP_LAYER = "Metal5"
PLL_KEEPOUT       = 20.0
CHANNEL_MAX       = 25.0
ASPECT            = 4.0
ASPECT_TOLERANCE  = 0.02

STAGE_MACROS = {
    "u_ib.u_mem":   ("FS", "south"),
    "u_est0.u_mem": ("N",  "middle"),
    "u_est1.u_mem": ("FS", "middle"),
    "u_hist.u_mem": ("N",  "north"),
}
STAGE_MACRO_SPAN = 800.0
BACK_TO_BACK     = 5.0
STAGE_CHAINS     = 4
TOP_CHAINS       = 8

# Cells that are not logic, and the spares, which the sizing leaves out too
NOT_LOGIC = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_tap", "sg13g2_antenna")
SPARE_PREFIX = "spare_"

faults = []


def fault(text):
    faults.append(text)
    print(f"FLOORPLAN-FAULT {text}")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_def(path):
    design = {"components": {}, "pins": {}, "special": [], "die": None, "scale": 1000.0}
    section = None
    pin = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["scale"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = [value / design["scale"] for value in numbers]
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    x, y = int(match.group(2)), int(match.group(3))
                    design["components"][words[1]] = (words[2], x / design["scale"], y / design["scale"],
                                                      match.group(4))
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    design["pins"][pin] = None
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if pin and match:
                    design["pins"][pin] = (int(match.group(2)) / design["scale"],
                                           int(match.group(3)) / design["scale"])
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) (?:\+ SHAPE \w+ )?((?:\( [-\d* ]+ \) ?)+)", line):
                    half = int(width) / design["scale"] / 2.0
                    coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
                    xs, ys = [], []
                    for x, y in coordinates:
                        xs.append(xs[-1] if x == "*" else int(x) / design["scale"])
                        ys.append(ys[-1] if y == "*" else int(y) / design["scale"])
                    # Special wires take their width across their run only
                    across_x = half if min(xs) == max(xs) else 0.0
                    across_y = half if min(ys) == max(ys) else 0.0
                    design["special"].append((net, layer, min(xs) - across_x, min(ys) - across_y,
                                              max(xs) + across_x, max(ys) + across_y))
    return design


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def macro_box(design, macros, name):
    master, x, y, orientation = design["components"][name]
    width, height, _ = macros[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def check_pins(design, settings):
    width, height = design["die"][2], design["die"][3]
    sides = {
        "west":  lambda x, y: abs(x) < 1.0,
        "east":  lambda x, y: abs(x - width) < 1.0,
        "north": lambda x, y: abs(y - height) < 1.0,
        "south": lambda x, y: abs(y) < 1.0,
    }
    for side, test in sides.items():
        for pattern in settings.get(f"pins_{side}", []):
            names = [name for name in design["pins"]
                     if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name.split("[")[0], pattern)]
            if not names:
                fault(f"no pin matches {pattern} ({side})")
            for name in names:
                place = design["pins"][name]
                if place is None or not test(*place):
                    fault(f"pin {name} is not on the {side} edge ({place})")
    pair = settings.get("pins_pair", [])
    if len(pair) == 2:
        for name, place in design["pins"].items():
            if name.startswith(pair[0]):
                other = design["pins"].get(pair[1] + name[len(pair[0]):])
                if other is None or place is None or abs(other[1] - place[1]) > 0.001:
                    fault(f"pin {name} and its east twin are not at one height")


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

def check_stage(design, macros, cell_areas):
    boxes = {}
    for name, (orientation, place) in STAGE_MACROS.items():
        if name not in design["components"]:
            fault(f"macro {name} is missing")
            continue
        if design["components"][name][3] != orientation:
            fault(f"macro {name} is {design['components'][name][3]}, expected {orientation}")
        boxes[name] = macro_box(design, macros, name)
        if boxes[name][2] > STAGE_MACRO_SPAN + 10.0:
            fault(f"macro {name} reaches x = {boxes[name][2]:.2f} um, beyond the west {STAGE_MACRO_SPAN:.0f} um")
    if len(boxes) == 4:
        if not boxes["u_ib.u_mem"][1] <= min(box[1] for box in boxes.values()):
            fault("u_ib is not the southern macro")
        if not boxes["u_hist.u_mem"][3] >= max(box[3] for box in boxes.values()):
            fault("u_hist is not the northern macro")
        gap = boxes["u_est1.u_mem"][1] - boxes["u_est0.u_mem"][3]
        if gap < 0 or gap > BACK_TO_BACK:
            fault(f"u_est0 and u_est1 are {gap:.2f} um apart, not back to back")

    # Utilization over the core less the macros
    core = core_box(design)
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    logic_area = 0.0
    for name, (master, *_) in design["components"].items():
        if master in cell_areas and not master.startswith(NOT_LOGIC) and not name.startswith(SPARE_PREFIX):
            logic_area += cell_areas[master]
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = logic_area / free
    print(f"utilization {utilization:.3f} (standard cells but spares {logic_area:.0f} um2 over {free:.0f} um2)")
    return utilization


def core_box(design):
    return design["core"]


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

def check_top(design, macros):
    width, height = design["die"][2], design["die"][3]
    aspect = width / height
    if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
        fault(f"die is {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, not {ASPECT:.0f}:1")

    # PLL at the west edge, with its keep-out
    if "u_pll" not in design["components"]:
        fault("u_pll is missing")
        return
    pll = macro_box(design, macros, "u_pll")
    if pll[0] > 25.0:
        fault(f"u_pll is {pll[0]:.2f} um from the west edge")
    keepout = (pll[0] - PLL_KEEPOUT, pll[1] - PLL_KEEPOUT, pll[2] + PLL_KEEPOUT, pll[3] + PLL_KEEPOUT)
    for name, (master, x, y, orientation) in design["components"].items():
        if name == "u_pll":
            continue
        box = macro_box(design, macros, name) if master in macros else (x, y, x + 0.01, y + 0.01)
        if overlaps(box, keepout):
            fault(f"{name} ({master}) lies inside the PLL keep-out")
    for net, layer, x0, y0, x1, y1 in design["special"]:
        if net in ("VDD", "VSS") and overlaps((x0, y0, x1, y1), keepout):
            fault(f"core grid {net} on {layer} enters the PLL keep-out at ({x0:.1f}, {y0:.1f})")

    # Partitions in one orientation, west to east, with narrow channels
    stages = sorted((name for name in design["components"] if re.fullmatch(r"u_stage\d", name)))
    if len(stages) != 4:
        fault(f"{len(stages)} partitions placed, expected 4")
        return
    boxes = [macro_box(design, macros, name) for name in stages]
    for name, box in zip(stages, boxes):
        if design["components"][name][3] != "N":
            fault(f"{name} is {design['components'][name][3]}, expected R0")
        if abs(box[1] - boxes[0][1]) > 0.001:
            fault(f"{name} is not in line with u_stage0")
    for west, east, name in zip(boxes, boxes[1:], stages[1:]):
        channel = east[0] - west[2]
        if channel < 0 or channel > CHANNEL_MAX + 1e-6:
            fault(f"channel west of {name} is {channel:.2f} um, limit {CHANNEL_MAX:.0f} um")


# ----------------------------------------------------------------------------
# Scan chains and settings
# ----------------------------------------------------------------------------

def check_chains(design, path, expected):
    chains = 0
    flops = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains += 1
            elif words[0] not in ("lockup", "partition", "partitions"):
                flops.append(words[0])
    if chains != expected:
        fault(f"{chains} scan chains, expected {expected}")
    scan_flops = {name for name, (master, *_) in design["components"].items() if master.startswith("sg13g2_sdf")}
    missing = scan_flops - set(flops)
    if missing:
        fault(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
    if len(flops) != len(set(flops)):
        fault("a flop stands twice in the chains")
    print(f"scan chains {chains}, flops {len(flops)} of {len(scan_flops)}")


def check_settings(settings, level):
    layers = settings.get("place_routing_layers", "")
    if isinstance(layers, list):
        layers = " ".join(layers)
    if not layers.endswith(ROUTING_TOP_LAYER):
        fault(f"routing layers {layers} do not end on {ROUTING_TOP_LAYER}")
    for key in ("route_max_layer", "cts_max_layer"):
        if key in settings and settings[key] != ROUTING_TOP_LAYER:
            fault(f"{key} is {settings[key]}, not {ROUTING_TOP_LAYER}")
    if level == "sic_stage" and float(settings.get("fp_utilization", 0)) != UTILIZATION:
        fault(f"fp_utilization is {settings.get('fp_utilization')}, target {UTILIZATION}")
    if level == "monowai_sic":
        if float(settings.get("fp_pll_keepout", 0)) < PLL_KEEPOUT:
            fault(f"fp_pll_keepout is {settings.get('fp_pll_keepout')}, target {PLL_KEEPOUT}")
        if float(settings.get("fp_stage_channel", 99)) > CHANNEL_MAX:
            fault(f"fp_stage_channel is {settings.get('fp_stage_channel')}, limit {CHANNEL_MAX}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True, choices=("sic_stage", "monowai_sic"))
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-utilization", type=float, default=UTILIZATION_UPPER)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    macros = read_lef_macros(arguments.lef)
    cell_areas = {name: width * height for name, (width, height, kind) in macros.items() if kind == "CORE"}
    design = read_def(arguments.def_path)
    if design["die"] is None or not design["components"]:
        sys.exit("FLOORPLAN-FAULT the DEF has no die area or no components")
    margin = float(settings.get("fp_margin", 0.0))
    design["core"] = (margin, margin, design["die"][2] - margin, design["die"][3] - margin)

    check_settings(settings, arguments.level)
    check_pins(design, settings)
    if arguments.level == "sic_stage":
        utilization = check_stage(design, macros, cell_areas)
        if utilization > arguments.max_utilization:
            fault(f"utilization {utilization:.3f} is above {arguments.max_utilization:.3f}")
        check_chains(design, arguments.chains, STAGE_CHAINS)
    else:
        check_top(design, macros)
        check_chains(design, arguments.chains, TOP_CHAINS)

    if faults:
        sys.exit(f"floorplan check: {len(faults)} faults")
    print("floorplan check: pass")


if __name__ == "__main__":
    main()
