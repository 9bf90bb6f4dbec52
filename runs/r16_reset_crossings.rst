r16: reset crossings and the views' wire scale
==============================================

Two faults were mended in one change and laid out once. A reset asserted
alone could change inputs of registers that it does not reset between two
clock edges, and the hand-off views were timed on wires scaled 1.11 and 0.89
where sign-off scales them 1.12 and 0.88. Run r16 is a new run of the flow
from an empty build folder, in a clone of its own with ``NUM_CORES = 8``.

Reset crossings
---------------

A cfg reset alone cleared ``control_restart`` and ``control_slot`` on the
cfg reset tree and ``restart_seen`` on the point reset tree, both at the
reset's assertion. The capture's ``restart`` and ``restart_slot`` inputs
then changed between two ``core_clk`` edges, although the capture registers
that take them (``state``, ``pointer``, both ``write_slot`` copies and the
burst counters) are reset by the core reset alone. With ``cfg_rst_n``
falling in the cycle of a restart, each of ``pointer`` and the two
``write_slot`` copies could load the new slot, slot 0 or its old value, and
the copies would then stay apart until the next restart. A core reset alone
likewise cleared ``points_busy`` and asserted the core reset's synchronizer
into ``cfg_clk`` at once, into the register file's write decision (the
configuration registers' clock-gate enables, ``s_axi_bresp``,
``REFUSED_WRITES``, the ``CONTROL`` pulses) and into ``s_axi_rresp`` and
``s_axi_rdata`` of status reads.

The mend (commits 134fa40 and 0d073e4) makes each of these inputs change at
a clock edge only:

* the ``CONTROL`` pulse registers and ``control_slot`` are cleared
  synchronously, so a ``CONTROL`` write whose handshake completed before a
  cfg reset is carried out;
* ``restart_seen`` and ``clear_seen`` take the core reset alone;
* ``points_busy`` is cleared at the first ``core_clk`` edge of a reset;
* the core reset's synchronizer into ``cfg_clk`` resets its first stage only
  (``rtb_reset_sync`` with ``SYNC_ASSERT``), so it asserts at the first
  ``cfg_clk`` edge after ``core_rst_n`` falls and releases at the second as
  before.

The first form of the last item took ``core_rst_n`` into the first stage's
D pin. The pin has no input delay, so the flow's placement check stopped on
it::

    CHECK FAIL: check_setup: Warning: There is 1 unconstrained endpoint.
    CHECK FAIL: check_setup:   u_core_reset_to_cfg.stage[0]$_DFF_P_/D
    [ERROR FLW-0931] 2 placement check(s) failed, listed above.

With the asynchronous reset kept on the first stage, every D pin has a
clocked arrival again, and the release timing of the interface document is
unchanged.

``make reset-crossing-bench`` (``tests/reset_crossing_tb.sv``, in
``make ci``) drops each reset alone 1, 3, 6 or 9 ns into a core cycle around
a capture restart and around a configuration write with a point in flight,
and, with requests in every cycle, around nine configuration writes while
the reset falls and rises, 96 episodes in all. It fails when one of these
inputs changes in a time step without a clock edge, and checks each
episode's response, the registers, ``REFUSED_WRITES``, the slot pointer,
both ``write_slot`` copies and the SRAM writes of a following burst. On the
RTL before the mend (2bab231) its first form, 48 episodes, failed with 104
errors::

    ERROR 11501.0 ns, cfg reset 1 ns into cycle H+0 of a CONTROL write: restart_pulse changed to 0 at 11501.0 ns, 1.0 ns after the clock edge at 11500.0 ns
    ERROR 11845.0 ns, cfg reset 1 ns into cycle H+0 of a CONTROL write: pointer 1, expected 2
    ERROR 265111.0 ns, core reset 1 ns into cycle H-1 of a CONTROL write: u_regs.core_reset_active changed to 1 at 265111.0 ns, 1.0 ns after the clock edge at 265110.0 ns
    ERROR 309425.0 ns, core reset 1 ns into cycle H-1 of a ZONE_START write: write answered OKAY, expected SLVERR
    FAIL reset_crossing_tb: 104 errors

and on 0d073e4 it passes (``PASS reset_crossing_tb``, 25 s). With all 96
episodes it fails on 2bab231 with 197 errors.

The first run of sign-off's mutants on the mended RTL left one survivor,
``points_busy``'s clear stuck off (``rtl/rtb_point_control.sv:90``), which
refuses configuration writes during a reset while requests keep coming. The
episodes with requests in every cycle catch it. Sign-off runs the bench as
an extra bench in a form that reads only ports and the SRAM probes
(``RESET_CROSSING_PORTS_ONLY``), since its mutant runs flatten the design;
that form fails on 2bab231 with 28 errors. Mutants are then 30 of 30 and 20
of 20 with the extra benches, and 28 of 30 with the locked bench alone (bar
26). The locked bench passes unchanged.

What the bench does not show:

