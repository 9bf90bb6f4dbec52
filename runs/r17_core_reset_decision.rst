r17: the core reset's decision taken by the response registers
===============================================================

One RTL change, laid out once. Run r17 is a new run of the flow from an
empty build folder, in a clone of its own (``NUM_CORES = 8``), of commit
07ece92.

The fault
---------

Release 1.2 (run r16) took the core reset into ``cfg_clk`` through
``u_core_reset_to_cfg`` with only its first stage reset
(``rtb_reset_sync`` with ``SYNC_ASSERT``), so that the register file's
decisions changed only at ``cfg_clk`` edges. The register file then saw a
core reset one ``cfg_clk`` edge after the capture and the counters, which
the reset clears at once. At the first ``cfg_clk`` edge after
``core_rst_n`` fell:

* a ``CONTROL`` write was answered OKAY while the capture was in reset, and
  its restart was lost (pointer 0 after the reset);
* with a short reset that ended before that edge (low from 14 ns to 0.5 ns
  before it), the same write was answered OKAY and its restart was carried
  out after the reset (pointer at the new slot), so what OKAY meant depended
  on the length of the reset;
* reads of ``CAPTURE_STATUS`` and the three core counters were answered
  OKAY with zero data.

The requirements allow no port to accept a transfer while the logic behind
it is in reset; the interface document's rule is SLVERR from the first
``cfg_clk`` edge after the fall.

The mend (commit 43c100e)
-------------------------

* ``u_core_reset_to_cfg`` asserts asynchronously again (``SYNC_ASSERT``
  removed); it still releases at the second ``cfg_clk`` edge.
* ``s_axi_bresp`` is the one register that takes the core reset into the
  decision on a write, at the handshake edge. It is cleared at a
  ``cfg_clk`` edge, not by the cfg reset's assertion.
* The ``CONTROL`` requests are registered at the handshake of every
  whole-word ``CONTROL`` write. They reach ``core_clk`` only while
  ``s_axi_bresp`` is OKAY, so the capture acts on the response's decision at
  the first ``core_clk`` edge after the handshake, as before.
* ``REFUSED_WRITES`` counts a refused write, or clears on an accepted
  ``CLEAR``, at the ``cfg_clk`` edge after the handshake, from
  ``s_axi_bresp``. A read at that edge reads the next value, so every read
  returns what it returned before.
* ``s_axi_rresp`` is the one register that takes the core reset into the
  decision on a read. ``s_axi_rdata`` passes the read-data register only
  while it is OKAY.
* Configuration writes decide on ``points_busy`` alone.

The test (commit 07ece92)
-------------------------

``make reset-crossing-bench`` gains 45 episodes. In each, a ``CONTROL``
write (``RESTART``) or a read of ``CAPTURE_STATUS``, ``DROPPED_REQUESTS``,
``IGNORED_STROBES`` or ``DISCARDED_BURSTS`` has its handshake at
``cfg_clk`` edge H. ``core_rst_n`` falls 1.4, 3, 5, 9, 11, 15, 19 or
19.5 ns before H and is held 80 ns after H, or falls 14 ns and rises
0.5 ns before H. Each access must get SLVERR, a read must return zero data,
and the write must change nothing but ``REFUSED_WRITES``. The
``CONTROL``-write episodes under either reset now also drop the reset two
core cycles before H, and every episode checks ``REFUSED_WRITES``: 149
episodes in all. The internal monitors no longer hold
``core_reset_active`` to clock edges, since only the two response registers
take it. They hold ``config_accepted``, ``control_restart``,
``control_clear`` and the next value of ``REFUSED_WRITES`` to clock edges
instead.

