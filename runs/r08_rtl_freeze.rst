r08 to r10: the last RTL changes through layout, the ECO in the main flow, RTL freeze
=====================================================================================

Run r08 took the RTL of commit e943162 (target select a cycle ahead, strobe
copies kept apart from the in-flight taps, write-pointer copies per half of
the banks) through the flow of that commit: the fixed outline, and the
clock-tree steps and ECO of the earlier runs. Run r09 is the flow of commit
bf55401 on the same RTL: slew and load margins in the flow's repairs, and the
ECO in the main chain with a clock-slew step and a second slew and load round.
Run r10 is the ECO of commit 00b1f52 on r09's routed base layout, which
buffers the nets that still miss a limit; it is the delivered layout.
Both ran with 8 threads (``NUM_CORES = 8``) on a 15-core machine, beside
sign-off runs of 4 to 8 threads.

RTL changes and why
-------------------

From run r07 (``runs/r07_tree_and_eco.rst``):

* setup missed by 0.370 ns on 70 endpoints, all on the path from an issue
  strobe copy through the seven-way target select (an ``a221oi_1`` driving
  136 fF, 1.75 ns) and the 17-bit subtraction to the magnitude copies;
* the own fanout check failed: the strobe copies of unit 0 drove 26 sinks,
  because synthesis merged the equal ``in_flight`` taps onto them, and
  ``u_capture.upper_index[4]`` (18) and ``write_slot[0]`` (17) were over 16.

Commit e943162:

* ``rtb_centre_select`` selects the targets of issue slots 1 and later in the
  cycle before their slot and registers them; the slot's difference starts
  from that register through one OR gate. Slot 0 follows the accepting edge
  directly, and a configuration write at that edge must already apply
  (interface, Requests meeting on one resource), so slot 0 reads its target
  register through its own strobe while the held register is zero. Latency
  stays 27 cycles.
* ``rtb_point_control`` keeps ``in_flight`` (keep on its always_ff), and each
  unit and axis has the strobes ``first`` (slot 0) and ``ahead`` (one cycle
  before slots 1 to 6).
* ``rtb_capture`` has a copy of the write pointer, upper index and upper slot
  for each half of the banks, and its state block is kept so that ``pointer``
  does not merge into the copies.

Checks of the change before layout: ``signoff run signoff/jalori_rtb.toml
--only lock,design,bench,coverage,mutants``: pass (bench 12 of 12, latency 27,
8 cycles per point). Own fanout check on the synthesized netlist: pass, worst
16 sinks (the strobe copies). A bench case was added (commit 9c7ca94): a
centre of slot 0 (rx(1)) written at the accepting edge. It failed on a copy of
the RTL whose slot-0 target is taken one cycle late (``BENCH FAIL cycle 3217:
up_sample -10391, expected -10103``), on which the previous bench passed all
eight runs.

Outline
-------

The floorplan generator sized the core from the new netlist at 2,947.68 um
wide, which left a 2.4 um strip between the core edge and the north SRAM row's
halo that the grid could not reach (``PDN-0179 Unable to repair all
channels``). The core is now fixed in ``flow/floorplan.toml`` at the size that
r07's routed areas give for 53% at 1.6:1: core 2,964.00 x 1,829.52 um, die
3,024.48 x 1,890.00 um.

r08: flow
---------

``make gds`` at e943162, 45 minutes in all on this machine: synthesis 41 s,
global placement 2 min 15 s, the clock tree 1 min 27 s, global routing with
repair 5 min, detailed routing 20 min 47 s (0 violations), finishing 4 min.
From the logs:

* synthesis: 43,514 cells, of which 8,394 buffers and 8 SRAMs (35,120 logic
  cells); the floorplan generator's estimate of the finished cell area
  0.7275 mm2;
* clock tree (``4_1_cts.log``): SRAM clocks 0.505 to 0.572 ns ahead of their
  registers; cfg_clk chain of 10 buffers; 171 leaves split with 404 buffers;
  core_clk - cfg_clk -0.013 ns after legalization; setup repair after the tree
  ended at -0.242 ns (flow SDC, four register-file clock-gate enables), 612
  hold buffers;
* global routing: no overflow (Metal2 34.1%, Metal3 31.5%, Metal4 9.2%,
  Metal5 8.3%, 4.03 m); its repair ended at +0.114 ns setup, 69 hold buffers.

r08: sign-off of the routed base layout
---------------------------------------

