# Jalori-RTB

Jalori-RTB is the retrospective transmit beamformer of a 3D matrix-probe
ultrasound ASIC, hardened as one flat block in IHP SG13G2 at 100 MHz. It
captures 16 channels of 10-bit RF into eight 1024x32 two-port SRAMs, four
transmit events deep, and for every focal point that the scan sequencer
requests it sums 64 delayed, interpolated and apodized samples into one 20-bit
output, one point every 8 cycles with a fixed latency of 27 cycles. The chip
uses it four times.

![routed layout, run r14](runs/jalori_rtb_route.png)

**RTL freeze: commit e943162.** The RTL files of that commit are frozen. From
here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit and in its run record (`runs/r08_rtl_freeze.rst`).
Two changes have been made since: commit eebaefa puts clock gates on the
registers that load in few cycles, for the power recovery of release 1.1
(`runs/r13_power_recovery.rst`), and commit 8073412 takes the low four bits
of `ID` from metal revision cells (`rtb_revision`), for design review case E3
(`runs/r15_eco_readiness.rst`).

## Release 1.2 (in progress)

Release 1.2 is a new base layout for metal-only ECOs, with the function,
outline, pins, clocks, latency and throughput of release 1.1. Release 1.1
(below) stays the signed-off release until release 1.2's run has passed.

* RTL (8073412): `rtb_revision`, a tie-high and a tie-low cell side by side
  for each of the low four bits of `ID`, the bit's net on one of them; `ID`
  still reads 0x4A520001.
* Flow (0982e31): 140 spare groups of 35 cells over the standard-cell rows
  (`flow/spares.tcl`, `flow/spare_sites.py`, `flow/spare_legalize.tcl`):
  21 logic gates, 2 antenna diodes, 4 scan flops behind the group's own
  clock gate (enable tied low, test enable on `scan_en`) and 7 tie cells
  each. The spare flops are on the eight chains. The revision cells are kept
  out of dead-logic removal and the tie repair (`flow/keep_ties.tcl`).
* Clock tree (d9a7245, 1804db7): the gated branches of `core_clk` balanced
  after the leaves are sized (`flow/clock_gates.tcl`), and the spare gates
  driving their flops without tree buffers (`flow/clock_spares.tcl`).
* Constraints (a02063e): the spare gates stated closed in `func` and open in
  `shift` for the timer, in a second SDC file of each mode.
* Checks: `make check-spares` (in the own checks) measures the spare capacity
  and the revision cells on the final database; `make spare-picture` draws
  the groups.

On the release 1.2 placement every point of the rows has at least 105 spare
logic gates and 20 spare flops within 300 um (`make check-spares` on
`3_place.odb`, worst point at (2258.05, 32.13) um on the south edge), and
the tree stage spreads the `core_clk` registers over 0.536 ns at slow, spare
flops included (wires from placement). What has run on the routed layout and
what is still open is listed under Open below.

## Release 1.1

**Release commit: 72f14ce.** Release 1.1 is the power recovery. At the
same workload (points at the full rate while bursts are captured, typical
corner) sign-off's power check gives 61.07 mW, against 70.94 mW in release
1.0.1 (13.9% less), and the estimate with the Liberty's conditions
72.42 mW against 81.27 (10.9% less). The outline, the pins, the function,
the latency and the throughput are unchanged, and the LEF is release 1.0's.

* RTL (eebaefa): 22 clock gates on the capture's sample, word and bank-port
  registers, the read-data registers and the point registers, each opened
  exactly on its loading edges.
* Flow (b6d2dd2): a clock tree planned for power, with repeaters every 250 um,
  clusters of 100 um, no dummy loads and small leaves (`flow/clock_resize.tcl`).
* ECO (fcbc7f9, 41c1f93, c25589c): the registers at ports and the SRAM
  clocks balanced on the extracted wires, and sign-off's RC scaling.
* Tests: an extra bench for the capture's write schedule
  (`tests/capture_writes_tb.sv`), a goal on sign-off's power figure
  (`signoff/jalori_rtb.toml`), and a bar on the estimate
  (`make check-power-estimate`, in the own checks).

