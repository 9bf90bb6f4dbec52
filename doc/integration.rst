Integration notes
=================

Jalori-RTB is delivered as one hard macro, used four times on the chip, one per
group of 16 subarray channels. This page lists what the chip needs to place,
power, clock, time and test it. Port behaviour is in the interface document,
the internal structure in the specification. Figures measured on a layout come
from run r14, the layout of release 1.1 (``runs/r13_power_recovery.rst``), and
the views in ``views/`` were written from it. Release 1.1 kept release 1.0's
outline and pins, so its LEF is unchanged.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - where
   * - GDS
     - ``make views`` (a copy of the flow's final GDS)
     - ``build/flow/views/jalori_rtb.gds``
   * - LEF abstract
     - ``make views``
     - ``views/jalori_rtb.lef`` (committed), ``build/flow/views/``
   * - Liberty, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - ``make views``, each corner written in a session of its own
     - ``views/jalori_rtb_slow.lib`` and ``views/jalori_rtb_fast.lib``
       (committed), ``build/flow/views/``
   * - netlist, SPEF at slow and fast, SDC
     - ``make views``
     - ``build/flow/views/``
   * - pin tables
     - ``make pin-table``, from the LEF abstract
     - ``doc/pins.rst`` (committed)

The committed LEF and Liberty files are those of the release layout, and every
sign-off run compares them with the ones that ``make views`` has just written
(``[[rebuilt]]``, Liberty within 1% or 0.5 ps), so a layout that moves them
fails sign-off until they are written again.

The Liberty views are written from constraints without a driving cell on the
clock pins, so the clock arcs hold only the block's own tree. Each corner's
view and SPEF are timed on the extracted wires scaled to that corner's RC
(maximum at slow, minimum at fast). ``make check-views`` checks that the LEF,
both Liberty files and the netlist have the same ports, that the LEF has the
die's size, and that the fast view's clock-to-output delays are its own.

Size and pins
-------------

The outline is fixed in ``flow/floorplan.toml``: a die of 3,024.48 x
1,890.00 um (1.6:1, long side south) around a core of 2,964.00 x 1,829.52 um,
with 30.24 um from each die edge to the core. That core holds the routed
areas of run r07 (standard cells without fill and the eight SRAMs) at 53%
utilization, and run r14 fills it to 53.0%.

.. list-table::
   :header-rows: 1

   * - edge
     - signal pins (LEF of r11 and r14)
     - layer
     - span of the pin centres
   * - south
     - 249: ADC bank, ``core_clk`` and ``core_rst_n``, sequencer, uplink
     - Metal2
     - x = 758.40 to 2,265.12 um, 5.76 to 6.24 um apart
   * - west
     - 108: ``cfg_clk``, ``cfg_rst_n``, AXI4-Lite
     - Metal3
     - y = 963.90 to 1,431.78 um, 4.20 to 4.62 um apart
   * - east
     - 18: ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Metal3
     - y = 975.24 to 1,420.86 um, 26.04 to 26.46 um apart
   * - north
     - none
     -
     -

Each signal pin is 0.2 um wide along its edge and 0.8 um deep. The order of
the pins along each edge is given in the specification (Area and floorplan).
The Jalori-RTB pin tables list every pin with its position in that order, its
layer, centre and width. ``make pin-table`` writes them from the LEF of ``make
views``, and ``make check-pin-order`` holds the LEF to the specification's
order.

The LEF abstract blocks Metal1 to Metal5 over the whole outline, since the
block routes its signals there. TopMetal1 and TopMetal2 are given as drawn.
TopMetal2 holds only the supply pins, and TopMetal1 holds one obstruction for
each vertical grid strap (2.2 um wide, 75.6 um pitch for each net), so chip
routing can use both layers over the block between the straps. ``write_abstract_lef -bloat_occupied_layers``
alone would block every layer that carries a shape, so ``flow/views.tcl``
writes the TopMetal1 straps in its place.

Inside the block the antenna rule holds with the SRAMs' own metal and gates
counted. Each SRAM input, each gate that an SRAM output drives and each gate
that an input port drives has an antenna diode of its own beside it
(``flow/macro_diodes.tcl``, ``flow/port_diodes.tcl``), and ``make
check-antenna`` runs the kit's antenna deck on the GDS with a diffusion
counted only from the layer that joins it. The LEF carries no antenna values
on its pins, so the chip's wires to the block's ports must be checked on the
chip's GDS.

Power
-----

The supply pins are the horizontal TopMetal2 straps of ``VDD`` and ``VSS``,
which run across the whole width of the block and are joined by the chip grid.
The grid draws them 2.2 um wide at a pitch of 75.6 um for each net, with VDD
and VSS alternating 37.8 um apart. Under them lie vertical TopMetal1 straps of
the same width and pitch, Metal5 straps over the SRAMs and the Metal1 rails.

.. list-table::
   :header-rows: 1

   * - net
     - TopMetal2 straps (LEF of r11 and r14)
     - strap centres
     - TopMetal1 pin shapes (LEF of r11 and r14)
   * - ``VDD``
     - 24
     - y = 81.64 to 1,820.44 um
     - 78, at x = 81.64 to 2,954.44 um
   * - ``VSS``
     - 25
     - y = 43.84 to 1,858.24 um
     - 80, at x = 43.84 to 2,992.24 um

The TopMetal1 pin shapes are the ends of the vertical straps, 2.2 x 1.64 um,
at the north and south edges.

The static drop may reach 2% of the supply on each rail, and the chip grid's
drop counts against the same 2% (specification, Power grid). Run r14 measured
the block's own drop at sign-off, fed ideally at its TopMetal2 pin shapes, at
sign-off's power with capture running: 0.078% (0.94 mV) on VDD and 0.081%
(0.97 mV) on VSS at the typical corner. Scaled in proportion to the estimated
72 mW (next section), the drop would be about 0.1% (an estimate), which leaves
more than 1.85% for the chip grid up to the block's pins.

Power consumption
-----------------

Power is measured at the typical corner on the routed layout with extracted
wires, over the same 32.28 us window of the testbench's workload run, at three
operating points. The activity comes from a simulation of the final netlist
without cell delays, so glitch power is left out.

.. list-table:: Power at the typical corner (mW), release layout, run r14
   :header-rows: 1

   * - operating point
     - sign-off's timer
     - estimate with the Liberty's conditions
   * - points at the full rate while bursts are captured (the signed-off
       figure)
     - 61.07
     - 72.42
   * - points at the full rate, no capture
     - 71.79
     - 67.49
   * - idle: both clocks running, registers programmed, no request or strobe
     - 5.59
     - 4.34

The first column is sign-off's power check. The signed-off figure is the first
row, from ``signoff run signoff/jalori_rtb.toml --record`` in run r14.
The other two rows are the same check on the other stretches of the same run
(``make operating-points``, which sets ``-D power_workload``), on the same
layout and window.

The timer weighs each condition of a cell's internal power by the product of
its pins' duties. Each SRAM port's enables are one net, so it counts a port
enabled in a share d of the cycles as d squared, and it adds the scan
flip-flops' unconditioned clock-pin energy in every state. The second column
corrects both from the Liberty tables (``make power-breakdown``). It is an
estimate, and it is the better figure for the chip's budget. With capture the
block draws about 72 mW, and four instances about 290 mW. Of that, about
40 mW is SRAM access (28.7 mW of reads and 11.7 mW of writes), which the
architecture fixes at this workload, and 8.9 mW the clock trees. Release
1.0.1 drew 70.94 mW by the timer and 81.27 mW on the estimate at the same
workload (run r12). Where the power goes is recorded in
``runs/r13_power_recovery.rst`` and ``runs/r14_power_breakdown.rst``.

Clocks
------

``core_clk`` is 100 MHz. ``cfg_clk`` is 50 MHz, divided from ``core_clk`` by the
chip's clock generator, with its rising edges on every other ``core_clk`` rising
edge. The block times the two clocks as synchronous and allows 100 ps between
their pins at the block boundary, in either direction and at every corner, for
setup and for hold. The chip's clock tree must keep the two pins within that.

Inside the block the two trees are balanced to the same mean insertion delay.
The clock-tree check measures the delay from each clock pin to the clock pins
of its registers on the extracted wires, without OCV derates, and the Liberty
views carry clock-tree arcs for the chip's timing (rising edge, shortest and
longest). Both come from run r14, the release layout.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers, mean (ns)
     - registers, min to max (ns)
     - Liberty arcs, min to max (ns)
   * - ``core_clk``
     - slow
     - 3.018
     - 2.299 to 3.548
     - 1.807 to 3.107
   * - ``core_clk``
     - fast
     - 1.201
     - 0.904 to 1.411
     - 0.750 to 1.287
   * - ``cfg_clk``
     - slow
     - 3.033
     - 2.820 to 3.339
     - 2.729 to 3.291
   * - ``cfg_clk``
     - fast
     - 1.219
     - 1.139 to 1.362
     - 1.116 to 1.356

