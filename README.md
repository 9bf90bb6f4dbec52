# Jalori-RTB

Jalori-RTB is the retrospective transmit beamformer of a 3D matrix-probe
ultrasound ASIC, hardened as one flat block in IHP SG13G2 at 100 MHz. It
captures 16 channels of 10-bit RF into eight 1024x32 two-port SRAMs, four
transmit events deep, and for every focal point that the scan sequencer
requests it sums 64 delayed, interpolated and apodized samples into one 20-bit
output, one point every 8 cycles with a fixed latency of 27 cycles. The chip
uses it four times.

![routed layout, run r11](runs/jalori_rtb_route.png)

**RTL freeze: commit e943162.** The RTL files of that commit are frozen. From
here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit and in its run record (`runs/r08_rtl_freeze.rst`).
No RTL file has changed since.

## Release 1.0.1

**Release commit: 40294a3.** Its layout is release 1.0's. Run r12 rebuilt it
from a clean clone with an empty build folder, and every stage wrote r11's
database except global route, whose database differs only in data that
neither its DEF nor its netlist carries. The final database, DEF, netlist and views are r11's byte for byte,
and the GDS differs only in its date records.

What changed is the power baseline. The workload run now captures bursts at
the full ADC rate while it requests points at the full rate, so sign-off's
power figure includes the SRAM writes and the capture path. The run record
`runs/r12_power_baseline.rst` gives three operating points, where the power
goes, and candidates for the power recovery. The release was signed off with
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 40294a3 (the
r12 clone with its build folder), which redid no stage (every flow stamp up to
date) and ran the release bars and the own checks:

    SIGNOFF PASS jalori_rtb: 31 passed; not applicable: frozen, levels, faults

with `signoff/pending` empty and every own check passing (`VERDICT: PASS`).
Commits after 40294a3 change only documents and records.

## Release 1.0

**Release commit: 1e703dd.** Its checkout was built from an empty build
folder (`make views` on a clean clone of 04e9cdb, run r11; the later commits up
to 1e703dd add the committed views, the sign-off configuration that holds them,
the record of r11 and scripts outside the flow, so no stage was redone) and
signed off with `make signoff SIGNOFF_FLAGS=--release`, which ran the release
bars and the own checks on that layout:

    SIGNOFF PASS jalori_rtb: 31 passed; not applicable: frozen, levels, faults

with `signoff/pending` empty and every own check passing (`VERDICT: PASS`).
Commits after 1e703dd up to release 1.0.1 change the bench, documents,
records and scripts outside the flow.

## Hand-off

The hand-off is the GDS (`make views` writes it to `build/flow/views/jalori_rtb.gds`,
with the netlist, SPEF and SDC beside it; none of them is committed), the LEF
abstract and the Liberty views at slow (1.08 V, 125 C) and fast (1.32 V,
-40 C) in `views/`, the pin tables in `doc/pins.rst`, and the integration
notes in `doc/integration.rst`. The latency is 27 `core_clk` cycles from the
edge that accepts `seq_valid` to the edge that presents `up_valid`, the same
for every point (interface document, Points); sign-off's `gatesim` shows it on
the synthesized and the routed netlists.

Not checked in either release run, with the reason:

* the kit's extra DRC rules. The configuration leaves them out
  (`[decks] extra_rules = false`), as a release of over 10,000 cells leaves
  them out. Run outside the configured run (`--only drc` from a copy of the
  configuration with the extra rules on) on the released GDS, parts extra0
  (4 h 21 min on one thread), extra1, extra2, extra3 and extra5 found nothing
  (`runs/r12_power_baseline.rst`). extra4 had run 5 h 05 min on one thread
  without ending when this was written, as it had run 4 h 50 min on r10's GDS
  (`runs/r11_closure.rst`). extra4 on the released layout stays open;
* DRC density (the run notes it was not checked), and the inside of the kit's
  SRAM macros, which DRC and LVS take as black boxes;
* a Liberty view at the typical corner (timing there is signed off, but not
  handed off), and capture-mode timing (`test_mode` 1, `scan_en` 0), which is
  not a mode of its own at sign-off.

## Targets

Figures from the release layout. Run r11 (`signoff run signoff/jalori_rtb.toml
-j 8 --record` and `make own-checks` on the clean rebuild of 04e9cdb) gave the
layout figures, and run r12 (the same command on a clean rebuild that wrote the
same layout, with the bench of release 1.0.1) repeated every one of them and
gave the power figures.

