#!/usr/bin/env python3
# ============================================================================
# flat_spef.py  Top and partition parasitics merged on flat names
# ============================================================================

import argparse
import re
import sys

SPECIAL = re.compile(r"([^A-Za-z0-9_/])")


def fail(message):
    sys.exit(f"flat_spef: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return SPECIAL.sub(r"\\\1", name)


def split_node(token):
    """Name and suffix of a node token, split at the first unescaped colon."""
    at = 0
    while True:
        at = token.find(":", at)
        if at < 0:
            return token, None
        if at == 0 or token[at - 1] != "\\":
            return token[:at], token[at + 1:]
        at += 1


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.units = {}
        section = "header"
        net = None
        with open(path) as source:
            for line in source:
                line = line.rstrip("\n")
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if section == "header":
                    if head == "*NAME_MAP":
                        section = "names"
                        continue
                    if head == "*PORTS":
                        section = "ports"
                        continue
                    if head in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                        self.units[head] = (float(words[1]), words[2].upper())
                    self.header.append(line)
                elif section == "names":
                    if head == "*PORTS":
                        section = "ports"
                    elif head == "*D_NET":
                        section = "nets"
                    else:
                        self.names[head] = words[1]
                        continue
                if section == "ports" and head != "*PORTS":
                    if head == "*D_NET":
                        section = "nets"
                    else:
                        self.ports.append(words)
                        continue
                if section == "nets":
                    if head == "*D_NET":
                        net = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
                        part = None
                    elif head == "*CONN":
                        part = "conn"
                    elif head == "*CAP":
                        part = "cap"
                    elif head == "*RES":
                        part = "res"
                    elif head == "*END":
                        self.nets.append(net)
                        net = None
                    elif head.startswith("*") and head not in ("*I", "*P"):
                        fail(f"{path}: section {head} not handled")
                    elif net is None or part is None:
                        fail(f"{path}: line outside a net: {line}")
                    else:
                        net[part].append(words)
        if section != "nets":
            fail(f"{path}: no nets found")

    def name(self, token):
        return self.names.get(token, token)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = Spef(args.top)
    stage = Spef(args.partition)
    for unit in ("*T_UNIT", "*R_UNIT"):
        if top.units.get(unit) != stage.units.get(unit):
            fail(f"{unit} differs: {top.units.get(unit)} and {stage.units.get(unit)}")
    scale = {"PF": 1e-12, "FF": 1e-15}
    top_cap = top.units["*C_UNIT"][0] * scale[top.units["*C_UNIT"][1]]
    stage_cap = stage.units["*C_UNIT"][0] * scale[stage.units["*C_UNIT"][1]]
    cap_factor = stage_cap / top_cap

    # Partition instances in the top's name map
    instance_of = {}
    for token, name in top.names.items():
        if unescape(name) in args.instances:
            instance_of[token] = unescape(name)
    for name in args.instances:
        instance_of[name] = name
    if len(set(instance_of.values())) != len(args.instances):
        fail("a partition instance is missing from the top parasitics")

    # Partition port nets by port name
    port_net = {}
    port_token = {}
    for net in stage.nets:
        for words in net["conn"]:
            if words[0] == "*P":
                port = unescape(stage.name(words[1]))
                port_net[port] = net
                port_token[words[1]] = port
                port_token[net["name"]] = port
                port_token[escape(port)] = port

    # Top nets at each partition pin
    junction = {}
    merged = {}
    counter = 90000000
    for net in top.nets:
        for words in net["conn"]:
            if words[0] != "*I":
                continue
            base, pin = split_node(words[1])
            if base in instance_of:
                counter += 1
                key = (instance_of[base], unescape(pin))
                if key in junction:
                    fail(f"partition pin {key} on two top nets")
                junction[key] = f"{net['name']}:{counter}"
                merged.setdefault(net["name"], []).append(key)

    offset = {name: (index + 1) * 10000000 for index, name in enumerate(args.instances)}

    # Flat names of the partition ports that the top leaves open
    open_port = {}

    def stage_token(token, instance):
        base, suffix = split_node(token)
        if base in port_token:
            port = port_token[base]
            key = (instance, port)
            if key not in junction:
                if key not in open_port:
                    open_port[key] = escape(instance + "/" + port)
                    counter_open = 80000000 + len(open_port)
                    junction[key] = f"{open_port[key]}:{counter_open}"
                junction_token = junction[key]
            else:
                junction_token = junction[key]
            if suffix is None:
                return junction_token
            net_token = junction_token.rsplit(":", 1)[0]
            return f"{net_token}:{int(suffix) + offset[instance]}"
        if base.startswith("*"):
            base = f"*{int(base[1:]) + offset[instance]}"
        else:
            base = escape(instance + "/" + unescape(base))
        return base if suffix is None else f"{base}:{suffix}"

    def top_token(token):
        base, suffix = split_node(token)
        if base in instance_of and suffix is not None:
            return junction[(instance_of[base], unescape(suffix))]
        return token

    out = open(args.out, "w")
    for line in top.header:
        if line.startswith("*DESIGN ") or line.startswith("*DESIGN\t"):
            out.write(line + "\n")
            out.write(f"// corner {args.corner}\n")
        else:
            out.write(line + "\n")
    out.write("\n*NAME_MAP\n")
    for token, name in top.names.items():
        if token not in instance_of:
            out.write(f"{token} {name}\n")
    for instance in args.instances:
        for token, name in stage.names.items():
            if token in port_token:
                continue
            out.write(f"*{int(token[1:]) + offset[instance]} {escape(instance + '/' + unescape(name))}\n")
    out.write("\n*PORTS\n")
    for words in top.ports:
        out.write(" ".join(words) + "\n")

    def write_net(name, total, conns, caps, ress):
        out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
        for words in conns:
            out.write(" ".join(words) + "\n")
        out.write("*CAP\n")
        ground = {}
        index = 0
        for words in caps:
            if len(words) == 3:
                ground[words[1]] = ground.get(words[1], 0.0) + float(words[2])
            else:
                index += 1
                out.write(f"{index} {words[1]} {words[2]} {words[3]}\n")
        for node, value in ground.items():
            index += 1
            out.write(f"{index} {node} {value:.6g}\n")
        out.write("*RES\n")
        for index, words in enumerate(ress, 1):
            out.write(f"{index} {words[1]} {words[2]} {words[3]}\n")
        out.write("*END\n")

    def stage_parts(net, instance):
        conns = []
        for words in net["conn"]:
            if words[0] == "*P":
                continue
            conns.append([words[0], stage_token(words[1], instance)] + words[2:])
        caps = []
        for words in net["cap"]:
            if len(words) == 3:
                caps.append([words[0], stage_token(words[1], instance), f"{float(words[2]) * cap_factor:.6g}"])
            else:
                caps.append([words[0], stage_token(words[1], instance), stage_token(words[2], instance),
                             f"{float(words[3]) * cap_factor:.6g}"])
        ress = [[words[0], stage_token(words[1], instance), stage_token(words[2], instance), words[3]]
                for words in net["res"]]
        return conns, caps, ress, net["total"] * cap_factor

    # Top nets, with the partition nets behind their pins
    written = 0
    for net in top.nets:
        conns = []
        for words in net["conn"]:
            base, _ = split_node(words[1])
            if words[0] == "*I" and base in instance_of:
                continue
            conns.append(words)
        caps = [[words[0]] + [top_token(word) for word in words[1:-1]] + [words[-1]] for words in net["cap"]]
        ress = [[words[0], top_token(words[1]), top_token(words[2]), words[3]] for words in net["res"]]
        total = net["total"]
        for instance, port in merged.get(net["name"], []):
            if port not in port_net:
                continue
            more_conns, more_caps, more_ress, more_total = stage_parts(port_net[port], instance)
            conns += more_conns
            caps += more_caps
            ress += more_ress
            total += more_total
        write_net(net["name"], total, conns, caps, ress)
        written += 1

    # Partition nets, and port nets that the top leaves open
    for instance in args.instances:
        for net in stage.nets:
            port = port_token.get(net["name"])
            if port is not None and (instance, port) in junction and (instance, port) not in open_port:
                continue
            conns, caps, ress, total = stage_parts(net, instance)
            name = stage_token(net["name"], instance)
            if port is not None:
                name = name.rsplit(":", 1)[0]
            write_net(name, total, conns, caps, ress)
            written += 1
    out.close()

    missing = sorted(key for key in junction if key[1] not in port_net and key not in open_port)
    print(f"{args.out}: corner {args.corner}, {written} nets, {len(merged)} top nets joined to partition pins, "
          f"{len(open_port)} partition ports open at the top, {len(missing)} partition pins without inner parasitics")


if __name__ == "__main__":
    main()
