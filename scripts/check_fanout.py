# Data-path register fanout, counted through buffers and inverters (run with openroad -python)
import argparse
import re
import sys
import traceback

from netlist_db import clean, open_design

LIMIT = 16

# Pure control registers: reported, not judged
CONTROL = [
    ("u_point.in_flight*", "valid line of the point pipeline, whose taps steer every step"),
    ("u_capture.state*", "capture state"),
    ("u_regs.s_axi_*ready*", "AXI handshake state"),
    ("u_regs.s_axi_*valid*", "AXI response state"),
    ("u_regs.s_axi_rresp*", "AXI read response, the read decision that passes or zeroes the read data"),
    ("u_*_reset_*.stage*", "reset synchronizer"),
]

# Pins outside the data path: the scan path, the clock, reset and scan enable networks
SKIPPED_PINS = {"SCD", "SCE", "CLK", "RESET_B", "SET_B", "A_CLK", "B_CLK"}


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def count_sinks(design, net):
    """Receiving pins behind the net, through buffers and inverters, and the
    antenna diodes on those nets apart: a diode is protection, not a receiver."""
    sinks = 0
    diodes = 0
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        sinks += sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getName() in SKIPPED_PINS:
                continue
            master = iterm.getInst().getMaster()
            if master.getType() == "CORE_ANTENNACELL":
                diodes += 1
            elif design.isBuffer(master) or design.isInverter(master):
                for out in iterm.getInst().getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        nets.append(out.getNet())
            else:
                sinks += 1
    return sinks, diodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help=".odb, or .v netlist")
    parser.add_argument("--top", default="jalori_rtb")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    design = open_design(args.database, args.top)
    controls = [(pattern_regex(pattern), pattern, reason) for pattern, reason in CONTROL]
    data = []
    control = []
    flops = 0
    for inst in design.getBlock().getInsts():
        if not design.isSequential(inst.getMaster()):
            continue
        flops += 1
        name = clean(inst.getName())
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() not in ("Q", "QN") or iterm.getNet() is None:
                continue
            sinks, diodes = count_sinks(design, iterm.getNet())
            pin = f"{name}/{iterm.getMTerm().getName()}" + (f"  (+{diodes} antenna diode{'s' if diodes > 1 else ''})" if diodes else "")
            item = (sinks, pin)
            match = next((c for c in controls if c[0].match(name)), None)
            if match:
                control.append(item + (match[1], match[2]))
            else:
                data.append(item)
    if flops == 0:
        print(f"FAIL fanout: no flip-flops in {args.database}")
        return 1

    data.sort(reverse=True)
    control.sort(reverse=True)
    print(f"flip-flops {flops}, data-path outputs {len(data)}, control outputs {len(control)}, limit {LIMIT}")
    for sinks, pin, pattern, reason in control:
        print(f"info     {sinks:5d}  {pin}  (control: {reason})")
    over = [item for item in data if item[0] > LIMIT]
    for sinks, pin in over:
        print(f"FAIL     {sinks:5d}  {pin}")
    for sinks, pin in data[len(over):len(over) + args.worst]:
        print(f"ok       {sinks:5d}  {pin}")
    failures = []
    if over:
        failures.append(f"{len(over)} data-path registers drive more than {LIMIT} sinks, "
                        f"worst {over[0][1]} ({over[0][0]})")
    unmatched = [pattern for regex, pattern, reason in controls if not any(item[2] == pattern for item in control)]
    for pattern in unmatched:
        print(f"FAIL     control pattern {pattern} matches no register")
    if unmatched:
        failures.append(f"{len(unmatched)} control patterns match no register")
    if failures:
        print("FAIL fanout: " + ", ".join(failures))
        return 1
    print(f"worst data-path register {data[0][1]} ({data[0][0]} sinks)")
    print("PASS fanout")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit:
        raise
    except BaseException:
        traceback.print_exc()
        print(f"FAIL fanout: {type(sys.exc_info()[1]).__name__}: {sys.exc_info()[1]}")
        status = 1
    sys.exit(status)
