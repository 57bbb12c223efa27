# ============================================================================
# util_partition.py  Utilization of the routed partition
# ============================================================================

import argparse
import os
import sys

# ----------------------------------------------------------------------------
# Target of the specification
# ----------------------------------------------------------------------------
TARGET = 0.52
# The core is sized for 52% within half a point either way. Above it the logic
# has outgrown the sizing, and below it the outline is larger than it need be.
UPPER  = 0.525
LOWER  = 0.515

# Cells that are not logic, by LEF class and by name. Antenna diodes count
# with the logic, because the final area that sized the core includes them.
FILL_CLASSES  = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
FILL_NAMES    = ("sg13g2_fill_", "sg13g2_decap_")
SPARE_PREFIX  = "spare_"
ANTENNA_CLASS = "CORE ANTENNACELL"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF sizes and classes
# ----------------------------------------------------------------------------

def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} does not exist")
        name = None
        site = None
        in_pin = False
        in_properties = False
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": None, "size": None}
                    in_pin = False
                elif words[0] == "SITE" and name is None:
                    site = words[1]
                elif name and words[0] == "PIN":
                    in_pin = True
                elif name and words[0] == "CLASS" and not in_pin and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and (name or site):
                    size = (float(words[1]), float(words[3]))
                    if name:
                        macros[name]["size"] = size
                    else:
                        sites[site] = size
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == name:
                        name = None
                    elif words[1] == site:
                        site = None
    for name, macro in macros.items():
        if macro["class"] is None or macro["size"] is None:
            raise CheckError(f"LEF macro {name} has no CLASS or SIZE")
    return macros, sites


# ----------------------------------------------------------------------------
# DEF rows and components
# ----------------------------------------------------------------------------

def statements(handle):
    """Yield the words of each DEF statement, which ends with a semicolon or is an END line."""
    words = []
    for line in handle:
        split = line.split()
        if not words and split[:1] == ["END"]:
            yield split
            continue
        for word in split:
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} does not exist")
    design = {"scale": None, "rows": [], "components": [], "declared": None}
    section = None
    with open(path) as handle:
        for words in statements(handle):
            head = words[0]
            if section == "COMPONENTS":
                if head == "END" and words[1:2] == ["COMPONENTS"]:
                    break
                if head != "-":
                    raise CheckError(f"unparsed COMPONENTS statement: {' '.join(words[:6])}")
                design["components"].append(component(words, design["scale"]))
                continue
            if head == "UNITS":
                design["scale"] = float(words[3])
            elif head == "ROW":
                design["rows"].append(words)
            elif head == "COMPONENTS":
                design["declared"] = int(words[1])
                section = "COMPONENTS"
    if design["scale"] is None:
        raise CheckError("DEF has no UNITS line")
    if design["declared"] is None:
        raise CheckError("DEF has no COMPONENTS section")
    if len(design["components"]) != design["declared"]:
        raise CheckError(f"DEF declares {design['declared']} components and holds {len(design['components'])}")
    return design


def component(words, scale):
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise CheckError(f"unparsed placement of {name}")
            x = int(words[index + 2]) / scale
            y = int(words[index + 3]) / scale
            return {"name": name, "master": master, "x": x, "y": y, "orient": words[index + 5]}
    raise CheckError(f"component {name} is not placed")


# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

