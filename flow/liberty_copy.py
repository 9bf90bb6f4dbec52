#!/usr/bin/env python3
"""Run-time copy of a kit Liberty file for the flow's timing sessions.

The kit gives the clock gates' GCLK only as a state function of an internal
latch. The timer then reads a clock gate whose GATE is tied low as closed in
every mode, test enable or not, and leaves the spare flops behind such gates
unclocked, so their shift paths would get no hold repair. The copy adds the
combinational function GCLK = CLK & (GATE | SCE) beside the state function;
delays and every other cell are unchanged.
"""

import re
import sys


def patch(text):
    count = 0
    out = []
    position = 0
    for cell in re.finditer(r'cell \((sg13g2_slgcp_\d+)\)', text):
        start = text.index('state_function : "CLK * int_GATE";', cell.end())
        out.append(text[position:start])
        out.append('function : "(CLK * (GATE + SCE))";\n      ')
        position = start
        count += 1
    out.append(text[position:])
    return "".join(out), count


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_copy.py KIT.lib COPY.lib")
    with open(sys.argv[1]) as source:
        text, count = patch(source.read())
    if count == 0:
        sys.exit(f"liberty_copy: no sg13g2_slgcp cell in {sys.argv[1]}")
    with open(sys.argv[2], "w") as copy:
        copy.write(f"/* Run-time copy of {sys.argv[1]} by flow/liberty_copy.py: GCLK function on {count} clock gate(s) */\n")
        copy.write(text)
    print(f"liberty_copy: {sys.argv[2]}: {count} clock gate(s)")


if __name__ == "__main__":
    main()
