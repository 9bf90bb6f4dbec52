# Jalori-RTB

Jalori-RTB is the retrospective transmit beamformer of a 3D matrix-probe
ultrasound ASIC, hardened as one flat block in IHP SG13G2 at 100 MHz. It
captures 16 channels of 10-bit RF into eight 1024x32 two-port SRAMs, four
transmit events deep, and for every focal point that the scan sequencer
requests it sums 64 delayed, interpolated and apodized samples into one 20-bit
output, one point every 8 cycles with a fixed latency of 27 cycles. The chip
uses it four times.

![routed layout, run r18](runs/jalori_rtb_route.png)

**RTL freeze: commit e943162.** The RTL files of that commit are frozen. From
here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit and in its run record (`runs/r08_rtl_freeze.rst`).
Four changes have been made since: commit eebaefa puts clock gates on the
registers that load in few cycles, for the power recovery of release 1.1
(`runs/r13_power_recovery.rst`), commit 8073412 takes the low four bits of
`ID` from metal revision cells (`rtb_revision`), for design review case E3
(`runs/r15_eco_readiness.rst`), commits 134fa40 and 0d073e4 make the
reset crossings into the capture's restart and the register file's decisions
change only at clock edges, for a failing case
(`runs/r16_reset_crossings.rst`), and commit 43c100e lets the response
registers alone take the core reset's decision on an access, for a failing
case (`runs/r17_core_reset_decision.rst`).

## Release 1.4

**Release commit: f6720d0.** Release 1.4 mends
antenna faults of release 1.3 that neither the router's check nor sign-off
sees. On release 1.3's GDS, with the metal and gates inside the SRAMs counted
and a driver protecting a gate only from the layer that joins it, four SRAM
address gates stood at ratios of 230 to 255 against the limit of 200
(`runs/r18_sram_antennas.rst`). The function, outline, pins, clocks, latency
and throughput are release 1.3's, and so is the LEF. No RTL changed.

* Flow (f114ccf, 8b560e5): every SRAM input and every gate that an SRAM
  output drives has an `sg13g2_antennanp` of its own beside it
  (`flow/macro_diodes.tcl`). The inputs' 2,528 diodes are placed before
  detailed placement opposite their pins, just outside the halo, and held
  there. A pin whose net a repair splits gets its diode back, and each stage
  fails if a pin has no diode of its own within reach.
* ECO (b404c81, f1ed626): every gate that an input port drives gets a diode
  too (`flow/port_diodes.tcl`, 280 gates), since such a net has no diffusion
  inside the block. The antenna repair after the ECO's reroute works with a
  margin of 10%.
* Flow (a19f951, 2fdbf8f): `make eco-hold` (`flow/eco_hold.tcl`) times the
  ECO's routed database on its own extracted wires and puts a delay cell in
  front of each endpoint still under 0.02 ns of hold. The ECO's own last
  round is timed on placement estimates and had left -0.027 ns at an SRAM
  data pin.
* Checks (55246a4): `make check-antenna` runs the kit's KLayout antenna deck,
  copied at run time with a diffusion counted only from the layer that joins
  it, on the final GDS (about 15 minutes on 6 threads). It fails on release
  1.3's GDS with the four SRAM gates and one more gate at 200.4, and its
  self-test GDS has one gate whose diode joins only at Metal3, which the
  kit's deck passes. `make signoff` now runs every own check even after one
  has failed (d4cd6eb).

Run r18 built the layout in a clone of its own, from an empty build folder at
f114ccf, with each later change redone from the first stage it touched (the
record lists them). It was not rebuilt from an empty folder at b404c81. The
whole sign-off on it (`signoff run signoff/jalori_rtb.toml -j 8 --record`,
recorded in `runs/signoff.csv`) gave

    SIGNOFF PASS jalori_rtb: 30 passed; not applicable: frozen, levels, faults, record

with power 62.27 mW, setup +1.199 ns and hold +0.049 ns, and `make
check-antenna` gave `PASS antenna: 0 violations of the strict deck`. Every
own check passes except the power estimate, 73.62 mW against release 1.1's
bar of 73.1 mW, for release 1.2's reason. The miss stands in
`signoff/pending`.