The ports-only form on f606b5a (release 1.2's RTL) fails::

    ERROR 312155.0 ns, core reset 1 ns into cycle H-2 of a CONTROL write: write answered OKAY, expected SLVERR
    ERROR 312205.0 ns, core reset 1 ns into cycle H-2 of a CONTROL write: REFUSED_WRITES reads 0, expected 1
    ...
    FAIL reset_crossing_tb: 71 errors

The errors are 53 OKAY answers where SLVERR is due, 17 ``REFUSED_WRITES``
counts one short, and the short reset's restart carried out
(``pointer 2 after the reset, expected 0``). On 07ece92 both forms pass
(``PASS reset_crossing_tb``, 149 episodes). The locked bench passes
unchanged. Sign-off's mutants (``make ci-signoff``) caught 30 of 30 and 20
of 20 with the extra benches. The testbench alone caught 28 of 30 (93.3%)
and 20 of 20.

What the bench does not show:

* In a zero-delay simulation a reset that falls within a setup time of H
  can't be seen resolving either way. The rule there is the interface
  document's: such a fall may count from the next edge. A read served then
  can still return a mix of old and cleared bits, since the status and
  counter registers clear asynchronously. A read refused then returns zero.
* ``control_slot`` still loads at the handshake of a refused
  ``CONTROL`` write with ``RESTART``. The capture reads it only with
  ``control_restart``, which stays low, so nothing visible changes.

Fanout
------

The first ``make -k own-checks`` on r17 failed the fanout check::

    FAIL        23  u_regs.s_axi_rresp[1]$_DFFE_PN0P_/Q
    FAIL        17  u_point.g_issue_unit[1].g_issue_axis[2].ahead[1]$_DFF_PN0_/Q
    FAIL fanout: 2 data-path registers drive more than 16 sinks, worst u_regs.s_axi_rresp[1]$_DFFE_PN0P_/Q (23)

``s_axi_rresp[1]`` is now the read decision. It masks the 20 read-data bits
that a status or counter read can set, and also drives its own port and
one multiplexer input. Duplicating it would put a second register on the asynchronous
decision, which the mend exists to prevent. The check now reports it as a
control register (AXI read response) with its count.

The 17th pin on ``ahead[1]`` is an antenna diode
(``sg13g2_antennanp``) that the router's antenna repair put on the net. The
check no longer counts diodes (LEF class ``CORE ANTENNACELL``) as sinks, and
prints them beside each count. 28 registers have diodes, and ``ahead[1]``
reads ``16 (+1 antenna diode)``. Both changes are in commit 188fd60.

Layout
------

Global routing ended with zero overflow. Detailed routing, with its antenna
rounds, took 44 min 50 s and ended clean. The whole flow (``make views``)
took 69 min 24 s. The post-route ECO rerouted 554 nets::

    ECO before: worst setup 0.279 ns, worst hold -0.061 ns (both corners)
    ECO after: worst setup -0.153 ns, worst hold 0.027 ns (both corners)

As in r16, the ECO's setup figure comes from the flow's constraints, which
leave ``scan_en`` free at the functional clocks. Sign-off's modes hold it.

The whole sign-off (``signoff run signoff/jalori_rtb.toml -j 8 --record``,
12 min 51 s) passed::

    SIGNOFF PASS jalori_rtb: 30 passed; not applicable: frozen, levels, faults, record

.. list-table:: Run r17 against r16 (release 1.2)
   :header-rows: 1

   * - figure
     - r16
     - r17
   * - setup at slow (ns, sign-off)
     - +1.551
     - +1.589
   * - hold at fast (ns, sign-off)
     - +0.025
     - +0.030
   * - shift setup at slow (ns, sign-off)
     - +15.15
     - +14.84
   * - power (mW, sign-off)
     - 62.56
     - 62.40
   * - clock network (mW, sign-off)
     - 10.37
     - 10.20
   * - estimate with the Liberty's conditions (mW, bar 73.1)
     - 73.92
     - 73.75
   * - port skew (ns, sign-off, worst)
     - 0.384
     - 0.326
   * - clock slew (ps, typical)
     - 120.2
     - 119.9
   * - IR drop (%)
     - 0.089
     - 0.090
   * - cells without fill (mm2)
     - 0.8487
     - 0.8440
   * - cells at synthesis (with buffers and ties)
     - 43,139
     - 42,668
   * - core_clk spread at slow (ns, ``make clock-picture``)
     - 0.659 (0.608 without spare flops)
     - 0.527 (0.527 without spare flops)
   * - hold buffers (tree, global route, ECO)
     - 927 + 162 + 223
     - 992 + 157 + 158

Every own check passes but the estimate (``make -k own-checks``, with the
fanout check of 188fd60)::

    FAIL power_estimate: 73.75 mW, above 73.10 mW
    PASS spares: 140 groups, 4900 cells of 79761 um2; all 28501 points have at least 105 logic gates and 20 flops within 300 um (worst 105 and 20 at (2258.05, 32.13) um); wiring rules hold; metal revision 0x1

The estimate stays in ``signoff/pending``. Its cause is r16's: the spare
groups' clock gates and the tree branches that reach them.

The views were written again. The LEF equals release 1.2's byte for byte,
so ``doc/pins.rst`` is unchanged. Both Liberty files changed (new timing),
and ``make check-views`` passes with the SPEF ratios at 1.27273.

Sign-off's power figure was read again on this run, with the ``signoff``
command at version 1.6d. It is still 62.40 mW, where the Liberty's
conditions give 73.75 mW, so the README's ``tool:`` row on its power
weighting stands.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of 650d31b (this clone, every flow stamp up to date), took 16 min
54 s::

    SIGNOFF PASS jalori_rtb: 31 passed; not applicable: frozen, levels, faults
    ...
    PASS fanout
    ...
    FAIL power_estimate: 73.75 mW, above 73.10 mW
    make: *** [Makefile:58: signoff] Error 1

Not run on r17: the operating points, the qualification trial of the ECO
readiness, the kit's extra DRC rules and a second clean rebuild.

.. image:: r17_core_clk_arrival.png
