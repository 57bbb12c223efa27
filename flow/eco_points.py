#!/usr/bin/env python3
# ============================================================================
# eco_points.py  Find existing nets that a metal ECO can tap
# ============================================================================
"""Lists the nets of a routed netlist whose function over a few named sources
equals a wanted function, by exhaustive evaluation of their cones."""

import argparse
import itertools
import re
import sys

# ----------------------------------------------------------------------------
# Netlist and cell functions
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|\w+)\s+(\\\S+|\S+)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\)")


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    text = open(path).read()
    body = text.split(");", 1)[1]
    for statement in body.split(");\n"):
        statement = " ".join(statement.split())
        match = re.match(r"(sg13g2_\w+|sic_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)", statement)
        if not match:
            continue
        pins = {pin: unescape(net) for pin, net in PIN.findall(match.group(3) + ")")}
        cells[unescape(match.group(2))] = (match.group(1), pins)
    return cells


def read_functions(path):
    functions, directions = {}, {}
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            functions[cell], directions[cell] = {}, {}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and cell and pin:
            directions[cell][pin] = match.group(1)
        match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return functions, directions


def to_python(expression):
    expression = expression.strip().replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression).strip()


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, cells, functions, directions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin, "input")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.compiled = {}

    def is_combinational(self, instance):
        master = self.cells[instance][0]
        outputs = self.functions.get(master, {})
        return outputs and all(not re.search(r"\b(IQ|IQN)\b", f) for f in outputs.values()) \
            and not master.startswith(("sg13g2_df", "sg13g2_sdf", "sg13g2_dlh", "sg13g2_dll", "sg13g2_tie"))

    def sources(self, net, limit=64):
        seen, found, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None or not self.is_combinational(driver[0]):
                found.add(current)
                if len(found) > limit:
                    return None
                continue
            master, pins = self.cells[driver[0]]
            stack.extend(net for pin, net in pins.items() if pin != driver[1]
                         and pin in re.findall(r"\w+", self.functions[master][driver[1]]))
        return found

    def evaluate(self, net, values, memo):
        if net in memo:
            return memo[net]
        driver = self.driver.get(net)
        if net in values:
            result = values[net]
        else:
            instance, pin = driver
            master, pins = self.cells[instance]
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(to_python(self.functions[master][pin]), key[0], "eval")
            inputs = {name: self.evaluate(pins[name], values, memo)
                      for name in re.findall(r"[A-Za-z_]\w*", self.functions[master][pin])}
            result = eval(self.compiled[key], {}, {"v": inputs})
        memo[net] = result
        return result


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def truth_table(netlist, net, variables, mask):
    patterns = len(variables)
    values = {}
    for index, variable in enumerate(variables):
        bits = 0
        for row in range(1 << patterns):
            if row >> index & 1:
                bits |= 1 << row
        values[variable] = bits
    return netlist.evaluate(net, values, {}) & mask


BUS_COMPARE = re.compile(r"\{(\w+)\[(\d+):(\d+)\]\}\s*==\s*(0x[0-9A-Fa-f]+|\d+)")


def expand(expression):
    """Writes {bus[hi:lo]} == value as a product of the bus's bits."""
    def product(match):
        name, high, low, value = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4), 0)
        bits = [("" if value >> (bit - low) & 1 else "~") + f"{{{name}[{bit}]}}" for bit in range(high, low - 1, -1)]
        return "(" + " & ".join(bits) + ")"
    return BUS_COMPARE.sub(product, expression)


def function_of(netlist, net, expression, max_sources):
    """True where the net equals the expression over every source of either."""
    sources = netlist.sources(net, max_sources)
    if sources is None:
        return False
    variables = set(re.findall(r"\{([^}]+)\}", expression))
    ordered = sorted(sources | variables)
    if len(ordered) > max_sources:
        return False
    mask = (1 << (1 << len(ordered))) - 1
    table = truth_table(netlist, net, ordered, mask)
    rows = {variable: sum(1 << row for row in range(1 << len(ordered)) if row >> index & 1)
            for index, variable in enumerate(ordered)}
    wanted = eval(re.sub(r"\{([^}]+)\}", lambda m: f"rows[{m.group(1)!r}]", expression), {"rows": rows}) & mask
    return table == wanted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--want", action="append", default=[],
                        help="NAME=EXPRESSION over source nets written as {net}")
    parser.add_argument("--near", default="", help="instance prefix of the nets to search")
    parser.add_argument("--expect", action="append", default=[],
                        help="NET=EXPRESSION that the net must equal; exits 1 otherwise")
    parser.add_argument("--taps", help="settings file whose eco_taps table gives the nets to prove")
    parser.add_argument("--max-sources", type=int, default=14)
    arguments = parser.parse_args()
    if arguments.taps:
        table = re.search(r"^set eco_taps \{\n(.*?)^\}", open(arguments.taps).read(), re.S | re.M)
        if not table:
            sys.exit(f"TAP-FAULT no eco_taps table in {arguments.taps}")
        for line in table.group(1).splitlines():
            match = re.match(r"\s*(\w+)\s+(\S+)\s+\{(.*)\}\s*$", line)
            if not match:
                sys.exit(f"TAP-FAULT unread line in {arguments.taps}: {line}")
            arguments.expect.append(f"{match.group(2)}={match.group(3)}")

    functions, directions = read_functions(arguments.liberty)
    netlist = Netlist(read_netlist(arguments.netlist), functions, directions)

    if arguments.expect:
        faults = 0
        for expect in arguments.expect:
            net, expression = expect.split("=", 1)
            expression = expand(expression)
            if net not in netlist.driver:
                print(f"TAP-FAULT {net} has no driver in {arguments.netlist}")
                faults += 1
            elif not expression:
                print(f"tap {net} driven by {'/'.join(netlist.driver[net])}")
            elif not function_of(netlist, net, expression, arguments.max_sources):
                print(f"TAP-FAULT {net} is not {expression}")
                faults += 1
            else:
                print(f"tap {net} proved: {expression}")
        sys.exit(1 if faults else 0)

    wants = []
    for want in arguments.want:
        name, expression = want.split("=", 1)
        expression = expand(expression)
        variables = sorted(set(re.findall(r"\{([^}]+)\}", expression)))
        wants.append((name, expression, variables))

    candidates = [net for net, (instance, _) in netlist.driver.items()
                  if instance.startswith(arguments.near) or not arguments.near]
    found = 0
    for net in sorted(candidates):
        sources = netlist.sources(net, arguments.max_sources)
        if not sources:
            continue
        for name, expression, variables in wants:
            if not sources <= set(variables):
                continue
            ordered = sorted(sources | set(variables))
            mask = (1 << (1 << len(ordered))) - 1
            table = truth_table(netlist, net, ordered, mask)
            rows = {}
            for index, variable in enumerate(ordered):
                rows[variable] = sum(1 << row for row in range(1 << len(ordered)) if row >> index & 1)
            wanted = eval(re.sub(r"\{([^}]+)\}", lambda m: f"rows[{m.group(1)!r}]", expression),
                          {"rows": rows}) & mask
            if table == wanted:
                print(f"{name:16s} {net:40s} driven by {'/'.join(netlist.driver[net])}  loads {len(netlist.loads.get(net, []))}")
                found += 1
            elif table == (~wanted & mask):
                print(f"{name + '_n':16s} {net:40s} driven by {'/'.join(netlist.driver[net])}  loads {len(netlist.loads.get(net, []))}")
                found += 1
    print(f"{found} nets match", file=sys.stderr)


if __name__ == "__main__":
    main()
