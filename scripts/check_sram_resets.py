# Registers that feed SRAM inputs must have no live asynchronous reset (run with openroad -python)
import argparse
import re
import sys
import traceback

import odb

from netlist_db import SRAM, clean, driver, open_design

SRAM_PINS = re.compile(r"(A_ADDR|A_DIN|B_ADDR)\[\d+\]$|A_WEN$|A_MEN$|B_REN$|B_MEN$")
RESET_PINS = ("RESET_B", "SET_B")


def feeding_registers(design, net, registers):
    """Add every sequential cell whose output reaches the net through combinational cells."""
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        source = driver(net)
        if not isinstance(source, odb.dbITerm):
            continue
        inst = source.getInst()
        master = inst.getMaster()
        if design.isSequential(master):
            registers.add(inst.getName())
        elif master.getName().startswith("sg13g2_tie"):
            continue
        elif master.isBlock():
            raise RuntimeError(f"{clean(net.getName())} is driven by the macro {clean(inst.getName())}")
        else:
            nets.extend(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())


def tied_high(design, net):
    """True when the net is driven by a tie-high cell, through buffers only."""
    for _ in range(50):
        if net is None:
            return False
        source = driver(net)
        if not isinstance(source, odb.dbITerm):
            return False
        master = source.getInst().getMaster()
        if master.getName().startswith("sg13g2_tiehi"):
            return True
        if not design.isBuffer(master):
            return False
        net = next(iterm.getNet() for iterm in source.getInst().getITerms() if iterm.isInputSignal())
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help=".odb, or .v netlist")
    parser.add_argument("--top", default="jalori_rtb")
    args = parser.parse_args()

    design = open_design(args.database, args.top)
    block = design.getBlock()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    if not srams:
        print(f"FAIL sram_resets: no {SRAM} in {args.database}")
        return 1

    offenders = []
    total = 0
    for sram in sorted(srams, key=lambda inst: inst.getName()):
        pins = [iterm for iterm in sram.getITerms() if SRAM_PINS.match(iterm.getMTerm().getName())]
        if len(pins) != 10 + 32 + 10 + 4:
            print(f"FAIL sram_resets: {clean(sram.getName())} shows {len(pins)} address, data and enable pins, not 56")
            return 1
        registers = set()
        for iterm in pins:
            feeding_registers(design, iterm.getNet(), registers)
        bad = []
        for name in sorted(registers):
            inst = block.findInst(name)
            for pin in RESET_PINS:
                iterm = inst.findITerm(pin)
                if iterm is not None and not tied_high(design, iterm.getNet()):
                    net = iterm.getNet()
                    bad.append(f"{clean(name)}/{pin} on {clean(net.getName()) if net else 'nothing'}")
        total += len(registers)
        print(f"{'FAIL' if bad else 'ok  '}  {clean(sram.getName())}: {len(registers)} registers feed its inputs, "
              f"{len(bad)} with a live reset")
        for item in bad:
            print(f"FAIL    {item}")
        offenders += bad

    print(f"{len(srams)} SRAMs, {total} registers on their address, data and enable pins")
    if offenders:
        print(f"FAIL sram_resets: {len(offenders)} registers on SRAM inputs have a live asynchronous reset, first {offenders[0]}")
        return 1
    if total == 0:
        print("FAIL sram_resets: no register reaches an SRAM input")
        return 1
    print("PASS sram_resets")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit:
        raise
    except BaseException:
        traceback.print_exc()
        print(f"FAIL sram_resets: {type(sys.exc_info()[1]).__name__}: {sys.exc_info()[1]}")
        status = 1
    sys.exit(status)
