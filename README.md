# Jalori-RTB

Jalori-RTB is the retrospective transmit beamformer of a 3D matrix-probe
ultrasound ASIC, hardened as one flat block in IHP SG13G2 at 100 MHz. It
captures 16 channels of 10-bit RF into eight 1024x32 two-port SRAMs, four
transmit events deep, and for every focal point that the scan sequencer
requests it sums 64 delayed, interpolated and apodized samples into one 20-bit
output, one point every 8 cycles with a fixed latency of 27 cycles. The chip
uses it four times.

![routed layout, run r10](runs/jalori_rtb_route.png)

**RTL freeze: commit e943162.** The RTL files of that commit are frozen. From
here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit and in its run record (`runs/r08_rtl_freeze.rst`).

Run r10 took the frozen RTL through the flow of commit 00b1f52 (`make gds`:
routing, the post-route ECO, fill, GDS) and through a whole sign-off run in
both modes at three corners, recorded in `runs/signoff.csv`:
**`SIGNOFF PASS jalori_rtb: 29 passed`**, with `signoff/pending` empty. DRC in
that run is the kit's main rules: the configuration leaves the extra rules
out, as a release of this size leaves them out (`signoff/jalori_rtb.toml`),
and they have not passed on this layout (see Open). Figures come from run
r10 unless a line says otherwise.

## Targets

| target (specification) | measured | run |
|---|---|---|
| one point every 8 cycles (12.5 M points/s) | 8 cycles (`bench_cycles_per_point`) | bench, r10 |
| fixed latency, at most 30 cycles | 27 cycles for every point, every run; also on both netlists (gatesim 16 of 16) | bench, r10 |
| about 33,000 cells at synthesis | 35,117 logic cells (43,514 with buffers), DISTANCE_UNITS 3; 48,732 placed cells after routing | r10 |
| setup at the slow corner, 0.3 ns uncertainty, 5% OCV | +0.331 ns (a `seq_valid` port path; r07: -0.370 ns on the target select) | r10 |
| hold at every corner, 0.05 ns uncertainty | +0.037 ns (fast corner) | r10 |
| shift mode at 20 MHz | setup and hold met | r10 |
| port budgets (ADC 4.0, sequencer 4.5, uplink 5.0, AXI 8.0 ns) | in the SDC; sdc, constrained, exceptions and port skew pass | r10 |
| outline 1.6:1, long side south, 53% utilization | fixed die 3,024.48 x 1,890.00 um (1.6003:1); 53.4% routed (0.7814 mm2 of cells without fill, 2.1133 mm2 of SRAM, 5.4227 mm2 of core) | r10 |
| signals on Metal1 to Metal5 | Metal2 to Metal5, routing check passes | r10 |
| grid on Metal5, TopMetal1, TopMetal2; static IR within 2% | grid passes; 0.106% (1.27 mV) static drop at sign-off, fed at the TopMetal2 pins | r10 |
| power (sustained workload, typical corner) | 83.8 mW, of which 38.1 mW in the SRAMs and 16.2 mW in the clock | r10 |
| no data-path register drives more than 16 sinks | 16 at most (the issue-strobe copies; own check) | r10 |
| SRAM clock about 0.5 ns ahead of its registers | 0.349 to 0.554 ns at slow on the extracted wires (own check, window 0.3 to 0.7) | r10 |
| core_clk and cfg_clk trees within 100 ps | +0.023 ns at slow, +0.019 ns at fast (own check, extracted wires) | r10 |
| clock slew at typical, 150 ps | 135.6 ps worst (r07: 306 ps on 3 pins) | r10 |
| slew and load limits at every corner | met; worst 0.502 ns on an SRAM A_DIN (limit 0.595) and 298.1 fF (limit 300) at slow | r10 |
| equivalence, structure, crossings | pass | r10 |
| coverage 90%, mutants 85% of 30 and 70% of 20 | 100% of lines, 99.5% of branches; 100% and 95% of mutants | r10, CI |
| DRC and LVS | both pass (DRC: the kit's main rules, 590 rules; the extra rules left out) | r10 |
| scan: eight chains, shifted through on the final netlist | 703 to 707 flops a chain, all eight shift (own check) | r10 |
| hand-off views (GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC) | `make views`; ports, size and corners agree (own check, 12 of 12) | r10 |

Closed: the specification, interface and review table; the full RTL, frozen
at e943162; the testbench and reference model; the constraints for both
modes; the fixed outline; the floorplan, grid, scan, placement, clock trees,
routing and post-route ECO with their checks; a whole sign-off run of the
delivered layout, recorded, with the verdict SIGNOFF PASS; timing, clock and
electrical limits at every corner in both modes; DRC of the main rules and
LVS; the hand-off views and their check; every own check; coverage in CI.

Open: the kit's extra DRC rules. The configured run leaves them out; run once
on run r08's layout (outside the configured run), four of their six parts
found nothing and two ran over two hours without ending and were stopped
(`runs/r08_rtl_freeze.rst`). `signoff run ... --release`, which leaves them
out at this size as well, has not been run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `jalori_rtb` |
| `tb/` | the self-checking top-level testbench (eight runs) |
| `model/` | the bit-exact reference model (Python) |
| `tests/` | test inputs the project writes (`cases/`) and the scan-shift bench |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan generator |
| `scripts/` | the project's own checks and their make targets |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures |

## Tools

The build needs the machine's `signoff` command (the project's sign-off:
only `SIGNOFF PASS` from it counts as signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, KLayout, Python
3.11 and the IHP SG13G2 kit at `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses, then `make ci` |
| `make ci` | model self-test, `signoff` on lock, design, bench, coverage and mutants, the flow through global placement with its checks, the floorplan and scan check, and `signoff --early` on the placed database |
| `make bench` | the testbench through `signoff` |
| `make place` | synthesis, floorplan, scan replacement, power grid and global placement |
| `make gds` | the flow to GDS: routing (variant `base`), the post-route ECO (`flow/eco.tcl`, variant `eco`), fill and streaming; each stage redone only when its inputs' content changed |
| `make base-gds` | the routed `base` variant finished and streamed without the ECO, for comparison (`signoff run ... -D variant=base`) |
| `make views` | hand-off views: GDS, LEF, Liberty at slow and fast (a session each), netlist, SPEF, SDC |
| `make own-checks` | the project's own checks on the latest database (outline, fanout, clock trees, scan, four-state reset, SRAM resets, views); `make own-checks-selftest` shows each failing on a bad input |
| `make signoff` | everything from a clean checkout to GDS and the views, then the whole sign-off and the own checks |