* In a zero-delay simulation every register samples the same value at an
  edge, so the ``write_slot`` copies can't split there as they can in
  silicon. The bench sees the fault as an input change between edges and,
  on the old RTL, as a lost restart.
* ``restart_pulse`` still rises between edges when a core reset clears
  ``restart_seen`` while a ``CONTROL`` bit is high. The capture is held in
  the same reset then, so the bench does not count changes while the
  capture's reset is asserted.
* A status or counter read whose handshake edge falls at the instant of a
  core reset's assertion samples registers that the reset is clearing, so
  its data can mix old and cleared bits. The response and the data now come
  from one decision, but the data registers themselves clear asynchronously
  with the core reset.
* ``points_busy`` and the second stage of the synchronizer each resolve an
  assertion alone, with a whole clock cycle before their readers sample
  them.

Views' wire scale
-----------------

``flow/views.tcl`` scaled the extracted wires by 1.11 at slow and 0.89 at
fast, while the post-route ECO, the clock scripts and sign-off use 1.12 and
0.88. The factors now stand once, in ``flow/rc_scale.json``, which the ECO,
the views and the clock scripts read (commit 061028d). The views' Liberty
comment names the factor, and ``make check-views`` compares it with the file
and the slow-to-fast ratio of the two views' total capacitance and
resistance with 1.12/0.88. On views written at 1.11 and 0.89 the check fails
four items (both comments, capacitance and resistance ratio 1.247 against
1.273); ``make check-views-scale-selftest`` feeds a fast SPEF scaled by 1.01
and sees the two ratio items fail.

Layout
------

Run r16 is a clean clone of 0d073e4's flow (the RTL above and the wire
scale file) with an empty build folder, ``make views``. Global routing
ended with zero overflow and detailed routing was clean after 31 minutes.
The post-route ECO rerouted 747 nets::

    ECO before: worst setup -0.048 ns, worst hold -0.087 ns (both corners)
    ECO after: worst setup -0.078 ns, worst hold 0.023 ns (both corners)

The ECO's setup figure is the flow's constraints, which leave ``scan_en``
free at the functional clocks: its worst endpoints are the ``SCE`` pins of
the register file's clock gates. Sign-off's modes hold ``scan_en`` (0 in
``func``, shift at 20 MHz), and sign-off's setup on the same database is
+1.551 ns.

The whole sign-off (``signoff run signoff/jalori_rtb.toml -j 8 --record``,
14 minutes) passed::

    SIGNOFF PASS jalori_rtb: 30 passed; not applicable: frozen, levels, faults, record

.. list-table:: Run r16 against r15 and release 1.1 (r14)
   :header-rows: 1

   * - figure
     - r14
     - r15
     - r16
   * - setup at slow (ns, sign-off)
     - +1.572
     - +0.952
     - +1.551
   * - hold at fast (ns, sign-off)
     - +0.042
     - +0.018
     - +0.025
   * - power (mW, sign-off)
     - 61.07
     - 62.21
     - 62.56
   * - clock network (mW, sign-off)
     - 8.9
     - 10.10
     - 10.37
   * - estimate with the Liberty's conditions (mW, bar 73.1)
     - 72.42
     - 73.58
     - 73.92
   * - cells without fill (mm2)
     - 0.7630
     - 0.8413
     - 0.8487
   * - core_clk spread at slow (ns, ``make clock-picture``)
     - 1.248
     - 0.617
     - 0.659 (0.608 without spare flops)
   * - hold buffers (tree, global route, ECO)
     - 1,444
     - 1,049 before the ECO
     - 927 + 162 + 223

Every own check passes but the estimate (``make own-checks``)::

    FAIL power_estimate: 73.92 mW, above 73.10 mW

It stands in ``signoff/pending``. The rise over release 1.1 is the clock
network, 8.9 to 10.4 mW, from the spare groups' clock gates and the tree
branches that reach them, as in r15.

The views were written again (``make views``). Their Liberty comments name
1.12 and 0.88, and ``make check-views`` passes with the two SPEF ratios at
1.27273 against 1.27273. The LEF's pins are unchanged; its obstructions
lose three TopMetal1 strap rectangles beside the north SRAM row, where the
flow no longer makes rows, and ``make pin-table`` changes only that count
and the LEF's hash in ``doc/pins.rst``.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of 22654ef (this clone, every flow stamp up to date), took 18 min
55 s::

    SIGNOFF PASS jalori_rtb: 31 passed; not applicable: frozen, levels, faults
    ...
    FAIL power_estimate: 73.92 mW, above 73.10 mW
    make: *** [Makefile:58: signoff] Error 1

``make check-spares``, which comes after the estimate in the own checks, did
not run there; on the same database ``make -k own-checks`` gave::

    PASS spares: 140 groups, 4900 cells of 79761 um2; all 28501 points have at least 105 logic gates and 20 flops within 300 um (worst 105 and 20 at (2258.05, 32.13) um); wiring rules hold; metal revision 0x1

Not run on r16: the operating points, the qualification trial of the ECO
readiness, the kit's extra DRC rules and a second clean rebuild.
