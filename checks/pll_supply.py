# ============================================================================
# pll_supply.py  Judges the static drop of the PLL supply
# ============================================================================

import argparse
import csv
import os
import re
import sys

# ----------------------------------------------------------------------------
# Limits of the specification and the plan
# ----------------------------------------------------------------------------
SUPPLY_VOLTS = 1.2
PLL_AMPS     = 0.004
LIMIT_PCT    = 2.0
PLAN_PCT     = 1.0
NETS         = {"VDDPLL": SUPPLY_VOLTS, "VSSPLL": 0.0}

REPORT_FIELDS = {
    "net":       r"^Net\s*:\s*(\S+)",
    "power":     r"^Total power\s*:\s*(\S+) W",
    "supply":    r"^Supply voltage\s*:\s*(\S+) V",
    "worst":     r"^Worstcase voltage\s*:\s*(\S+) V",
    "drop":      r"^Worstcase IR drop\s*:\s*(\S+) V",
    "current":   r"^Maximum current\s*:\s*(\S+) A",
}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Analysis log
# ----------------------------------------------------------------------------

def read_log(path):
    if not os.path.isfile(path):
        raise CheckError(f"analysis log {path} does not exist")
    results = {}
    problems = []
    net = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if re.match(r"\[(ERROR|WARNING) PSM", line) or line.startswith("[ERROR") or line.startswith("Error"):
                problems.append(line)
            for field, pattern in REPORT_FIELDS.items():
                match = re.match(pattern, line)
                if not match:
                    continue
                if field == "net":
                    net = match.group(1)
                    # The IR and the current report each name the net
                    results.setdefault(net, {})
                elif net is None:
                    raise CheckError(f"'{line}' comes before any net")
                else:
                    results[net][field] = float(match.group(1))
    return results, problems


def read_pin_volts(path, instance):
    if not os.path.isfile(path):
        raise CheckError(f"voltage file {path} does not exist")
    with open(path) as handle:
        rows = [row for row in csv.DictReader(handle) if row.get("Instance") == instance]
    if len(rows) != 1:
        raise CheckError(f"{path} has {len(rows)} pins of {instance}, one expected")
    return float(rows[0]["Voltage"])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def judge(arguments):
    results, problems = read_log(arguments.log)
    if problems:
        raise CheckError("the analysis reported: " + " | ".join(problems[:5]))
    rows = []
    passed = True
    for net, volts in NETS.items():
        figures = results.get(net)
        if figures is None:
            raise CheckError(f"no IR report for {net} in {arguments.log}")
        missing = [field for field in REPORT_FIELDS if field != "net" and field not in figures]
        if missing:
            raise CheckError(f"IR report of {net} lacks {', '.join(missing)}")
        if abs(figures["supply"] - volts) > 1e-6:
            raise CheckError(f"{net} was analysed at {figures['supply']} V, not {volts} V")
        drawn = figures["power"] / SUPPLY_VOLTS
        if abs(drawn / PLL_AMPS - 1.0) > 0.01 or abs(figures["current"] / PLL_AMPS - 1.0) > 0.02:
            raise CheckError(f"{net} carries {figures['current'] * 1e3:.3f} mA at most of "
                             f"{drawn * 1e3:.3f} mA drawn, not {PLL_AMPS * 1e3:.1f} mA")
        pin_volts = read_pin_volts(os.path.join(arguments.out, f"{net}.voltage.csv"), arguments.instance)
        pin_drop = abs(pin_volts - volts)
        drop = max(figures["drop"], pin_drop)
        percent = drop / SUPPLY_VOLTS * 100.0
        verdict = "pass" if percent <= LIMIT_PCT else "FAIL"
        passed = passed and verdict == "pass"
        rows.append((net, figures["current"] * 1e3, figures["drop"] * 1e3, pin_drop * 1e3, percent,
                     "met" if percent <= PLAN_PCT else "missed", verdict))
    return rows, passed


def write_report(path, rows, passed):
    header = f"{'net':<8}{'current (mA)':>14}{'worst (mV)':>12}{'at pin (mV)':>13}{'drop (%)':>10}  {'plan 1%':<8}{'result'}"
    lines = [
        f"supply {SUPPLY_VOLTS} V nominal, {PLL_AMPS * 1e3:.1f} mA drawn at the PLL, limit {LIMIT_PCT}% of the supply",
        header,
    ]
    for net, current, worst, pin, percent, plan, verdict in rows:
        lines.append(f"{net:<8}{current:>14.3f}{worst:>12.3f}{pin:>13.3f}{percent:>10.3f}  {plan:<8}{verdict}")
    lines.append(f"result  {'pass' if passed else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the analysis")
    parser.add_argument("--out", required=True, help="folder of the voltage files")
    parser.add_argument("--instance", default="u_pll")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        rows, passed = judge(arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        with open(arguments.report, "w") as handle:
            handle.write(f"result  ERROR {error}\n")
        sys.exit(f"PLL-SUPPLY-ERROR {error}")
    write_report(arguments.report, rows, passed)
    if not passed:
        sys.exit(f"PLL-SUPPLY-FAULT the static drop exceeds {LIMIT_PCT}% of {SUPPLY_VOLTS} V")


if __name__ == "__main__":
    main()
