# ============================================================================
# four_state.py  Report of the four-state run and its broken netlist
# ============================================================================

import argparse
import re
import sys
from simulation_run import read_run

SEQUENCES = ["power-up", "rst_core_n", "rst_axi_n", "rst_mdmn_n", "rst_mdms_n", "rst_pll_n"]
ROT_REGISTERS = ["ROT_PRE", "ROT_POST"]
PORTS = ["est_ready", "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready",
         "axi_rvalid", "axi_rresp", "res_valid", "sym_valid", "scan_out"]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PASSING     = re.compile(r"sg13g2_(buf|inv|dlygate)")
FLOP        = re.compile(r"sg13g2_s?dfrbpq?_\d+$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def write_report(args):
    faults, log = read_run(args.status, args.log)
    log = [line.strip() for line in log]

    values = {}
    alive = {}
    ids = {}
    new_flags = {}
    watch = {}
    start = None
    end = None
    for line in log:
        match = re.fullmatch(r"FOUR-STATE sequence (\S+) port (\S+) value (\S+) (known|UNKNOWN)", line)
        if match:
            values[(match.group(1), match.group(2))] = (match.group(3), match.group(4))
        match = re.fullmatch(r"FOUR-STATE-ALIVE sequence (\S+) (.*) (alive|DEAD)", line)
        if match:
            alive[match.group(1)] = (match.group(2), match.group(3))
        match = re.fullmatch(r"FOUR-STATE-ID sequence (\S+) value (\S+) expected (\S+) (match|MISMATCH)", line)
        if match:
            ids[match.group(1)] = (match.group(2), match.group(3), match.group(4))
        match = re.fullmatch(r"FOUR-STATE-NEW sequence (\S+) register (\S+) value (\S+) response (\S+) (known|UNKNOWN)",
                             line)
        if match:
            new_flags[(match.group(1), match.group(2))] = (match.group(3), match.group(4), match.group(5))
        match = re.fullmatch(r"FOUR-STATE-WATCH port (\S+) samples (\d+) unknown (\d+)", line)
        if match:
            watch[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        match = re.fullmatch(r"FOUR-STATE-START unknown (\d+) of (\d+)", line)
        if match:
            start = (int(match.group(1)), int(match.group(2)))
        match = re.fullmatch(r"FOUR-STATE-END sequences (\d+) errors (\d+)", line)
        if match:
            end = (int(match.group(1)), int(match.group(2)))

    if start is None:
        faults.append("the log has no FOUR-STATE-START line")
    elif start[0] == 0:
        faults.append("no port was unknown before the first reset, so the run did not start from X")
    if end is None:
        faults.append("the log has no FOUR-STATE-END line")
    elif end[0] != len(SEQUENCES):
        faults.append(f"the bench ran {end[0]} reset sequences, not {len(SEQUENCES)}")
    logged_ports = {port for _, port in values} | set(watch)
    for port in sorted(logged_ports - set(PORTS)):
        faults.append(f"the bench checks {port}, which the report does not list")

    rows = []
    for port in PORTS:
        row = [port]
        for sequence in SEQUENCES:
            if (sequence, port) not in values:
                faults.append(f"{port} was not checked after {sequence}")
                row.append("missing")
                continue
            value, state = values[(sequence, port)]
            if state != "known":
                faults.append(f"{port} is {value} after {sequence}")
            row.append(value.lstrip("0") or "0" if state == "known" else value)
        if port not in watch:
            faults.append(f"{port} was not watched")
            row.append("missing")
        else:
            samples, unknown = watch[port]
            if unknown or not samples:
                faults.append(f"{port} was unknown at {unknown} of {samples} samples after the first reset")
            row.append(f"{unknown}/{samples}")
        rows.append(row)
    for sequence in SEQUENCES:
        if sequence not in alive:
            faults.append(f"no AXI read after {sequence}")
        elif alive[sequence][1] != "alive":
            faults.append(f"after {sequence} the design is not out of reset: {alive[sequence][0]}")
        if sequence not in ids:
            faults.append(f"ID was not checked after {sequence}")
        elif ids[sequence][2] != "match":
            faults.append(f"ID after {sequence} reads {ids[sequence][0]}, expected {ids[sequence][1]}")

    # Bit 30 (NEW) and bit 31 of each ROT register, which no window sets here
    new_rows = []
    for register in ROT_REGISTERS:
        row = [f"{register} 31:30"]
        for sequence in SEQUENCES:
            if (sequence, register) not in new_flags:
                faults.append(f"{register} bit 30 (NEW) was not read after {sequence}")
                row.append("missing")
                continue
            value, response, state = new_flags[(sequence, register)]
            bits = f"{int(value[0], 16) >> 2:02b}" if re.fullmatch(r"[0-9a-fA-F]", value[:1]) else value[:1]
            if state != "known" or response != "00":
                faults.append(f"{register} bit 30 (NEW) after {sequence} reads {value} with response {response}")
            elif bits == "01":
                faults.append(f"{register} bit 30 (NEW) after {sequence} reads 1 beside a bit 31 of 0")
            row.append(bits)
        new_rows.append(row)

    lines = ["Four-state reset simulation of monowai_sic with its partitions", ""]
    if start:
        lines.append(f"Before the first reset {start[0]} of {start[1]} ports were unknown.")
        lines.append("")
    lines.append("Values after each reset sequence (binary, leading zeros dropped) and unknown samples from the")
    lines.append("end of the first reset to the end of the run:")
    lines.append("")
    header = ["port"] + SEQUENCES + ["unknown"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.append("Bits 31 and 30 (NEW) of the ROT registers after each reset sequence:")
    lines.append("")
    header = ["register"] + SEQUENCES
    widths = [max(len(str(row[column])) for row in new_rows + [header]) for column in range(len(header))]
    for row in [header] + new_rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("")
    for sequence in SEQUENCES:
        if sequence in alive:
            lines.append(f"after {sequence:<11} {alive[sequence][0]} ({alive[sequence][1]})")
    lines.append("")
    if faults:
        lines += [f"FAULT {text}" for text in faults]
        lines.append("FOUR STATE FAIL monowai_sic")
    else:
        lines.append("FOUR STATE PASS monowai_sic")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


# ----------------------------------------------------------------------------
# Netlist with one register's reset tied inactive
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^ (\w+) +(\\\S+ |\w+) *\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def write_broken(args):
    with open(args.netlist) as handle:
        text = handle.read()
    drivers = {}
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        pins = dict(PIN.findall(match.group(3)))
        instances[name] = (cell, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    net = args.port
    for _ in range(64):
        if net not in drivers:
            raise CheckError(f"no cell drives {net}")
        name = drivers[net]
        cell, pins, match = instances[name]
        if FLOP.match(cell):
            break
        if not PASSING.match(cell):
            raise CheckError(f"{args.port} is driven through {cell} {name}, not a register")
        net = pins["A"]
    else:
        raise CheckError(f"no register found behind {args.port}")
    if "RESET_B" not in pins:
        raise CheckError(f"register {name} has no reset pin")
    body = match.group(0)
    broken = re.sub(r"\.RESET_B\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", body)
    text = text[:match.start()] + broken + text[match.end():]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"reset of {name} ({cell}, driving {args.port}) was {pins['RESET_B']}, now tied to 1")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    report = commands.add_parser("report")
    report.add_argument("--log", required=True)
    report.add_argument("--status", required=True)
    report.add_argument("--out", required=True)
    broken = commands.add_parser("break")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--port", required=True)
    broken.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "report":
            return write_report(args)
        write_broken(args)
    except (CheckError, OSError) as error:
        print(f"FOUR-STATE-FAULT {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
