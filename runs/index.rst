Runs
====

One line per run of the flow that decided something. Slacks are at the slow
corner in functional mode as the flow reports them (placement estimates before
routing), in ns; hold is the worst hold slack at the fast corner. Overflow is
the global router's final total; DRC is the detailed router's violation
count. Area is the standard-cell area without fill, in mm2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01 synthesis, DISTANCE_UNITS 3 and 2
     - b2afce1
     - synthesis
     -
     -
     -
     -
     -
     - 0.604 (3 units)
     - r01_sizing.rst
   * - r02 placement at density 0.60
     - 72a30a6
     - global route (stopped)
     - +0.46 (global placement)
     -
     -
     - not converged after 50 min
     -
     -
     - r02_placement.rst
   * - r03 placement at density 0.45
     - 72a30a6 + flow
     - global route
     - +0.98 (detailed placement)
     - 0
     - met (untuned tree)
     - 0
     -
     - 0.612 before scan
     - r02_placement.rst
