#!/usr/bin/env python3
# ============================================================================
# flat_netlist.py  Top netlist flattened through the partitions
# ============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    sys.exit(f"flat_netlist: {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return "\\" + name + " "


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield [token]
        else:
            statement.append(token)


def read_net(tokens, at):
    """One net reference: (name, bit or None), and the next position."""
    name = tokens[at]
    if at + 3 < len(tokens) and tokens[at + 1] == "[" and tokens[at + 3] == "]":
        return (name, int(tokens[at + 2])), at + 4
    return (name, None), at + 1


def read_expression(tokens, at):
    """A connection: a list of net references, most significant first."""
    if tokens[at] == ")":
        return [], at
    if tokens[at] == "{":
        nets = []
        at += 1
        while tokens[at] != "}":
            net, at = read_net(tokens, at)
            nets.append(net)
            if tokens[at] == ",":
                at += 1
        return nets, at + 1
    net, at = read_net(tokens, at)
    return [net], at


def read_module(path):
    module = {"name": None, "ports": {}, "wires": {}, "cells": []}
    with open(path) as source:
        for tokens in statements(source.read()):
            if not tokens:
                continue
            head = tokens[0]
            if head == "module":
                if module["name"]:
                    fail(f"{path} holds more than one module")
                module["name"] = tokens[1]
            elif head in ("input", "output", "inout", "wire"):
                width = None
                at = 1
                if tokens[1] == "[":
                    width = (int(tokens[2]), int(tokens[4]))
                    at = 6
                for name in tokens[at:]:
                    if name == ",":
                        continue
                    kind = "wires" if head == "wire" else "ports"
                    module[kind][name] = (head, width)
            elif head == "endmodule":
                pass
            else:
                if len(tokens) < 4 or tokens[2] != "(":
                    fail(f"statement not understood in {path}: {' '.join(tokens[:8])}")
                pins = []
                at = 3
                while tokens[at] != ")":
                    if tokens[at] == ",":
                        at += 1
                        continue
                    if tokens[at] != ".":
                        fail(f"positional connection on {tokens[1]} in {path}")
                    pin = tokens[at + 1]
                    nets, at = read_expression(tokens, at + 3)
                    if tokens[at] != ")":
                        fail(f"connection of {tokens[1]}.{pin} not understood in {path}")
                    pins.append((pin, nets))
                    at += 1
                module["cells"].append((tokens[0], tokens[1], pins))
    return module


def bits(width):
    if width is None:
        return [None]
    high, low = width
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def net_text(net):
    name, bit = net
    text = name + (" " if name.startswith("\\") else "")
    return text if bit is None else f"{text}[{bit}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = read_module(args.top)
    stage = read_module(args.partition)
    instances = [cell for cell in top["cells"] if cell[0] == stage["name"]]
    if not instances:
        fail(f"no instance of {stage['name']} in {args.top}")

    # Partition pins to top nets
    outside = {}
    for _, instance, pins in instances:
        for pin, nets in pins:
            if pin not in stage["ports"]:
                fail(f"{instance}.{pin} is no port of {stage['name']}")
            order = bits(stage["ports"][pin][1])
            if nets and len(nets) != len(order):
                fail(f"{instance}.{pin} connects {len(nets)} bits of {len(order)}")
            for bit, net in zip(order, nets):
                outside[(instance, pin, bit)] = net

    lines = []
    with open(args.top) as source:
        text = source.read()
    body, end = text.rsplit("endmodule", 1)
    instance_pattern = re.compile(r"^\s*" + re.escape(stage["name"]) + r"\s+\S+\s*\(.*?\);\s*\n", re.M | re.S)
    body, removed = instance_pattern.subn("", body)
    if removed != len(instances):
        fail(f"removed {removed} partition instances of {len(instances)}")
    lines.append(body.rstrip("\n"))

    for _, instance, _ in instances:
        prefix = plain(instance) + "/"
        lines.append("")
        lines.append(f" // {stage['name']} {instance}")

        def inner(net):
            name, bit = net
            if name in stage["ports"]:
                mapped = outside.get((instance, name, bit))
                if mapped is not None:
                    return net_text(mapped)
                suffix = "" if bit is None else f"[{bit}]"
                return escaped(prefix + plain(name) + suffix)
            suffix = "" if bit is None else f"[{bit}]"
            return escaped(prefix + plain(name) + suffix)

        for name, (_, width) in stage["wires"].items():
            for bit in bits(width):
                lines.append(f" wire {inner((name, bit))};")
        for name, (_, width) in stage["ports"].items():
            for bit in bits(width):
                if (instance, name, bit) not in outside or outside[(instance, name, bit)] is None:
                    lines.append(f" wire {inner((name, bit))};")
        for kind, name, pins in stage["cells"]:
            connections = []
            for pin, nets in pins:
                if not nets:
                    connections.append(f".{pin}()")
                elif len(nets) == 1:
                    connections.append(f".{pin}({inner(nets[0])})")
                else:
                    connections.append(f".{pin}({{{', '.join(inner(net) for net in nets)}}})")
            lines.append(f" {kind} {escaped(prefix + plain(name))}(" + ",\n    ".join(connections) + ");")

    lines.append("endmodule" + end)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    cells = sum(1 for cell in top["cells"] if cell[0] != stage["name"]) + len(instances) * len(stage["cells"])
    print(f"{args.out}: {cells} cells, {len(instances)} partitions flattened")


if __name__ == "__main__":
    main()
