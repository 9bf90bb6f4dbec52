r18: antenna diodes at the SRAM pins and the input ports
========================================================

No RTL change. Run r18 is a run of the flow in a clone of its own
(``NUM_CORES = 8``), started from an empty build folder at commit f114ccf.
Stages were redone, each from the first stage whose inputs changed, at
8b560e5 (clock tree on), 4c40b3e, f1ed626, a19f951 and 2fdbf8f (ECO on),
and b404c81 (ECO on). Every stage's inputs in that build folder are those of
b404c81, but the layout was not rebuilt from an empty folder at that commit.

The fault
---------

The GDS of release 1.3 (run r17) breaks the kit's antenna rule on SRAM
address nets once the metal and gates inside the SRAMs are counted and a
driver protects a gate only from the layer that joins it. Neither
``check_antennas`` nor sign-off's antenna check sees the inside of an SRAM,
and the kit's KLayout deck counts a driver that only a higher metal joins.

``make check-antenna`` (commit 55246a4) runs a copy of the kit's deck, made
at run time, in which a diffusion counts only from the layer that joins it
and every gate is held to Ant.b's 200. On run r17's GDS, rebuilt from a
clean clone of ad57aca for this purpose, it took 983 s on 6 threads and
failed::

    Ant.b_Metal2, ratio 255.4, ... in RM_IHPSG13_2P_1024x32_c2_bm_bist at (2257.920,1474.200), nearest label B_ADDR<5>
    Ant.b_Metal2, ratio 230.2, ... in RM_IHPSG13_2P_1024x32_c2_bm_bist at (81.120,1474.200), nearest label B_CLK
    Ant.b_Metal3, ratio 242.2, ... in RM_IHPSG13_2P_1024x32_c2_bm_bist at (30.240,536.760), nearest label A_CLK
    Ant.b_Metal4, ratio 248.7, ... in RM_IHPSG13_2P_1024x32_c2_bm_bist at (2257.920,1474.200), nearest label B_ADDR<6>
    Ant.b_Metal4, ratio 200.4, ... in sg13g2_buf_1 at (1079.040,899.640), nearest label A
    FAIL antenna: 50 violations (8 with ratio 200..220): Ant.b_Metal2 4, Ant.b_Metal3 6, Ant.b_Metal4 10, Ant.b_Metal5 10, Ant.b_TopMetal1 10, Ant.b_TopMetal2 10; in RM_IHPSG13_2P_1024x32_c2_bm_bist 42, sg13g2_buf_1 8

The four SRAM gates are those of banks 5 (two), 2 and 1, at the ratios and
layers that the faults on ``B_ADDR[5]``, ``B_ADDR[9]``, ``A_ADDR[1]`` and
``B_ADDR[1]`` were reported with (256, 250, 244 and 231). The nearest label
is a pin label of the SRAM nearest the gate, not the gate's own pin. Each
gate is two polygons and appears again on every layer above, so 50 items
are five gates.

The mend
--------

``flow/macro_diodes.tcl`` (commits f114ccf and 8b560e5) gives every SRAM
pin a ``sg13g2_antennanp`` of its own:

* each of the 316 connected inputs of each SRAM, before detailed placement,
  on the free site nearest its pin just outside the 40 um halo, held FIRM so
  that the legalizer moves the other cells (2,528 diodes, 12.5 um from the
  target at most on r18);
* each gate that an SRAM output drives (the 240 read-data registers), before
  global routing, on the free site nearest the gate;
* the 16 clock pins' diodes leave the tree with their pins during clock tree
  synthesis (the tree builder's latency balancing crashed on a diode on
  ``core_clk``) and join the pins' own clock buffer nets before global
  routing.

Before global routing, in the ECO and in the last hold step, a pin whose net
a repair has split gets its own diode back on its own net (146, 10 and 1
reconnected on r18), and each stage fails if a pin has no diode of its own
within reach (30 um past the halo for an input, 40 um for a gate).

r18's first full pass (the flow of 8b560e5) left no SRAM fault in
``make check-antenna``, but two delay cells on input-port nets::

    Ant.b_Metal5, ratio 201.5, ... in sg13g2_dlygate4sd3_1 at (1311.360,113.400)
    Ant.b_Metal5, ratio 203.1, ... in sg13g2_dlygate4sd3_1 at (1837.920,120.960)
    FAIL antenna: 12 violations (12 with ratio 200..220): Ant.b_Metal5 4, Ant.b_TopMetal1 4, Ant.b_TopMetal2 4; in sg13g2_dlygate4sd3_1 12

The first is ``hold13493`` on ``adc_data[103]``, which ``check_antennas``
reads at 197.6 on Metal5. Such a net has no diffusion inside the block. The
ECO's antenna rounds now repair with ``-ratio_margin 10`` (commit f1ed626),
which added four diodes but left both port nets, so the ECO also gives every
gate that an input port drives a diode of its own (``flow/port_diodes.tcl``,
commit b404c81, 280 gates).

Hold
----

The same first pass failed sign-off on one endpoint at every corner::

    fail hold/func/fast_1p32V_m40C: -0.026299 ns (at least 0), u_capture.write_data[239]$_DFF_P_/Q to g_bank[7].u_bank.u_sram/A_DIN[15]

