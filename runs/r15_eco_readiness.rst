r15: ECO readiness of release 1.2
=================================

Release 1.1 (run r14) has no spare cells, so a functional fix after its base
layers are made would need a full new mask set. Release 1.2 is a new base
layout with the same function, outline, pins, clocks, latency and
throughput, which adds what a metal-only ECO needs: spare groups spread over
the standard-cell rows, spare flops wired to their clock, reset and scan at
the base, and metal revision cells for the low four bits of ``ID``. The
layout is rebuilt, so the core_clk spread of release 1.1 (1.25 ns at slow)
is also brought back under 0.8 ns. Run r15 is the release layout, built from
an empty build folder in a clone of its own with ``NUM_CORES = 8``.

Metal revision
--------------

Commit 8073412 is the only RTL change of the release, for design review case
E3: with ``ID`` a constant, synthesis folds it into the read multiplexer and
leaves no net to re-strap. ``rtb_revision`` has a tie-high and a tie-low cell
side by side for each of the low four bits, both kept, with the bit's net on
one of them. ``ID`` still reads ``0x4A520001``, and the locked bench passes
all nine runs (``make bench``). Two flow steps keep the cells as they are:
dead-logic removal and the tie repair at the floorplan would drop the unused
cell of each pair and move the used one to its load (``flow/keep_ties.tcl``
marks them ``dont_touch`` first), and legalization put the two cells of a
pair on neighbouring rows until ``flow/spare_legalize.tcl`` placed each pair
against each other and held it. ``global_connect`` leaves ``dont_touch``
cells out, so the supply pins of these and the spare cells are connected with
the mark lifted (``flow/spares.tcl``).

Spare groups
------------

A change of about 100 logic gates and 16 flip-flops must find its cells
within 300 um of any point of the standard-cell rows (specification, Spare
cells and metal revision). A group holds 21 logic gates, 4 scan flops behind
the group's own clock gate, 2 antenna diodes and 7 tie cells (at most eight
loads each, the Liberty's fanout limit), so five groups in reach meet the
rule. ``flow/spare_sites.py`` puts groups on a 180 um grid, each point taken
to the nearest row, and adds groups, 45 um apart at least, where a point of
the rows still has fewer than five within 270 um. The grid gives 100 groups
and the edges, the corner channels and the south I/O band take 40 more.
``flow/spares.tcl`` creates them after global placement, picks each group's
clock domain by the registers within 150 um (18 groups on ``cfg_clk`` near
the register file, 122 on ``core_clk``), ties the logic inputs, hangs the
gate on the clock port's net with its enable tied low and its test enable
on ``scan_en``, and puts the flops on the domain's synchronized reset.
``flow/scan_stitch.tcl`` then stitches them with the other flops.

Three things had to change before the groups stayed where they were put:

* The first legalization moved whole groups up to 372 um: the placement
  improvement after it drew the spare flops toward their chain neighbours,
  and groups stacked on one site spread out. Each group is now built on the
  rows nearest its site, the groups are legalized and held ``FIRM`` ahead of
  the improvement, and added sites keep 45 um from each other.
* The two strips beside the north SRAM row are 10.56 um wide, narrower than
  a scan flop, and nine groups there spread over 372 um. Their 226 rows are
  cut (``flow/tapcell.tcl``).
* Six groups on the south edge were pushed 80 to 110 um north out of the
  I/O band's placement region. Such groups now join the region.

After that no spare cell moved more than 31 um in legalization.
``make check-spares`` measures the capacity over every third row at 10 um
steps; the self-test removes the spares from a copy of the database and sees
the check fail on every point.

