# ============================================================================
# hold_cells.py  Hold cells of the top by path class
# ============================================================================

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict

PARTITION = re.compile(r"^(u_stage\d)(/\S+)?$")
SCAN_PINS = ("SCD", "SCE")
CLASSES = ["AXI to core", "core to AXI", "top to partition pin", "partition pin to top",
           "scan shift", "synchronizers", "other crossing", "other", "no hold path"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Paths of the timer
# ----------------------------------------------------------------------------
def read_paths(view, path):
    cells = {}
    name = None
    block = []

    def finish():
        if name is not None:
            cells[name] = parse_block(name, block)
            if cells[name]["path"]:
                cells[name]["path"]["view"] = view

    for line in open(path):
        head = re.match(r"^HOLD-CELL (\S+) (\S+)", line)
        if head:
            finish()
            name, block = head.group(1), [line]
            continue
        block.append(line)
    finish()
    if not cells:
        raise CheckError(f"{path} holds no traced cell")
    return cells


def parse_block(name, lines):
    text = "".join(lines)
    kind = re.match(r"^HOLD-CELL \S+ (\S+)", lines[0]).group(1)
    cell = {"name": name, "kind": kind}
    if "No paths found" in text:
        cell["path"] = None
        return cell
    start = re.search(r"^Startpoint: (\S+)\s+\((.*?)\)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)\s+\((.*?)\)", text, re.M)
    group = re.search(r"^Path Group: (\S+)", text, re.M)
    slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not (start and end and group and slack):
        raise CheckError(f"path through {name} could not be read")
    arrival, required = text.split("data arrival time", 1)
    points = re.findall(r"^\s+(-?[\d.]+)\s+(-?[\d.]+) [\^v] (\S+) \((\S+)\)", arrival, re.M)
    capture = re.findall(r"^\s+(-?[\d.]+)\s+(-?[\d.]+) [\^v] (\S+) \((\S+)\)", required, re.M)
    cell["path"] = {
        "start": start.group(1), "start_note": start.group(2),
        "end": end.group(1), "end_note": end.group(2),
        "group": group.group(1), "slack": float(slack.group(1)),
        "launch_clock": clock_of(start.group(2)), "capture_clock": clock_of(end.group(2)),
        "points": points,
        "launch_arrival": clock_pin_arrival(points, start.group(1)),
        "capture_arrival": clock_pin_arrival(capture, end.group(1)),
        "hold_delay": sum(float(delay) for delay, _, pin, _ in points if pin.split("/")[0].startswith("hold")),
        "end_pin": points[-1][2] if points else "",
    }
    return cell


def clock_of(note):
    found = re.search(r"clocked by (\S+)", note)
    return found.group(1) if found else "none"


# Arrival at the register's own clock pin, or at the partition pin's clock
# as the timing view gives it, which the report shows as the last clock point.
def clock_pin_arrival(points, register):
    for _, time, pin, _ in points:
        owner = pin.rsplit("/", 1)[0]
        if owner == register.rsplit("/", 1)[0] and pin.endswith(("/CLK", "/GATE", "/GATE_N")):
            return float(time)
    clock_points = [float(time) for _, time, pin, _ in points if "clkbuf" in pin or "_mux" in pin]
    return clock_points[-1] if clock_points else None


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
def unit_of(name):
    partition = PARTITION.match(name)
    if partition:
        return partition.group(1)
    if "." in name:
        return name.split(".")[0]
    return "port " + name if "/" not in name else name.split("/")[0]


# Functional clock of each register, from the timer's register lists and
# the paths of the functional views
def functional_clocks(views, lists):
    clocks = {}
    for path in lists:
        for line in open(path):
            fields = line.split()
            if len(fields) != 2:
                raise CheckError(f"{path}: unparsed line {line.strip()}")
            clocks.setdefault(fields[0], set()).add(fields[1])
    clocks = {name: sorted(found)[0] for name, found in clocks.items() if len(found) == 1}
    for view in views:
        for cell in view.values():
            path = cell["path"]
            if path and path["view"].startswith("func"):
                for name, clock in ((path["start"], path["launch_clock"]), (path["end"], path["capture_clock"])):
                    if clock != "none":
                        clocks.setdefault(name, clock)
    return clocks


def classify(path, clocks):
    launch = clocks.get(path["start"], path["launch_clock"])
    capture = clocks.get(path["end"], path["capture_clock"])
    path["launch_function"], path["capture_function"] = launch, capture
    end_pin = path["end_pin"].rsplit("/", 1)[-1]
    start, end = path["start"], path["end"]
    through = [pin for _, _, pin, _ in path["points"]]
    if (end_pin in SCAN_PINS or "scan" in start or "scan" in end
            or any("scan_lockup" in pin for pin in through)):
        return "scan shift"
    if path["group"] == "asynchronous" or "sync" in start or "sync" in end:
        return "synchronizers"
    if PARTITION.match(end):
        return "top to partition pin"
    if PARTITION.match(start):
        return "partition pin to top"
    clocks = (launch, capture)
    if clocks in (("clk_axi", "clk_core"), ("clk_axi_out", "clk_core")):
        return "AXI to core"
    if clocks in (("clk_core", "clk_axi"), ("clk_core", "clk_axi_out")):
        return "core to AXI"
    if launch != capture:
        return "other crossing"
    return "other"


# ----------------------------------------------------------------------------
# Sign-off hold report
# ----------------------------------------------------------------------------
def read_signoff(path):
    ends = {}
    text = open(path).read()
    for block in text.split("Startpoint: ")[1:]:
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack", block, re.M)
        if end and slack:
            ends[end.group(1)] = float(slack.group(1))
    if not ends:
        raise CheckError(f"{path} holds no path")
    return ends


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
LATE_CAPTURE = 0.1


def late(path):
    if path["capture_arrival"] is None or path["launch_arrival"] is None:
        return False
    return path["capture_arrival"] - path["launch_arrival"] > LATE_CAPTURE


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    return f"{min(values):.3f} / {statistics.median(values):.3f} / {max(values):.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", nargs="+", required=True, help="VIEW=FILE for each mode and corner")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="register clock lists of the functional views")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        views = [read_paths(*item.split("=", 1)) for item in args.paths]
        names = set(views[0])
        if any(set(view) != names for view in views):
            raise CheckError("the views trace different sets of cells")
        cells = {}
        # Each cell is judged in the view that needs it most, the one with the
        # least slack once its own hold cells are taken off the path.
        for name in names:
            traced = [view[name] for view in views if view[name]["path"]]
            cells[name] = min(traced, key=lambda cell: cell["path"]["slack"] - cell["path"]["hold_delay"]) \
                if traced else views[0][name]
        signoff = read_signoff(args.signoff)
    except (CheckError, OSError) as error:
        print(f"ERROR {error}")
        with open(args.report, "w") as report:
            report.write(f"ERROR {error}\nresult FAIL\n")
        return 1

    try:
        clocks = functional_clocks(views, args.registers)
    except (CheckError, OSError) as error:
        print(f"ERROR {error}")
        return 1
    groups = defaultdict(list)
    for cell in cells.values():
        label = classify(cell["path"], clocks) if cell["path"] else "no hold path"
        groups[label].append(cell)

    lines = [f"hold cells {len(cells)}: {sum(1 for c in cells.values() if 'dlygate' in c['kind'])} delay cells, "
             f"{sum(1 for c in cells.values() if 'dlygate' not in c['kind'])} buffers",
             f"{'class':<22} {'cells':>5} {'delay':>5} {'buf':>4} {'paths':>5} "
             f"{'launch clock arrival':>22} {'capture clock arrival':>22} {'capture - launch':>22} "
             f"{'slack less hold cells':>22} {'met':>5} {'late':>5}",
             f"{'':<22} {'':>5} {'':>5} {'':>4} {'':>5} {'min / median / max ns':>22} "
             f"{'min / median / max ns':>22} {'min / median / max ns':>22} {'min / median / max ns':>22} {'':>5} {'':>5}"]
    for label in CLASSES:
        members = groups.get(label, [])
        paths = [cell["path"] for cell in members if cell["path"]]
        distinct = {(path["start"], path["end"]): path for path in paths}
        skews = [path["capture_arrival"] - path["launch_arrival"] for path in distinct.values()
                 if path["capture_arrival"] is not None and path["launch_arrival"] is not None]
        lines.append(f"{label:<22} {len(members):>5} {sum(1 for c in members if 'dlygate' in c['kind']):>5} "
                     f"{sum(1 for c in members if 'dlygate' not in c['kind']):>4} {len(distinct):>5} "
                     f"{spread([p['launch_arrival'] for p in distinct.values()]):>22} "
                     f"{spread([p['capture_arrival'] for p in distinct.values()]):>22} "
                     f"{spread(skews):>22} "
                     f"{spread([p['slack'] - p['hold_delay'] for p in distinct.values()]):>22} "
                     f"{sum(1 for p in paths if p['slack'] - p['hold_delay'] >= 0):>5} "
                     f"{sum(1 for p in paths if late(p)):>5}")

    lines.append("met: cells whose path still meets hold with every hold cell on it taken off, by delay alone")
    lines.append(f"late: cells whose path is captured more than {LATE_CAPTURE} ns after its launch clock arrival")
    lines.append("")
    lines.append("clocks and units of each class (launch -> capture, start unit -> end unit)")
    for label in CLASSES:
        tally = Counter()
        for cell in groups.get(label, []):
            path = cell["path"]
            if path:
                tally[f"{path['launch_function']} -> {path['capture_function']} in {path['view']}, "
                      f"{unit_of(path['start'])} -> {unit_of(path['end'])}"] += 1
            else:
                tally["no path in this mode"] += 1
        for key, count in tally.most_common(8):
            lines.append(f"  {label:<22} {count:>5}  {key}")
        if len(tally) > 8:
            lines.append(f"  {label:<22} {sum(tally.values()) - sum(c for _, c in tally.most_common(8)):>5}  "
                         f"in {len(tally) - 8} more groups")

    lines.append("")
    lines.append("view that needs each cell most")
    for label in CLASSES:
        tally = Counter(cell["path"]["view"] for cell in groups.get(label, []) if cell["path"])
        if tally:
            lines.append(f"  {label:<22} " + ", ".join(f"{view} {count}" for view, count in sorted(tally.items())))

    lines.append("")
    covered = Counter()
    for label in CLASSES:
        for cell in groups.get(label, []):
            if cell["path"] and cell["path"]["end"] in signoff:
                covered[label] += 1
    lines.append("cells whose endpoint the sign-off hold report lists: "
                 + ", ".join(f"{label} {covered[label]}" for label in CLASSES if covered[label]))
    lines.append(f"sign-off hold report: {len(signoff)} paths, worst slack {min(signoff.values()):.3f} ns")
    lines.append("result DONE")

    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