The path runs through ``wire14461``, an ``sg13g2_buf_8`` that the ECO's
second slew and load round put in front of the pin after hold had been
repaired. A hold round after it (commit 4c40b3e) changed nothing, since it
is timed on placement estimates, which read +0.08 ns on that path where
the extracted wires read -0.027 ns. ``make eco-hold`` (``flow/eco_hold.tcl``,
commits a19f951 and 2fdbf8f) now times the ECO's routed database on the
ECO's own extracted wires, puts an ``sg13g2_dlygate4sd1_1`` in front of each
endpoint under 0.02 ns of hold, and routes only the nets it changed. The
kept clock nets route without their rule and get it back, as in the ECO
(with the rule, the router's first pass found 2,054 violations at clock-cell
pin vias).

Layout
------

In the final pass global routing ended with zero overflow (from the pass at
8b560e5), and detailed routing took 34 min 16 s and ended clean. The ECO
placed the 280 port diodes (19.9 um from their gates at most), its antenna
repair with the margin added 10 diodes, and it routed 808 nets again::

    ECO before: worst setup 0.057 ns, worst hold -0.030 ns (both corners)
    ECO after: worst setup 0.054 ns, worst hold -0.027 ns (both corners)
    ECO hold: g_bank[7].u_bank.u_sram/A_DIN[15] -0.027 ns at fast
    ECO hold: 1 delay cells, 1 nets routed again
    ECO hold after: worst setup 0.054 ns, worst hold 0.042 ns (both corners)

As before, the ECO's setup figure comes from the flow's constraints, which
leave ``scan_en`` free at the functional clocks. The final netlist holds
3,565 antenna diodes: 2,768 at SRAM pins, 280 at input ports' gates, 280 in
the spare groups, and the rest from the router's repair.

``make check-antenna`` on the final GDS took 885 s on 6 threads::

    PASS antenna: 0 violations of the strict deck on .../eco/6_final.gds

The whole sign-off (``signoff run signoff/jalori_rtb.toml -j 8 --record``,
12 min 56 s) passed::

    SIGNOFF PASS jalori_rtb: 30 passed; not applicable: frozen, levels, faults, record

.. list-table:: Run r18 against r17 (release 1.3)
   :header-rows: 1

   * - figure
     - r17
     - r18
   * - setup at slow (ns, sign-off)
     - +1.589
     - +1.199
   * - hold at fast (ns, sign-off)
     - +0.030
     - +0.049
   * - shift setup at slow (ns, sign-off)
     - +14.84
     - +15.08
   * - power (mW, sign-off)
     - 62.40
     - 62.27
   * - clock network (mW, sign-off)
     - 10.20
     - 10.04
   * - estimate with the Liberty's conditions (mW, bar 73.1)
     - 73.75
     - 73.62
   * - port skew (ns, sign-off, worst)
     - 0.326
     - 0.363
   * - clock slew (ps, typical)
     - 119.9
     - 122.3
   * - IR drop (%)
     - 0.090
     - 0.090
   * - cells without fill (mm2)
     - 0.8440
     - 0.8612
   * - core_clk spread at slow (ns, ``make clock-picture``)
     - 0.527
     - 0.575 (0.575 without spare flops)
   * - strict antenna check (gates over 200)
     - 5 (4 at SRAMs, up to 255.4)
     - 0

The worst setup path is now ``u_capture.strobe`` to the enable of bank 7's
port clock gate (+1.199 ns). The diodes take the first rows outside each
SRAM's pin edge, and the cells that stood there moved further out.

Every own check passes but the estimate (``make -k own-checks`` on r18, the
antenna check run on its own)::

    FAIL power_estimate: 73.62 mW, above 73.10 mW
    PASS spares: 140 groups, 4900 cells of 79761 um2; all 28501 points have at least 105 logic gates and 20 flops within 300 um (worst 105 and 20 at (2258.05, 32.13) um); wiring rules hold; metal revision 0x1

The estimate stays in ``signoff/pending``, for r16's reason. The SRAM clocks
lead their registers by 0.407 to 0.535 ns at slow (window 0.3 to 0.7), and
the trees are balanced within -0.094 ns at slow.

The views were written again. The LEF equals release 1.3's byte for byte, so
``doc/pins.rst`` is unchanged. Both Liberty files changed (new timing).

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of f6720d0 (this clone, every flow stamp up to date), took 38 min
23 s::

    SIGNOFF PASS jalori_rtb: 31 passed; not applicable: frozen, levels, faults
    ...
    FAIL power_estimate: 73.62 mW, above 73.10 mW
    PASS spares: 140 groups, 4900 cells of 79761 um2; ...
    PASS antenna: 0 violations of the strict deck on .../eco/6_final.gds
    make: *** [Makefile:58: signoff] Error 1

Not run on r18: a rebuild from an empty build folder at b404c81, the
operating points, the qualification trial of the ECO readiness and the kit's
extra DRC rules. The LEF still carries no antenna values on its pins.

.. image:: r18_core_clk_arrival.png