Run r14 built the layout from an empty build folder, and the release was
signed off with `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
72f14ce (the r14 clone with its build folder, every flow stamp up to
date):

    SIGNOFF PASS jalori_rtb: 31 passed; not applicable: frozen, levels, faults

with `signoff/pending` empty and every own check passing (`VERDICT: PASS`,
the estimate at 72.42 mW). Commits after 72f14ce change only documents and
records. Their figures come from run r14 (`runs/r13_power_recovery.rst`).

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
Commits after 40294a3 up to c4a6be2 change only documents and records.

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

Not checked in the release runs, with the reason:

* the kit's extra DRC rules. The configuration leaves them out
  (`[decks] extra_rules = false`), as a release of over 10,000 cells leaves
  them out. On release 1.0's GDS, run outside the configured run, parts
  extra0 (4 h 21 min on one thread), extra1, extra2, extra3 and extra5 found
  nothing and extra4 did not end in 5 h 05 min (`runs/r12_power_baseline.rst`).
  On release 1.1's GDS the same run was started at 08:50 on two threads; its
  extra deck had run about 40 minutes on one thread without ending when
  release 1.1 was recorded (`runs/r13_power_recovery.rst`). The extra rules on
  release 1.1's layout stay open;
* DRC density (the run notes it was not checked), and the inside of the kit's
  SRAM macros, which DRC and LVS take as black boxes;
* a Liberty view at the typical corner (timing there is signed off, but not
  handed off), and capture-mode timing (`test_mode` 1, `scan_en` 0), which is
  not a mode of its own at sign-off.

## Targets

Figures from the release layout, run r14: `signoff run signoff/jalori_rtb.toml
-j 8 --record` (recorded in `runs/signoff.csv`), `make own-checks`,
`make check-power-estimate` and `make operating-points` on it.

| target (specification) | measured | run |
|---|---|---|
| one point every 8 cycles (12.5 M points/s) | 8 cycles (`bench_cycles_per_point`), with capture running | r14 |
| fixed latency, at most 30 cycles | 27 cycles for every point, every run; also on both netlists (gatesim 18 of 18) | r14 |
| about 33,000 cells at synthesis | 34,510 cells without buffers and ties, 42,434 with them (r12: 43,514), DISTANCE_UNITS 3 | r14 |
| setup at the slow corner, 0.3 ns uncertainty, 5% OCV | +1.572 ns (an SRAM read-data path; r12: +0.735) | r14 |
| hold at every corner, 0.05 ns uncertainty | +0.042 ns (fast corner, an SRAM `A_ADDR` pin; r12: +0.056) | r14 |
| shift mode at 20 MHz | setup +15.25 ns, hold +0.042 ns | r14 |
| port budgets (ADC 4.0, sequencer 4.5, uplink 5.0, AXI 8.0 ns) | in the SDC; sdc, constrained, exceptions and port skew pass (0.342 ns at slow, limit 0.5) | r14 |
| outline 1.6:1, long side south, 53% utilization; locked die area 5.70 to 5.72 mm2, aspect 1.584 to 1.616 | die 3,024.48 x 1,890.00 um, 5,716,267 um2, 1.6003:1; 53.0% (0.7630 mm2 of cells without fill, 2.1133 mm2 of SRAM, 5.4227 mm2 of core) | r14 |
| signals on Metal1 to Metal5 | Metal2 to Metal5, routing check passes | r14 |
| grid on Metal5, TopMetal1, TopMetal2; static IR within 2% | grid passes; 0.078% (0.94 mV) static drop on VDD, 0.081% on VSS at sign-off's power, fed at the TopMetal2 pins | r14 |
| power of release 1.1, at most 63.8 mW by sign-off (10% below release 1.0.1's 70.94), workload `+test=workload` (points at the full rate while bursts are captured), typical corner | 61.07 mW (24.8 mW SRAMs, 18.9 mW registers, 8.9 mW clock network, 8.5 mW combinational); goal `power_mw` passes | r14 |
| the estimate with the Liberty's conditions at most 73.1 mW (10% below 81.27) | 72.42 mW (`make check-power-estimate`) | r14 |
| points without capture and idle not above release 1.0.1 (83.56 and 15.84 mW by sign-off, 77.16 and 11.95 mW estimated) | points 71.79 mW by sign-off and 67.49 mW estimated, idle 5.59 and 4.34 mW (`make operating-points`, estimates by `make power-breakdown` on each) | r14 |
| no data-path register drives more than 16 sinks | 16 at most (own check); no net over the Liberty's fanout of 8 (sign-off) | r14 |
| SRAM clock about 0.5 ns ahead of its registers | 0.352 to 0.667 ns at slow on the extracted wires (own check, window 0.3 to 0.7) | r14 |
| core_clk and cfg_clk trees within 100 ps | -0.014 ns at slow, -0.018 ns at fast (own check); insertion 3.018 ns at slow and 1.201 ns at fast (core_clk mean) | r14 |
| clock slew at typical, 150 ps | 112.4 ps worst | r14 |
| slew and load limits at every corner | met; worst 0.501 ns on an SRAM `A_DIN` (limit 0.595) and 292.3 fF (limit 300) at slow | r14 |
| read-data register beside its SRAM pin | placed opposite its `B_DOUT` pin (`flow/read_registers.tcl`); the ECO's read-data rule found none over 200 um | r14 |
| equivalence, structure, crossings | pass | r14 |
| coverage 90%, mutants 85% of 30 and 70% of 20 | 100% of lines, 99.4% of branches; 30 of 30 and 20 of 20 mutants with the extra bench, 29 of 30 (96.7%) and 20 of 20 with the testbench alone, which is what a release counts | r14, CI |
| DRC and LVS | both pass (DRC: the kit's main rules, 590 rules; the extra rules left out) | r14 |
| scan: eight chains, shifted through on the final netlist | 702 to 707 flops a chain, all eight shift (own check) | r14 |
| hand-off views agree with the layout | `[[rebuilt]]`: committed LEF and both Liberty files equal the built ones; ports, size, corners and pin order agree (own checks); the LEF is release 1.0's | r14 |
| clean rebuild reproduces the layout | r10b and r12 reproduced r10 and r11. r14 was built once from an empty build folder, with its ECO stage redone after each ECO change; a second clean rebuild of r14 was not run | r10b, r12, r14 |

Closed: the specification, interface, integration notes and review table
(cases P1 to P5 of the power recovery and E1 to E5 of the ECO readiness among
them); the full RTL, with two changes since the freeze (clock gates, metal
revision cells); the testbench and reference model, an extra bench for the
capture's write schedule, and no surviving mutant; the constraints for both
modes, with the spare gates stated for each; the locked outline; the
floorplan, grid, scan, placement with spare groups, clock trees planned for
power with balanced gated branches, routing and a post-route ECO that
reroutes only the nets it changes; the hand-off views of release 1.1,
committed and held to the layout by sign-off; the pin tables and pin-order
check; release 1.1 signed off with the verdict SIGNOFF PASS and nothing
pending; every own check, the spare-capacity check among them; coverage in
CI.

Open:

* release 1.2 is not signed off yet. Its layout (run r15, a clean clone of
  1804db7 built from an empty build folder) routed clean with zero overflow,
  after a spot of the register file around (1000 to 1150, 900 to 1000) um
  had taken eleven detailed passes (79 minutes), and its routed base spreads
  the `core_clk` registers over 0.615 ns at slow on the extracted wires (spare
  flops included; release 1.1: 1.248). After the post-route ECO the spread
  is 0.617 ns (0.608 without the spare flops) and `make check-spares` passes
  on the final database (`runs/r15_eco_readiness.rst`). Sign-off's power,
  slack, clocks and electrical checks pass on it (power 62.21 mW, bar
  63.8; setup +0.952 ns, hold +0.018 ns), but the estimate with the
  Liberty's conditions is 73.58 mW, over its bar of 73.1 mW by 0.48 mW: the
  spare gates and their tree branches add 1.25 mW to the clock network.
  Still to run on the finished layout: the views,
  the whole sign-off with `--record`, the own checks, the operating points
  with the spares' share of the power, the clock and layout pictures, the
  qualification trial with its own configuration, and the release run. The
  Targets table below is still release 1.1's (run r14);
* the qualification trial (a metal-only change of no function on the release
  layout, with a `[frozen]` table) has no routed release 1.2 layout to run
  on yet;
* the power estimate of release 1.2 misses its bar (73.58 against 73.1 mW,
  `make check-power-estimate` fails on run r15); the spare gates' clock pins
  and branches are the whole rise, and reducing them is the next step;
* tool: sign-off's power figure weighs each condition of a cell's internal
  power by the product of its pins' duties, and adds the scan flip-flops'
  unconditioned clock-pin energy in every state. Each SRAM port's enables are
  one net, so the timer counts a port enabled in a share d of the cycles as d
  squared. With capture running it gives 61.07 mW where the Liberty's
  conditions give about 72.4 mW (SRAMs +16.0 mW, register clock pins
  -4.7 mW, run r14). No check fails on it, so there is no pending row, and
  `make check-power-estimate` holds the estimate in the own checks;
* the kit's extra DRC rules: not run on release 1.1's layout to the end, and
  not started on release 1.2 (no GDS yet; Hand-off).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `jalori_rtb` |
| `tb/` | the self-checking top-level testbench (nine runs) |
| `model/` | the bit-exact reference model (Python) |
| `tests/` | test inputs the project writes (`cases/`), the scan-shift bench, and the extra bench for the capture's write schedule |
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
| `make own-checks` | the project's own checks on the latest database (outline, fanout, clock trees, scan, four-state reset, SRAM resets, views, pin order, the power estimate, the spares); `make own-checks-selftest` shows each failing on a bad input |
| `make check-spares` | the spare capacity (spare gates by kind and spare flops within 300 um of the worst point of the rows), the spares' wiring and the metal revision cells on the final database; its self-test removes the spares and sees it fail |
| `make spare-picture` | the spare groups over the die by clock domain, with the worst point (`build/checks/spare_picture`) |
| `make check-power-estimate` | the estimate with the Liberty's conditions of the sign-off run's power (`make power-breakdown`), held to release 1.1's 73.1 mW |
| `make pin-table` | `doc/pins.rst` from the LEF of `make views` |
| `make operating-points` | sign-off's power check at three operating points of the workload run (with capture, points only, idle) on the built layout, and their table (`build/power/operating_points.rst`) |
| `make power-breakdown` | where the power of a sign-off power run goes (`SIGNOFF_OUT=`, default the whole run's folder): groups, SRAM ports, units, clock trees and gates, register clock pins, hold and repair buffers, and the estimate with the Liberty's conditions (`build/power/breakdown.rst`) |
| `make clock-picture` | register clock arrival at slow drawn over the die, and a table by group (`build/checks/clock_picture`) |
| `make signoff` | everything from a clean checkout to GDS and the views, then the whole sign-off and the own checks; `SIGNOFF_FLAGS=--release` for the release bars |