.. list-table:: Spare cells of run r15 (``make check-spares`` and ``make spare-picture`` on ``3_place.odb``)
   :header-rows: 1

   * - kind
     - cell
     - cells
     - per group
     - area (um2)
   * - inv
     - ``sg13g2_inv_1``
     - 560
     - 4
     - 3,048
   * - nand
     - ``sg13g2_nand2_1``
     - 560
     - 4
     - 4,064
   * - nor
     - ``sg13g2_nor2_1``
     - 560
     - 4
     - 4,064
   * - xor
     - ``sg13g2_xor2_1``
     - 280
     - 2
     - 4,064
   * - xnor
     - ``sg13g2_xnor2_1``
     - 140
     - 1
     - 2,032
   * - mux
     - ``sg13g2_mux2_1``
     - 280
     - 2
     - 5,080
   * - aoi
     - ``sg13g2_a21oi_1``
     - 280
     - 2
     - 2,540
   * - oai
     - ``sg13g2_o21ai_1``
     - 140
     - 1
     - 1,270
   * - buf
     - ``sg13g2_buf_4``
     - 140
     - 1
     - 2,032
   * - diode
     - ``sg13g2_antennanp``
     - 280
     - 2
     - 1,524
   * - flop
     - ``sg13g2_sdfrbp_1``
     - 560
     - 4
     - 38,610
   * - gate
     - ``sg13g2_slgcp_1``
     - 140
     - 1
     - 4,318
   * - tiehi, tielo
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 280, 700
     - 2, 5
     - 7,112
   * - all
     -
     - 4,900
     - 35
     - 79,761

The spares add 0.080 mm2 to the cell area, 1.5 points of utilization on the
5.4227 mm2 core (release 1.1 finished at 53.0% with 0.7630 mm2 of cells).
The plan had estimated about 130 groups, 2,000 cells and 0.06 mm2. Groups of
that size would meet the rule only on the grid's inside; the edges, the
channels and the tie cells that the fanout limit asks for (33 tied inputs a
group) take the rest.

``make check-spares`` on ``3_place.odb``::

    worst of  26772 row points           (2258.05, 32.13) um, row: 105 logic gates (inv 20 nand 20 nor 20 xor 10 xnor 5 mux 10 aoi 10 oai 5 buf 5), 20 flops, 10 diodes
    worst of    546 die edge points      (2258.05, 30.24) um, die edge: 105 logic gates (...), 20 flops, 10 diodes
    worst of    847 channel points       (30.24, 459.27) um, channel: 105 logic gates (...), 20 flops, 10 diodes
    worst of    168 channel mouth points (639.01, 459.27) um, channel mouth: 147 logic gates (...), 28 flops, 14 diodes
    PASS spares: 140 groups, 4900 cells of 79761 um2; all 28501 points have at least 105 logic gates and 20 flops within 300 um (worst 105 and 20 at (2258.05, 32.13) um); wiring rules hold; metal revision 0x1

.. image:: r15_spares.png

The spare flops' gates are closed in operation and open in shift. The kit's
Liberty gives the gate's output only as a state function, and the timer takes
a gate whose enable is a tie-low cell as closed whatever its test enable.
Sign-off's early run therefore failed ``constrained`` in both modes (243 scan
inputs after spare flops unconstrained). The constraints now state both
cases in a second file of each mode (commit a02063e): in ``func`` the spare
flops' outputs are held at their reset value 0, and in ``shift`` the spare
gates' enable pins are held at 1, which passes the clock as the test enable
does. The layout's own timing sessions read Liberty copies in which the
gate's output has the function CLK and (GATE or SCE)
(``flow/liberty_copy.py``), so the flow times and repairs the spare flops'
shift paths. The early run then passed ``constrained``, ``exceptions`` and
``sdc``, and ``equiv``, ``structure`` and ``crossings`` passed on the tree
database (``4_cts.odb``, a configuration pointed at it for that run only).

Clock tree
----------

Release 1.1's core_clk registers spread over 1.25 ns at slow. The arrivals
by gate and by depth on the release 1.2 placement showed why: the tree
builder already balances gated branches by itself, with chains of its own
delay buffers (``CTS-0033``, up to 13 ``sg13g2_buf_8`` ahead of one gate),
but it sizes them on its estimate before the flow splits and resizes the
leaves. The read-data and port gates came out late, the slot gates later
still, and the lane gate early. ``-balance_levels`` gave the same tree to the
picosecond. The spare groups added 140 more gated branches.

Two steps after the leaves are sized fix it (commits d9a7245 and 1804db7):

