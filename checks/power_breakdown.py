#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Sign-off power by group and by unit
# ============================================================================

import argparse
import collections
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_liberty  # noqa: E402

TOLERANCE = 0.01
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
GROUPS = ("clock", "sequential", "combinational", "macro")
SCAN_PINS = {"SCD", "SCE"}
FLOP_STATES = [{"D": value, "Q": value, "RESET_B": 1, "SCE": 0, "SCD": 0} for value in (0, 1)]


class Fault(Exception):
    pass


def fault(text):
    raise Fault(text)


# ----------------------------------------------------------------------------
# Record files
# ----------------------------------------------------------------------------
def read_report(record):
    path = os.path.join(record, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fault("cannot read %s: %s" % (path, error))
    figures = report.get("checks", {}).get("power", {}).get("figures", {})
    values = {}
    for name in FIGURES + ("workload_ns",):
        entry = figures.get(name)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            fault("%s has no power figure %s" % (path, name))
        values[name] = float(entry["value"])
    values["clock_slew_ps"] = report.get("figures", {}).get("clock_slew_ps")
    values["notes"] = report.get("checks", {}).get("power", {}).get("notes", [])
    values["items"] = report.get("checks", {}).get("power", {}).get("items", [])
    return values


def read_instances(record):
    path = os.path.join(record, "power", "instances.tsv")
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fault("cannot read %s: %s" % (path, error.strerror))
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fault("%s: first line is not the expected header" % path)
    if lines[-1] != "":
        fault("%s: the last line is cut off (no line end)" % path)
    rows = []
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fault("%s:%d: %d fields where 6 are expected" % (path, number, len(fields)))
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fault("%s:%d: a power value is not a number" % (path, number))
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            fault("%s:%d: internal, switching and leakage do not add up to the total" % (path, number))
        rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        fault("%s holds no instance" % path)
    return rows


def read_clock_groups(record):
    """Instances that the sign-off counts as clock and as sequential, and its clocks."""
    path = os.path.join(record, "power", "clocks.log")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fault("cannot read %s: %s" % (path, error.strerror))
    members = collections.defaultdict(set)
    clocks = []
    finished = False
    for line in lines:
        if line.startswith("GROUP "):
            fields = line.split(None, 2)
            if len(fields) != 3:
                fault("%s: cannot read the line '%s'" % (path, line))
            members[fields[1]].add(fields[2].strip())
        elif line.startswith("CLOCK "):
            fields = line.split()
            if len(fields) != 4:
                fault("%s: cannot read the line '%s'" % (path, line))
            clocks.append((fields[1], float(fields[2]) * 1e9, int(fields[3])))
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
    if not finished:
        fault("%s: the group listing did not finish" % path)
    if not members["sequential"] or not clocks:
        fault("%s lists no sequential instance or no clock" % path)
    return members, clocks


# ----------------------------------------------------------------------------
# Netlist connectivity
# ----------------------------------------------------------------------------
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fault("cannot read %s: %s" % (path, error.strerror))
    match = re.search(r"^module\s+%s\s*\(.*?\);(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        fault("%s holds no module %s" % (path, top))
    body = match.group(1)
    outputs = set()
    instances = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "inout", "wire", "assign"):
            continue
        if words[0] == "output":
            outputs.add(words[-1].lstrip("\\"))
            continue
        found = STATEMENT.match(statement)
        if not found:
            fault("%s: cannot read the statement '%s'" % (path, " ".join(words[:4])))
        cell, name, connections = found.groups()
        pins = {}
        for pin, nets in CONNECTION.findall(connections):
            pins[pin] = [net.strip() for net in net_names(nets)]
        instances[name.lstrip("\\").strip()] = (cell, pins)
    return instances, outputs


def attribute_units(instances, outputs, output_pins, unit_of):
    """Units that the outputs of every unnamed cell reach, through other
    unnamed cells, at registers, macros and ports."""
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in output_pins.get(cell, ()) and pin not in SCAN_PINS:
                for net in nets:
                    sinks[net].append(name)
    port_nets = {net for net in sinks if re.sub(r"\[\d+\]$", "", net) in outputs}

    def successors(name):
        cell, pins = instances[name]
        for pin, nets in pins.items():
            if pin not in output_pins.get(cell, ()):
                continue
            for net in nets:
                if net in port_nets or re.sub(r"\[\d+\]$", "", net) in outputs:
                    yield "ports", None
                for sink in sinks.get(net, ()):
                    yield unit_of(sink), sink

    reached = {}
    for start in instances:
        if start in reached or unit_of(start):
            continue
        stack = [(start, successors(start), set())]
        visiting = {start}
        while stack:
            name, pending, found = stack[-1]
            descended = False
            for unit, sink in pending:
                if unit:
                    found.add(unit)
                elif sink in reached:
                    found |= reached[sink]
                elif sink not in visiting:
                    stack.append((sink, successors(sink), set()))
                    visiting.add(sink)
                    descended = True
                    break
            if descended:
                continue
            reached[name] = found
            visiting.discard(name)
            stack.pop()
            if stack:
                stack[-1][2].update(found)
    return reached


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def group_of(name, cell, members, cell_names):
    if cell not in cell_names:
        return "macro"
    if name in members["clock"]:
        return "clock"
    if name in members["sequential"]:
        return "sequential"
    return "combinational"


def clock_part(cell):
    if "gcp" in cell:
        return "clock gates"
    if "_inv_" in cell:
        return "clock inverters"
    if "_mux" in cell:
        return "clock muxes"
    if "_buf_" in cell:
        return "clock buffers"
    return "other clock cells"


def own_name_unit(name, macros):
    match = re.match(r"(u_\w+?)\.", name)
    if match:
        return match.group(1)
    if name in macros:
        return name
    return None


def other_bucket(name, cell):
    if re.match(r"(FILLER|TAP|PHY|ANTENNA)", name) or re.search(r"_(fill|decap|antenna)", cell):
        return "fill, decap and taps"
    if name.startswith("spare_"):
        return "spare cells"
    return None


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def milliwatts(value):
    return "%9.3f" % (value * 1e3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--partition-record")
    parser.add_argument("--partition", default="sic_stage")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)

    try:
        report = read_report(arguments.record)
        rows = read_instances(arguments.record)
        members, clocks = read_clock_groups(arguments.record)
        try:
            cells = power_liberty.read_cells(arguments.liberty)
            for path in sorted(glob.glob(os.path.join(arguments.record, "power", "macro*.lib"))):
                cells.update(power_liberty.read_cells(path))
            templates = power_liberty.power_templates(arguments.liberty)
        except power_liberty.LibertyError as error:
            fault(str(error))
        standard_cells = {name for name in cells if name.startswith("sg13g2_")}
        if not standard_cells:
            fault("%s holds no standard cell" % arguments.liberty)

        # Partitions count with their own figure
        partitions = [row for row in rows if row[1] == arguments.partition]
        partition_mw = 0.0
        if partitions:
            if not arguments.partition_record:
                fault("the record holds %d %s instances, and no partition record was given"
                      % (len(partitions), arguments.partition))
            partition_mw = read_report(arguments.partition_record)["power_mw"]

        instance_mw = sum(row[5] for row in rows) * 1e3
        total_mw = instance_mw + len(partitions) * partition_mw
        signoff_mw = report["power_mw"]
        if abs(total_mw - signoff_mw) > TOLERANCE * signoff_mw:
            fault("the instances add up to %.3f mW and the sign-off gives %.3f mW (more than %.0f%% apart)"
                  % (total_mw, signoff_mw, TOLERANCE * 100))

        # Groups and the clock network
        sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        clock_parts = collections.defaultdict(lambda: [0, 0.0])
        for name, cell, internal, switching, leakage, total in rows:
            group = group_of(name, cell, members, standard_cells)
            if cell == arguments.partition:
                internal = switching = leakage = 0.0
                total = partition_mw * 1e-3
            entry = sums[group]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
            if group == "clock":
                part = clock_parts[clock_part(cell)]
                part[0] += 1
                part[1] += total

        # Flop clock pins while the flop holds its value
        flop_cells = collections.Counter(cell for name, cell, internal, *_ in rows
                                         if cell in standard_cells and name in members["sequential"]
                                         and name not in members["clock"] and internal > 0.0)
        slew_ns = (report["clock_slew_ps"] or 50.0) / 1000.0
        hold_energy = {}
        for cell in flop_cells:
            try:
                energies = power_liberty.clock_pin_energy(cells[cell], slew_ns, FLOP_STATES, templates)
            except power_liberty.LibertyError as error:
                if cell not in cells:
                    fault("no Liberty cell %s" % cell)
                fault("%s: %s" % (cell, error))
            hold_energy[cell] = sum(energies) / len(energies)

        # Units
        netlist = os.path.join(arguments.record, "layout", "final.v")
        instances, outputs = read_netlist(netlist, arguments.level)
        level_units = {name for name, (cell, _) in instances.items() if cell in cells and cell not in standard_cells}
        unit_of = lambda name: own_name_unit(name, level_units)
        missing = [row[0] for row in rows if row[0] not in instances and not other_bucket(row[0], row[1])]
        if missing:
            fault("%d instances of the power table are not in %s, first %s" % (len(missing), netlist, missing[0]))
        output_pins = power_liberty.output_pins({cell: cells[cell] for cell in cells})
        reached = attribute_units(instances, outputs, output_pins, unit_of)

        units = collections.defaultdict(lambda: collections.Counter())
        for name, cell, internal, switching, leakage, total in rows:
            group = group_of(name, cell, members, standard_cells)
            if cell == arguments.partition:
                total = partition_mw * 1e-3
            unit = unit_of(name)
            if unit is None:
                unit = other_bucket(name, cell)
            if unit is None:
                found = reached.get(name, set())
                if len(found) == 1:
                    unit = next(iter(found))
                elif len(found) > 1:
                    unit = "shared by several units"
                else:
                    unit = "no load"
            units[unit][group] += total
            units[unit]["instances"] += 1
            units[unit]["total"] += total
            if group == "sequential" and cell in hold_energy and internal > 0.0:
                units[unit]["flops"] += 1
    except Fault as error:
        print("POWER-FAULT %s" % error)
        with open(arguments.out, "w") as handle:
            handle.write("POWER-FAULT %s\n" % error)
        return 1

    # ------------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------------
    window_ns = report["workload_ns"]
    say("Power of %s from %s" % (arguments.level, os.path.abspath(arguments.record)))
    for item in report["items"]:
        if item.get("name") == "total":
            say("sign-off: %s" % item.get("text"))
    say("window: %.3f ns, clocks: %s" % (window_ns, ", ".join("%s %.3f ns (%d registers)" % clock for clock in clocks)))
    say("instances: %d, their sum %.3f mW%s, sign-off %.3f mW, difference %+.4f%%"
        % (len(rows), instance_mw,
           " + %d partitions at %.3f mW = %.3f mW" % (len(partitions), partition_mw, total_mw) if partitions else "",
           signoff_mw, 100.0 * (total_mw - signoff_mw) / signoff_mw))
    say()
    say("GROUPS")
    say("%-34s %9s %9s %9s %9s %9s %7s %9s %9s" % ("group", "instances", "internal", "switching", "leakage",
                                                   "total_mw", "share", "signoff", "diff"))
    for group in GROUPS:
        count, internal, switching, leakage, total = sums[group]
        figure = report["%s_power_mw" % group]
        say("%-34s %9d %s %s %s %s %6.1f%% %9.3f %+9.4f" % (group, count, milliwatts(internal), milliwatts(switching),
                                                          milliwatts(leakage), milliwatts(total),
                                                          100.0 * total * 1e3 / signoff_mw, figure,
                                                          total * 1e3 - figure))
    say("%-34s %9d %9s %9s %9s %s %6.1f%% %9.3f %+9.4f" % ("all", len(rows), "", "", "", milliwatts(total_mw / 1e3),
                                                         100.0 * total_mw / signoff_mw, signoff_mw,
                                                         total_mw - signoff_mw))
    say()
    say("CLOCK NETWORK")
    for part in ("clock buffers", "clock inverters", "clock gates", "clock muxes", "other clock cells"):
        count, total = clock_parts.get(part, [0, 0.0])
        say("%-34s %9d %s" % (part, count, milliwatts(total)))
    clock_pins_w = 0.0
    if len(clocks) == 1:
        frequency = 1e9 / clocks[0][1]
        clock_pins_w = sum(count * hold_energy[cell] * 1e-12 * frequency for cell, count in flop_cells.items())
        say("%-34s %9d %s  (in the sequential group; Liberty estimate at %.1f ps)"
            % ("flop clock pins, value held", sum(flop_cells.values()), milliwatts(clock_pins_w), slew_ns * 1e3))
    else:
        say("%-34s %9d %9s  (several clocks; see the load duty report)"
            % ("flop clock pins, value held", sum(flop_cells.values()), "-"))
    say()
    say("FLOP CLOCK PIN ENERGY")
    for cell in sorted(flop_cells):
        say("%-34s %9d %9.5f pJ per cycle" % (cell, flop_cells[cell], hold_energy[cell]))
    say()
    say("UNITS")
    say("%-34s %9s %7s %9s %9s %9s %9s %9s %7s" % ("unit", "instances", "flops", "clock", "sequential",
                                                  "combin", "macro", "total_mw", "share"))
    ordered = sorted(units.items(), key=lambda item: -item[1]["total"])
    for unit, entry in ordered:
        say("%-34s %9d %7d %s %s %s %s %s %6.1f%%" % (unit, entry["instances"], entry["flops"],
                                                      milliwatts(entry["clock"]), milliwatts(entry["sequential"]),
                                                      milliwatts(entry["combinational"]), milliwatts(entry["macro"]),
                                                      milliwatts(entry["total"]), 100.0 * entry["total"] * 1e3 / signoff_mw))
    say("%-34s %9d %7s %9s %9s %9s %9s %s" % ("all", sum(entry["instances"] for entry in units.values()), "", "", "",
                                              "", "", milliwatts(sum(entry["total"] for entry in units.values()))))
    say()
    say("POWER PASS %s %.3f mW, instances within %.0f%% of the sign-off" % (arguments.level, total_mw, TOLERANCE * 100))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
