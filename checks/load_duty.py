#!/usr/bin/env python3
# ============================================================================
# load_duty.py  Load duty of every register bank in the workload
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_liberty  # noqa: E402
import simulation_run  # noqa: E402

BANK_FIELDS = ("bank", "unit", "width", "enable", "clock", "clock_reference", "elements")
FLOP_STATES = [{"D": value, "Q": value, "RESET_B": 1, "SCE": 0, "SCD": 0} for value in (0, 1)]
SHARES = (0.10, 0.50, 0.90)


class Fault(Exception):
    pass


def fault(text):
    raise Fault(text)


# ----------------------------------------------------------------------------
# RTL structure: instances, ports and register clocks
# ----------------------------------------------------------------------------
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(((?:[^();]|\([^()]*\))*)\)\s*;",
                      re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ALWAYS_FF = re.compile(r"always_ff\s*@\s*\(\s*posedge\s+(\w+)")
ASSIGNED = re.compile(r"(?:^|[;)]|\bbegin\b|\belse\b)\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=", re.M)


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = strip_comments(handle.read())
        except OSError as error:
            fault("cannot read %s: %s" % (path, error.strerror))
        for name, body in MODULE.findall(text):
            instances = {}
            for module, instance, connections in INSTANCE.findall(body):
                if module in ("module", "if", "for", "case"):
                    continue
                instances[instance] = (module, dict(CONNECTION.findall(connections)))
            ports = set(re.findall(r"\b(?:input|output)\s+(?:logic|wire)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)", body))
            clocks = {}
            blocks = [(match.start(), match.group(1)) for match in ALWAYS_FF.finditer(body)]
            for number, (start, clock) in enumerate(blocks):
                end = blocks[number + 1][0] if number + 1 < len(blocks) else len(body)
                for variable in ASSIGNED.findall(body[start:end]):
                    clocks.setdefault(variable, set()).add(clock)
            modules[name] = {"instances": instances, "ports": ports, "clocks": clocks,
                             "clock_ports": {clock for _, clock in blocks}}
    return modules


def resolve_clock(modules, top, path, variable):
    """The clock of a register as the monitor reaches it (relative to the
    level's top) and as the level names it."""
    chain = [(top, [])]
    module = top
    scope = []
    for component in path:
        scope.append(component)
        if component in modules[module]["instances"]:
            module = modules[module]["instances"][component][0]
            if module not in modules:
                fault("module %s of %s is not among the sources" % (module, ".".join(scope)))
            chain.append((module, list(scope)))
    clocks = modules[module]["clocks"].get(variable)
    if not clocks:
        ports = modules[module]["clock_ports"]
        if len(ports) != 1:
            fault("no clock found for %s in module %s" % (".".join(path + [variable]), module))
        clocks = ports
    if len(clocks) != 1:
        fault("%s is assigned under several clocks: %s" % (".".join(path + [variable]), ", ".join(sorted(clocks))))
    clock = next(iter(clocks))
    instance_path = chain[-1][1]
    reference = ".".join(instance_path + [clock])

    # Up through the ports to the net that the level names
    signal = clock
    level = len(chain) - 1
    while level > 0:
        module_name, scope_path = chain[level]
        if signal not in modules[module_name]["ports"]:
            break
        connected = modules[chain[level - 1][0]]["instances"][scope_path[-1]][1].get(signal)
        if not connected or not re.fullmatch(r"\w+", connected):
            break
        signal = connected
        level -= 1
    return reference, ".".join(chain[level][1] + [signal])


# ----------------------------------------------------------------------------
# Banks from the register record
# ----------------------------------------------------------------------------
def split_source(source):
    components = re.findall(r"[^.\[\]]+(?:\[\d+\])*", source)
    if ".".join(components) != source:
        fault("cannot read the register name %s" % source)
    *path, last = components
    variable = re.match(r"\w+", last).group(0)
    indices = [int(value) for value in re.findall(r"\[(\d+)\]", last[len(variable):])]
    return path, variable, indices


