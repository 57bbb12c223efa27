# ============================================================================
# stage_check.py  Results of the unit cases, and broken vectors
# ============================================================================

import argparse
import os
import re
import sys

TIME_OUT = 124


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


def status(path):
    text = read(path)
    if text is None or not text.strip().lstrip("-").isdigit():
        return None
    return int(text)


def last_line(text, pattern):
    found = [line for line in (text or "").splitlines() if re.search(pattern, line)]
    return found[-1].strip() if found else ""


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def judge(name, vectors, run):
    """Verdict and text of one case."""
    generated = status(os.path.join(vectors, name + ".status"))
    if generated != 0:
        reason = last_line(read(os.path.join(vectors, name + ".log")), r"\S")
        return False, "no vectors: generator status %s (%s)" % (generated, reason or "no log")

    log = read(os.path.join(run, "sim.log"))
    ended = status(os.path.join(run, "sim.log.status"))
    if log is None or ended is None:
        return False, "the simulator left no log or status"
    if ended == TIME_OUT:
        return False, "time-out (status 124)"

    missing = last_line(log, r"missing vector file|vector files end|ends before|holds fewer|exceed the testbench")
    if missing:
        return False, missing.split("stage_tb: ", 1)[-1]

    summary = re.search(r"^%s: (\d+) passed, (\d+) failed$" % re.escape(name), log, re.M)
    if summary is None:
        error = last_line(log, r"error|FATAL|fatal")
        return False, "simulator ended with status %d, no summary (%s)" % (ended, error or "no message")
    passed, failed = int(summary.group(1)), int(summary.group(2))
    if failed:
        first = re.search(r"^%s: FAIL (.*)$" % re.escape(name), log, re.M)
        return False, "%d of %d checks failed, first: %s" % (failed, passed + failed,
                                                             first.group(1) if first else "not shown")
    if ended != 0:
        return False, "simulator ended with status %d after %d checks" % (ended, passed)
    if passed == 0:
        return False, "no word or symbol was checked"
    return True, "%d words and symbols" % passed


def report(arguments):
    lines = []
    failures = 0
    for name in arguments.cases:
        run = os.path.join(arguments.runs, name)
        good, text = judge(name, arguments.vectors, run)
        seconds = read(os.path.join(run, "seconds"))
        took = "%5s s" % seconds.strip() if seconds else "      "
        lines.append("%-18s %-4s %s  %s" % (name, "PASS" if good else "FAIL", took, text))
        failures += 0 if good else 1
    lines.append("check-unit: %d of %d cases passed" % (len(arguments.cases) - failures, len(arguments.cases)))
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures or not arguments.cases else 0


# ----------------------------------------------------------------------------
# Broken vectors for the negative cases
# ----------------------------------------------------------------------------

def flip(arguments):
    """Inverts one bit of the first data line, or of the first with bit --when set."""
    lines = read(arguments.file).split("\n")
    for index, line in enumerate(lines):
        if line.startswith("//") or not line.strip():
            continue
        value = int(line, 16)
        if arguments.when is None or value >> arguments.when & 1:
            lines[index] = "%0*x" % (len(line), value ^ (1 << arguments.bit))
            with open(arguments.out, "w") as handle:
                handle.write("\n".join(lines))
            print("line %d: bit %d of %s inverted" % (index + 1, arguments.bit, line))
            return 0
    print("no line of %s to change" % arguments.file)
    return 1


def main():
    parser = argparse.ArgumentParser(description="Reports the sic_stage unit cases.")
    commands = parser.add_subparsers(dest="command", required=True)

    reporting = commands.add_parser("report", help="one line per case, failing on any miss")
    reporting.add_argument("--vectors", required=True, help="folder of the case folders and generator logs")
    reporting.add_argument("--runs", required=True, help="folder of one run folder per case")
    reporting.add_argument("--out", help="copy of the report")
    reporting.add_argument("cases", nargs="*")

    breaking = commands.add_parser("flip", help="invert one expected bit")
    breaking.add_argument("--file", required=True)
    breaking.add_argument("--when", type=int, help="bit that marks the line to change")
    breaking.add_argument("--bit", type=int, required=True, help="bit to invert")
    breaking.add_argument("--out", required=True)

    arguments = parser.parse_args()
    return report(arguments) if arguments.command == "report" else flip(arguments)


if __name__ == "__main__":
    sys.exit(main())
