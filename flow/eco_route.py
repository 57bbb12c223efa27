#!/usr/bin/env python3
# ============================================================================
# eco_route.py  Hold every other wire while a metal change is routed
# ============================================================================
"""hold: writes a DEF in which every net outside the change is a special net
with its wiring as fixed shapes, so that the router sees it and cannot move
it. splice: puts the routing of the changed nets back into the full DEF."""

import argparse
import re
import sys


def read_widths(lef):
    widths, layer = {}, None
    for line in open(lef):
        match = re.match(r"\s*LAYER (\S+)\s*$", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*WIDTH\s+([0-9.]+)\s*;", line)
        if match and layer and layer not in widths:
            widths[layer] = float(match.group(1))
    return widths


def split_def(path):
    """Head, net entries, tail and the special nets' text of a DEF."""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries, current = [], []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and current:
            entries.append(current)
            current = []
        current.append(line)
    if current:
        entries.append(current)
    return lines[:start], entries, lines[end + 1:]


def entry_name(entry):
    return entry[0].split()[1]


def entry_shapes(entry, widths, dbu):
    """Rectangles and vias of a net's regular wiring."""
    text = " ".join(entry)
    routed = text.find("+ ROUTED")
    if routed < 0:
        return [], []
    rects, vias = [], []
    body = text[routed + len("+ ROUTED"):].rstrip(" ;")
    for path in re.split(r"\bNEW\b", body):
        tokens = re.findall(r"RECT \( [^)]* \)|\( [^)]* \)|\S+", path)
        if not tokens:
            continue
        layer = tokens[0]
        half = round(widths[layer] * dbu / 2)
        last = None
        for token in tokens[1:]:
            if token.startswith("RECT"):
                x0, y0, x1, y1 = map(int, token[4:].strip(" ()").split())
                rects.append((layer, last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
            elif token.startswith("("):
                values = token.strip("() ").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else half
                if last is not None and (x, y) != last:
                    grow_x = extension if x != last[0] else half
                    grow_y = extension if y != last[1] else half
                    rects.append((layer, min(x, last[0]) - grow_x, min(y, last[1]) - grow_y,
                                  max(x, last[0]) + grow_x, max(y, last[1]) + grow_y))
                last = (x, y)
            elif token in ("MASK", "VIRTUAL", "TAPER", "STYLE") or token.isdigit():
                raise SystemExit(f"ECO-FAULT {entry_name(entry)}: {token} in its wiring is not handled")
            else:
                vias.append((layer, last, token))
    return rects, vias


# ----------------------------------------------------------------------------
# Nets that lost pins
# ----------------------------------------------------------------------------
def read_pins(lefs):
    """Port rectangles of each cell pin, in database units of 1,000 a micron."""
    pins, sizes = {}, {}
    macro = pin = layer = None
    for lef in lefs:
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                box = [round(float(value) * 1000) for value in words[1:5]]
                pins.setdefault((macro, pin), []).append((layer, *box))
    return pins, sizes


def placed_rects(component, pin, pins, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    rects = []
    for layer, x0, y0, x1, y1 in pins.get((master, pin), []):
        xs = {"N": (x0, x1), "FS": (x0, x1), "S": (width - x1, width - x0), "FN": (width - x1, width - x0)}[orient]
        ys = {"N": (y0, y1), "FN": (y0, y1), "S": (height - y1, height - y0), "FS": (height - y1, height - y0)}[orient]
        rects.append((layer, x + xs[0], y + ys[0], x + xs[1], y + ys[1]))
    return rects


def via_layers(name):
    match = re.match(r"via(\d)_(\d)", name)
    if match:
        return f"Metal{match.group(1)}", f"Metal{match.group(2)}"
    cut, bottom, top = cut_of(name)
    return bottom, top


def cut_of(via):
    match = re.match(r"(Via|TopVia)(\d)", via)
    metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    if not match:
        return via, None, None
    index = int(match.group(2)) - 1 + (5 if match.group(1) == "TopVia" else 0)
    return f"{match.group(1)}{match.group(2)}", metals[index], metals[index + 1]


def pieces_of(entry):
    """Atomic pieces of a net's wiring: wires, vias and patches."""
    text = " ".join(entry)
    routed = text.find("+ ROUTED")
    if routed < 0:
        return []
    pieces = []
    for path in re.split(r"\bNEW\b", text[routed + len("+ ROUTED"):].rstrip(" ;")):
        tokens = re.findall(r"RECT \( [^)]* \)|\( [^)]* \)|\S+", path)
        layer, last, last_ext = tokens[0], None, None
        for token in tokens[1:]:
            if token.startswith("RECT"):
                pieces.append(("patch", layer, last, token))
            elif token.startswith("("):
                values = token.strip("() ").split()
                point = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                extension = values[2] if len(values) > 2 else None
                if last is not None and point != last:
                    pieces.append(("wire", layer, last, point, last_ext, extension))
                last, last_ext = point, extension
            else:
                pieces.append(("via", layer, last, token))
                bottom, top = via_layers(token)
                layer = top if layer == bottom else bottom
    return pieces


def point_text(point, extension):
    return f"( {point[0]} {point[1]}{' ' + extension if extension else ''} )"


def piece_text(piece):
    if piece[0] == "wire":
        _, layer, start, end, start_ext, end_ext = piece
        return f"{layer} {point_text(start, start_ext)} {point_text(end, end_ext)}"
    if piece[0] == "via":
        return f"{piece[1]} ( {piece[2][0]} {piece[2][1]} ) {piece[3]}"
    return f"{piece[1]} ( {piece[2][0]} {piece[2][1]} ) {piece[3]}"


def cut_back(entry, kept_rects):
    """Keeps of a net that lost pins only the ways into its other pins: wires
    that leave such a pin on its layer, and the vias and patches on the pin
    or at those wires' ends. The router draws the rest again."""
    def on_pin(layer, point):
        return any((layer is None or rect[0] == layer) and rect[1] <= point[0] <= rect[3] and rect[2] <= point[1] <= rect[4]
                   for rect in kept_rects)

    all_pieces = pieces_of(entry)
    wires = [piece for piece in all_pieces if piece[0] == "wire"
             and (on_pin(piece[1], piece[2]) or on_pin(piece[1], piece[3]))]
    ends = {point for wire in wires for point in wire[2:4]}
    pieces = wires + [piece for piece in all_pieces if piece[0] != "wire"
                      and (on_pin(None, piece[2]) or piece[2] in ends)]
    head = [line for line in entry if "+ ROUTED" not in line and not line.strip().startswith("NEW")]
    head[-1] = head[-1].rstrip(" ;")
    body = [f"      {'+ ROUTED' if index == 0 else 'NEW'} {piece_text(piece)}" for index, piece in enumerate(pieces)]
    if body:
        body[-1] += " ;"
    else:
        head[-1] += " ;"
    return head + body, len(pieces)


def hold(arguments):
    changed = {line.split()[0] for line in open(arguments.changed) if line.strip()}
    widths = read_widths(arguments.lef)
    head, entries, tail = split_def(arguments.define)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(head)).group(1))

    components = {}
    in_components = False
    for line in head:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    pins, sizes = read_pins(arguments.cells)
    moved = {}
    for line in open(arguments.moved):
        net, instance, pin = line.split()
        moved.setdefault(net, []).append((instance, pin))

    kept, held = [], []
    for entry in entries:
        name = entry_name(entry)
        if name in moved:
            remaining = [pair for pair in re.findall(r"\( (\S+) (\S+) \)", " ".join(entry).split("+", 1)[0])
                         if pair[0] != "PIN"]
            kept_rects = [rect for instance, pin in remaining
                          for rect in placed_rects(components[instance], pin, pins, sizes)]
            before = len(pieces_of(entry))
            entry, after = cut_back(entry, kept_rects)
            print(f"{name}: {after} of {before} wiring pieces kept at its other pins")
        if name in changed:
            kept.append(entry)
            continue
        connections = " ".join(entry).split("+", 1)[0]
        use = re.search(r"\+ USE (\w+)", " ".join(entry))
        rects, vias = entry_shapes(entry, widths, dbu)
        lines = [f"    {connections.strip()}"]
        for layer, x0, y0, x1, y1 in rects:
            # The reader wants one even side; a held shape may grow by a
            # grid step of 5 nm.
            if (x1 - x0) % 2 and (y1 - y0) % 2:
                x1 += 5
            lines.append(f"      + RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )")
        for index, (layer, (x, y), via) in enumerate(vias):
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
        lines.append(f"      + USE {use.group(1) if use else 'SIGNAL'} ;")
        held.append(lines)
    missing = changed - {entry_name(entry) for entry in kept}
    if missing:
        sys.exit(f"ECO-FAULT changed nets missing from {arguments.define}: {sorted(missing)[:5]}")

    first = next(i for i, line in enumerate(head) if line.startswith("SPECIALNETS "))
    last = next(i for i, line in enumerate(head) if line.startswith("END SPECIALNETS"))
    count = int(head[first].split()[1])
    head = head[:first] + [f"SPECIALNETS {count + len(held)} ;"] + head[first + 1:last] + \
        [line for lines in held for line in lines] + head[last:]
    text = "\n".join(head)
    with open(arguments.out, "w") as handle:
        handle.write(text + "\n")
        handle.write(f"NETS {len(kept)} ;\n")
        for entry in kept:
            handle.write("\n".join(entry) + "\n")
        handle.write("END NETS\n" + "\n".join(tail))
    print(f"nets held as special: {len(held)}; nets to route: {len(kept)}")


def wires(arguments):
    """Writes a Tcl script that gives each changed net the wiring of the
    routed DEF, so that the change goes into the start database itself."""
    changed = {line.split()[0] for line in open(arguments.changed) if line.strip()}
    _, routed, _ = split_def(arguments.routed)
    lines = ["set tech [ord::get_db_tech]", "set block [ord::get_db_block]", "set encoder [odb::dbWireEncoder]"]
    done = 0
    for entry in routed:
        name = entry_name(entry)
        if name not in changed:
            continue
        done += 1
        lines.append(f"set net [$block findNet {{{name}}}]")
        lines.append(f'if {{$net eq "NULL"}} {{ error "ECO-FAULT net {{{name}}} is not in the database" }}')
        lines.append('if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }')
        pieces = pieces_of(entry)
        if not pieces:
            continue
        lines.append("$encoder begin [odb::dbWire_create $net]")
        for piece in pieces:
            layer, point = piece[1], piece[2]
            lines.append(f"$encoder newPath [$tech findLayer {layer}] ROUTED")
            if piece[0] == "wire":
                for end, extension in ((piece[2], piece[4]), (piece[3], piece[5])):
                    lines.append(f"$encoder addPoint {end[0]} {end[1]}" + (f" {extension}" if extension else ""))
            elif piece[0] == "via":
                lines.append(f"$encoder addPoint {point[0]} {point[1]}")
                lines.append(f'if {{[set via [$tech findVia {piece[3]}]] ne "NULL"}} {{ $encoder addTechVia $via }} '
                             f'else {{ $encoder addVia [$block findVia {piece[3]}] }}')
            else:
                offsets = piece[3][4:].strip(" ()").split()
                lines.append(f"$encoder addPoint {point[0]} {point[1]}")
                lines.append(f"$encoder addRect {' '.join(offsets)}")
        lines.append("$encoder end")
    if done != len(changed):
        sys.exit(f"ECO-FAULT {len(changed) - done} changed nets missing from {arguments.routed}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"nets rewired: {done}")


def splice(arguments):
    _, routed, _ = split_def(arguments.routed)
    routing = {entry_name(entry): entry for entry in routed}
    head, entries, tail = split_def(arguments.define)
    replaced = 0
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(head) + "\n")
        handle.write(f"NETS {len(entries)} ;\n")
        for entry in entries:
            name = entry_name(entry)
            if name in routing:
                entry = routing.pop(name)
                replaced += 1
            handle.write("\n".join(entry) + "\n")
        handle.write("END NETS\n" + "\n".join(tail))
    if routing:
        sys.exit(f"ECO-FAULT routed nets missing from {arguments.define}: {sorted(routing)[:5]}")
    print(f"nets spliced: {replaced}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold")
    held.add_argument("--def", dest="define", required=True)
    held.add_argument("--changed", required=True)
    held.add_argument("--lef", required=True)
    held.add_argument("--cells", nargs="+", required=True, help="LEF files of the cells")
    held.add_argument("--moved", required=True, help="net, instance and pin of each pin that left its net")
    held.add_argument("--out", required=True)
    spliced = commands.add_parser("splice")
    spliced.add_argument("--def", dest="define", required=True)
    spliced.add_argument("--routed", required=True)
    spliced.add_argument("--out", required=True)
    wired = commands.add_parser("wires")
    wired.add_argument("--routed", required=True)
    wired.add_argument("--changed", required=True)
    wired.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice, "wires": wires}[arguments.command](arguments)


if __name__ == "__main__":
    main()