The release was run with `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of f6720d0 (the r18 clone with its build folder, every flow stamp
up to date, the views written again and equal to the committed ones), in
38 min 23 s:

    SIGNOFF PASS jalori_rtb: 31 passed; not applicable: frozen, levels, faults

Every own check then ran. All passed but the estimate
(`FAIL power_estimate: 73.62 mW, above 73.10 mW`), among them `make
check-antenna` (`PASS antenna: 0 violations of the strict deck`, 1,131 s on
8 threads), so `make signoff` ended with an error for the estimate alone.
Commits after f6720d0 change only documents and records, and their figures
come from run r18.

## Release 1.3

**Release commit: 650d31b.** Its antenna faults at the SRAM pins are mended in release 1.4. Release 1.3 mends one fault of release
1.2 and lays the block out anew. In release 1.2, a `CONTROL` write or a
status read whose handshake was the first `cfg_clk` edge after
`core_rst_n` fell was served, although the capture and the counters were
already in reset. A restart written at that edge was lost, or, after a short
reset, carried out. The function, outline, pins, clocks, latency and
throughput are release 1.2's, and so is the LEF.

* RTL (43c100e): the core reset's crossing into `cfg_clk` asserts at once
  again. `s_axi_bresp` and `s_axi_rresp` are the only registers that take
  it, at the handshake edge. The `CONTROL` pulses into `core_clk` pass only
  while `s_axi_bresp` is OKAY. `REFUSED_WRITES` counts from it at the next
  `cfg_clk` edge, and reads still see the count at once. `s_axi_rdata` is
  zero unless `s_axi_rresp` is OKAY. A `CONTROL` write or a status read gets
  SLVERR at every `cfg_clk` edge from the first after the fall.
* Tests (07ece92): the reset-crossing bench adds the write and the four
  reads with the core reset falling 1.4 to 19.5 ns before the handshake
  edge, and once after a short reset that ends before it, 149 episodes in
  all. Its ports-only form fails on release 1.2's RTL with 71 errors and
  passes on the mended RTL.
* Documents (0297fca): the interface document's Resets paragraph and table,
  the table of requests meeting on one resource, and the specification's
  reset paragraph state the mended rule. The review table's case R4 names
  the new episodes.
* Checks (188fd60): the fanout check reports `s_axi_rresp` as a control
  register (AXI read response), since it now masks 20 read-data bits and
  drives 23 sinks. It also counts antenna diodes apart from sinks; one
  diode had brought a point register to 17 pins.
* No ECO script or metal patch was written for this change: run r17 is a
  new run of the flow. The post-route ECO stage (`flow/eco.tcl`) is part of
  the flow, as before.

Run r17 built the layout from an empty build folder in a clean clone of
07ece92's flow. The whole sign-off on it (`signoff run
signoff/jalori_rtb.toml -j 8 --record`, recorded in `runs/signoff.csv`)
gave

    SIGNOFF PASS jalori_rtb: 30 passed; not applicable: frozen, levels, faults, record

with power 62.40 mW, setup +1.589 ns and hold +0.030 ns. Every own check
passes except the power estimate: 73.75 mW with the Liberty's conditions,
over release 1.1's bar of 73.1 mW, for release 1.2's reason (the spare
groups' clock gates). The miss stands in `signoff/pending`.

The release was run with `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of 650d31b (the r17 clone with its build folder, every flow stamp
up to date, the views written again and equal to the committed ones), in
16 min 54 s:

    SIGNOFF PASS jalori_rtb: 31 passed; not applicable: frozen, levels, faults

The own checks that followed passed up to the estimate, which failed
(`FAIL power_estimate: 73.75 mW, above 73.10 mW`), so `make signoff` ended
with an error and did not reach `make check-spares`; that check passed on
the same database in the run before (`make -k own-checks`). Commits after
650d31b change only documents and records, and their figures come from
run r17.

## Release 1.2

