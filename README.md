# Jalori-RTB

Jalori-RTB is the retrospective transmit beamformer of a 3D matrix-probe
ultrasound ASIC, hardened as one flat block in IHP SG13G2 at 100 MHz. It
captures 16 channels of 10-bit RF into eight 1024x32 two-port SRAMs, four
transmit events deep, and for every focal point that the scan sequencer
requests it sums 64 delayed, interpolated and apodized samples into one 20-bit
output, one point every 8 cycles with a fixed latency of 27 cycles. The chip
uses it four times.

![routed layout, run r05](runs/jalori_rtb_route.png)

The RTL is complete at full size and its testbench passes. The block has been taken through routing and streamed to
GDS (picture above, run r05) and through a first sign-off run by groups; it
is **not signed off**: setup, hold, clock slew and two electrical limits miss
(`signoff/pending`). Figures come from commit d96a79e, run r05, unless a line
says otherwise.

## Targets

| target (specification) | measured | run |
|---|---|---|
| one point every 8 cycles (12.5 M points/s) | 8 cycles (`bench_cycles_per_point`) | bench, workload |
| fixed latency, at most 30 cycles | 27 cycles for every point, every run; also on both netlists (gatesim) | bench, r05 |
| about 33,000 cells at synthesis | 35,138 logic cells (43,677 with buffers), DISTANCE_UNITS 3 | r01, r03 |
| setup at the slow corner, 0.3 ns uncertainty, 5% OCV | **-0.667 ns**, 162 endpoints (sign-off, extracted) | r05 |
| hold at the fast corner, 0.05 ns uncertainty | **-0.133 ns**, 93 endpoints; -0.218 ns at slow | r05 |
| shift mode at 20 MHz | setup met with the 20 ns reset bound of commit 678498e (timing re-run on r05's database); hold as in func | r05 |
| port budgets (ADC 4.0, sequencer 4.5, uplink 5.0, AXI 8.0 ns) | in the SDC; sdc, constrained, exceptions and port skew pass | r05 |
| outline 1.6:1, long side south, 53% utilization | 2,998.08 x 1,867.32 um (1.6056:1); 52.5% placed, 54.0% routed (0.764 mm2 of cells, 2.113 mm2 of SRAM) | r03, r05 |
| signals on Metal1 to Metal5 | Metal2 to Metal5, routing check passes | r05 |
| grid on Metal5, TopMetal1, TopMetal2; static IR within 2% | grid passes; 0.10% (1.2 mV) static drop at sign-off, fed at the TopMetal2 pins | r05 |
| power (sustained workload, typical corner) | 83.4 mW, of which 38.1 mW in the SRAMs and 16.8 mW in the clock | r05 |
| no data-path register drives more than 16 sinks | worst 16 after routing (own check) | r05 |
| SRAM clock about 0.5 ns ahead of its registers | 0.31 to 0.43 ns at slow after routing (own check) | r05 |
| core_clk and cfg_clk trees within 100 ps | **0.162 ns** at slow, 0.003 ns at fast (own check) | r05 |
| clock slew at typical, 150 ps | **242 ps** on 30 register-file clock pins | r05 |
| equivalence, structure, crossings | pass | r05 |
| coverage 90%, mutants 26 of 30 and 14 of 20 | pass (one survivor, bit 12 of a 16-bit counter) | r05, CI |
| DRC and LVS | not finished in this pass | r05 |

Closed: the specification, interface and review table; the full RTL; the
testbench and reference model; the constraints for both modes; the floorplan,
grid, scan, placement and routing with their CI checks; function, logic and
layout groups of the sign-off.

Open (see `signoff/pending` for the figures): setup and hold at sign-off, clock slew behind the register-file clock gates, the
SRAM output load of bank 1, the balance of the two clock trees at the slow
corner, DRC and LVS, a recorded whole run, and the check of the hand-off
views (`make views`). Commit c36c6a1 changes the RTL for the setup miss
(issue-slot strobes copied per distance unit and axis); bench, coverage and
mutants pass on it, and its layout run is the next one. The RTL is not yet
frozen.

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
| `make ci` | model self-test, `signoff` on lock, design, bench and mutants, the flow through global placement with its checks, the floorplan and scan check, and `signoff --early` on the placed database |
| `make bench` | the testbench through `signoff` |
| `make place` | synthesis, floorplan, scan replacement, power grid and global placement |
| `make gds` | the flow to GDS |
| `make own-checks` | the project's own checks on the latest database |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off |
