r05: first full pass to GDS and the first sign-off
==================================================

Commit d96a79e, ``make gds`` with 8 threads: synthesis, floorplan, placement
at density 0.45, the clock tree with ``flow/clock_tuning.tcl``, global and
detailed routing, fill and GDS. The run took about 90 minutes, 64 of them in
detailed routing, and peaked at 4.2 GB.

Flow
----

The clock tuning put every SRAM's clock pins 0.40 to 0.50 ns ahead of the
registers around it and matched cfg_clk's tree to core_clk's with 21 chain
buffers::

    SRAM clock g_bank\[0\].u_bank.u_sram: 0.424 ns ahead of its registers at the slow corner
    core_clk - cfg_clk mean insertion before the chain: 2.041 ns
    core_clk - cfg_clk mean insertion with 21 chain buffers: -0.026 ns

Timing repair after the tree left -0.150 ns of setup on five clock-gate
enables of the register file and inserted 912 hold buffers. Global routing
had no overflow (Metal2 34.6%, Metal3 33.3%, Metal4 10.4%, Metal5 9.0%,
4.14 m of wire), with +0.067 ns of setup and +0.051 ns of hold as the flow
estimates them. Detailed routing went from 11,378 violations after the first
pass to 2,189, 1,755 and 0, and after antenna repair again to 0. The flow's
own static IR report gave 1.13% on VDD. Design area was 2.877 mm2 with the
SRAMs, 54% of the core.

Sign-off
--------

``signoff run`` by group on the routed database and GDS (timing, layout,
logic, function, decks and project, each with its own ``--out``):

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - function
     - design, bench (12 of 12), coverage, gatesim (16 of 16), mutants: pass
   * - logic
     - size, structure, equiv, rtl, crossings: pass
   * - layout
     - placement, grid, antenna, routing (no router marker, open or short), macros, power (83.4 mW at the typical corner), IR drop (0.10%, 1.2 mV): pass
   * - timing
     - parasitics, corners, constrained, exceptions, sdc: pass; slack, clocks, electrical: fail
   * - project
     - lock: pass; goals pass with the bench figures; record: no recorded run yet

The timing misses, from the tool's report::

    fail setup/func/slow_1p08V_125C: -0.66717 ns (at least 0), u_point.in_flight[6]$_DFF_PN0_/Q to g_unit[0].u_distance.magnitude_copy[81]$_DFF_P_/D; 162 of 11404 endpoints miss, by 37 ns in all
    fail hold/func/slow_1p08V_125C: -0.21766 ns (at least 0), u_delay.read_address[34]$_SDFF_PP0_/Q to g_bank[3].u_bank.u_sram/B_ADDR[4]; 24 of 11402 endpoints miss, by 1.774 ns in all
    fail hold/func/fast_1p32V_m40C: -0.13317 ns (at least 0), g_bank[3].u_lane.product[12]$_DFF_P_/Q to u_delay.read_address[54]$_SDFF_PP0_/SCD; 93 of 11402 endpoints miss, by 3.133 ns in all
    fail setup/shift/slow_1p08V_125C: -0.21186 ns (at least 0), core_rst_n to u_regs.g_centre[13].g_axis[0].u_gate.u_gate/GATE; 6 of 11403 endpoints miss, by 0.4558 ns in all
    fail slew/func/typ_1p20V_25C: 241.99 ps (at most 150), u_regs.g_centre[1].g_axis[0].value[2]$_DFF_PN0_/CLK; 30 of 5419 pins over
    fail capacitance/func/slow_1p08V_125C: 7 pins over; worst g_bank[1].u_bank.u_sram/B_DOUT[10] 92.74 fF (at most 64)

Diagnosis:

- Setup: the issue-slot taps of ``u_point.in_flight`` select the target
  coordinates of all three distance units (about 140 multiplexer inputs each),
  and the difference is formed in the same cycle. After routing the select
  net's first inverter drove 161 fF with a 1.05 ns slew. The flow repairs
  timing at global routing only, where the estimate showed +0.067 ns, and the
  core_clk tree has 1.1 ns of skew at the slow corner. The cause is in the
  RTL: the selected target should be registered a cycle earlier, from the
  preceding tap, so the multiplexer and the subtraction no longer share a
  cycle.
- Hold at the slow corner: bank read addresses into B_ADDR, whose hold time is
  0.85 ns; the SRAM clocks lead by 0.31 to 0.43 ns after routing, less than
  the 0.5 ns aimed at. Hold at the fast corner: scan-in (SCD) paths between
  neighbours on a chain.
- Shift mode: the 5 ns bound on the reset ports also covers the test-mode
  bypass, where a reset port reaches the register file's clock-gate enables
  through 5,000 reset loads. Commit 678498e bounds them to 20 ns in the shift
  constraints; the timing group, run again on this database with that file,
  no longer misses setup in shift mode (every other timing item unchanged).
- Clock slew at the typical corner: clock gates of the register file drive
  their 16 to 18 flops without a buffer.
- SRAM output load: bank 1's read-data registers sit too far from B_DOUT
  (92.7 fF against 64 fF).

The project's own checks on 6_final.odb: fanout (worst 16), scan shift through
all eight chains (667 to 707 flops), four-state reset on the RTL and netlist,
and SRAM-side resets (416 registers, none with a live asynchronous reset)
pass. The clock-tree report fails one item: the two trees are 0.162 ns apart
at the slow corner (0.003 ns at fast), because the chain buffers moved away
from the cfg_clk pin when they were legalized after the balancing.

Not finished in this run: DRC and LVS (still running when these records were
written), and the hand-off views (written by ``make views`` on this database,
not yet checked against the layout).