def core_box(rows, sites, scale):
    boxes = []
    for words in rows:
        # ROW name site x y orient DO nx BY ny STEP sx sy
        site = words[2]
        if site not in sites:
            raise CheckError(f"row {words[1]} uses site {site}, which no LEF defines")
        width, height = sites[site]
        x, y = int(words[3]) / scale, int(words[4]) / scale
        count_x, count_y = int(words[7]), int(words[9])
        step_x = int(words[11]) / scale if len(words) > 11 else 0.0
        step_y = int(words[12]) / scale if len(words) > 12 else 0.0
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    if not boxes:
        raise CheckError("DEF has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def measure(arguments):
    macros, sites = read_lefs(arguments.lef)
    design = read_def(arguments.def_path)
    core = core_box(design["rows"], sites, design["scale"])

    parts = {"logic": [0, 0.0], "antenna": [0, 0.0], "fill": [0, 0.0], "spare": [0, 0.0]}
    blocks = []
    for item in design["components"]:
        if item["master"] not in macros:
            raise CheckError(f"{item['name']} is a {item['master']}, which no LEF defines")
        kind = macros[item["master"]]["class"]
        width, height = macros[item["master"]]["size"]
        if kind.startswith("BLOCK"):
            if item["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((item["x"], item["y"], item["x"] + width, item["y"] + height))
            continue
        if kind == ANTENNA_CLASS:
            part = "antenna"
        elif kind.startswith(FILL_CLASSES) or item["master"].startswith(FILL_NAMES):
            part = "fill"
        elif kind.startswith("CORE") and item["name"].startswith(SPARE_PREFIX):
            part = "spare"
        elif kind.startswith("CORE"):
            part = "logic"
        else:
            raise CheckError(f"{item['name']} is a {item['master']} of class {kind}, not a core cell or macro")
        parts[part][0] += 1
        parts[part][1] += width * height

    if len(blocks) != arguments.macros:
        raise CheckError(f"{len(blocks)} macros found, the partition holds {arguments.macros}")

    # The plan sizes the core over the macros' outlines, so the halo ring is
    # reported and not judged.
    core_area = area(core)
    macro_area = sum(area(clip(box, core)) for box in blocks)
    free = core_area - macro_area
    halo = arguments.halo
    halo_area = union_area([clip((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), core)
                            for box in blocks]) - macro_area
    cells = parts["logic"][1] + parts["antenna"][1]
    return {
        "core": core, "core_area": core_area, "macros": len(blocks), "macro_area": macro_area,
        "free": free, "parts": parts, "cells": cells, "utilization": cells / free,
        "halo_area": halo_area, "halo_utilization": cells / (free - halo_area),
        "spare_utilization": (cells + parts["spare"][1]) / free,
    }


def write_report(path, figures, def_path):
    core = figures["core"]
    parts = figures["parts"]
    verdict = "pass" if LOWER <= figures["utilization"] <= UPPER else "FAIL"
    rows = [
        ("partition",                              def_path),
        ("core (um)",                              f"{core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}"),
        ("core area (um2)",                        f"{figures['core_area']:.1f}"),
        ("macros",                                 figures["macros"]),
        ("macro area at the outline (um2)",        f"{figures['macro_area']:.1f}"),
        ("free core (um2)",                        f"{figures['free']:.1f}"),
        ("logic cells",                            parts["logic"][0]),
        ("logic cell area (um2)",                  f"{parts['logic'][1]:.1f}"),
        ("antenna diodes, counted",                parts["antenna"][0]),
        ("antenna diode area (um2)",               f"{parts['antenna'][1]:.1f}"),
        ("fill, decap and taps, left out",         parts["fill"][0]),
        ("fill, decap and tap area (um2)",         f"{parts['fill'][1]:.1f}"),
        ("spares and their ties, left out",        parts["spare"][0]),
        ("spare and tie area (um2)",               f"{parts['spare'][1]:.1f}"),
        ("counted cell area (um2)",                f"{figures['cells']:.1f}"),
        ("utilization",                            f"{figures['utilization']:.4f}"),
        ("target",                                 f"{TARGET:.3f}"),
        ("limits",                                 f"{LOWER:.3f} to {UPPER:.3f}"),
        ("halo ring area, not judged (um2)",       f"{figures['halo_area']:.1f}"),
        ("utilization inside halos, not judged",   f"{figures['halo_utilization']:.4f}"),
        ("utilization with spares, not judged",    f"{figures['spare_utilization']:.4f}"),
        ("result",                                 verdict),
    ]
    text = "".join(f"{label:<40}{value}\n" for label, value in rows)
    with open(path, "w") as handle:
        handle.write(text)
    print(text, end="")
    return verdict == "pass"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", type=int, required=True, help="macros that the partition holds")
    parser.add_argument("--halo", type=float, required=True, help="macro halo of the floorplan in um")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        figures = measure(arguments)
    except (CheckError, OSError, ValueError, IndexError) as error:
        with open(arguments.report, "w") as handle:
            handle.write(f"{'result':<40}ERROR {error}\n")
        sys.exit(f"UTIL-ERROR {error}")
    if not write_report(arguments.report, figures, arguments.def_path):
        sys.exit(f"UTIL-FAULT utilization {figures['utilization']:.4f} is outside {LOWER:.3f} to {UPPER:.3f}")


if __name__ == "__main__":
    main()
