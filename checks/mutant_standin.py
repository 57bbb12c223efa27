#!/usr/bin/env python3
# ============================================================================
# mutant_standin.py  Proof of a mutated module against the RTL
# ============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--engine", default="abc pdr")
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

    # An index past the end of a packed array (a finger of 24 to 31) reads 0
    # in both copies alike, rather than x bits that the AIG cannot hold
    job = out / "standin.sby"
    job.write_text("\n".join([
        "[options]",
        "mode prove",
        "",
        "[engines]",
        args.engine,
        "",
        "[script]",
        f"read -formal {names}",
        f"prep -top {args.top}",
        "chtype -set $shift t:$shiftx",
        "setundef -zero",
        "",
        "[files]",
        *[str(source) for source in sources],
        "",
    ]))

    try:
        run = subprocess.run(["sby", "-f", job.name], cwd=out, capture_output=True, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return fault(f"undecided after {args.timeout} s (engine {args.engine})")
    (out / "sby.log").write_text(run.stdout + run.stderr)
    status_file = out / "standin" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "missing"
    if run.returncode != 0 or status != "PASS":
        return fault(f"proof ended {status} (exit {run.returncode}), see {out}/sby.log")
    print(f"STANDIN PASS {args.module}: {args.patch} equal at the ports while rst_n is high")
    return 0


def fault(text):
    print(f"STANDIN-FAULT {text}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