* ``flow/clock_spares.tcl``: the tree builder gave each spare gate's four
  flops a tree of three buffers with a non-default rule, 420 buffers in all,
  and in the first routed run one such net met a spare tie net in a Metal2
  short that detailed routing could not clear in 20 iterations. The gate
  now drives its flops directly.
* ``flow/clock_gates.tcl``: each core_clk gate whose registers are centred
  more than 30 ps from the ungated registers is moved onto the tree net that
  makes up the difference (within 250 um, under eight loads), or gets a delay
  buffer of its own, with a 150 ps slew guard at slow; idle delay buffers are
  taken out. The SRAM taps and the cfg_clk chain are then chosen on the
  balanced tree.

Each attempt ran the tree stage on the same placement and was judged there
(wires from placement, slow corner, spread of all core_clk registers, spare
flops included; clock power is ``report_power`` with default activity at
typical, a figure only for comparing trials):

.. list-table:: Tree-stage trials on the release 1.2 placement
   :header-rows: 1

   * - trial
     - change
     - spread (ns)
     - core_clk tree buffers
     - hold buffers
     - SRAM leads
     - clock power (mW, comparison only)
   * - t0 (first routed run)
     - release 1.1's tree steps
     - 0.761 (0.618 without the spare flops)
     - 1,767
     - 1,010
     - pass
     - 12.2
   * - t1
     - spare gates taken off the tree before it is built and hung on the
       nearest tree net with room afterwards, gates balanced
     - 1.717 (0.777 without)
     - 1,296
     - 445
     - bank 2 at 0.23 ns
     - 9.95
   * - t2
     - as t1, the spare gates left out of the balancing
     - 3.517 (0.965 without)
     - 1,302
     - 1,497
     - banks 6 and 7 at 0.23 to 0.27 ns
     - 9.74
   * - t3
     - as t2, clusters of seven so every leaf has room for a spare gate
     - 1.113 (0.852 without)
     - 1,393
     - 710
     - pass
     - 10.3
   * - t4 (d9a7245)
     - spare gates in the tree, gates balanced after the leaves are sized
     - 0.492
     - 1,724
     - 968
     - pass
     - 11.5
   * - t5 (1804db7, release)
     - t4 with the spare gates driving their flops directly
     - 0.536
     - 1,357
     - 863
     - pass
     - 10.5

Hanging the spare gates on nearby nets after the tree (t1 to t3) saves most
of the spares' tree, but with full leaves many gates end on far or early
nets, whose long wires then break the slew guard and the SRAM leads. t5
keeps the tree builder's branch to each spare gate and takes out only the
buffers behind it.

Routing
-------

