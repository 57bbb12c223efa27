# ============================================================================
# scan_shift.py  Scan shift testbench and report from chain files
# ============================================================================

import argparse
import json
import re
import sys
from simulation_run import read_run

PERIOD     = 40.0
WALK_ONE   = 16
LFSR_START = 48
SNAPSHOTS  = 16
TAIL       = LFSR_START + 64
LFSR_TAPS  = 0xB400
PRINT_MAX  = 10

# Inputs other than these are held at 0, so the top's resets stay asserted
# through the shift, which test_mode must override.
SHIFT_LEVELS = {
    "sic_stage":   {"clock": "clk",      "held": {"rst_n": 1, "scan_en": 1}},
    "monowai_sic": {"clock": "clk_scan", "held": {"test_mode": 1, "scan_en": 1}},
}


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain files
# ----------------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\S+) (\S+) (\d+|partitions)", line)
            lockup = re.fullmatch(r"  lockup (\S+)", line)
            part = re.fullmatch(r"  partition (\S+) chain (\d+)", line)
            flop = re.fullmatch(r"  (\S+)", line)
            if header:
                count = header.group(3)
                chains.append({"scan_in": header.group(1), "scan_out": header.group(2),
                               "count": None if count == "partitions" else int(count), "items": []})
            elif not chains:
                raise ChainError(f"{path}:{number}: element before the first chain")
            elif lockup:
                chains[-1]["items"].append(("lockup", unescape(lockup.group(1))))
            elif part:
                chains[-1]["items"].append(("partition", part.group(1), int(part.group(2))))
            elif flop:
                chains[-1]["items"].append(("flop", unescape(flop.group(1))))
            else:
                raise ChainError(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        raise ChainError(f"{path}: no chain")
    return chains


def port_index(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not match:
        raise ChainError(f"scan port {port} is not a bit of a vector")
    return match.group(1), int(match.group(2))


# Flattens each chain into flops and lockups with instance paths, the
# partitions' own chains taken from their chain file.
def flatten(chains, partition_chains):
    by_input = {}
    if partition_chains:
        for chain in partition_chains:
            by_input[port_index(chain["scan_in"])[1]] = chain
    flat = []
    for chain in chains:
        elements = []
        for item in chain["items"]:
            if item[0] == "partition":
                if item[2] not in by_input:
                    raise ChainError(f"partition chain {item[2]} of {item[1]} is not in the partition's chain file")
                inner = by_input[item[2]]
                if any(sub[0] == "partition" for sub in inner["items"]):
                    raise ChainError("a partition chain names a partition")
                elements += [(sub[0], [item[1], sub[1]]) for sub in inner["items"]]
            else:
                elements.append((item[0], [item[1]]))
        flops = sum(1 for kind, _ in elements if kind == "flop")
        if chain["count"] is not None and chain["count"] != flops:
            raise ChainError(f"chain {chain['scan_in']} is headed {chain['count']} flops and lists {flops}")
        if not flops:
            raise ChainError(f"chain {chain['scan_in']} has no flops")
        seen = set()
        for _, path in elements:
            key = ".".join(path)
            if key in seen:
                raise ChainError(f"{key} stands twice in chain {chain['scan_in']}")
            seen.add(key)
        flat.append({"scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                     "elements": elements, "flops": flops})
    return flat


# ----------------------------------------------------------------------------
# Netlist ports and flops
# ----------------------------------------------------------------------------
def read_ports(netlist, module):
    ports = {}
    inside = False
    flops = 0
    spares = 0
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule", line):
                break
            elif inside and re.match(r"\s*sg13g2_s?df\w*\s+spare_", line):
                spares += 1
            elif inside and re.match(r"\s*sg13g2_s?df\w*\s", line):
                flops += 1
            elif inside:
                match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
                if match:
                    width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
                    ports[match.group(4)] = (match.group(1), width)
    if not ports:
        raise ChainError(f"module {module} not found in {netlist}")
    return ports, flops, spares


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
# A walking one, then a maximal 16-bit LFSR. Every 16-bit window of the LFSR
# stream is unique, so the snapshots tell every flop of a chain apart.
def stream(length, seed):
    bits = [0] * LFSR_START
    bits[WALK_ONE] = 1
    state = seed
    while len(bits) < length:
        bits.append(state & 1)
        state = (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)
    return bits


def signatures_unique(bits, flops, cycles):
    first = cycles - SNAPSHOTS
    words = set()
    for position in range(flops):
        word = tuple(bits[cycle - 1 - position] for cycle in range(first, cycles))
        if first - 1 - position < LFSR_START or word in words:
            return False
        words.add(word)
    return True


def hier(path):
    parts = []
    for name in path:
        parts.append(name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} ")
    return "dut." + ".".join(parts)


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_bench(args):
    level = SHIFT_LEVELS[args.level]
    chains = read_chains(args.chains)
    partition_chains = read_chains(args.partition_chains) if args.partition_chains else None
    flat = flatten(chains, partition_chains)
    # Spare flip-flops stand outside every chain, with their clocks tied.
    ports, netlist_flops, spare_flops = read_ports(args.netlist, args.level)
    own_flops = sum(1 for chain in chains for item in chain["items"] if item[0] == "flop")
    if own_flops != netlist_flops:
        raise ChainError(f"the netlist holds {netlist_flops} flops besides {spare_flops} spares, and the chains {own_flops}")
    for chain in flat:
        for _, path in chain["elements"]:
            if any(name.startswith("spare_") for name in path):
                raise ChainError(f"spare {'.'.join(path)} stands in chain {chain['scan_in']}")

    scan_width = ports.get("scan_in", ("input", 0))[1]
    if ports.get("scan_out", ("", 0))[1] != scan_width or not scan_width:
        raise ChainError("scan_in and scan_out differ or are missing")
    used = set()
    for chain in flat:
        for port, name in ((chain["scan_in"], "scan_in"), (chain["scan_out"], "scan_out")):
            base, index = port_index(port)
            if base != name or index >= scan_width or (name, index) in used:
                raise ChainError(f"chain port {port} is wrong or used twice")
            used.add((name, index))
    if len(flat) != scan_width:
        raise ChainError(f"{len(flat)} chains for {scan_width} scan ports")

    cycles = max(chain["flops"] for chain in flat) + TAIL
    plan = {"level": args.level, "cycles": cycles, "netlist_flops": netlist_flops, "spare_flops": spare_flops,
            "chains": []}
    text = []
    out = text.append
    out("// " + "=" * 76)
    out(f"// scan_shift_tb.sv  Scan shift of {args.level}, generated by checks/scan_shift.py")
    out("// " + "=" * 76)
    out("`timescale 1ns/1ps")
    out("")
    out("module scan_shift_tb;")
    out("")
    out(f"  localparam int CYCLES    = {cycles};")
    out(f"  localparam int SNAPSHOTS = {SNAPSHOTS};")
    out("")
    out("  logic clock = 1'b0;")
    out(f"  logic [{scan_width - 1}:0] scan_in = '0;")
    out(f"  wire  [{scan_width - 1}:0] scan_out;")
    held = level["held"]
    connections = []
    for name, (direction, width) in ports.items():
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name == level["clock"]:
            connections.append(f".{name}(clock)")
        elif direction == "input":
            connections.append(f".{name}({width}'d{held.get(name, 0)})")
        else:
            connections.append(f".{name}()")
    missing = [name for name in list(held) + [level["clock"]] if name not in ports]
    if missing:
        raise ChainError(f"ports {missing} are not on {args.level}")
    out("")
    out(f"  {args.level} dut (")
    out(",\n".join("    " + item for item in connections))
    out("  );")
    out("")
    out(f"  always #{PERIOD / 2:g} clock = ~clock;")

    for number, chain in enumerate(flat):
        index = port_index(chain["scan_in"])[1]
        out_index = port_index(chain["scan_out"])[1]
        for attempt in range(64):
            seed = (0xACE1 + 0x3B5D * (number + 17 * attempt)) & 0xFFFF or 1
            bits = stream(cycles, seed)
            if signatures_unique(bits, chain["flops"], cycles):
                break
        else:
            raise ChainError(f"no unique signatures for chain {chain['scan_in']}")
        value = sum(bit << position for position, bit in enumerate(bits))
        flops = chain["flops"]
        names = []
        lockups = []
        previous = None
        for kind, path in chain["elements"]:
            if kind == "flop":
                names.append(".".join(path))
                previous = len(names) - 1
            else:
                lockups.append({"name": ".".join(path), "hier": hier(path), "after": previous})
        plan["chains"].append({"chain": number, "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                               "flops": flops, "lockups": [item["name"] for item in lockups], "names": names})

        out("")
        out("  " + "// " + "-" * 74)
        out(f"  // Chain {number}, {chain['scan_in']} to {chain['scan_out']}, {flops} flops")
        out("  " + "// " + "-" * 74)
        out(f"  localparam bit [CYCLES-1:0] STREAM_{number} = {cycles}'h{value:0{(cycles + 3) // 4}x};")
        out(f"  wire [{flops - 1}:0] flop_q_{number};")
        out(f"  wire [{max(len(lockups), 1) - 1}:0] lockup_q_{number};")
        # Taps on every flop and lockup
        position = 0
        for kind, path in chain["elements"]:
            if kind == "flop":
                out(f"  assign flop_q_{number}[{position}] = {hier(path)}.Q;")
                position += 1
        for slot, item in enumerate(lockups):
            out(f"  assign lockup_q_{number}[{slot}] = {item['hier']}.Q;")
        if not lockups:
            out(f"  assign lockup_q_{number} = 1'b0;")
        out(f"  int out_errors_{number} = 0, out_checked_{number} = 0, order_errors_{number} = 0;")
        out(f"  int order_checked_{number} = 0, walk_seen_{number} = -1, printed_{number} = 0;")
        # One cycle of the chain: the walking one, the scan output from the
        # chain's length on, and every element in the last cycles
        out("")
        out(f"  task automatic check_{number}(int cycle);")
        out(f"    if (walk_seen_{number} < 0 && scan_out[{out_index}] === 1'b1)")
        out(f"      walk_seen_{number} = cycle;")
        out(f"    if (cycle >= {flops}) begin")
        out(f"      out_checked_{number}++;")
        out(f"      if (scan_out[{out_index}] !== STREAM_{number}[cycle - {flops}]) begin")
        out(f"        out_errors_{number}++;")
        out(f"        if (printed_{number}++ < {PRINT_MAX})")
        out(f"          $display(\"SCAN-OUT chain {number} cycle %0d expected %b got %b\", cycle,")
        out(f"                   STREAM_{number}[cycle - {flops}], scan_out[{out_index}]);")
        out("      end")
        out("    end")
        out("    if (cycle >= CYCLES - SNAPSHOTS) begin")
        out(f"      for (int position = 0; position < {flops}; position++) begin")
        out(f"        order_checked_{number}++;")
        out(f"        if (flop_q_{number}[position] !== STREAM_{number}[cycle - 1 - position]) begin")
        out(f"          order_errors_{number}++;")
        out(f"          if (printed_{number}++ < {PRINT_MAX})")
        out(f"            $display(\"SCAN-ORDER chain {number} flop %0d cycle %0d expected %b got %b\", position, cycle,")
        out(f"                     STREAM_{number}[cycle - 1 - position], flop_q_{number}[position]);")
        out("        end")
        out("      end")
        for slot, item in enumerate(lockups):
            if item["after"] is None:
                continue
            out(f"      order_checked_{number}++;")
            out(f"      if (lockup_q_{number}[{slot}] !== STREAM_{number}[cycle - 1 - {item['after']}]) begin")
            out(f"        order_errors_{number}++;")
            out(f"        $display(\"SCAN-ORDER chain {number} lockup {slot} cycle %0d got %b\", cycle, lockup_q_{number}[{slot}]);")
            out("      end")
        out("    end")
        out(f"    scan_in[{index}] = STREAM_{number}[cycle];")
        out("  endtask")
        plan["chains"][-1].update(walk_bit=WALK_ONE, snapshots=SNAPSHOTS,
                                  lockup_checks=sum(1 for item in lockups if item["after"] is not None))

    out("")
    out("  " + "// " + "-" * 74)
    out("  // Shift")
    out("  " + "// " + "-" * 74)
    # Each cycle is checked and driven a quarter period after the falling
    # edge, while the lockups are open and hold their upstream flop's bit.
    out("  initial begin")
    out("    int errors;")
    out("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    out(f"      #{PERIOD / 4:g};")
    for number in range(len(flat)):
        out(f"      check_{number}(cycle);")
    out(f"      #{PERIOD * 3 / 4:g};")
    out("    end")
    out("    errors = 0;")
    for number, chain in enumerate(flat):
        out(f"    $display(\"SCAN-RESULT chain {number} flops {chain['flops']} walk %0d out_checked %0d out_errors %0d "
            f"order_checked %0d order_errors %0d\", walk_seen_{number}, out_checked_{number}, out_errors_{number}, "
            f"order_checked_{number}, order_errors_{number});")
        out(f"    errors += out_errors_{number} + order_errors_{number};")
    out("    $display(\"SCAN-END cycles %0d errors %0d\", CYCLES, errors);")
    out("    if (errors != 0)")
    out("      $error(\"scan shift failed\");")
    out("    $finish;")
    out("  end")
    out("")
    out("endmodule")

    with open(args.tb, "w") as handle:
        handle.write("\n".join(text) + "\n")
    with open(args.plan, "w") as handle:
        json.dump(plan, handle)
    total = sum(chain["flops"] for chain in flat)
    print(f"scan shift bench: {args.level}, {len(flat)} chains, {total} flops, {cycles} cycles")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def write_report(args):
    with open(args.plan) as handle:
        plan = json.load(handle)
    faults, log = read_run(args.status, args.log)

    results = {}
    problems = {}
    end = None
    for line in log:
        match = re.match(r"SCAN-RESULT chain (\d+) flops (\d+) walk (-?\d+) out_checked (\d+) out_errors (\d+) "
                         r"order_checked (\d+) order_errors (\d+)$", line.strip())
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        match = re.match(r"SCAN-(?:OUT|ORDER) chain (\d+) (.*)", line.strip())
        if match:
            text = match.group(2)
            flop = re.match(r"flop (\d+) (.*)", text)
            if flop:
                text = f"{plan['chains'][int(match.group(1))]['names'][int(flop.group(1))]} {flop.group(2)}"
            problems.setdefault(int(match.group(1)), []).append(text)
        match = re.match(r"SCAN-END cycles (\d+) errors (\d+)$", line.strip())
        if match:
            end = (int(match.group(1)), int(match.group(2)))
    if end is None:
        faults.append("the log has no SCAN-END line")
    elif end[0] != plan["cycles"]:
        faults.append(f"the bench ran {end[0]} cycles, not {plan['cycles']}")

    rows = []
    for chain in plan["chains"]:
        number = chain["chain"]
        flops = chain["flops"]
        lockups = len(chain["lockups"])
        if number not in results:
            faults.append(f"chain {number} has no result line")
            rows.append((number, chain["scan_in"], chain["scan_out"], flops, lockups, "-", "-", "-", "not run"))
            continue
        seen_flops, walk, out_checked, out_errors, order_checked, order_errors = results[number]
        seen = walk - chain["walk_bit"] if walk >= 0 else None
        reasons = []
        if seen_flops != flops:
            reasons.append(f"bench built for {seen_flops} flops")
        if seen != flops:
            reasons.append(f"walking one after {seen} cycles")
        if out_checked != plan["cycles"] - flops:
            reasons.append(f"{out_checked} scan_out bits checked")
        if out_errors:
            reasons.append(f"{out_errors} scan_out bits wrong")
        if order_checked != chain["snapshots"] * (flops + chain["lockup_checks"]):
            reasons.append(f"{order_checked} flop values checked")
        if order_errors:
            reasons.append(f"{order_errors} flop values wrong")
        result = "pass" if not reasons else "FAIL"
        if reasons:
            faults.append(f"chain {number} ({chain['scan_in']}): " + ", ".join(reasons))
        rows.append((number, chain["scan_in"], chain["scan_out"], flops, lockups,
                     "none" if seen is None else seen, f"{out_checked - out_errors}/{out_checked}",
                     f"{order_checked - order_errors}/{order_checked}", result))

    lines = [f"Scan shift simulation of {plan['level']}, {plan['cycles']} shift cycles. Every one of the "
             f"{plan['netlist_flops']} flops of the level's netlist stands in a chain, and none of its "
             f"{plan.get('spare_flops', 0)} spare flops.", ""]
    header = ("chain", "scan in", "scan out", "flops", "lockups", "length seen", "scan_out bits", "flop values", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    for number in sorted(problems):
        lines.append("")
        lines.append(f"First faults of chain {number}:")
        lines += [f"  {text}" for text in problems[number][:PRINT_MAX]]
    lines.append("")
    if faults:
        lines += [f"FAULT {text}" for text in faults]
        lines.append(f"SCAN SHIFT FAIL {plan['level']}")
    else:
        lines.append(f"SCAN SHIFT PASS {plan['level']}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


# ----------------------------------------------------------------------------
# Bad chain files for the negative run
# ----------------------------------------------------------------------------
def write_broken(args):
    with open(args.chains) as handle:
        lines = handle.read().splitlines()
    header = None
    flops = []
    for number, line in enumerate(lines):
        if re.fullmatch(rf"chain {re.escape(args.chain)} \S+ \S+", line):
            header = number
        elif header is not None and line.startswith("chain "):
            break
        elif header is not None and re.fullmatch(r"  [^ ]+", line):
            flops.append(number)
    wanted = max(args.swap) if args.swap else args.omit
    if header is None or wanted >= len(flops):
        raise ChainError(f"chain {args.chain} with {wanted + 1} flops not found in {args.chains}")
    if args.swap:
        first, second = flops[args.swap[0]], flops[args.swap[1]]
        lines[first], lines[second] = lines[second], lines[first]
        print(f"swapped {lines[second].strip()} and {lines[first].strip()} in chain {args.chain}")
    else:
        removed = lines.pop(flops[args.omit])
        words = lines[header].split()
        if words[3].isdigit():
            words[3] = str(int(words[3]) - 1)
        lines[header] = " ".join(words)
        print(f"left {removed.strip()} out of chain {args.chain}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--level", required=True, choices=sorted(SHIFT_LEVELS))
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--chains", required=True)
    bench.add_argument("--partition-chains")
    bench.add_argument("--tb", required=True)
    bench.add_argument("--plan", required=True)
    report = commands.add_parser("report")
    report.add_argument("--plan", required=True)
    report.add_argument("--log", required=True)
    report.add_argument("--status", required=True)
    report.add_argument("--out", required=True)
    broken = commands.add_parser("break")
    broken.add_argument("--chains", required=True)
    broken.add_argument("--chain", required=True)
    group = broken.add_mutually_exclusive_group(required=True)
    group.add_argument("--swap", nargs=2, type=int)
    group.add_argument("--omit", type=int)
    broken.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "bench":
            write_bench(args)
        elif args.command == "report":
            return write_report(args)
        else:
            write_broken(args)
    except (ChainError, OSError) as error:
        print(f"SCAN-FAULT {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
