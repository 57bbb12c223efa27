#!/usr/bin/env python3
# ============================================================================
# extra_spine_register.py  North spine copy with added output registers
# ============================================================================
"""Write a copy of the north spine with extra registers on its partition outputs."""

import argparse
import re
import sys

MODULE = "sic_north_spine"
OUTPUTS = ("nsp_valid", "nsp_strobe", "nsp_tag", "nsp_data")


def fail(message):
    print(f"extra_spine_register: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--registers", type=int, default=1)
    parser.add_argument("--outputs", default=",".join(OUTPUTS))
    args = parser.parse_args()
    outputs = args.outputs.split(",")
    if args.registers < 1:
        fail("--registers must be 1 or more")
    if not outputs or any(port not in OUTPUTS for port in outputs):
        fail(f"--outputs takes some of {', '.join(OUTPUTS)}")

    text = open(args.source).read()

    # Module header and body
    start = re.search(rf"^\s*module\s+{MODULE}\s*\(", text, re.M)
    if not start:
        fail(f"no header 'module {MODULE} (' in {args.source}")
    header_end = re.compile(r"^\s*\);\s*$", re.M).search(text, start.end())
    if not header_end:
        fail(f"no ');' closing the port list of {MODULE} in {args.source}")
    body_end = text.rfind("endmodule")
    if body_end < header_end.end():
        fail(f"no endmodule after the header of {MODULE} in {args.source}")
    header = text[start.start():header_end.end()]
    body = text[header_end.end():body_end]

    for port in ("clk", "reset_n"):
        if not re.search(rf"\binput\s+logic\s+{port}\b", header):
            fail(f"no input '{port}' in the header of {MODULE}")

    # The copy renames every use of an output in the body and drives the output
    # from the chain, so only the header's declarations are needed as anchors.
    types = {}
    for port in outputs:
        declaration = re.search(rf"\boutput\s+(logic\b[^,;]*?)\s*\b{port}\b\s*[,)]", header)
        if not declaration:
            fail(f"no output '{port}' in the header of {MODULE}")
        types[port] = " ".join(declaration.group(1).split())
        body, uses = re.subn(rf"\b{port}\b", f"early_{port}", body)
        if uses == 0:
            fail(f"'{port}' is never driven in the body of {MODULE}")

    # Added register chain
    lines = ["", "  // Added spine registers of the negative case"]
    for port in outputs:
        lines.append(f"  {types[port]} early_{port};")
        for stage in range(1, args.registers):
            lines.append(f"  {types[port]} extra{stage}_{port};")
    lines += ["", "  always_ff @(posedge clk or negedge reset_n) begin", "    if (!reset_n) begin"]
    for port in outputs:
        for stage in range(1, args.registers):
            lines.append(f"      extra{stage}_{port} <= '0;")
        lines.append(f"      {port} <= '0;")
    lines += ["    end else begin"]
    for port in outputs:
        source = f"early_{port}"
        for stage in range(1, args.registers):
            lines.append(f"      extra{stage}_{port} <= {source};")
            source = f"extra{stage}_{port}"
        lines.append(f"      {port} <= {source};")
    lines += ["    end", "  end", ""]

    split = 2 + len(outputs) * args.registers
    declarations = "\n".join(lines[:split]) + "\n"
    chain = "\n".join(lines[split + 1:]) + "\n"
    with open(args.out, "w") as out:
        out.write(text[:header_end.end()] + declarations + body + chain + text[body_end:])
    print(f"extra_spine_register: {args.out} with {args.registers} added register(s) on {', '.join(outputs)}")


if __name__ == "__main__":
    main()
