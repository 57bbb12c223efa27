#!/usr/bin/env python3
"""Check that a block's timing views belong to their own corners.

A timing view written in a session that had several corners loaded can carry
the slow corner's delays in its fast view, which hides hold misses at the
level that reads it. For each level this check reads the slow, typical and
fast Liberty views and requires:

  * the nominal voltage and temperature of each view to be its corner's;
  * the same arcs (pin, related pin, timing type and condition) in all three;
  * every delay table (cell_rise, cell_fall) to be strictly ordered
    fast < typical < slow, by its smallest and by its largest value.

Any file that is missing or any arc that cannot be read fails the check.
"""

import argparse
import re
import sys

CORNERS = {
    "slow": (1.08, 125.0),
    "typ": (1.20, 25.0),
    "fast": (1.32, -40.0),
}
ORDER = ("fast", "typ", "slow")
DELAYS = ("cell_rise", "cell_fall")


def groups(text, start, end):
    """Yield (keyword, argument, body, body_start) for the groups directly
    inside text[start:end]."""
    pos = start
    head = re.compile(r"([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{")
    while True:
        match = head.search(text, pos, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index, end)
            close = text.find("}", index, end)
            if close < 0:
                raise ValueError("unbalanced group %s(%s)" % match.group(1, 2))
            if 0 <= brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        pos = index


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^;\"]*)\"?\s*;" % name, text)
    return match.group(1).strip() if match else None


def table_values(text):
    match = re.search(r"values\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise ValueError("table without values")
    numbers = re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", match.group(1))
    if not numbers:
        raise ValueError("table with no numbers")
    return [float(number) for number in numbers]


def read_view(path):
    """Return (library name, voltage, temperature, {arc key: {table: values}})."""
    with open(path) as handle:
        text = handle.read()
    library = list(groups(text, 0, len(text)))
    if len(library) != 1 or library[0][0] != "library":
        raise ValueError("%s: not one library group" % path)
    _, name, body_start, body_end = library[0]
    header = text[body_start:body_end]
    voltage = attribute(header, "nom_voltage")
    temperature = attribute(header, "nom_temperature")
    if voltage is None or temperature is None:
        raise ValueError("%s: no nom_voltage or nom_temperature" % path)
    arcs = {}
    cells = [g for g in groups(text, body_start, body_end) if g[0] == "cell"]
    if len(cells) != 1:
        raise ValueError("%s: %d cells, expected one" % (path, len(cells)))
    _, cell, cell_start, cell_end = cells[0]
    for kind, pin, pin_start, pin_end in groups(text, cell_start, cell_end):
        if kind == "bus":
            members = [g for g in groups(text, pin_start, pin_end) if g[0] == "pin"]
        elif kind == "pin":
            members = [(kind, pin, pin_start, pin_end)]
        else:
            continue
        for _, member, member_start, member_end in members:
            for timing in groups(text, member_start, member_end):
                if timing[0] != "timing":
                    continue
                _, _, timing_start, timing_end = timing
                own = text[timing_start:timing_end]
                key = (member, attribute(own, "related_pin"), attribute(own, "timing_type"),
                       attribute(own, "timing_sense"), attribute(own, "sdf_cond"))
                tables = {}
                for table, _, table_start, table_end in groups(text, timing_start, timing_end):
                    if table in DELAYS:
                        tables[table] = table_values(text[table_start:table_end])
                if not tables:
                    continue
                if key in arcs:
                    raise ValueError("%s: arc %s twice" % (path, key))
                arcs[key] = tables
    if not arcs:
        raise ValueError("%s: no delay arcs" % path)
    return name, float(voltage), float(temperature), arcs


def check_level(level, paths, report):
    errors = []
    views = {}
    for corner, path in zip(ORDER, paths):
        name, voltage, temperature, arcs = read_view(path)
        want_voltage, want_temperature = CORNERS[corner]
        if abs(voltage - want_voltage) > 1e-6 or abs(temperature - want_temperature) > 1e-6:
            errors.append("%s %s: nominal %.2f V %.0f C, the corner is %.2f V %.0f C"
                          % (level, corner, voltage, temperature, want_voltage, want_temperature))
        views[corner] = arcs
    keys = set(views["slow"])
    for corner in ORDER:
        if set(views[corner]) != keys:
            missing = keys.symmetric_difference(views[corner])
            errors.append("%s %s: %d arcs not in every view, e.g. %s"
                          % (level, corner, len(missing), sorted(missing, key=str)[0]))
    compared = 0
    ratio_low = None
    ratio_high = None
    for key in sorted(keys.intersection(*[set(v) for v in views.values()]), key=str):
        for table in DELAYS:
            if not all(table in views[corner][key] for corner in ORDER):
                if any(table in views[corner][key] for corner in ORDER):
                    errors.append("%s: %s %s not in every view" % (level, key, table))
                continue
            values = [views[corner][key][table] for corner in ORDER]
            for measure in (min, max):
                fast, typ, slow = (measure(v) for v in values)
                if not fast < typ < slow:
                    errors.append("%s: %s %s %s fast %.5f typ %.5f slow %.5f not ordered"
                                  % (level, "/".join(str(k) for k in key[:3]), table,
                                     measure.__name__, fast, typ, slow))
            fast_min, slow_min = min(values[0]), min(values[2])
            if slow_min > 0:
                ratio = fast_min / slow_min
                ratio_low = ratio if ratio_low is None else min(ratio_low, ratio)
                ratio_high = ratio if ratio_high is None else max(ratio_high, ratio)
            compared += 1
    report.append("%-16s %5d delay tables compared, fast/slow of smallest values %s to %s"
                  % (level, compared,
                     "%.3f" % ratio_low if ratio_low is not None else "-",
                     "%.3f" % ratio_high if ratio_high is not None else "-"))
    if compared == 0:
        errors.append("%s: no delay table compared" % level)
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "FAST", "TYP", "SLOW"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = ["Timing views against their corners (checks/view_corners.py)"]
    errors = []
    for name, fast, typ, slow in args.level:
        try:
            errors += check_level(name, (fast, typ, slow), report)
        except (OSError, ValueError) as error:
            errors.append("%s: %s" % (name, error))
    for error in errors[:40]:
        report.append("ERROR " + error)
    if len(errors) > 40:
        report.append("ERROR ... %d more" % (len(errors) - 40))
    report.append("FAIL" if errors else "PASS")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
