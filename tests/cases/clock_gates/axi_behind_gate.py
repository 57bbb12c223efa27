#!/usr/bin/env python3
# ============================================================================
# axi_behind_gate.py  Netlist copy with one register behind a new gate
# ============================================================================

import re
import sys


def main():
    netlist, register, out = sys.argv[1:4]
    text = open(netlist).read()

    instance = re.search(r'\\' + re.escape(register) + r'\S*\s+\((.*?)\);', text, re.S)
    if instance is None:
        sys.exit('register %s not found in %s' % (register, netlist))
    clock = re.search(r'\.CLK\(([^)]*)\)', instance.group(1))
    if clock is None:
        sys.exit('register %s has no clock pin' % register)
    body = instance.group(0).replace(clock.group(0), '.CLK(negative_gated_clock)')
    text = text[:instance.start()] + body + text[instance.end():]

    header = re.search(r'^module \S+\(.*?\);\n', text, re.S | re.M)
    text = text[:header.end()] + '  wire negative_gated_clock;\n' + text[header.end():]
    gate = ('  sg13g2_slgcp_1 \\clockgate$_negative  (\n    .GCLK(negative_gated_clock),\n'
            '    .CLK(%s),\n    .GATE(1\'b1),\n    .SCE(1\'b0)\n  );\n' % clock.group(1))
    end = text.rindex('endmodule')
    text = text[:end] + gate + text[end:]
    open(out, 'w').write(text)
    print('%s now clocked by clockgate$_negative from %s' % (register, clock.group(1)))


if __name__ == '__main__':
    main()
