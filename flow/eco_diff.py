#!/usr/bin/env python3
# ============================================================================
# eco_diff.py  What a metal change altered between two DEF files
# ============================================================================

import argparse
import collections
import re
import sys


def sections(path):
    """Components, net wiring, special wiring and fill of a DEF, by name."""
    components, nets, special, fills = {}, {}, {}, collections.Counter()
    section = None
    current = None
    buffer = []
    fill_layer = None

    def flush():
        if current is not None:
            target = nets if section == "NETS" else special
            target[current] = " ".join(buffer)

    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "FILLS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            flush()
            section, current, buffer = None, None, []
            continue
        if section == "COMPONENTS" and words[0] == "-":
            components[words[1]] = " ".join(words[2:]).rstrip(" ;")
        elif section in ("NETS", "SPECIALNETS"):
            if words[0] == "-":
                flush()
                current, buffer = words[1], []
            buffer.append(line.strip())
        elif section == "FILLS":
            if words[0] == "-" and words[1] == "LAYER":
                fill_layer = words[2]
            rects = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            for rect in rects:
                fills[(fill_layer,) + tuple(map(int, rect))] += 1
    return components, nets, special, fills


def wiring(text):
    """The routing of a net's entry, without its connections."""
    position = text.find("+ ROUTED")
    return text[position:] if position >= 0 else ""


VIA = re.compile(r"^(?:Via|via)(\d)|^TopVia(\d)")
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def cut_of(via):
    """Cut layer and the two metals of a via by its name."""
    match = re.match(r"(Via|TopVia)(\d)", via)
    if not match:
        return via, None, None
    index = int(match.group(2)) - 1 + (5 if match.group(1) == "TopVia" else 0)
    return f"{match.group(1)}{match.group(2)}", METALS[index], METALS[index + 1]


def geometry(text):
    """The pieces of a net's routing: wire segments, vias and patches."""
    pieces = set()
    for path in re.split(r"\+ ROUTED |\bNEW ", wiring(text))[1:]:
        tokens = re.findall(r"\( [^)]* \)|RECT \( [^)]* \)|\S+", path)
        layer = tokens[0]
        last = None
        for token in tokens[1:]:
            if token.startswith("RECT"):
                pieces.add((layer, "rect", last, token))
            elif token.startswith("("):
                values = token.strip("() ").split()
                if len(values) < 2:
                    continue
                x = last[0] if values[0] == "*" and last else values[0]
                y = last[1] if values[1] == "*" and last else values[1]
                point = (x, y)
                if last is not None and point != last:
                    pieces.add((layer, "wire") + tuple(sorted([last, point])))
                last = point
            elif re.match(r"(Via|TopVia|via)", token):
                cut, bottom, top = cut_of(token)
                pieces.add((cut, "via", token, last))
                layer = top if layer == bottom else bottom or layer
            elif token in ("MASK", "TAPER", "STYLE", "VIRTUAL") or token.isdigit() or token == "+":
                continue
            elif re.match(r"(Metal|TopMetal)", token):
                layer = token
    return pieces


def pins(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--allowed", nargs="*", default=[], help="layers and vias that may change")
    arguments = parser.parse_args()

    start_components, start_nets, start_special, start_fills = sections(arguments.start)
    final_components, final_nets, final_special, final_fills = sections(arguments.final)

    moved = [name for name in start_components
             if name in final_components and start_components[name] != final_components[name]]
    removed = [name for name in start_components if name not in final_components]
    added = [name for name in final_components if name not in start_components]

    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    rewired = []
    rerouted = []
    changed_layers = collections.Counter()
    for name in sorted(set(start_nets) & set(final_nets)):
        before, after = start_nets[name], final_nets[name]
        if pins(before) != pins(after):
            rewired.append(name)
        old, new = geometry(before), geometry(after)
        if old != new:
            rerouted.append(name)
            for piece in old ^ new:
                changed_layers[piece[0]] += 1
    for name in new_nets:
        for piece in geometry(final_nets[name]):
            changed_layers[piece[0]] += 1
    def special_form(text):
        head, _, body = text.partition("+")
        return sorted(re.findall(r"\( [^)]* \)", head)), body

    special_changed = sorted(name for name in set(start_special) | set(final_special)
                             if special_form(start_special.get(name, "")) != special_form(final_special.get(name, "")))

    fill_changes = collections.Counter()
    for key in set(start_fills) | set(final_fills):
        if start_fills[key] != final_fills[key]:
            fill_changes[key[0]] += abs(start_fills[key] - final_fills[key])

    unexpected = [net for net in rerouted if net not in rewired]
    masks = sorted(set(changed_layers) | set(fill_changes))
    outside = [mask for mask in masks if arguments.allowed and mask not in arguments.allowed]

    with open(arguments.report, "w") as report:
        def line(name, value):
            report.write(f"{name:44s} {value}\n")
        line("cells added", len(added))
        line("cells removed", len(removed))
        line("cells moved, turned or resized", len(moved))
        line("nets added", len(new_nets))
        line("nets removed", len(gone_nets))
        line("nets with other pins", len(rewired))
        line("nets with other wiring", len(rerouted) + len(new_nets))
        line("of which nets with the same pins", len(unexpected))
        line("special nets with other wiring", len(special_changed))
        for layer, count in sorted(fill_changes.items()):
            line(f"fill shapes changed {layer}", count)
        for layer, count in sorted(changed_layers.items()):
            line(f"wiring pieces changed {layer}", count)
        line("masks changed", " ".join(masks))
        line("masks changed outside the allowed", " ".join(outside) or "none")
        for name in unexpected:
            line("rerouted with the same pins", name)
        for name in moved + removed + added:
            line("cell changed", name)
    print(open(arguments.report).read(), end="")
    if moved or removed or added or special_changed or outside:
        sys.exit("ECO-FAULT the change reaches cells, special wiring or masks outside the allowed")


if __name__ == "__main__":
    main()
