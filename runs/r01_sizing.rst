r01: first synthesis and the number of distance units
=====================================================

The full RTL was synthesized twice with the flow's own synthesis step
(OpenROAD-flow-scripts, ABC_AREA = 1, slow-corner Liberty), once for each value
of ``DISTANCE_UNITS`` that the specification allows, from the RTL of commit
b2afce1. Logic cells are all cells less buffers and tie cells; SRAMs are
counted as cells in the totals below.

.. list-table::
   :header-rows: 1

   * - DISTANCE_UNITS
     - all cells
     - buffers
     - tie cells
     - logic cells
     - flip-flops
     - clock gates
     - area (mm2, with SRAMs)
   * - 3
     - 42,739
     - 8,346
     - 2
     - 34,391
     - 5,215
     - 136
     - 2.717
   * - 2
     - 36,647
     - 7,055
     - 2
     - 29,590
     - 4,796
     - 135
     - 2.642

Three units give 34,391 logic cells, 1,391 from the planned 33,000; two give
29,590, 3,410 away. ``DISTANCE_UNITS`` therefore stays at 3, with one point
every 8 cycles and a latency of 27. Without the SRAMs (2.113 mm2) the standard
cells take 0.604 mm2 before scan, clock tree and repair.

The flip-flop count (5,215) is below the plan's estimate of 6,700. The
capture holds 1,035 flip-flops and the register file 1,420 (unit trial
syntheses of those modules).

Lines from the synthesis report (``synth_stat.txt``, 3 units)::

    42739 2.72E+06 cells
     5951 4.32E+04   sg13g2_buf_1
     5215 2.55E+05   sg13g2_dfrbpq_1
      136 4.19E+03   sg13g2_slgcp_1
        8 2.11E+06   RM_IHPSG13_2P_1024x32_c2_bm_bist