Run r15a, the first routed run with spares (``make gds`` in the main build
folder at 0982e31, release 1.1's tree steps), reached zero overflow in global
routing (Metal2 35.8%, Metal3 33.9%) and 2 violations after 13 detailed
passes, then stayed there through 19 passes, each stubborn-tile pass taking 4
to 17 minutes. The report of pass 15 named the cause::

    violation type: Short
        srcs: net:clknet_0_spare_g058_gclk net:spare_g058_tielo1_net
        bbox = (1187.4200, 1014.5100) - (1187.5550, 1014.8200) on Layer Metal2

The tree builder had given spare group g058's four flops a tree of three
buffers, and its root net carried the tree's non-default rule through the
group's held cells. The run was stopped, and commit 1804db7 takes those
buffers and rules out after the tree (Clock tree above).

Run r15 (``make views`` on a clean clone of d9a7245, restarted from the tree
stage at 1804db7 with every earlier stamp up to date) reached zero overflow
again (Metal2 35.4%, Metal3 33.9%). Detailed routing went from 12,910
violations after the first pass to 38 after six, all in one spot of the
register file around (1000 to 1150, 900 to 1000) um: shorts and spacing
between the root nets of the ``cfg_clk`` gates
(``clknet_0_u_regs.g_centre[*].g_axis[*].register_clk``, with the tree's
non-default rule) and the register file's data nets, just south of the held
spare group g058 and the metal revision cells. The seventh pass, a
stubborn-tile pass of about 30 minutes, took them to 11, and the eleventh
to none. The antenna repair then added 48 and 1 diodes in two rounds, each
routed clean, and detailed routing took 79 minutes of the stage's 95. That
spot is the first thing to relieve in a later base layout.

The routed base (``5_route.odb``, before the post-route ECO), counted with a
short odb script and ``make clock-picture``; r14's figures are its final
layout's, after its ECO:

.. list-table:: Run r15 before the ECO, against release 1.1 (run r14)
   :header-rows: 1

   * - figure
     - r14
     - r15
   * - cells without fill (``5_route.odb``)
     - not counted
     - 53,345
   * - cell area without fill, mm2
     - 0.7630 (final)
     - 0.8413
   * - utilization
     - 53.0%
     - 54.5%
   * - hold buffers
     - 1,444 (final)
     - 1,049
   * - buffers on clock nets, both trees
     - not counted this way
     - 2,316 (800 buf_2, 620 buf_4, 896 buf_8)
   * - core_clk spread at slow, extracted wires x1.12 (``make clock-picture``)
     - 1.248 (final)
     - 0.615 with the spare flops, 0.607 without
   * - core_clk spread at fast, extracted wires x0.88
     - not recorded
     - 0.239
   * - core_clk - cfg_clk mean insertion at slow
     - -0.014 (final)
     - -0.156 before the ECO's chain steps

After the post-route ECO (``eco/6_final.odb``, written at 18:31):

* ``make clock-picture`` on the extracted wires scaled 1.12 at slow: the
  core_clk registers spread over 0.617 ns at slow with the 488 spare flops
  and 0.608 ns without them (release 1.1: 1.248 ns), and 0.240 ns at fast.
  The picture is ``r15_core_clk_arrival.png``.
* ``make check-spares``: PASS, the same capacity as on the placed database
  (105 logic gates and 20 flops within 300 um of every row point), wiring
  rules hold, metal revision 0x1.
* ``signoff run signoff/jalori_rtb.toml --only power,slack,clocks,electrical
  -j 8`` in the r15 clone (not a whole run, not recorded)::

      PASS  electrical   19 of 19 items passed, 219 s
      PASS  slack        39 of 39 items passed, 220 s
      PASS  power        4 of 4 items passed, 257 s
      PASS  clocks       16 of 16 items passed, 408 s
      figures: power_mw=62.208 period_ns=10 setup_slack_ns=0.95189 hold_slack_ns=0.018111

* ``make check-power-estimate`` on that run's folder::

      FIGURE power_estimate_mw 73.58
      FAIL power_estimate: 73.58 mW, above 73.10 mW

.. list-table:: Power at the typical corner, workload with capture (mW)
   :header-rows: 1

   * - group
     - r14 (release 1.1)
     - r15
   * - SRAM macros
     - 24.77
     - 24.76
   * - registers
     - 18.94
     - 18.90
   * - combinational
     - 8.50
     - 8.43
   * - clock network
     - 8.85
     - 10.10
   * - sign-off's ``power_mw`` (bar 63.8)
     - 61.07
     - 62.21
   * - estimate with the Liberty's conditions (bar 73.1)
     - 72.42
     - 73.58

The whole rise is in the clock network (+1.25 mW): the 140 spare gates' clock
pins and the tree branches that reach them, since the gates are closed and
the spare flops draw nothing. Sign-off's figure stays under its bar, but the
estimate misses its bar by 0.48 mW, so release 1.2 misses one power target as
built. Hold at +0.018 ns (fast) is the thinnest margin of the run. The
spares' share by gate, branch and leakage, and the operating points without
capture and idle, were not run.

.. image:: r15_core_clk_arrival.png

What was not run
----------------

On the routed release 1.2 layout no whole sign-off run has been made: only
power, slack, clocks and electrical ran (above). Not run: the other sign-off
checks on the final layout (equivalence, structure and crossings ran on the
tree database only), the own checks other than the spares and the power
estimate, the operating points, the spares' share of the power, the views,
and the qualification trial.
The routed figures above are the base layout's before the post-route ECO,
except the two items measured on the ECO's database.
The kit's extra DRC rules were not started (no GDS of release 1.2 when the
session's work had to land).