def read_register_record(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fault("cannot read %s: %s" % (path, error.strerror))
    registers = []
    for number, line in enumerate(lines, start=1):
        if not line or line.startswith("#") or line.startswith("stage\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fault("%s:%d: %d fields where 6 are expected" % (path, number, len(fields)))
        source, fate, instance = fields[:3]
        if fate != "kept":
            continue
        # A flop with a synchronous set or reset (\$_SDFF_, \$_SDFFE_, \$_SDFFCE_)
        # loads as its plain twin does: every cycle, or where enabled.
        kind = re.search(r"\$_S?DFF(C?E)?_", instance)
        if not kind:
            fault("%s:%d: cannot tell the register type of %s" % (path, number, instance))
        registers.append((source, "DFFE" if kind.group(1) else "DFF", instance))
    if not registers:
        fault("%s lists no kept register" % path)
    return registers


def command_banks(arguments):
    registers = read_register_record(arguments.registers)
    modules = read_modules(arguments.rtl)
    if arguments.top not in modules:
        fault("module %s is not among the sources" % arguments.top)
    banks = collections.OrderedDict()
    for source, kind, _ in registers:
        path, variable, indices = split_source(source)
        if not indices:
            element = ()
        else:
            element = tuple(indices[:-1])
        name = ".".join(path + [variable])
        entry = banks.setdefault(name, {"path": path, "variable": variable, "width": 0, "kinds": set(),
                                        "elements": set(), "scalar": not indices})
        entry["width"] += 1
        entry["kinds"].add(kind)
        entry["elements"].add(element)
    lines = ["\t".join(BANK_FIELDS)]
    for name, entry in banks.items():
        reference, clock = resolve_clock(modules, arguments.top, entry["path"], entry["variable"])
        if entry["kinds"] == {"DFFE"}:
            enable = "hold"
        elif entry["kinds"] == {"DFF"}:
            enable = "every"
        else:
            enable = "mixed"
        elements = ";".join(",".join(str(index) for index in element) for element in sorted(entry["elements"]))
        unit = entry["path"][0] if entry["path"] else arguments.top
        lines.append("\t".join([name, unit, str(entry["width"]), enable, clock, reference, elements or "-"]))
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by checks/load_duty.py banks from %s\n" % arguments.registers)
        handle.write("\n".join(lines) + "\n")
    print("%d banks, %d registers from %s" % (len(banks), len(registers), arguments.registers))


def read_banks(path):
    try:
        with open(path) as handle:
            lines = [line for line in handle.read().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        fault("cannot read %s: %s" % (path, error.strerror))
    if not lines or tuple(lines[0].split("\t")) != BANK_FIELDS:
        fault("%s: first line is not the bank header" % path)
    banks = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(BANK_FIELDS):
            fault("%s: bank line %d has %d fields" % (path, number, len(fields)))
        bank = dict(zip(BANK_FIELDS, fields))
        try:
            bank["width"] = int(bank["width"])
        except ValueError:
            fault("%s: bank line %d has no width" % (path, number))
        banks.append(bank)
    if not banks:
        fault("%s lists no bank" % path)
    return banks


# ----------------------------------------------------------------------------
# Monitor
# ----------------------------------------------------------------------------
def upward(name, scope):
    """A name of the bound module's own scope is reached through the module's
    name, since only a dotted name is looked up outside the monitor."""
    return name if "." in name else "%s.%s" % (scope, name)


def bank_expression(bank, scope):
    name = upward(bank["bank"], scope)
    if bank["elements"] in ("-", ""):
        return name
    parts = []
    for element in bank["elements"].split(";"):
        indices = "".join("[%s]" % index for index in element.split(",") if index != "")
        parts.append(name + indices)
    return "{" + ", ".join(parts) + "}" if len(parts) > 1 else parts[0]


def command_monitor(arguments):
    banks = read_banks(arguments.banks)
    clocks = collections.OrderedDict()
    for bank in banks:
        clocks.setdefault(bank["clock_reference"], len(clocks))
    events = [event.split("=", 1) for event in arguments.event]

    out = []
    emit = out.append
    emit("// " + "=" * 76)
    emit("// %s  Load counts of every register bank" % os.path.basename(arguments.out))
    emit("// " + "=" * 76)
    emit("// Generated by checks/load_duty.py monitor from %s" % arguments.banks)
    emit("")
    emit("module %s;" % arguments.module)
    emit("")
    for clock, index in clocks.items():
        emit("  longint edges_%d = 0;" % index)
        emit("  realtime first_%d = -1.0, last_%d = -1.0;" % (index, index))
    for number, (name, _) in enumerate(events):
        emit("  longint event_%d = 0, event_first_%d = -1, event_last_%d = -1;" % (number, number, number))
    for number, bank in enumerate(banks):
        emit("  logic [%d:0] bank_%d, held_%d;" % (bank["width"] - 1, number, number))
        emit("  longint loads_%d = 0, load_first_%d = -1, load_last_%d = -1;" % (number, number, number))
        emit("  assign bank_%d = %s;" % (number, bank_expression(bank, arguments.scope)))
    emit("")
    emit("  // Widths against the register record")
    emit("  initial begin")
    for number, bank in enumerate(banks):
        emit("    if ($bits(%s) != %d) $fatal(1, \"LOAD-FAULT width of %s\");"
             % (bank_expression(bank, arguments.scope), bank["width"], bank["bank"]))
    emit("  end")
    for clock, index in clocks.items():
        emit("")
        emit("  // Banks on %s" % clock)
        emit("  always @(posedge %s) begin" % upward(clock, arguments.scope))
        emit("    if (first_%d < 0.0) first_%d = $realtime;" % (index, index))
        emit("    last_%d = $realtime;" % index)
        for number, bank in enumerate(banks):
            if bank["clock_reference"] != clock:
                continue
            # The values read at an edge were loaded at the one before it
            emit("    if (edges_%d > 0 && bank_%d != held_%d) begin" % (index, number, number))
            emit("      loads_%d++;" % number)
            emit("      if (load_first_%d < 0) load_first_%d = edges_%d - 1;" % (number, number, index))
            emit("      load_last_%d = edges_%d - 1;" % (number, index))
            emit("    end")
            emit("    held_%d = bank_%d;" % (number, number))
        if index == 0:
            for number, (name, expression) in enumerate(events):
                emit("    if (%s) begin" % expression)
                emit("      event_%d++;" % number)
                emit("      if (event_first_%d < 0) event_first_%d = edges_0;" % (number, number))
                emit("      event_last_%d = edges_0;" % number)
                emit("    end")
        emit("    edges_%d++;" % index)
        emit("  end")
    emit("")
    emit("  final begin")
    for clock, index in clocks.items():
        emit("    $display(\"LOAD-CLOCK %%m %s %%0d %%0.3f %%0.3f\", edges_%d, first_%d, last_%d);"
             % (clock, index, index, index))
    for number, (name, _) in enumerate(events):
        emit("    $display(\"LOAD-EVENT %%m %s %%0d %%0d %%0d\", event_%d, event_first_%d, event_last_%d);"
             % (name, number, number, number))
    for number, bank in enumerate(banks):
        emit("    $display(\"LOAD-BANK %%m %s %%0d %%0d %%0d\", loads_%d, load_first_%d, load_last_%d);"
             % (bank["bank"], number, number, number))
    emit("    $display(\"LOAD-END %m %0.3f\", $realtime);")
    emit("  end")
    emit("")
    emit("endmodule")
    emit("")
    emit("bind %s %s u_%s ();" % (arguments.scope, arguments.module, arguments.module))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("monitor of %d banks on %d clocks in %s" % (len(banks), len(clocks), arguments.out))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def read_log(arguments, banks):
    faults, log = simulation_run.read_run(arguments.status, arguments.log)
    clocks, events, loads = {}, {}, {}
    end_ns = None
    for line in log:
        fields = line.split()
        if not fields or not fields[0].startswith("LOAD-") or len(fields) < 3:
            continue
        if fields[1].rsplit(".", 1)[0] != arguments.instance:
            continue
        try:
            if fields[0] == "LOAD-CLOCK" and len(fields) == 6:
                clocks[fields[2]] = (int(fields[3]), float(fields[4]), float(fields[5]))
            elif fields[0] == "LOAD-EVENT" and len(fields) == 6:
                events[fields[2]] = tuple(int(value) for value in fields[3:])
            elif fields[0] == "LOAD-BANK" and len(fields) == 6:
                loads[fields[2]] = tuple(int(value) for value in fields[3:])
            elif fields[0] == "LOAD-END" and len(fields) == 3:
                end_ns = float(fields[2])
            else:
                faults.append("cannot read the line '%s'" % line)
        except ValueError:
            faults.append("cannot read the line '%s'" % line)
    if arguments.monitor:
        refused = monitor_lines_refused(arguments.monitor, log, banks)
        if refused:
            faults.append("the simulator refused the monitor at %s" % ", ".join(refused))
    if end_ns is None:
        faults.append("no LOAD-END line for %s" % arguments.instance)
    missing = [bank["bank"] for bank in banks if bank["bank"] not in loads]
    if missing:
        faults.append("no count for %d banks of %s, first %s" % (len(missing), arguments.instance, missing[0]))
    return faults, clocks, events, loads, end_ns


def monitor_lines_refused(monitor, log, banks):
    """Banks whose monitor lines the simulator's log points at."""
    try:
        with open(monitor) as handle:
            text = handle.read().splitlines()
    except OSError as error:
        fault("cannot read %s: %s" % (monitor, error.strerror))
    bank_of_line = {}
    for number, line in enumerate(text, start=1):
        match = re.search(r"\bbank_(\d+)\b", line)
        if match and int(match.group(1)) < len(banks):
            bank_of_line[number] = banks[int(match.group(1))]["bank"]
        elif "$bits(" in line:
            for bank in banks:
                if "width of %s\"" % bank["bank"] in line:
                    bank_of_line[number] = bank["bank"]
    name = re.escape(os.path.basename(monitor))
    refused = []
    for line in log:
        match = re.search(name + r":(\d+)", line)
        if match:
            bank = bank_of_line.get(int(match.group(1)), "line %s" % match.group(1))
            if bank not in refused:
                refused.append(bank)
    return refused


def flop_energy(arguments, banks):
    """Clock pin energy per held cycle of each bank's flops, from the cells
    that the sign-off's power table gives them."""
    cells = {}
    path = os.path.join(arguments.record, "power", "instances.tsv")
    try:
        with open(path) as handle:
            for line in handle.read().splitlines()[1:]:
                fields = line.split("\t")
                if len(fields) != 6:
                    fault("%s: cannot read the line '%s'" % (path, line[:80]))
                cells[fields[0]] = fields[1]
    except OSError as error:
        fault("cannot read %s: %s" % (path, error.strerror))
    registers = read_register_record(arguments.registers)
    by_bank = collections.defaultdict(list)
    for source, _, instance in registers:
        path_components, variable, _ = split_source(source)
        by_bank[".".join(path_components + [variable])].append(instance)
    needed = {}
    absent = []
    for bank in banks:
        for instance in by_bank.get(bank["bank"], []):
            if instance not in cells:
                if not arguments.absent_cell:
                    fault("register %s is not in the power table" % instance)
                cells[instance] = arguments.absent_cell
                absent.append(instance)
            needed[cells[instance]] = None
    library = power_liberty.read_cells(arguments.liberty, set(needed))
    templates = power_liberty.power_templates(arguments.liberty)
    for cell in needed:
        if cell not in library:
            fault("no Liberty cell %s" % cell)
        energies = power_liberty.clock_pin_energy(library[cell], arguments.slew_ps / 1000.0, FLOP_STATES, templates)
        needed[cell] = sum(energies) / len(energies)
    return {bank["bank"]: sum(needed[cells[instance]] for instance in by_bank.get(bank["bank"], []))
            for bank in banks}, absent


def command_report(arguments):
    banks = read_banks(arguments.banks)
    faults, clocks, events, loads, end_ns = read_log(arguments, banks)
    if faults:
        fault("; ".join(faults))
    energy, absent = flop_energy(arguments, banks) if arguments.record else ({}, [])

    rows = []
    for bank in banks:
        clock_reference = bank["clock_reference"]
        if clock_reference not in clocks:
            fault("no edge count of %s for %s" % (clock_reference, bank["bank"]))
        edges, first_ns, last_ns = clocks[clock_reference]
        if edges < 2:
            fault("%s has %d edges" % (clock_reference, edges))
        count, first, last = loads[bank["bank"]]
        duty = count / edges
        frequency_hz = (edges - 1) / ((last_ns - first_ns) * 1e-9)
        held_mw = energy.get(bank["bank"], 0.0) * 1e-12 * frequency_hz * (1.0 - duty) * 1e3
        clock_mw = energy.get(bank["bank"], 0.0) * 1e-12 * frequency_hz * 1e3
        rows.append((bank, count, edges, duty, first, last, frequency_hz, clock_mw, held_mw))

    lines = []
    say = lines.append
    say("Load duty of %s in %s" % (arguments.level, arguments.instance))
    say("simulation: %s, ended at %.3f ns" % (arguments.log, end_ns))
    for reference, (edges, first_ns, last_ns) in clocks.items():
        say("clock %s: %d rising edges from %.3f to %.3f ns" % (reference, edges, first_ns, last_ns))
    for name, (count, first, last) in events.items():
        say("event %s: %d cycles, first at edge %d, last at edge %d" % (name, count, first, last))
    if absent:
        say("not in the power table, taken as %s: %s" % (arguments.absent_cell, ", ".join(absent)))
    say("A load counts where any bit differs from the value at the edge before; a load of the same")
    say("value is not seen, so each duty is a lower bound of its enable's duty.")
    say("")
    say("BANKS")
    say("%-48s %-18s %6s %-6s %-30s %9s %8s %9s %9s %9s %9s" % ("bank", "unit", "width", "enable", "clock", "loads",
                                                              "duty", "first", "last", "clock_mw", "held_mw"))
    for bank, count, edges, duty, first, last, frequency_hz, clock_mw, held_mw in rows:
        say("%-48s %-18s %6d %-6s %-30s %9d %8.5f %9d %9d %9.4f %9.4f" % (
            bank["bank"], bank["unit"], bank["width"], bank["enable"], bank["clock"], count, duty, first, last,
            clock_mw, held_mw))
    say("")
    flops = sum(row[0]["width"] for row in rows)
    say("SUMMARY")
    say("banks %d, flip-flops %d" % (len(rows), flops))
    for share in SHARES:
        below = sum(row[0]["width"] for row in rows if row[3] < share)
        say("flip-flops in banks loading in fewer than %2.0f%% of cycles: %6d (%5.1f%%)"
            % (share * 100, below, 100.0 * below / flops))
    if energy:
        say("flop clock pins, value held, all cycles: %.3f mW" % sum(row[7] for row in rows))
        say("ideal gating saving, cycles without a load: %.3f mW" % sum(row[8] for row in rows))
        units = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for bank, count, edges, duty, first, last, frequency_hz, clock_mw, held_mw in rows:
            units[bank["unit"]][0] += bank["width"]
            units[bank["unit"]][1] += clock_mw
            units[bank["unit"]][2] += held_mw
        say("")
        say("UNITS")
        say("%-24s %7s %9s %9s" % ("unit", "flops", "clock_mw", "held_mw"))
        for unit, (count, clock_mw, held_mw) in sorted(units.items(), key=lambda item: -item[1][2]):
            say("%-24s %7d %9.4f %9.4f" % (unit, count, clock_mw, held_mw))
    say("")
    say("LOAD-DUTY PASS %s: %d banks, %d flip-flops" % (arguments.level, len(rows), flops))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    print(lines[-1])


def main():
    parser = argparse.ArgumentParser(description="Load duty of register banks")
    commands = parser.add_subparsers(dest="command", required=True)
    banks = commands.add_parser("banks")
    banks.add_argument("--registers", required=True)
    banks.add_argument("--top", required=True)
    banks.add_argument("--rtl", nargs="+", required=True)
    banks.add_argument("--out", required=True)
    monitor = commands.add_parser("monitor")
    monitor.add_argument("--banks", required=True)
    monitor.add_argument("--scope", required=True)
    monitor.add_argument("--module", required=True)
    monitor.add_argument("--event", action="append", default=[])
    monitor.add_argument("--out", required=True)
    report = commands.add_parser("report")
    report.add_argument("--banks", required=True)
    report.add_argument("--level", required=True)
    report.add_argument("--instance", required=True)
    report.add_argument("--log", required=True)
    report.add_argument("--status", required=True)
    report.add_argument("--registers")
    report.add_argument("--monitor")
    report.add_argument("--record")
    report.add_argument("--liberty")
    report.add_argument("--slew-ps", type=float, default=50.0)
    report.add_argument("--absent-cell")
    report.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"banks": command_banks, "monitor": command_monitor, "report": command_report}[arguments.command](arguments)
    except (Fault, power_liberty.LibertyError) as error:
        print("LOAD-FAULT %s" % error)
        if getattr(arguments, "out", None):
            with open(arguments.out, "w") as handle:
                handle.write("LOAD-FAULT %s\n" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