**Release commit: 22654ef.** Its core-reset fault is mended in release 1.3. Release 1.2 mends two faults of release
1.1, a reset crossing in the RTL and the wire scale of the hand-off views,
and lays the block out anew. The new layout also carries the spare groups
and metal revision cells for metal-only ECOs. The function, outline, pins,
clocks, latency and throughput are release 1.1's.

* RTL (134fa40, 0d073e4): either reset asserted alone now changes the
  capture's restart inputs and the register file's write and read decisions
  only at clock edges. The `CONTROL` pulses and `control_slot` clear at a
  `cfg_clk` edge, so a `CONTROL` write whose handshake completed before a
  cfg reset is carried out. `restart_seen` takes the core reset alone,
  `points_busy` clears at a `core_clk` edge, and the core reset's
  synchronizer into `cfg_clk` resets its first stage only, so it asserts at
  a `cfg_clk` edge (`runs/r16_reset_crossings.rst`).
* Flow (061028d): the wire scale of each corner stands once, in
  `flow/rc_scale.json` (1.12 at slow, 0.88 at fast, as sign-off scales), and
  the post-route ECO, the views and the clock scripts read it. The views had
  been written at 1.11 and 0.89. `make check-views` now fails on views at
  another scale.
* Tests (6901784, 969134d): `make reset-crossing-bench` (in `make ci`) drops
  each reset alone inside a core cycle around restarts and configuration
  writes; it fails on the RTL before the mend with 197 errors. Its ports-only
  form is an extra bench of sign-off.
* Documents (2315036): the interface document's terms of the resets, the
  lost-strobe rule, the latency, a restart's own cycle and `CAPTURE_STATUS`
  timing.
* RTL (8073412): `rtb_revision`, a tie-high and a tie-low cell side by side
  for each of the low four bits of `ID`, the bit's net on one of them; `ID`
  still reads 0x4A520001.
* Flow (0982e31, d9a7245, 1804db7, a02063e): 140 spare groups of 35 cells
  over the standard-cell rows (`flow/spares.tcl`, `flow/spare_sites.py`,
  `flow/spare_legalize.tcl`): 21 logic gates, 2 antenna diodes, 4 scan flops
  behind the group's own clock gate (enable tied low, test enable on
  `scan_en`) and 7 tie cells each, the flops on the eight chains. The gated
  branches of `core_clk` are balanced after the leaves are sized
  (`flow/clock_gates.tcl`), the spare gates drive their flops without tree
  buffers (`flow/clock_spares.tcl`), and a second SDC file of each mode
  states the spare gates closed in `func` and open in `shift`.
  `make check-spares` (in the own checks) measures the spare capacity and
  the revision cells on the final database.

Run r16 built the layout from an empty build folder in a clean clone of
0d073e4's flow. The whole sign-off on it (`signoff run
signoff/jalori_rtb.toml -j 8 --record`, recorded in `runs/signoff.csv`)
gave

    SIGNOFF PASS jalori_rtb: 30 passed; not applicable: frozen, levels, faults, record

with power 62.56 mW, setup +1.551 ns and hold +0.025 ns. Every own check
passes except the power estimate: with the Liberty's conditions it is
73.92 mW, over release 1.1's bar of 73.1 mW, because the spare groups' clock
gates and the tree branches that reach them raise the clock network from
8.9 to 10.4 mW by sign-off. The miss stands in `signoff/pending`.

The release was run with `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of 22654ef (the r16 clone with its build folder, every flow stamp
up to date, the views written again and equal to the committed ones), in
18 min 55 s:

    SIGNOFF PASS jalori_rtb: 31 passed; not applicable: frozen, levels, faults

The own checks that followed passed up to the estimate, which failed
(`FAIL power_estimate: 73.92 mW, above 73.10 mW`), so `make signoff` ended
with an error and did not reach `make check-spares`; that check passed on
the same database in the run before (`make -k own-checks`). Commits after
22654ef change only documents and records, and their figures come from
run r16.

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
  release 1.1's layout stay open, and they were not run on release 1.2's;
* DRC density (the run notes it was not checked), and the inside of the kit's
  SRAM macros, which DRC and LVS take as black boxes;
