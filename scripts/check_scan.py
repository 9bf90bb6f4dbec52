# Scan chains: traced in the netlist, then flushed in shift mode with Verilator (run with openroad -python)
import argparse
import os
import re
import subprocess
import sys
import time
import traceback

import odb

from netlist_db import clean, driver, kit_paths, open_design

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
CLOCK_PORTS = ("core_clk", "cfg_clk")
RESET_PORTS = ("core_rst_n", "cfg_rst_n")
EXTRA_CYCLES = 200
THREADS = 4
TIME_LIMIT = 1800


class CheckError(Exception):
    pass


def is_buffer(design, inst):
    return design.isBuffer(inst.getMaster()) or design.isInverter(inst.getMaster())


def output_net(inst):
    return next(iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal())


def input_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


def trace_back(design, net, through_gates=False):
    """Port or instance behind a net, through buffers and inverters (and clock gates)."""
    inversions = 0
    for _ in range(200):
        if net is None:
            return None, inversions
        source = driver(net)
        if not isinstance(source, odb.dbITerm):
            return source, inversions
        inst = source.getInst()
        if is_buffer(design, inst):
            inversions += design.isInverter(inst.getMaster())
            net = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())
        elif through_gates and re.match(r"sg13g2_s?lgcp_", inst.getMaster().getName()):
            net = input_net(inst, "CLK")
        else:
            return inst, inversions
    raise CheckError(f"buffer loop behind {clean(net.getName())}")


