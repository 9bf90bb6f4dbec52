Runs
====

One line per run of the flow that decided something. Slacks are at the slow
corner in functional mode as the flow reports them (placement estimates before
routing), in ns; hold is the worst hold slack at the fast corner. Overflow is
the global router's final total; DRC is the detailed router's violation
count. Area is the standard-cell area without fill, in mm2.

``signoff.csv`` holds the main figures of the recorded sign-off run; the
sign-off command writes it (``signoff run signoff/jalori_rtb.toml --record``),
and its ``record`` check compares later runs with it.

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
   * - r04 stock clock tree on r02's placement
     - 72a30a6 + flow
     - global route (stopped)
     - +0.020 (after the tree)
     -
     - -0.329 (SRAM A_ADDR)
     - not converged
     -
     -
     - r04_clock_tree.rst
   * - r05 first full pass, clock tuning
     - d96a79e
     - GDS, sign-off by groups
     - -0.667 (sign-off)
     - 37 (sign-off, endpoints summed)
     - -0.133 fast, -0.218 slow (sign-off)
     - 0
     - 0
     - 0.764
     - r05_first_pass.rst
   * - r06 CI placement of the issue-slot copies
     - c36c6a1
     - global placement (clean clone, ``make ci``)
     - +0.61 (global placement)
     -
     -
     -
     -
     - 0.686 placed
     - this table; its layout is r07
   * - r07 issue-slot copies, SRAM clocks off the tree, leaf split, routed (base)
     - 69aa810
     - GDS, whole sign-off run (recorded)
     - -0.370 (sign-off)
     - 11.66 (sign-off, endpoints summed)
     - -0.071 fast, -0.158 slow (sign-off)
     - 0
     - 0
     - 0.761
     - r07_tree_and_eco.rst
   * - r07 post-route ECO of the same layout (eco)
     - 69aa810
     - GDS, sign-off without DRC
     - -0.024 (sign-off)
     - 0.06 (sign-off, endpoints summed)
     - +0.034 (sign-off, all corners)
     - 0
     - 0
     - 0.762
     - r07_tree_and_eco.rst
   * - r08 target select a cycle ahead, fixed outline, routed (base)
     - e943162
     - GDS, whole sign-off run of the base layout (not recorded)
     - +0.884 (sign-off)
     - 0
     - -0.033 fast (sign-off)
     - 0
     - 0
     - 0.779
     - r08_rtl_freeze.rst
   * - r08 ECO trial of the same layout (eco)
     - e943162 + ECO of bf55401 without its last round
     - GDS, sign-off timing and routing
     - +0.911 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0
     -
     - r08_rtl_freeze.rst
   * - r09 repair margins, ECO in the main flow (delivered layout)
     - bf55401
     - GDS, whole sign-off run (recorded)
     - +0.273 (sign-off)
     - 0
     - +0.036 (sign-off)
     - 0
     - 0
     - 0.781
     - r08_rtl_freeze.rst
   * - r10 ECO drive step on r09's base (delivered layout)
     - 00b1f52
     - GDS, whole sign-off run (recorded), SIGNOFF PASS
     - +0.331 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0
     - 0.781
     - r08_rtl_freeze.rst
   * - r10b clean rebuild of r10's flow
     - d354b40
     - GDS, ``make signoff`` from an empty build folder (not recorded)
     - +0.331 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0
     - 0.781
     - r11_closure.rst
   * - r11 read-data registers at their pins, ECO of changed nets only (released layout)
     - 04e9cdb, views 0062e24
     - GDS, whole sign-off run (recorded), SIGNOFF PASS; release run
     - +0.735 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0
     - 0
     - 0.780
     - r11_closure.rst
   * - r11c tree changes on r11's placement (trial, not adopted)
     - 04e9cdb + three patches
     - global route
     - +0.118 (global route, flow SDC)
     -
     - +0.031 fast (global route)
     - 0
     -
     -
     - r11_closure.rst
   * - r12 clean rebuild of r11's layout, workload with capture (release 1.0.1)
     - 14acbe1, bench ee18b6d
     - GDS, whole sign-off run (recorded), SIGNOFF PASS; release run
     - +0.735 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0
     - 0
     - 0.780
     - r12_power_baseline.rst
   * - r13 clock gates on r12's tree (trial, not adopted)
     - eebaefa
     - GDS, partial sign-off (port skew and capacitance failed)
     - +1.472 (sign-off)
     - 0
     - +0.006 (sign-off)
     - 0
     - 0
     -
     - r13_power_recovery.rst
   * - r14 clock gates and a tree planned for power (release 1.1 layout)
     - 72f14ce (flow b6d2dd2, ECO c25589c)
     - GDS, whole sign-off run (recorded), SIGNOFF PASS; release run
     - +1.572 (sign-off)
     - 0
     - +0.042 (sign-off)
     - 0
     - 0
     - 0.763
     - r13_power_recovery.rst
   * - r15a spare groups on release 1.1's tree steps (trial, stopped)
     - 0982e31
     - detailed routing stopped after 19 passes on two Metal2 shorts between a spare gated clock's rule net and a spare tie net
     - -0.152 (global route)
     -
     -
     - 0
     - 2
     -
     - r15_eco_readiness.rst
   * - r15 spare groups, balanced gated branches (release 1.2 candidate)
     - 1804db7
     - GDS; power, slack, clocks and electrical pass at sign-off; estimate over its bar
     - +0.952 (sign-off)
     - 0
     - +0.018 (sign-off)
     - 0
     - 0
     - 0.841
     - r15_eco_readiness.rst
   * - r16 reset crossings mended, views at sign-off's wire scale (release 1.2 layout)
     - 0d073e4
     - GDS, views, whole sign-off run (recorded), SIGNOFF PASS; estimate over its bar
     - +1.551 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 0
     - 0
     - 0.849
     - r16_reset_crossings.rst
   * - r17 core reset's decision in the response registers (release 1.3 layout)
     - 07ece92
     - GDS, views, whole sign-off run (recorded), SIGNOFF PASS; estimate over its bar
     - +1.589 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0
     - 0.844
     - r17_core_reset_decision.rst
   * - r18 antenna diodes at SRAM pins and input ports, last hold step (release 1.4 layout)
     - f114ccf to b404c81
     - GDS, views, whole sign-off run (recorded), SIGNOFF PASS; strict antenna check passes; estimate over its bar
     - +1.199 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0
     - 0.861
     - r18_sram_antennas.rst
