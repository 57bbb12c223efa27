#!/usr/bin/env python3
# ============================================================================
# pins.py  Pin positions by edge from the netlist ports
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys

from settings import number, read_settings

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\])?\s*([^;]+);")
TRACK = {"horizontal": 0.42, "vertical": 0.48}
EDGES = ("west", "east", "north", "south")


def read_ports(netlist, top):
    """Return the bit names of the top module's ports, in declaration order."""
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"^\s*module\s+\\?{re.escape(top)}\b", line):
                inside = True
                continue
            if inside and re.match(r"^\s*endmodule", line):
                break
            match = DECLARATION.match(line) if inside else None
            if not match:
                continue
            _, bus, high, low, names = match.groups()
            for name in (word.strip().lstrip("\\") for word in names.split(",")):
                if bus is None:
                    ports.append(name)
                else:
                    low_bit, high_bit = sorted((int(low), int(high)))
                    ports.extend(f"{name}[{bit}]" for bit in range(low_bit, high_bit + 1))
    if not ports:
        sys.exit(f"error: no ports of {top} in {netlist}")
    return ports


def bus_name(port):
    return port.split("[", 1)[0]


def edge_of(port, settings):
    for edge in EDGES:
        if any(fnmatch.fnmatchcase(bus_name(port), pattern) for pattern in settings[f"pins_{edge}"]):
            return edge
    sys.exit(f"error: port {port} matches no edge in the settings")


def span(settings, plan, edge):
    """The stretch of an edge that its pins share, from the settings or a floorplan region."""
    length = plan["die"][3] if edge in ("west", "east") else plan["die"][2]
    corner = number(settings, "pins_corner_margin")
    value = settings.get(f"pins_{edge}_span", "edge")
    if value == "edge":
        return corner, length - corner
    if isinstance(value, list):
        return float(value[0]), float(value[1])
    start, stop = plan[value]
    return max(start, corner), min(stop, length - corner)


def spread(count, start, stop, pitch, least):
    """Centres on the track grid, spaced evenly over the stretch and centred in it."""
    step = (stop - start) / max(count, 1)
    step = max(least, int(step / pitch) * pitch)
    first = start + (stop - start - step * (count - 1)) / 2
    first = round(first / pitch) * pitch
    if first < start - 1e-6 or first + step * (count - 1) > stop + 1e-6:
        sys.exit(f"error: {count} pins do not fit between {start:.2f} and {stop:.2f} um")
    return [round(first + index * step, 3) for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Writes the place_pin commands of a level.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.floorplan) as handle:
        plan = json.load(handle)
    width, height = plan["die"][2], plan["die"][3]
    ports = read_ports(args.netlist, args.top)
    edges = {edge: [] for edge in EDGES}
    for port in ports:
        edges[edge_of(port, settings)].append(port)
    least = {kind: TRACK[kind] * number(settings, "pins_pitch_tracks") for kind in TRACK}
    layer = {"horizontal": settings["pin_layer_horizontal"], "vertical": settings["pin_layer_vertical"]}
    places = {}

    # Ports with a fixed place along their edge, such as the clock
    fixed = settings.get("pins_fixed", [])
    for port, edge, share in zip(fixed[0::3], fixed[1::3], fixed[2::3]):
        if port not in edges[edge]:
            sys.exit(f"error: fixed pin {port} is not on the {edge} edge")
        edges[edge].remove(port)
        length = width if edge in ("north", "south") else height
        places[port] = (edge, round(float(share) * length / TRACK["vertical"]) * TRACK["vertical"])

    # East ports take the heights of their west partners
    pair = settings.get("pins_pair", [])
    partners = {}
    if pair:
        west_prefix, east_prefix = pair
        for port in edges["west"]:
            if port.startswith(west_prefix):
                partners[port] = east_prefix + port[len(west_prefix):]
        if sorted(partners.values()) != sorted(p for p in edges["east"] if p.startswith(east_prefix)):
            sys.exit("error: the paired west and east ports differ")
        edges["east"] = [port for port in edges["east"] if port not in partners.values()]

    for edge, members in edges.items():
        kind = "horizontal" if edge in ("west", "east") else "vertical"
        start, stop = span(settings, plan, edge)
        for port, along in zip(members, spread(len(members), start, stop, TRACK[kind], least[kind])):
            places[port] = (edge, along)
    for west_port, east_port in partners.items():
        places[east_port] = ("east", places[west_port][1])

    lines = ["# Generated by flow/pins.py from the netlist ports and the floorplan"]
    for port in ports:
        edge, along = places[port]
        kind = "horizontal" if edge in ("west", "east") else "vertical"
        x, y = {"west": (0.0, along), "east": (width, along),
                "south": (along, 0.0), "north": (along, height)}[edge]
        lines.append(f"place_pin -pin_name {{{port}}} -layer {layer[kind]} -location {{{x:.3f} {y:.3f}}} "
                     "-force_to_die_boundary")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{edge} {sum(1 for e, _ in places.values() if e == edge)}" for edge in EDGES)
    print(f"pins                    {len(ports):10d} ({counts})")


if __name__ == "__main__":
    main()