* a Liberty view at the typical corner (timing there is signed off, but not
  handed off), and capture-mode timing (`test_mode` 1, `scan_en` 0), which is
  not a mode of its own at sign-off.

## Targets

Figures from the release layout, run r18: `signoff run signoff/jalori_rtb.toml
-j 8 --record` (recorded in `runs/signoff.csv`), `make -k own-checks` and
`make clock-picture` on it, and `make check-antenna` on its GDS. Rows
marked r14 were not measured again on releases 1.2 to 1.4.

| target (specification) | measured | run |
|---|---|---|
| one point every 8 cycles (12.5 M points/s) | 8 cycles (`bench_cycles_per_point`), with capture running | r18 |
| fixed latency, at most 30 cycles | 27 cycles for every point, every run; also on both netlists (gatesim 18 of 18) | r18 |
| about 33,000 cells at synthesis | 34,637 logic cells, 42,668 cells at synthesis with buffers and ties (r16: 34,905 and 43,139), DISTANCE_UNITS 3 | r18 |
| setup at the slow corner, 0.3 ns uncertainty, 5% OCV | +1.199 ns (`u_capture.strobe` to the enable of bank 7's port clock gate; r17: +1.589) | r18 |
| hold at every corner, 0.05 ns uncertainty | +0.049 ns (fast corner, a capture register's scan input; r17: +0.030) | r18 |
| shift mode at 20 MHz | setup +15.08 ns, hold +0.049 ns | r18 |
| port budgets (ADC 4.0, sequencer 4.5, uplink 5.0, AXI 8.0 ns) | in the SDC; sdc, constrained, exceptions and port skew pass (0.346 ns at slow on `cfg_clk`, limit 0.6; 0.235 ns on `core_clk`, limit 0.5) | r18 |
| outline 1.6:1, long side south, 53% utilization; locked die area 5.70 to 5.72 mm2, aspect 1.584 to 1.616 | die 3,024.48 x 1,890.00 um, 5,716,267 um2, 1.6003:1; 54.9% (0.8612 mm2 of cells without fill, 0.080 mm2 of them spares, 2.1133 mm2 of SRAM, 5.4227 mm2 of core) | r18 |
| signals on Metal1 to Metal5 | Metal2 to Metal5, routing check passes | r18 |
| grid on Metal5, TopMetal1, TopMetal2; static IR within 2% | grid passes; 0.090% (1.08 mV) static drop at sign-off's power, fed at the TopMetal2 pins | r18 |
| power of release 1.1, at most 63.8 mW by sign-off (10% below release 1.0.1's 70.94), workload `+test=workload` (points at the full rate while bursts are captured), typical corner | 62.27 mW (24.8 mW SRAMs, 19.0 mW registers, 10.0 mW clock network, 8.4 mW combinational); goal `power_mw` passes | r18 |
| the estimate with the Liberty's conditions at most 73.1 mW (10% below 81.27) | **missed**: 73.62 mW (`make check-power-estimate`; r17: 73.75, r14: 72.42). The spare groups' clock gates and their tree branches are the rise; pending row `power_estimate` | r18 |
| points without capture and idle not above release 1.0.1 (83.56 and 15.84 mW by sign-off, 77.16 and 11.95 mW estimated) | points 71.79 mW by sign-off and 67.49 mW estimated, idle 5.59 and 4.34 mW (`make operating-points`); not run on releases 1.2 and 1.3 | r14 |
| no data-path register drives more than 16 sinks | 16 at most (own check; antenna diodes counted apart, `s_axi_rresp` counted as a control register at 23 sinks); no net over the Liberty's fanout of 8 (sign-off) | r18 |
| SRAM clock about 0.5 ns ahead of its registers | 0.407 to 0.535 ns at slow on the extracted wires (own check, window 0.3 to 0.7) | r18 |
| core_clk and cfg_clk trees within 100 ps | -0.094 ns at slow and -0.056 ns at fast (own check); mean insertion 2.989 ns at slow and 1.197 ns at fast (core_clk registers, own check) | r18 |
| core_clk registers spread under 0.8 ns at slow (release 1.2) | 0.575 ns with the 496 spare flops and without them (`make clock-picture`, extracted wires scaled 1.12; r17: 0.527) | r18 |
| clock slew at typical, 150 ps | 122.3 ps worst | r18 |
| slew and load limits at every corner | met; worst 0.468 ns at an SRAM's `A_DIN` (limit 0.595) and 275.8 fF (limit 300) at slow | r18 |
| read-data register beside its SRAM pin | placed opposite its `B_DOUT` pin (`flow/read_registers.tcl`, 240 registers) | r18 |
| equivalence, structure, crossings | pass | r18 |
| coverage 90%, mutants 85% of 30 and 70% of 20 | 100% of lines, 99.4% of branches; 30 of 30 and 20 of 20 mutants with the extra benches, 28 of 30 (93.3%) and 20 of 20 with the testbench alone, which is what a release counts | r18 |
| DRC and LVS | both pass (DRC: the kit's main rules; the extra rules left out) | r18 |
| antenna rule, the SRAMs' inside counted | sign-off's antenna check passes; `make check-antenna` (the kit's deck with a diffusion counted from the layer that joins it) finds no gate over 200; release 1.3's GDS had five, up to 255.4 | r18 |
| scan: eight chains, shifted through on the final netlist | 739 to 785 flops a chain, spare flops included, all eight shift (own check) | r18 |
| spare capacity: about 100 logic gates and 16 flops within 300 um of every point of the rows (release 1.2) | at least 105 gates and 20 flops at all 28,501 points, worst at (2258.05, 32.13) um; 140 groups, 4,900 cells (`make check-spares` on the final database) | r18 |
| hand-off views agree with the layout | `[[rebuilt]]`: committed LEF and both Liberty files equal the built ones; ports, size, corners, wire scale and pin order agree (own checks); the LEF's pins are release 1.0's | r18 |
| clean rebuild reproduces the layout | r18 was built from an empty build folder at f114ccf and its later stages redone at each change; no rebuild from an empty folder at b404c81 was run | r18 |

Closed: the specification, interface, integration notes and review table
(cases P1 to P5 of the power recovery and E1 to E5 of the ECO readiness among
them); the full RTL, with four changes since the freeze (clock gates, metal
revision cells, reset crossings, the core reset's decision on an access); the testbench and reference model, extra
benches for the capture's write schedule and the reset crossings, and no
surviving mutant; the constraints for both modes, with the spare gates
stated for each; the locked outline; the floorplan, grid, scan, placement
with spare groups, clock trees planned for power with balanced gated
branches, routing and a post-route ECO that reroutes only the nets it
changes, with a last hold step on its extracted wires; an antenna diode of
its own at every SRAM pin and every gate that an input port drives, and the
antenna rule met with the SRAMs' inside counted (`make check-antenna`); the
hand-off views of release 1.4 at sign-off's wire scale, committed and held
to the layout by sign-off; the pin tables and pin-order check; release 1.4
signed off by the command with `--release` (SIGNOFF PASS, 31 passed); every own check but the
power estimate; coverage in CI.

Open:

* the power estimate of release 1.4 misses its bar (73.62 against
  73.1 mW, `make check-power-estimate` on run r18, pending row
  `power_estimate`). The clock network rises from 8.9 mW (r14) to 10.0 mW
  by sign-off with the spare gates' clock pins and the tree branches that
  reach them; cutting them is the next step of the ECO readiness;
* the qualification trial of the ECO readiness (a metal-only change of no
  function on the release layout, with a `[frozen]` table), the operating
  points with the spares' share of the power, and the kit's extra DRC rules
  were not run on releases 1.2 to 1.4;
* the LEF carries no antenna values on its pins, so the chip's wires to the
  block's ports are checked only on the chip's GDS. `make check-antenna`
  takes about 15 minutes, so it runs in `make signoff`, not in CI. It names
  a fault inside an SRAM only by the SRAM's nearest pin label;
* a status or counter read whose handshake edge falls within a setup time
  of a core reset's assertion may be served, since the rule lets such a
  fall count from the next edge. The registers it reads are then being
  cleared, so its data can mix old and cleared bits. A read refused there
  returns zero (`runs/r17_core_reset_decision.rst`);
* the fanout check counts `s_axi_rresp` as a control register (23 sinks),
  since in release 1.3 it is the read decision that masks the read data. It
  does not count antenna diodes as sinks (`runs/r17_core_reset_decision.rst`).
  Both are judgements of the project's own check, not of sign-off;
* tool: sign-off's power figure weighs each condition of a cell's internal
  power by the product of its pins' duties, and adds the scan flip-flops'
  unconditioned clock-pin energy in every state. Each SRAM port's enables are
  one net, so the timer counts a port enabled in a share d of the cycles as d
  squared. With capture running it gives 62.27 mW where the Liberty's
  conditions give 73.62 mW (run r18, `signoff` 1.6d; the gap stands as in
  releases 1.2 and 1.3). No check fails on it, so there is no
  pending row, and `make check-power-estimate` holds the estimate in the own
  checks.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `jalori_rtb` |
| `tb/` | the self-checking top-level testbench (nine runs) |
| `model/` | the bit-exact reference model (Python) |
| `tests/` | test inputs the project writes (`cases/`), the scan-shift bench, and the extra benches for the capture's write schedule and the reset crossings |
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
| `make ci` | model self-test, `signoff` on lock, design, bench, coverage and mutants, the reset-crossing bench, the flow through global placement with its checks, the floorplan and scan check, and `signoff --early` on the placed database |
| `make reset-crossing-bench` | each reset dropped alone inside a core cycle around restarts and configuration writes, and the core reset around `CONTROL` writes and status reads, on the RTL of `design.json` (Verilator; `RESET_CROSSING_DESIGN=` for another) |
| `make bench` | the testbench through `signoff` |
| `make place` | synthesis, floorplan, scan replacement, power grid and global placement |
| `make gds` | the flow to GDS: routing (variant `base`), the post-route ECO (`flow/eco.tcl`, variant `eco`) and its last hold repair (`flow/eco_hold.tcl`), fill and streaming; each stage redone only when its inputs' content changed |
| `make base-gds` | the routed `base` variant finished and streamed without the ECO, for comparison (`signoff run ... -D variant=base`) |
| `make views` | hand-off views: GDS, LEF, Liberty at slow and fast (a session each), netlist, SPEF, SDC |
| `make own-checks` | the project's own checks on the latest database (outline, fanout, clock trees, scan, four-state reset, SRAM resets, views, pin order, the power estimate, the spares, antennas); `make own-checks-selftest` shows each failing on a bad input |
| `make check-spares` | the spare capacity (spare gates by kind and spare flops within 300 um of the worst point of the rows), the spares' wiring and the metal revision cells on the final database; its self-test removes the spares and sees it fail |
| `make spare-picture` | the spare groups over the die by clock domain, with the worst point (`build/checks/spare_picture`) |
| `make check-power-estimate` | the estimate with the Liberty's conditions of the sign-off run's power (`make power-breakdown`), held to release 1.1's 73.1 mW |
| `make check-antenna` | antenna ratios of the final GDS under a copy of the kit's KLayout deck in which a diffusion counts only from the layer that joins it, the SRAMs' own metal and gates included (about 16 minutes on 6 threads); its self-test runs a small GDS with one gate protected only through Metal3 |
| `make pin-table` | `doc/pins.rst` from the LEF of `make views` |
| `make operating-points` | sign-off's power check at three operating points of the workload run (with capture, points only, idle) on the built layout, and their table (`build/power/operating_points.rst`) |
| `make power-breakdown` | where the power of a sign-off power run goes (`SIGNOFF_OUT=`, default the whole run's folder): groups, SRAM ports, units, clock trees and gates, register clock pins, hold and repair buffers, and the estimate with the Liberty's conditions (`build/power/breakdown.rst`) |
| `make clock-picture` | register clock arrival at slow drawn over the die, and a table by group (`build/checks/clock_picture`) |
| `make signoff` | everything from a clean checkout to GDS and the views, then the whole sign-off and the own checks; `SIGNOFF_FLAGS=--release` for the release bars |
