#!/usr/bin/env python3
"""Four-state reset check: no control output is X or Z after both resets, in Icarus."""
import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
TIME_LIMIT = 600

RESULT_LINE = re.compile(r"(ok|skip|FAIL) +(\w+)( .*)?$")
DONE_LINE = re.compile(r"XPROP DONE (\d+) failed")
QUIET_LINES = [re.compile(r".*\$finish called at"),
               re.compile(r"VCD info:")]
# The kit's cell models carry specify paths that Icarus skips with this note
COMPILE_NOTE = re.compile(r".*sorry: ifnone with an edge-sensitive path is not supported\.$")


class CheckError(Exception):
    pass


def kit_files():
    stdcell = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    liberty = [os.path.join(stdcell, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
               os.path.join(sram, "lib", SRAM + "_typ_1p20V_25C.lib")]
    models = [os.path.join(sram, "verilog", SRAM + ".v"),
              os.path.join(sram, "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
              os.path.join(stdcell, "verilog", "sg13g2_stdcell.v"),
              os.path.join(stdcell, "verilog", "sg13g2_udp.v")]
    for name in liberty + models:
        if not os.path.isfile(name):
            raise CheckError(f"missing {name}")
    return liberty, models


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    with open(log) as text:
        lines = text.read().splitlines()
    if result.returncode != 0:
        print("\n".join(lines[-20:]))
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return lines


def elaborate(work, liberty, replacements):
    """Write the RTL as Yosys elaborates it, since Icarus cannot read rtb_sqrt's unpacked parameter."""
    with open(os.path.join(ROOT, "design.json")) as text:
        design = json.load(text)
    files = [replacements.get(os.path.basename(name), os.path.join(ROOT, name)) for name in design["files"]]
    for name in replacements.values():
        if name not in files:
            raise CheckError(f"{name} replaces no RTL file of design.json")
    for name in files:
        if not os.path.isfile(name):
            raise CheckError(f"missing {name}")
    netlist = os.path.join(work, "rtl_elaborated.v")
    script = "; ".join([f"read_liberty -lib {lib}" for lib in liberty] + [
        f"read_slang --top {design['top']} {' '.join(files)}",
        f"hierarchy -top {design['top']}",
        "proc",
        "chformal -remove",
        "bwmuxmap",
        f"write_verilog -noattr {netlist}"])
    run(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"), TIME_LIMIT)
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate-level netlist; the RTL of design.json when left out")
    parser.add_argument("--stitched", action="store_true", help="the netlist has stitched scan chains")
    parser.add_argument("--replace", nargs="*", default=[], help="files that stand in for RTL files of the same name")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "xprop"))
    args = parser.parse_args()

    start = time.time()
    label = "netlist" if args.netlist else "rtl"
    work = os.path.join(args.work, label)
    os.makedirs(work, exist_ok=True)
    liberty, models = kit_files()

    if args.netlist:
        if not os.path.isfile(args.netlist):
            raise CheckError(f"missing {args.netlist}")
        design = args.netlist
    else:
        replacements = {os.path.basename(name): os.path.abspath(name) for name in args.replace}
        for name in replacements.values():
            print(f"note  {name} replaces the RTL file of that name")
        design = elaborate(work, liberty, replacements)
    print(f"design {design}")

    image = os.path.join(work, "xprop.vvp")
    compile_lines = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xprop_tb", "-o", image,
                         os.path.join(ROOT, "scripts", "xprop_tb.sv"), design] + models,
                        os.path.join(work, "iverilog.log"), TIME_LIMIT)
    for line in compile_lines:
        if not COMPILE_NOTE.match(line):
            print(f"iverilog: {line}")

    plusargs = ["+stitched"] if args.stitched else []
    lines = run(["vvp", "-n", image] + plusargs, os.path.join(work, "vvp.log"), TIME_LIMIT)
    failed = []
    done = None
    for line in lines:
        result = RESULT_LINE.match(line)
        if result:
            print(line)
            if result.group(1) == "FAIL":
                failed.append(result.group(2))
        elif DONE_LINE.match(line):
            done = int(DONE_LINE.match(line).group(1))
        elif not any(quiet.match(line) for quiet in QUIET_LINES):
            raise CheckError(f"unparsed simulator line: {line}")
    if done is None or done != len(failed):
        raise CheckError("the testbench did not finish")

    print(f"run time {time.time() - start:.0f} s")
    if failed:
        print(f"FAIL xprop: {label}: {', '.join(failed)} X or Z after reset")
        return 1
    print("PASS xprop")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        print(f"FAIL xprop: {error}")
        status = 1
    except Exception as error:
        print(f"FAIL xprop: {error!r}")
        status = 1
    sys.exit(status)
