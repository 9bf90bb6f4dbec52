Integration notes
=================

Jalori-RTB is delivered as one hard macro, used four times on the chip, one per
group of 16 subarray channels. This page lists what the chip needs to place,
clock, power and time it. Port behaviour is in the interface document, the
internal structure in the specification.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - made by
   * - GDS
     - ``make gds``
   * - LEF abstract
     - ``make views``
   * - Liberty, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - ``make views``, each corner written in a session of its own
   * - netlist, SPEF, SDC
     - ``make views``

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
utilization; the outline check gives each later run's figure (runs records).
The ADC, sequencer and uplink ports are on the south edge, the AXI4-Lite port
and ``cfg_clk`` on the west edge, and the test ports on the east edge, each
edge in the order of ``flow/floorplan.toml``; signal pins are on Metal2 (south)
and Metal3 (west and east). Signals are routed on Metal2 to Metal5; the grid adds
Metal5 over the SRAMs and straps on TopMetal1 and TopMetal2. The LEF abstract
gives the obstructions that chip routing over the block must keep to.

Latency and rate
----------------

A request on the sequencer port gives ``up_valid`` exactly 27 ``core_clk``
cycles later, the same for every point. Requests may come every 8 cycles. A
request inside the interval is dropped and counted, with no back-pressure.

Clocks
------

``core_clk`` is 100 MHz. ``cfg_clk`` is 50 MHz, divided from ``core_clk`` by the
chip's clock generator, with its rising edges on every other ``core_clk`` rising
edge. The block times the two clocks as synchronous and allows 100 ps between
their pins at the block boundary, in either direction and at every corner, for
setup and for hold. The chip's clock tree must keep the two pins within that.

Resets
------

Both resets are active low and asynchronous. They are released through
synchronizers inside the block. A port without back-pressure (ADC bank,
sequencer) must wait four edges of its clock after a reset's release, since a
release that misses setup costs one edge.

Power
-----

The supply pins are the horizontal TopMetal2 straps of ``VDD`` and ``VSS``, to
be joined by the chip grid. The block's static drop is kept within its share of
the 2% per rail limit; the chip grid's own drop comes on top, since the two
add.

Test
----

In scan shift both clocks run at 20 MHz from the tester, with ``test_mode`` and
``scan_en`` at 1. Chains 0 to 5 are on ``core_clk`` and 6 and 7 on ``cfg_clk``.
``test_mode`` also bypasses the reset synchronizers, so the tester controls the
resets directly.