``signoff run signoff/jalori_rtb.toml -D variant=base -j 6`` (whole run, both
modes, three corners; DRC of the main rules, the extra rules left out by
``[decks] extra_rules = false``), 25 minutes::

    SIGNOFF FAIL jalori_rtb (not signed off): 26 passed; failed: slack, record; open: clocks, electrical
    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    fail hold/func/fast_1p32V_m40C: -0.033022 ns (at least 0), u_delay.read_address[30]$_SDFF_PP0_/Q to g_bank[3].u_bank.u_sram/B_ADDR[0]; 9 of 11832 endpoints miss, by 0.1471 ns in all
    fail slew/func/typ_1p20V_25C: 157.24 ps (at most 150), u_regs.g_centre[11].g_axis[2].value[7]$_DFF_PN0_/CLK; 1 of 5634 pins over
    fail slew/func/slow_1p08V_125C: 4 pins over; worst g_bank[6].u_bank.u_sram/A_DIN[6] 0.6275 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 18 pins over; worst _54063_/Y 361.8 fF (at most 300), place10643/X 340.4 fF (at most 300)
    figures: ... cell_area_um2=7.7862e+05 wire_length_um=3.2061e+06 power_mw=83.729 period_ns=10 setup_slack_ns=0.88419 hold_slack_ns=-0.033022

Setup is met by 0.884 ns (r07: -0.370). The worst setup path is now a port
path, ``seq_valid`` through the request acceptance to ``u_point.point_y[5]``;
the target-select paths left the top of the list. DRC (main rules, 25 minutes),
LVS, gatesim 16 of 16, equiv, rtl, routing, antenna, grid, power (83.7 mW)
and IR drop passed; ``record`` failed only because the figures moved from
r07's. Own checks on this layout: fanout, outline (53.3%, 1.6003:1), scan
shift (703 to 707 flops a chain), four-state reset and SRAM-side resets pass;
the clock-tree balance at slow fails (-0.144 ns, limit 0.100), which the ECO
rebalances.

r08: ECO trials on that layout
------------------------------

The first trial (``flow/eco.tcl`` of 277b789) bounded wire length at 300 um::

    [WARNING RSZ-0065] max wire length less than 1471u increases wire delays.
    [INFO RSZ-0037] Found 1853 long wires.
    [INFO RSZ-0038] Inserted 3081 buffers in 1886 nets.

and its own worst setup went from -0.042 to -0.399 ns, so it was stopped
before routing and the bound taken out. The second trial added the clock-slew
step::

    ECO trees: 1 chain steps, core_clk - cfg_clk -0.040 ns at slow, -0.009 ns at fast
    ECO clock slew: clkbuf_5_7_0_g_bank[0].u_lane.clk sg13g2_buf_8 -> sg13g2_buf_16 (0.204 ns at slow)
    ECO clock slew: clock_tuning_buffer_60 sg13g2_buf_4 -> sg13g2_buf_8 (0.256 ns at slow)
    [INFO RSZ-0038] Inserted 54 buffers in 89 nets.
    [INFO RSZ-0032] Inserted 103 hold buffers.
    ECO: 350 nets changed by the repairs; 48485 signal wires removed to route again

and routed with no violation. Sign-off's timing and routing groups on it
(``-D variant=eco --only parasitics,slack,clocks,electrical,routing``)::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst g_bank[0].u_bank.u_sram/A_DIN[15] 0.7352 ns (at most 0.5952), g_bank[6].u_bank.u_sram/A_DIN[10] 0.71 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst _54060_/Y 329.1 fF (at most 300), place10533/X 326.7 fF (at most 300)
    figures: wire_length_um=3.2099e+06 period_ns=10 setup_slack_ns=0.91125 hold_slack_ns=0.029824

Setup, hold and clock slew were met, routing passed. The A_DIN pins are driven
by buffers that the ECO's repair inserted (``wire14058``, a ``sg13g2_buf_1``,
on bank 0's A_DIN[15]): the repair put them inside the SRAM halo, and
legalization moved them out, up to 156 um, to the halo's far side. The load
misses are long nets of the base flow (``_54060_``, an ``inv_1`` on a net 900
um tall). The ECO's own closing figure, -1.731 ns of setup, came from the
flow's SDC, in which ``scan_en`` is free; sign-off's modes gave +0.911 ns.

Hence commit bf55401 (r09): the flow's repairs get slew and load margins of
20%, the ECO repairs the new nets once more on placement estimates after
legalizing them, and the ECO is the main flow (``make gds``).

r09: flow
---------

