#!/usr/bin/env python3
# ============================================================================
# reset_crossing.py  Asynchronous reset crossings inside a clock family
# ============================================================================
#
# Every register on a clock derived from the root net (through the clock
# cells' clock pins and through dividers, registers whose output reaches such
# a pin) is a target. A target crosses a reset if a register in the logic
# cone of its data, enable or synchronous reset is asserted asynchronously by
# a reset port that does not also assert the target. Reset events that reach
# a register only through its data are seen at its clock edge and assert
# nothing. Targets named as synchronizers are left out, since they sample
# foreign signals by design.

import argparse
import json
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

FLOPS_ASYNC = {"$adff": "ARST", "$adffe": "ARST", "$aldff": "ALOAD", "$aldffe": "ALOAD"}
FLOPS_PLAIN = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
DATA_PINS = {"D", "EN", "SRST"}


def fault(message):
    print("RDC-FAULT " + message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Stubs and elaboration
# ----------------------------------------------------------------------------

def stub_modules(names, sources):
    """Empty modules with the port directions of the kit's models."""
    text = "\n".join(Path(source).read_text(errors="replace") for source in sources)
    stubs = []
    for name in names:
        match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(name), text, re.S)
        if match is None:
            fault("no model of %s in the kit's files" % name)
        body = match.group(1)
        header = re.match(r"\s*(#\s*\(.*?\))?\s*\((.*?)\)\s*;", body, re.S)
        if header is None:
            fault("cannot read the ports of %s" % name)
        ports = [port.strip() for port in header.group(2).split(",") if port.strip()]
        lines = []
        for port in ports:
            declared = re.search(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[[^\]]+\])?\s*[^;]*\b%s\b" % re.escape(port), body)
            if declared is None:
                fault("no direction for %s.%s" % (name, port))
            lines.append("  %s %s %s;" % (declared.group(1), declared.group(2) or "", port))
        stubs.append("module %s (%s);\n%s\nendmodule\n" % (name, ", ".join(ports), "\n".join(lines)))
    return "\n".join(stubs)


def elaborate(args, work):
    stubs = work / "stubs.v"
    stubs.write_text(stub_modules(args.blackbox, args.models))
    netlist = work / "design.json"
    script = work / "elaborate.ys"
    script.write_text("\n".join([
        "read_slang --empty-blackboxes --top %s %s %s" % (args.top, stubs, " ".join(args.files)),
        "hierarchy -top %s" % args.top,
        "proc",
        "flatten",
        "opt_clean",
        "write_json %s" % netlist,
    ]) + "\n")
    log = work / "elaborate.log"
    result = subprocess.run(["yosys", "-q", "-s", str(script), "-l", str(log)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.exists():
        fault("elaboration ended with status %d (%s)" % (result.returncode, log))
    return json.loads(netlist.read_text())


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, data, top):
        if top not in data.get("modules", {}):
            fault("no module %s after elaboration" % top)
        module = data["modules"][top]
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.names or name.count(".") < self.names[bit].count(".")):
                    self.names[bit] = name
        self.ports = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if port["direction"] == "input" and isinstance(bit, int):
                    self.ports[bit] = name
        self.driver = {}
        self.loads = defaultdict(list)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (cell_name, pin)
                    else:
                        self.loads[bit].append((cell_name, pin))

    def kind(self, cell_name):
        cell_type = self.cells[cell_name]["type"]
        if cell_type in FLOPS_ASYNC:
            return "async"
        if cell_type in FLOPS_PLAIN:
            return "plain"
        if cell_type.startswith("$") and "dff" not in cell_type and "latch" not in cell_type:
            return "logic"
        return "other"

    def reset_pin(self, cell_name):
        return FLOPS_ASYNC[self.cells[cell_name]["type"]]

    def pin(self, cell_name, pin):
        return [bit for bit in self.cells[cell_name]["connections"].get(pin, []) if isinstance(bit, int)]

    def outputs(self, cell_name):
        cell = self.cells[cell_name]
        directions = cell.get("port_directions", {})
        return [bit for pin, bits in cell["connections"].items() if directions.get(pin) == "output"
                for bit in bits if isinstance(bit, int)]

    def cone(self, bits):
        """Registers, ports and other cells that drive bits through logic."""
        sources = set()
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.ports:
                sources.add(("port", self.ports[bit]))
                continue
            if bit not in self.driver:
                continue
            cell_name, pin = self.driver[bit]
            if self.kind(cell_name) == "logic":
                for input_pin, input_bits in self.cells[cell_name]["connections"].items():
                    if self.cells[cell_name]["port_directions"].get(input_pin) != "output":
                        stack.extend(b for b in input_bits if isinstance(b, int))
            else:
                sources.add(("cell", cell_name))
        return sources


# ----------------------------------------------------------------------------
# Reset sets
# ----------------------------------------------------------------------------

def reset_sets(design, ignore_ports):
    """Reset ports that assert each register's reset asynchronously."""
    memo = {}

    def events_of(source, depth):
        kind, name = source
        if kind == "port":
            return set() if name in ignore_ports else {name}
        if (kind, name) in memo:
            return memo[(kind, name)]
        if depth > 40:
            fault("reset tree deeper than 40 registers at %s" % name)
        memo[(kind, name)] = set()
        # An event that reaches a register only through its D input is seen at
        # that register's clock edge, so it asserts nothing asynchronously.
        result = set()
        if design.kind(name) == "async":
            for inner in design.cone(design.pin(name, design.reset_pin(name))):
                result |= events_of(inner, depth + 1)
        memo[(kind, name)] = result
        return result

    sets = {}
    for cell_name in design.cells:
        if design.kind(cell_name) == "async":
            events = set()
            for source in design.cone(design.pin(cell_name, design.reset_pin(cell_name))):
                events |= events_of(source, 0)
            sets[cell_name] = frozenset(events)
    return sets


# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

def derived_clocks(design, root, clock_pins):
    """Nets reached from the root through clock pins of clock cells, buffers
    and inverters, and through registers whose output reaches a clock pin."""
    clocks = set()
    stack = list(root)
    while stack:
        bit = stack.pop()
        if bit in clocks:
            continue
        clocks.add(bit)
        for cell_name, pin in design.loads.get(bit, []):
            cell = design.cells[cell_name]
            if pin in clock_pins.get(cell["type"], ()) or cell["type"] in ("$not", "$buf", "$_NOT_", "$_BUF_"):
                stack.extend(design.outputs(cell_name))
            elif pin == "CLK" and design.kind(cell_name) in ("async", "plain"):
                # a divider: its output is a clock if it reaches a clock pin
                for out in design.pin(cell_name, "Q"):
                    if divides(design, out, clock_pins):
                        stack.append(out)
    return clocks


def divides(design, bit, clock_pins):
    """Whether a register output reaches a clock pin of a clock cell."""
    seen = set()
    stack = [bit]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for cell_name, pin in design.loads.get(bit, []):
            cell = design.cells[cell_name]
            if pin in clock_pins.get(cell["type"], ()):
                return True
            if design.kind(cell_name) == "logic":
                stack.extend(design.outputs(cell_name))
    return False


def register_name(cell_name):
    return re.sub(r"^\$driver\$", "", cell_name)


def main():
    parser = argparse.ArgumentParser(description="Finds asynchronous reset crossings among the registers of a clock family.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="kit files that hold the black boxes' ports")
    parser.add_argument("--blackbox", nargs="+", required=True)
    parser.add_argument("--clock", required=True, help="root net of the clocks whose registers are checked")
    parser.add_argument("--clock-pin", nargs="+", required=True, metavar="CELL:PIN",
                        help="clock inputs of the black-box clock cells, through which clocks are derived")
    parser.add_argument("--ignore-port", nargs="*", default=[], help="ports that only release resets")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.files + args.models:
        if not Path(path).is_file():
            fault("missing input %s" % path)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = Design(elaborate(args, work), args.top)
    sets = reset_sets(design, set(args.ignore_port))

    root = [bit for bit, name in design.names.items() if name == args.clock]
    if not root:
        fault("no net %s in %s" % (args.clock, args.top))
    clock_pins = defaultdict(set)
    for item in args.clock_pin:
        cell_type, _, pin = item.partition(":")
        if not pin:
            fault("clock pin %s is not CELL:PIN" % item)
        clock_pins[cell_type].add(pin)
    clocks = derived_clocks(design, root, clock_pins)

    registers = [name for name in design.cells if design.kind(name) in ("async", "plain")]
    domain = [name for name in registers if len(design.pin(name, "CLK")) == 1 and design.pin(name, "CLK")[0] in clocks]
    if not domain:
        fault("no register on a clock derived from %s" % args.clock)

    # A register without a reset holds data that the reset of its own clock
    # qualifies: the set that most registers with a reset on that clock have.
    by_clock = defaultdict(Counter)
    for name in domain:
        if name in sets:
            by_clock[design.pin(name, "CLK")[0]][sets[name]] += 1
    if not by_clock:
        fault("no register with an asynchronous reset on a clock derived from %s" % args.clock)
    clock_set = {bit: counts.most_common(1)[0][0] for bit, counts in by_clock.items()}

    crossings = []
    for target in domain:
        clock_bit = design.pin(target, "CLK")[0]
        if target not in sets and clock_bit not in clock_set:
            fault("register %s has no reset, nor any register with a reset on its clock %s"
                  % (register_name(target), design.names.get(clock_bit, clock_bit)))
        target_set = sets.get(target, clock_set.get(clock_bit))
        if re.search(r"_sync\b|_sync\.", target):
            continue
        bits = []
        for pin in DATA_PINS:
            bits.extend(design.pin(target, pin))
        for kind, source in design.cone(bits):
            if kind != "cell" or source not in sets:
                continue
            extra = sets[source] - target_set
            if extra:
                crossings.append((target, source, sorted(extra)))

    lines = []
    for bit in sorted(clocks, key=lambda b: design.names.get(b, str(b))):
        count = sum(1 for name in domain if design.pin(name, "CLK")[0] == bit)
        if count:
            lines.append("clock %s: %d registers, most reset by %s" % (
                design.names.get(bit, bit), count, ", ".join(sorted(clock_set.get(bit, ()))) or "no reset"))
    pairs = defaultdict(set)
    for target, source, extra in crossings:
        pairs[(register_name(source), ", ".join(extra))].add(register_name(target))
    for (source, extra), targets in sorted(pairs.items()):
        lines.append("CROSSING %s (reset also by %s) -> %s" % (source, extra, ", ".join(sorted(targets)[:6])
                                                                + (" and %d more" % (len(targets) - 6) if len(targets) > 6 else "")))
    lines.append("reset crossings on the clocks of %s: %d registers checked, %d source registers, %d pairs"
                 % (args.clock, len(domain), len(pairs), len(crossings)))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if crossings else 0)


if __name__ == "__main__":
    main()
