#!/usr/bin/env python3
"""Scale every resistance and capacitance of a SPEF file by one factor.

The post-route ECO (flow/eco.tcl) extracts the routed wires once, with the
flow's nominal rules, and times the slow corner on wires scaled up and the
fast corner on wires scaled down, as the block's sign-off does with its
maximum and minimum RC (about 11% from nominal, the sign-off command's
'timing' help). A line that the scaler does not understand stops it.
"""
import argparse
import sys


def scale_value(text, factor):
    return "%.6g" % (float(text) * factor)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()
    if not 0.5 < args.factor < 2.0:
        sys.exit(f"spef_scale: factor {args.factor} is out of range")
    section = None
    nets = 0
    with open(args.input) as source, open(args.output, "w") as target:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                target.write(line)
                continue
            head = fields[0]
            if head == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"spef_scale: line {number}: unexpected *D_NET line")
                fields[2] = scale_value(fields[2], args.factor)
                target.write(" ".join(fields) + "\n")
                nets += 1
                section = None
                continue
            if head in ("*CAP", "*RES"):
                section = head
                target.write(line)
                continue
            if head in ("*CONN", "*END"):
                section = None
                target.write(line)
                continue
            if section is not None:
                if len(fields) not in (3, 4) or not fields[0].isdigit():
                    sys.exit(f"spef_scale: line {number}: unexpected line in {section}")
                fields[-1] = scale_value(fields[-1], args.factor)
                target.write(" ".join(fields) + "\n")
                continue
            target.write(line)
    if nets == 0:
        sys.exit("spef_scale: no *D_NET found")
    print(f"spef_scale: {nets} nets scaled by {args.factor}")


if __name__ == "__main__":
    main()
