#!/usr/bin/env python3
# ============================================================================
# mutant_standin.py  Proof of a mutated module against the RTL
# ============================================================================

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--engine", default="abc pdr")
    parser.add_argument("--frontend", choices=["verilog", "slang"], default="verilog")
    parser.add_argument("--depth", type=int)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    copy = out / "copy"

    # Mutated copy of the module's file, under its own module name
    patch_text = pathlib.Path(args.patch).read_text()
    target = re.search(r"^\+\+\+ b/(\S+)", patch_text, re.M)
    if not target:
        return fault(f"{args.patch} names no file")
    rtl_file = pathlib.Path(target.group(1))
    (copy / rtl_file.parent).mkdir(parents=True)
    shutil.copy(rtl_file, copy / rtl_file)
    applied = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(pathlib.Path(args.patch).resolve())],
                             capture_output=True, text=True)
    if applied.returncode != 0:
        return fault(f"{args.patch} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
    mutated_text, renamed = re.subn(rf"^module {args.module}\b", f"module {args.module}_mutant",
                                    (copy / rtl_file).read_text(), flags=re.M)
    if renamed != 1:
        return fault(f"module {args.module} not found once in {rtl_file}")
    mutant = out / f"{args.module}_mutant.sv"
    mutant.write_text(mutated_text)

    # Proof job
    sources = [pathlib.Path(source).resolve() for source in args.sources + [args.harness]]
    sources.append(mutant.resolve())
    names = " ".join(source.name for source in sources)
    if args.frontend == "slang":
        read = f"read_slang --top {args.top} {names}"
    else:
        read = f"read -formal {names}"
    # z3 also checks abc's counterexamples: the installed Yices can pass a
    # false property on a 64-bit sum
    options = ["mode prove", f"timeout {args.timeout}", "aigsmt z3"] + ([f"depth {args.depth}"] if args.depth else [])

    # An index past the end of a packed array (a finger of 24 to 31) reads 0
    # in both copies alike, rather than x bits that the AIG cannot hold
    job = out / "standin.sby"
    job.write_text("\n".join([
        "[options]",
        *options,
        "",
        "[engines]",
        args.engine,
        "",
        "[script]",
        read,
        f"prep -top {args.top}",
        "chtype -set $shift t:$shiftx",
        "setundef -zero",
        "",
        "[files]",
        *[str(source) for source in sources],
        "",
    ]))

    # The job's own time-out ends the engines; this one only guards a hung job
    started = time.monotonic()
    job_run = subprocess.Popen(["sby", "-f", job.name], cwd=out, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        log, _ = job_run.communicate(timeout=args.timeout + 300)
    except subprocess.TimeoutExpired:
        os.killpg(job_run.pid, signal.SIGTERM)
        job_run.communicate()
        return fault(f"job hung past {args.timeout + 300} s (engine {args.engine})")
    seconds = round(time.monotonic() - started)
    (out / "sby.log").write_text(log)
    status_file = out / "standin" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "missing"
    if status in ("TIMEOUT", "UNKNOWN"):
        return fault(f"undecided after {seconds} s (engine {args.engine}, status {status})")
    if job_run.returncode != 0 or status != "PASS":
        for failed in sorted(set(re.findall(r"Assert failed in (.*)$", log, re.M))):
            print(f"STANDIN-FAULT assertion failed: {failed}")
        return fault(f"proof ended {status} (exit {job_run.returncode}) after {seconds} s, see {out}/sby.log")
    print(f"STANDIN PASS {args.module}: {args.patch} equal at the ports while rst_n is high ({seconds} s)")
    return 0


def fault(text):
    print(f"STANDIN-FAULT {text}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