| target (specification) | measured | run |
|---|---|---|
| one point every 8 cycles (12.5 M points/s) | 8 cycles (`bench_cycles_per_point`), with capture running | r12 |
| fixed latency, at most 30 cycles | 27 cycles for every point, every run; also on both netlists (gatesim 18 of 18) | r12 |
| about 33,000 cells at synthesis | 35,117 logic cells (43,514 with buffers), DISTANCE_UNITS 3; 48,673 placed cells after routing | r11 |
| setup at the slow corner, 0.3 ns uncertainty, 5% OCV | +0.735 ns (a `seq_valid` port path; r10: +0.331) | r11 |
| hold at every corner, 0.05 ns uncertainty | +0.056 ns (fast corner, an SRAM `A_ADDR` pin; r10: +0.037) | r11 |
| shift mode at 20 MHz | setup +15.06 ns, hold +0.056 ns | r11 |
| port budgets (ADC 4.0, sequencer 4.5, uplink 5.0, AXI 8.0 ns) | in the SDC; sdc, constrained, exceptions and port skew pass | r11 |
| outline 1.6:1, long side south, 53% utilization; locked die area 5.70 to 5.72 mm2, aspect 1.584 to 1.616 | die 3,024.48 x 1,890.00 um, 5,716,267 um2, 1.6003:1; 53.4% routed (0.7803 mm2 of cells without fill, 2.1133 mm2 of SRAM, 5.4227 mm2 of core) | r11 |
| signals on Metal1 to Metal5 | Metal2 to Metal5, routing check passes | r11 |
| grid on Metal5, TopMetal1, TopMetal2; static IR within 2% | grid passes; 0.123% (1.47 mV) static drop on VDD, 0.119% on VSS at sign-off's power, fed at the TopMetal2 pins | r12 |
| power (workload `+test=workload`: points at the full rate while bursts are captured, typical corner) | 70.9 mW by sign-off's timer (24.9 mW SRAMs, 21.7 mW registers, 16.0 mW clock network); 81.3 mW estimated with the Liberty's conditions (below). Without capture 83.6 mW (r11's figure), idle 15.8 mW (`make operating-points`) | r12 |
| no data-path register drives more than 16 sinks | 16 at most (own check) | r11 |
| SRAM clock about 0.5 ns ahead of its registers | 0.355 to 0.547 ns at slow on the extracted wires (own check, window 0.3 to 0.7) | r11 |
| core_clk and cfg_clk trees within 100 ps | +0.019 ns at slow, +0.010 ns at fast (own check); insertion 2.865 ns at slow and 1.164 ns at fast (core_clk mean) | r11 |
| clock slew at typical, 150 ps | 112.4 ps worst | r11 |
| slew and load limits at every corner | met; worst 0.472 ns on an SRAM `A_DIN` (limit 0.595) and 289.9 fF (limit 300) at slow | r11 |
| read-data register beside its SRAM pin | 75 um at most from its `B_DOUT` pin (r10: 749 um); the ECO's read-data rule found none | r11 |
| equivalence, structure, crossings | pass | r11 |
| coverage 90%, mutants 85% of 30 and 70% of 20 | 100% of lines, 99.5% of branches; 100% of both mutant classes (30 of 30, 20 of 20) | r12, CI |
| DRC and LVS | both pass (DRC: the kit's main rules, 590 rules; the extra rules left out) | r11 |
| scan: eight chains, shifted through on the final netlist | 703 to 707 flops a chain, all eight shift (own check) | r11 |
| hand-off views agree with the layout | `[[rebuilt]]`: committed LEF and both Liberty files equal the built ones; ports, size, corners and pin order agree (own checks) | r11 |
| clean rebuild reproduces the layout | r10b and r12, clean rebuilds of r10's and r11's flows, wrote the same final database as the run they repeat and gave the same layout figures (r12's global-route database differs in data that its DEF and netlist do not carry) | r10b, r12 |

Closed: the specification, interface, integration notes and review table;
the full RTL, frozen at e943162; the testbench and reference model, with no
surviving mutant, and a workload that captures while it beamforms; the
constraints for both modes; the locked outline; the floorplan, grid, scan,
placement (read-data registers at their SRAM pins), clock trees, routing and a
post-route ECO that reroutes only the nets it changes; the hand-off views,
committed and held to the layout by sign-off; the pin tables and pin-order
check; clean rebuilds that reproduce the layout; the power baseline at three
operating points, where the power goes, and the candidates for the power
recovery (`runs/r12_power_baseline.rst`); release 1.0 signed off with the
verdict SIGNOFF PASS and nothing pending, and release 1.0.1 on the same
layout with the same verdict; every own check; coverage in CI.

Open:

* tool: sign-off's power figure weighs each condition of a cell's internal
  power by the product of its pins' duties, and adds the scan flip-flops'
  unconditioned clock-pin energy in every state. Each SRAM port's enables are
  one net, so the timer counts a port enabled in a share d of the cycles as d
  squared. With capture running it gives 70.9 mW where the Liberty's
  conditions give about 81.3 mW (SRAMs +16.0 mW, register clock pins
  -5.7 mW). No check fails on it, since power has no bar, so there is no
  pending row. `make power-breakdown` gives the estimate beside sign-off's
  figure, and the power recovery should be judged on both;
* part extra4 of the kit's extra DRC rules on the released layout (above);
* the core_clk register skew is 0.636 ns at slow; its causes and a set of tree
  changes that halve it are recorded in `runs/r11_closure.rst`. They are not
  in the release: through global route they did not pay back in hold buffers
  or setup, and they cost about 0.65 mW of clock power
  (`runs/r12_power_baseline.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `jalori_rtb` |
| `tb/` | the self-checking top-level testbench (nine runs) |
| `model/` | the bit-exact reference model (Python) |
| `tests/` | test inputs the project writes (`cases/`) and the scan-shift bench |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan generator |
| `scripts/` | the project's own checks and their make targets |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review, pin tables (generated) |
| `views/` | hand-off LEF and Liberty (slow, fast) of the release layout, written by `make views` |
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
| `make own-checks` | the project's own checks on the latest database (outline, fanout, clock trees, scan, four-state reset, SRAM resets, views, pin order); `make own-checks-selftest` shows each failing on a bad input |
| `make pin-table` | `doc/pins.rst` from the LEF of `make views` |
| `make operating-points` | sign-off's power check at three operating points of the workload run (with capture, points only, idle) on the built layout, and their table (`build/power/operating_points.rst`) |
| `make power-breakdown` | where the power of a sign-off power run goes (`SIGNOFF_OUT=`, default the whole run's folder): groups, SRAM ports, units, clock trees and gates, register clock pins, hold and repair buffers, and the estimate with the Liberty's conditions (`build/power/breakdown.rst`) |
| `make clock-picture` | register clock arrival at slow drawn over the die, and a table by group (`build/checks/clock_picture`) |
| `make signoff` | everything from a clean checkout to GDS and the views, then the whole sign-off and the own checks; `SIGNOFF_FLAGS=--release` for the release bars |
