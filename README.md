# Jalori-RTB

Jalori-RTB is the retrospective transmit beamformer of a 3D matrix-probe
ultrasound ASIC, hardened as one flat block in IHP SG13G2 at 100 MHz. It
captures 16 channels of 10-bit RF into eight 1024x32 two-port SRAMs, four
transmit events deep, and for every focal point that the scan sequencer
requests it sums 64 delayed, interpolated and apodized samples into one 20-bit
output, one point every 8 cycles with a fixed latency of 27 cycles. The chip
uses it four times.

![routed layout, run r07](runs/jalori_rtb_route.png)

The RTL is complete at full size and its testbench passes. Run r07 took the
RTL of commit c36c6a1 to a routed, streamed layout (picture above), which
`make gds` at commit a92ea50 rebuilds, and through a whole sign-off run in
both modes at three corners (DRC still running when this was written), recorded in
`runs/signoff.csv`. The block is
**not signed off**: setup (-0.370 ns), hold at the SRAM read addresses, clock
slew on three register-file pins and two electrical limits miss
(`signoff/pending`, `runs/r07_tree_and_eco.rst`). A post-route ECO trial of the
same layout (`make eco-gds`) brought setup to -0.024 ns and met hold at every
corner by the sign-off command's timing group, but its layout fails the
routing check (it lost the router's patches), so it is not the delivered
layout. Figures come from run r07 unless a line says otherwise.

## Targets

| target (specification) | measured | run |
|---|---|---|
| one point every 8 cycles (12.5 M points/s) | 8 cycles (`bench_cycles_per_point`) | bench, r07 |
| fixed latency, at most 30 cycles | 27 cycles for every point, every run; also on both netlists (gatesim 16 of 16) | bench, r07 |
| about 33,000 cells at synthesis | 35,344 logic cells (43,993 with buffers), DISTANCE_UNITS 3; 48,380 placed cells after routing | r07 |
| setup at the slow corner, 0.3 ns uncertainty, 5% OCV | **-0.370 ns**, 70 endpoints (sign-off); **-0.024 ns**, 3 endpoints after the ECO (timing group) | r07 |
| hold at every corner, 0.05 ns uncertainty | **-0.158 ns** slow, -0.106 typical, -0.071 fast, 5 endpoints at SRAM B_ADDR; met everywhere after the ECO (+0.034 ns) | r07 |
| shift mode at 20 MHz | setup met; hold as in func | r07 |
| port budgets (ADC 4.0, sequencer 4.5, uplink 5.0, AXI 8.0 ns) | in the SDC; sdc, constrained, exceptions and port skew pass | r07 |
| outline 1.6:1, long side south, 53% utilization | 3,003.84 x 1,874.88 um die (1.6022:1); 53.8% routed (0.7608 mm2 of cells without fill, 2.1133 mm2 of SRAM, 5.3404 mm2 of core) | r07 |
| signals on Metal1 to Metal5 | Metal2 to Metal5, routing check passes | r07 |
| grid on Metal5, TopMetal1, TopMetal2; static IR within 2% | grid passes; 0.10% (1.21 mV) static drop at sign-off, fed at the TopMetal2 pins | r07 |
| power (sustained workload, typical corner) | 82.2 mW, of which 38.1 mW in the SRAMs and 15.4 mW in the clock | r07 |
| no data-path register drives more than 16 sinks | **26** on the issue-slot strobe copies of unit 0, 10 registers over (own check) | r07 |
| SRAM clock about 0.5 ns ahead of its registers | 0.467 to 0.569 ns at slow on the extracted wires (own check) | r07 |
| core_clk and cfg_clk trees within 100 ps | 0.057 ns at slow, 0.022 ns at fast (own check, extracted wires) | r07 |
| clock slew at typical, 150 ps | **306 ps** on 3 register-file clock pins (30 in r05) | r07 |
| equivalence, structure, crossings | pass | r07 |
| coverage 90%, mutants 85% of 30 and 70% of 20 | 100% of lines, 99.4% of branches; 100% and 95% of mutants | r07, CI |
| DRC and LVS | LVS passes; DRC: seven of the deck's nine parts found nothing, the two slowest had run over 2.5 hours without ending when this was written | r07 |
| scan: eight chains, shifted through on the final netlist | 676 to 707 flops a chain, all eight shift (own check) | r07 |
| hand-off views (GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC) | `make views`; ports, size and corners agree (own check) | r07 |

Closed: the specification, interface and review table; the full RTL; the
testbench and reference model; the constraints for both modes; the floorplan,
grid, scan, placement, clock trees and routing with their checks; a sign-off
run of every check on a routed, streamed layout, recorded (its DRC had not
ended); function, logic and layout groups and LVS; the clock-tree balance and the SRAM clock lead; the
hand-off views and their check; coverage in CI.

Open (see `signoff/pending` for the figures): setup, hold, clock slew and the
slew and load limits at sign-off; the own fanout check; DRC, whose run had not
ended. Each has its
cause in `runs/r07_tree_and_eco.rst`. The next layout run puts the post-route
ECO into the main flow once its repairs see their own wires, and the RTL
takes the fanout fix (the in-flight taps kept apart from the strobe copies);
the RTL is therefore not frozen yet.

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
| `make gds` | the flow to GDS, each stage redone only when its inputs' content changed |
| `make eco-gds` | the post-route ECO (`flow/eco.tcl`) as the flow variant `eco`, finished and streamed |
| `make views` | hand-off views: GDS, LEF, Liberty at slow and fast (a session each), netlist, SPEF, SDC |
| `make own-checks` | the project's own checks on the latest database (outline, fanout, clock trees, scan, four-state reset, SRAM resets, views); `make own-checks-selftest` shows each failing on a bad input |
| `make signoff` | everything from a clean checkout to GDS and the views, then the whole sign-off and the own checks |