``make gds`` at bf55401 on the same RTL, 100 minutes (detailed routing took 45
minutes of it, beside a DRC run of four threads). With the margins, the
repair after global routing found 5 slew and 16 load misses on its estimates
and fixed them (r08: none found). The ECO::

    ECO before: worst setup -0.143 ns, worst hold -0.082 ns (both corners)
    ECO before: max slew violations 2, max capacitance violations 4
    ECO trees: 2 chain steps, core_clk - cfg_clk 0.035 ns at slow, 0.025 ns at fast
    ECO clock slew: clkbuf_6_5_0_core_clk_regs sg13g2_buf_8 -> sg13g2_buf_16 (0.209 ns at slow)
    [INFO RSZ-0038] Inserted 18 buffers in 43 nets.
    [INFO RSZ-0032] Inserted 110 hold buffers.
    [INFO RSZ-0038] Inserted 9 buffers in 9 nets.          (second round, placement estimates)
    ECO: 300 nets changed by the repairs; 48508 signal wires removed to route again
    ECO after: worst setup -0.041 ns, worst hold 0.034 ns (both corners)
    ECO after: max slew violations 2, max capacitance violations 2

(The ECO's setup figures come from the flow's SDC, in which ``scan_en`` is
free, so they include scan-enable paths that sign-off's modes hold still.)

r09: whole sign-off run, recorded
---------------------------------

``signoff run signoff/jalori_rtb.toml -j 8 --record`` on the delivered
layout (variant ``eco``), 21 minutes, both modes, three corners::

    SIGNOFF FAIL jalori_rtb (not signed off): 26 passed; failed: slack, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    fail pending/hold/func/*: nothing fails under the pending row ...: remove the row
    fail pending/hold/shift/*: nothing fails under the pending row ...: remove the row
    fail pending/slew/*: nothing fails under the pending row jalori_rtb:clocks:slew/*: remove the row
    fail slew/func/slow_1p08V_125C: 2 pins over; worst _73982_/B 2.687 ns (at most 2.507), _73924_/Y 2.686 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst g_bank[1].u_bank.u_sram/B_DOUT[21] 68.66 fF (at most 64), g_bank[1].u_bank.u_sram/B_DOUT[22] 66.02 fF (at most 64)
    figures: ... cell_area_um2=7.8122e+05 wire_length_um=3.2053e+06 power_mw=83.789 period_ns=10 setup_slack_ns=0.27334 hold_slack_ns=0.035532

The slack and clocks groups failed only on pending rows that nothing fails
any more (setup, hold in both modes, clock slew); those rows are removed.
Everything else passed: lock, design, bench 12 of 12, coverage (100% of
lines, 99.5% of branches), mutants (100% and 95%), gatesim 16 of 16, size,
structure, equiv, rtl, crossings, placement, macros, grid, routing, antenna,
power 83.8 mW (38.1 in the SRAMs, 16.2 in the clock), IR drop 0.106%
(1.27 mV), LVS (10 of 10), DRC of the main rules (3 of 3), corners,
parasitics, sdc, constrained, exceptions and goals. The record check wrote
``runs/signoff.csv``.

The worst setup path, +0.273 ns, starts at the ``seq_valid`` port (4.5 ns
budget, placed after the clock's insertion delay as the port budgets follow
the tree) and runs through the request acceptance and a chain of six
``sg13g2_buf_1`` fanout buffers to the point registers' enables.

The two misses: ``_73924_`` (``nand4_1``) drives one ``nor4_1`` 253 um away
over a route that the router lengthened; ``repair_design`` judges a net by its
own estimate of the wire and left it (2.95 ns in the ECO's first extraction).
Bank 1's read-data registers 21 and 22 lie about 250 um from their pins, at
the mouth of the corner channel.

Own checks on the delivered layout (``make own-checks``): outline 1.6003:1,
53.4% (0.7812 mm2 of cells, 2.1133 mm2 of SRAM, 5.4227 mm2 of core); fanout
16 at most; clock trees core_clk insertion 2.845 ns mean, 0.643 ns skew at
slow, core_clk - cfg_clk +0.014 ns at slow and +0.016 ns at fast, SRAM clocks
0.347 to 0.553 ns ahead of their registers (banks 0 and 1 lowest, after the
ECO's clock-slew step gave a leaf buffer of their region the next size);
scan shift through all eight chains (703 to 707 flops); four-state reset on
RTL and netlist; SRAM-side resets (416 registers); views (12 of 12 items):
all pass.

The kit's extra DRC rules were run once, on r08's base layout
(``--only drc`` with a copy of the configuration that turns them on, outside
the repository): parts extra1, extra2, extra3 and extra5 found nothing (8 to
27 minutes each); extra0 and extra4 ran 2 hours 5 minutes without ending and
were stopped. They are left out of the configured run, as a release of this
size leaves them out, and stay open in this record.

r10: ECO with the drive step, delivered layout
----------------------------------------------

``make gds`` at 00b1f52 reran only the ECO and the finishing steps on r09's
routed base (the other stages' inputs were unchanged), 35 minutes::

    ECO drive: sg13g2_buf_8 on _33807_ at 1149.6 806.8 um (limit missed at _73924_/Y)
    ECO drive: sg13g2_buf_8 on g_bank[1].u_bank.sram_data[22] at 554.3 536.9 um (limit missed at g_bank[1].u_bank.u_sram/B_DOUT[22])
    ECO drive: sg13g2_buf_4 on g_bank[1].u_bank.sram_data[21] at 536.6 536.9 um (read data 258 um from the pin)
    ...        (eight read-data nets of banks 0 and 1, 211 to 293 um)
    ECO drive: 10 buffers
    ECO: 318 nets changed by the repairs; 48508 signal wires removed to route again
    ECO after: worst setup -0.056 ns, worst hold 0.036 ns (both corners)
    ECO after: max slew violations 0, max capacitance violations 0

The ECO's -0.056 ns is ``u_lane_gate.u_gate/SCE``, a ``scan_en`` path that the
flow's SDC times at 10 ns and sign-off's modes do not (held at 0 in func,
50 ns in shift); its next endpoint is ``u_point.point_x[4]`` at +0.32 ns.

The whole sign-off run with ``signoff/pending`` emptied, ``signoff run
signoff/jalori_rtb.toml -j 8 --record``, 22 minutes::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          10 of 10 items passed, 1228 s
    PASS  drc          3 of 3 items passed, 1302 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jalori_rtb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=7.8138e+05 wire_length_um=3.2064e+06 power_mw=83.816 period_ns=10 setup_slack_ns=0.33147 hold_slack_ns=0.036759

From the tool's items: setup +0.331 ns at slow (``seq_valid`` to
``u_point.point_x[4]``), hold +0.037 ns (fast corner,
``u_delay.read_address[49]`` to ``u_delay.entry[13].value[5]``), clock slew
135.6 ps at typical (limit 150), worst slew 0.502 ns at an SRAM A_DIN (limit
0.595), worst load 298.1 fF (limit 300), port skew 0.265 ns on core_clk
(limit 0.5), power 83.8 mW (38.1 in the SRAMs, 16.2 in the clock), IR drop
0.106%, coverage 100% of lines and 99.5% of branches. An earlier run of the
same configuration on this layout, stopped during its decks, had failed only
on the two pending rows that nothing failed under any more.

Own checks on this layout (``make own-checks`` and ``make
own-checks-selftest``): outline 1.6003:1 and 53.4% (0.7814 mm2 of cells,
2.1133 mm2 of SRAM); fanout 16 at most; clock trees core_clk 2.846 ns mean
insertion and 0.636 ns skew at slow, core_clk - cfg_clk +0.023 ns at slow and
+0.019 ns at fast, SRAM clocks 0.349 to 0.554 ns ahead; scan shift through all
eight chains (703 to 707 flops); four-state reset; SRAM-side resets (416
registers); views (12 of 12, on the views that ``make views`` wrote from this
layout): all pass, and every self-test rejected its bad input.

A clean clone of commit 00b1f52 passed ``bash .ci/run`` (``make ci``,
8 threads) in 8 minutes 37 seconds on this machine.

RTL freeze
----------

The RTL is frozen at commit e943162: runs r08 to r10 changed the flow only,
and the sign-off run above passes on that RTL. From here on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit and in its run record.

Seen and left alone
-------------------

* The kit's extra DRC rules are not part of the configured run; parts extra0
  and extra4 did not end within two hours on r08's layout.
* The ECO re-routes every signal wire (about 25 to 40 minutes here), since the
  router cannot read back its own pin-access wires at the SRAM pins and ports
  (r07); each ECO round therefore moves wires that it did not repair, which
  is why the drive step keeps a 200 um bound on read-data nets rather than
  waiting for a miss.
* The worst setup path (+0.331 ns) runs from the ``seq_valid`` port through
  six ``sg13g2_buf_1`` fanout buffers of the acceptance signal; the flow
  neither upsized them nor needed to.
* The ECO's clock-slew step moved banks 0 and 1's clock lead from about
  0.50 ns to 0.35 to 0.37 ns, still inside the 0.3 to 0.7 ns window.