def scan_sinks(design, net):
    """SCD pins and scan outputs that a net reaches through buffers and inverters, with their inversion."""
    found = []
    stack = [(net, 0)]
    while stack:
        net, inversions = stack.pop()
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append((bterm, inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(design, inst):
                stack.append((output_net(inst), inversions + design.isInverter(inst.getMaster())))
            elif iterm.getMTerm().getName() == "SCD":
                found.append((iterm, inversions))
    return found


def flop_clock(design, inst):
    source, inversions = trace_back(design, input_net(inst, "CLK"), through_gates=True)
    name = source.getName() if isinstance(source, odb.dbBTerm) else "unknown"
    return name + (" (inverted)" if inversions % 2 else "")


def first_stage(design, inst):
    """A reset synchronizer's first stage: D tied high, RESET_B straight from a reset port."""
    data, _ = trace_back(design, input_net(inst, "D"))
    reset, _ = trace_back(design, input_net(inst, "RESET_B"))
    return (isinstance(data, odb.dbInst) and data.getMaster().getName().startswith("sg13g2_tiehi")
            and isinstance(reset, odb.dbBTerm) and reset.getName() in RESET_PORTS)


def trace_chain(design, index):
    """Flops of chain index from scan_in to scan_out, its inversion, or the reason it breaks."""
    block = design.getBlock()
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return [], 0, f"scan_in[{index}] drives nothing"
    flops = []
    inversions = 0
    sinks = scan_sinks(design, port.getNet())
    seen = set()
    while True:
        if len(sinks) != 1:
            where = clean(flops[-1].getName()) if flops else f"scan_in[{index}]"
            names = ", ".join(clean(s.getName()) if isinstance(s, odb.dbBTerm)
                              else clean(s.getInst().getName()) + "/SCD" for s, _ in sinks) or "nothing"
            return flops, inversions, f"after {where} the chain reaches {names}"
        sink, parity = sinks[0]
        inversions += parity
        if isinstance(sink, odb.dbBTerm):
            if sink.getName() != f"scan_out[{index}]":
                return flops, inversions, f"ends on {sink.getName()}"
            return flops, inversions, None
        inst = sink.getInst()
        if inst.getId() in seen:
            return flops, inversions, f"loops at {clean(inst.getName())}"
        seen.add(inst.getId())
        flops.append(inst)
        sinks = []
        for pin, parity in (("Q", 0), ("QN", 1)):
            output = inst.findITerm(pin)
            if output is not None and output.getNet() is not None:
                sinks += [(sink, inverted + parity) for sink, inverted in scan_sinks(design, output.getNet())]


def generate_models(work):
    """Cell models from the kit's Liberty. Yosys leaves out the clock gate, which has a model of our own,
    and writes the SRAM as an empty box, whose outputs shift mode never reads."""
    lefs, libs = kit_paths()
    cells = os.path.join(work, "cells.v")
    sram = os.path.join(work, "sram.v")
    script = (f"read_liberty -ignore_miss_func {libs[0]}; read_liberty -lib {libs[1]}; "
              f"write_verilog -noattr {cells}; write_verilog -noattr -blackboxes {sram}")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "models.log"), "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    if result.returncode != 0 or not os.path.isfile(cells) or not os.path.isfile(sram):
        raise CheckError(f"cell models not written, see {work}/models.log")
    return [cells, sram, os.path.join(ROOT, "tests", "scan", "sg13g2_slgcp_1.v")]


def simulate(work, netlist, chains):
    models = generate_models(work)
    build = os.path.join(work, "obj_dir")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--Mdir", build,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
               os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv"), netlist] + models
    with open(os.path.join(work, "verilator.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    if result.returncode != 0:
        raise CheckError(f"Verilator build failed, see {work}/verilator.log")

    cycles = max(len(chain["flops"]) for chain in chains) + EXTRA_CYCLES
    plusargs = [f"+cycles={cycles}"]
    for chain in chains:
        plusargs += [f"+length{chain['index']}={len(chain['flops'])}", f"+invert{chain['index']}={chain['inversions'] % 2}"]
    with open(os.path.join(work, "simulation.log"), "w") as log:
        result = subprocess.run([os.path.join(build, "Vscan_shift_tb")] + plusargs, stdout=log,
                                stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    with open(os.path.join(work, "simulation.log")) as log:
        lines = log.read().splitlines()
    if result.returncode != 0:
        print("\n".join(lines[-10:]))
        raise CheckError(f"simulation exited with {result.returncode}, see {work}/simulation.log")

    verdicts = {}
    done = False
    for line in lines:
        match = re.match(r"chain (\d) (ok|FAIL)\b(.*)$", line)
        if match:
            verdicts[int(match.group(1))] = (match.group(2), match.group(3).strip())
        elif re.match(r"SCAN DONE \d+ cycles$", line):
            done = True
        elif not re.match(r"- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t:|Verilator: )", line):
            raise CheckError(f"unparsed simulation line: {line}")
    if not done or len(verdicts) != CHAINS:
        raise CheckError("the testbench did not report every chain")
    return verdicts, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="stitched .odb, or its .v netlist")
    parser.add_argument("--top", default="jalori_rtb")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan"))
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    design = open_design(args.database, args.top)

    chains = []
    failures = []
    for index in range(CHAINS):
        flops, inversions, error = trace_chain(design, index)
        clocks = sorted({flop_clock(design, flop) for flop in flops})
        chain = {"index": index, "flops": flops, "inversions": inversions, "clocks": clocks}
        chains.append(chain)
        ends = f"{clean(flops[0].getName())} .. {clean(flops[-1].getName())}" if flops else "no flops"
        print(f"chain {index}: {len(flops)} flops, {' '.join(clocks) or 'no clock'}, "
              f"{inversions % 2 and 'inverting, ' or ''}{ends}")
        problems = []
        if error:
            problems.append(f"chain {index} broken ({error})")
        if len(clocks) > 1 or any(clock not in CLOCK_PORTS for clock in clocks):
            problems.append(f"chain {index} crosses clock domains ({', '.join(clocks)})")
        if flops and first_stage(design, flops[-1]):
            problems.append(f"chain {index} ends on a synchronizer first stage ({clean(flops[-1].getName())})")
        for problem in problems:
            print(f"FAIL     {problem}")
        failures += problems

    block = design.getBlock()
    stitched = {flop.getId() for chain in chains for flop in chain["flops"]}
    flops = [inst for inst in block.getInsts() if design.isSequential(inst.getMaster())]
    stages = [inst for inst in flops if first_stage(design, inst)]
    print(f"{len(stitched)} of {len(flops)} flip-flops on the chains, "
          f"synchronizer first stages: {', '.join(clean(inst.getName()) for inst in stages) or 'none'}")
    if not stages:
        failures.append("no reset synchronizer found, so the end rule could not be judged")
    for inst in flops:
        if inst.getId() not in stitched and inst.findITerm("SCD") is not None:
            print(f"FAIL     scan flop {clean(inst.getName())} is on no chain")
            failures.append(f"scan flop {clean(inst.getName())} is on no chain")
            break

    # Simulate every chain that traced, even when a rule already failed
    netlist = args.database
    if args.database.endswith(".odb"):
        netlist = os.path.join(args.work, "jalori_rtb_scan.v")
        design.evalTclString(f"write_verilog {netlist}")
    traced = [chain for chain in chains if chain["flops"]]
    if len(traced) == CHAINS:
        verdicts, cycles = simulate(args.work, netlist, chains)
        for index, (verdict, detail) in sorted(verdicts.items()):
            print(f"shift chain {index}: {verdict} {detail}")
            if verdict == "FAIL":
                print(f"FAIL     chain {index} broken in simulation ({detail})")
                failures.append(f"chain {index} broken in simulation ({detail})")
        print(f"shifted {cycles} cycles of 50 ns on both clocks")
    else:
        print("FAIL     simulation skipped, since a chain could not be traced")
        failures.append("simulation skipped, since a chain could not be traced")
    print(f"run time {time.time() - start:.0f} s")

    if failures:
        print(f"FAIL scan: {', '.join(failures)}")
        return 1
    print("PASS scan")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        print(f"FAIL scan: {error}")
        status = 1
    except BaseException:
        traceback.print_exc()
        print(f"FAIL scan: {type(sys.exc_info()[1]).__name__}: {sys.exc_info()[1]}")
        status = 1
    sys.exit(status)