The means are 0.014 ns apart at slow and 0.018 ns at fast, well inside the
100 ps that the specification allows between the two trees. Note that the
Liberty arcs are not the register span, since the longest ``core_clk`` arc at
slow is 3.107 ns against 3.548 ns at the latest register. The ``core_clk``
registers spread wider than in release 1.0 (1.25 against 0.64 ns at slow),
because the gated groups arrive at different times. In the same run the SRAM
clock pins led the registers around them by 0.352 to 0.667 ns at slow. The
r14 Liberty gives the clock pins a load of 0.132 pF (``core_clk``) and
0.006 pF (``cfg_clk``) at slow.

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronizers inside the block, and either may be asserted alone. What each
reset does on its own, and how many edges the ADC bank and the sequencer must
wait after a release, are given in the interface document, section Resets.

Latency and rate
----------------

The latency is 27 ``core_clk`` cycles in the delivered block (30 with
``DISTANCE_UNITS`` = 2) from the edge that accepts ``seq_valid`` to the edge
that presents ``up_valid``, the same for every point. There is no
back-pressure. The shortest spacing of requests and the rule for a request
that comes too early are given in the interface document, section Points.

The gate-level simulations of sign-off's ``gatesim`` check show this cycle for
cycle on both netlists. In run r14 (``signoff run signoff/jalori_rtb.toml -j 8
--record`` on the release layout) it passed 18 of 18 items, as in r12:

.. list-table::
   :header-rows: 1

   * - netlist
     - bench runs
     - register start values
     - r14
   * - synthesized (``1_2_yosys.v`` of synthesis)
     - the testbench's nine runs: workload, random, boundaries, capture,
       resets, axi, spacing, model, discards
     - random from seeds 1, 2 and 3, and all ones
     - 9 of 9 items
   * - routed (written from the final database of the ECO variant)
     - the same nine
     - the same four
     - 9 of 9 items

Each netlist is flattened and compiled with Verilator without cell delays, and
every run is made four times, once for each set of start values, 72
simulations in all. In each the testbench compares ``up_valid``, ``up_tag``,
``up_sample`` and the AXI4-Lite outputs with its expected values on every
cycle, fails on any latency other than 27 cycles and ends with ``BENCH PASS``.
All 72 simulations of runs r12 and r14 printed ``FIGURE latency_cycles 27``. The
workload run, for example, accepted 400 points while it captured four bursts,
and checked 8,355 cycles on each netlist.

Timing corners
--------------

The targets are set at the slow corner, with hold also at the fast corner
(specification, Timing budgets, which also gives the port budgets the chip
must meet). Sign-off in run r14 timed three corners in both modes and passed
at each:

.. list-table::
   :header-rows: 1

   * - corner
     - wire RC
     - signed off in r14
     - worst setup and hold, func (ns)
     - hand-off Liberty
   * - slow, 1.08 V, 125 C
     - maximum
     - timing in func and shift, slew, load and fanout, port skew
     - +1.572, +0.128
     - slow view
   * - typical, 1.20 V, 25 C
     - nominal
     - timing in func and shift, slew, load and fanout, port skew, clock
       slew (112.4 ps, limit 150 ps), power, IR drop
     - +3.157, +0.094
     - none
   * - fast, 1.32 V, -40 C
     - minimum
     - timing in func and shift, slew, load and fanout, port skew
     - +3.925, +0.042
     - fast view

The typical corner is timed at sign-off but has no Liberty view in the
hand-off, so the chip can time the block at slow and fast only.

Spare cells and metal revision
------------------------------

From release 1.2 the layout carries 140 spare groups for metal-only fixes
(specification, Spare cells and metal revision). Every point of the
standard-cell rows has at least 105 spare logic gates and 20 spare flops
within 300 um. The groups are named ``spare_<group>_<kind><n>``, so an ECO's
frozen-layout check can list the cells it uses. Their logic inputs sit on the
group's own tie cells and their outputs are open, and each group holds two
unconnected antenna diodes for the reroute. The spare flops are scan flops on
the chains, behind a clock gate of their own with its enable tied low, so
they hold zero in operation and shift with the others.

The low four bits of ``ID`` are the metal revision, now 1 (``ID`` reads
``0x4A520001``). Each bit is a tie-high and a tie-low cell side by side in
``rtb_revision``, with the bit's net on one of them, so a later metal-only
release can step the revision with one via or strap per bit. Software should
read the revision from ``ID`` rather than assume it.

Test
----

The block has two modes, and sign-off times both:

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 10 ns, ``cfg_clk`` 20 ns
   * - ``shift``
     - 1
     - 1
     - both 50 ns (20 MHz), from the tester

``scan_en`` selects the scan input of every flop and opens every clock gate.
``test_mode`` bypasses the reset synchronizers, so the tester drives the
resets directly, and it must leave half a shift period between a reset edge
and the next shift edge. The tester gets 20 ns of the 50 ns shift period at
``scan_in`` and at ``scan_out``. A capture cycle (``scan_en`` at 0 with
``test_mode`` at 1) is not a mode of its own at sign-off, so it was not timed
in run r14.

Eight chains are stitched by placement, none crossing a clock domain:

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops (r14)
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``core_clk``
     - 702
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``core_clk``
     - 702
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``core_clk``
     - 703
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``core_clk``
     - 702
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``core_clk``
     - 702
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``core_clk``
     - 703
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``cfg_clk``
     - 706
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 707

The scan check of run r14 shifted through all eight chains on the final
netlist.

The eight SRAMs are not on the chains, and their test pins are tied off inside
``rtb_sample_bank``. Every BIST input of both ports (``A_BIST_*`` and
``B_BIST_*``) is tied inactive, and ``A_DLY`` and ``B_DLY`` are tied high, as
the SRAM datasheet requires. No port of the block reaches them, so the
memories have no BIST access at this level. Their contents are written only by
the capture and read only for the point sums.
