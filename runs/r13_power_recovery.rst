r13 and r14: power recovery of release 1.1
==========================================

Release 1.0.1 drew 70.94 mW by sign-off's power check and about 81.27 mW on
the estimate with the Liberty's conditions (run r12, workload with capture,
typical corner). Release 1.1 had to take at least 10% off both, to 63.8 and
73.1 mW, with the outline, the pins, the function, the latency and the
throughput unchanged and every other target still met. Two changes did it:
clock gates on the registers that load in few cycles (RTL), and a clock tree
planned for power (flow). Run r13 tried the gates alone on r12's flow, and
run r14, the release layout, has both.

Both runs built from an empty build folder in a clone of their own with
``NUM_CORES = 8``, beside the tree trials below and sign-off runs of 3 to 8
threads.

Clock gates
-----------

r12's tables (``runs/r12_power_baseline.rst``, "Power by unit" and "Clock
gates in the workload") showed 1,765 core_clk registers on no gate, and the
capture's 1,054 among them drew 4.58 mW even idle. Commit eebaefa gives each
group that loads in few cycles a gate opened exactly on its loading edges
(specification, Clocks, resets and test):

.. list-table:: New gates and how often they open in the workload (run r14)
   :header-rows: 1

   * - gate
     - registers
     - enable
     - open
   * - ``u_capture.u_sample_gate``
     - 160
     - ``adc_strobe`` at the port
     - 24.9%
   * - ``u_capture.u_upper_gate``
     - 80
     - the strobe register
     - 24.9%
   * - ``u_capture.u_odd_gate``, ``u_even_gate``, ``u_even_upper_gate``
     - 160, 80, 80
     - the odd and even store strobes
     - 12.4 to 12.5%
   * - ``u_capture.g_bank[0..7].u_port_gate``
     - 40 each
     - a write of either half, or the reset
     - 24.8%
   * - ``g_bank[0..7].u_bank.u_read_gate``
     - 30 each
     - the read enable, one cycle late
     - 74.3%
   * - ``u_point.u_accept_gate``
     - 80
     - ``accept``
     - 6.2% (12.4% of the gate's output edges)

With bursts back to back the capture gates open in a quarter or an eighth of
the cycles, and the read-data gates in three quarters, so the read-data gates
save least. The locked bench passes all nine runs with cycles per point 8 and
latency 27. One mutant survived it: with the bank-port registers gated, an
inverted ``select_upper`` copy moves each upper-word write one cycle late with
the same address and data, which no output shows. The extra bench
``tests/capture_writes_tb.sv`` checks port A of every bank cycle by cycle and
catches it, and fails on two more write-path faults applied by hand. Mutants
are 30 of 30 and 20 of 20 with the extra bench; the locked bench alone, which
is what a release counts, catches 29 of 30 (96.7%) and 20 of 20.

Run r13: the gates on r12's tree
--------------------------------

``make gds`` on a clean clone of eebaefa. The gates took the capture from 5.24
to 2.85 mW and the registers from 21.72 to 19.14 mW, but the tree builder
balanced 22 more gated branches and grew: 2,030 core_clk tree cells with
registers up to 31 cells below the port, 1,623 hold buffers before the ECO,
and a core_clk insertion 0.82 ns longer than cfg_clk's before the chain. On
the routed layout before the ECO, sign-off's power check gave 67.47 mW and the
estimate 78.75 mW. A partial sign-off of the ECO layout (slack, clocks,
electrical, crossings, equivalence, structure) failed two items::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.62545 ns (at most 0.5), g_bank[5].u_lane.product[12]$_DFF_P_/CLK at 2.992, mean 3.617; 24 of 319 port registers over
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _52257_/Y 337.7 fF (at most 300)

So the gates alone gave 3.5 mW and needed the tree to be planned again.

Tree trials
-----------

The trials ran the tree stage on r12's own placement and screened it with a
power what-if at the typical corner with r12's sign-off activity. Each is
compared with the same what-if on r12's database of the same stage, because a
database before routing has neither the hold buffers of global route and the
ECO nor extracted wires (the what-if gives 71.51 mW on r12's tree database and
73.07 mW on its global-route database, against sign-off's 70.94 on the routed
layout). Each clock tree is annotated by a walk from its port with the gate
enables of the workload, each hold buffer takes its source's activity, and
every other pin takes sign-off's activity by name.

.. list-table:: Tree trials on r12's placement (what-if, typical corner, mW)
   :header-rows: 1

   * - trial
     - change against r12
     - tree buffers
     - depth, core_clk
     - hold buffers
     - clock network
     - total
   * - r12
     - repeaters every 100 um, clusters of 60 um, dummy loads
     - 1,810 buf_8
     - 16-23
     - 578
     - 16.40
     - 71.51
   * - d250, d400
     - repeaters every 250, 400 um
     - 1,512, 1,460
     - 10-16, 8-15
     - 529, 514
     - 14.88, 14.38
     - 69.96, 69.47
   * - c100
     - clusters of 100 um
     - 1,724
     - 16-23
     - 588
     - 15.18
     - 70.29
   * - dl
     - no dummy loads
     - 1,810
     - 16-23
     - 565
     - 15.10
     - 70.22
   * - dc
     - 250 um and 100 um
     - 1,426
     - 10-16
     - 479
     - 13.63
     - 68.68
   * - rz
     - r12's tree, leaves resized to buf_4
     - 1,810
     - 16-23
     - 535
     - 12.68
     - 67.69
   * - a1
     - 400 um, 100 um, no dummy loads, buf_4 leaves
     - 1,390
     - 8-15
     - 546
     - 10.09
     - 65.09
   * - a4
     - as a1 with 600 um
     - 1,348
     - 8-16
     - 785
     - 9.82
     - 64.92
   * - b1
     - 250 um, 100 um, no dummy loads, buf_4 leaves
     - 1,426
     - 10-16
     - 470
     - 10.46
     - 65.41
   * - b2
     - as b1 with buf_2 leaves, stepped up for slew
     - 1,426
     - 10-16
     - 459
     - 9.79
     - 64.62
   * - r12, global route
     -
     - 1,810
     - 16-23
     - 1,008
     - 17.30
     - 73.07
   * - b1, global route
     -
     - 1,426
     - 10-16
     - 967
     - 11.27
     - 66.90
   * - b2, global route
     -
     - 1,426
     - 10-16
     - 932
     - 10.59
     - 66.10

Twenty tree trials and four global routes were run in all. The ones left out
of the table vary the same levers (a2 lets the tree builder use buf_4 leaves
itself, a3 clusters of 150 um, a5 and a6 choose the SRAM clock taps again, b3
a tighter slew guard, b4 keeps leaves that launch near-critical paths, b5
resizes core_clk's leaves only). The trials showed:

* Repeaters every 100 um made most of the tree. At 250 um a third of the
  levels go and the insertion at slow falls by 0.6 ns. At 400 um and more
  too few tree nets are left near some SRAMs, and ``flow/clock_tuning.tcl``
  hangs an SRAM's clock buffer on a far net: the SRAM lead fell to 0.32 ns at
  400 um and to -0.13 ns at 600 um, with 785 hold buffers. 250 um keeps the
  leads at 0.43 to 0.61 ns.
* Clusters of 100 um fill the leaves (756 clusters to 614), and the tree
  balances as well without dummy loads (skew 0.593 against 0.623 ns).
* A resize after the tree saves as much as the tree builder's own small
  leaves (a2) without pulling the SRAM leads in. With buf_2 leaves stepped up
  to buf_4 where a clock pin sees over 150 ps at slow, 210 of 602 core_clk
  leaves stepped up in b5.
* Resizing cfg_clk's leaves as well (b2 against b5) saves nothing, because
  they sit behind register-file gates that are closed in the workload. r14
  was built with b2's resize; b5's differs only there.

Commit b6d2dd2 takes b2 into the flow: ``CTS_ARGS`` with repeaters every
250 um, clusters of 8 within 100 um and no dummy loads, and
``flow/clock_resize.tcl`` after the leaf split.

Run r14: gates and the planned tree
-----------------------------------

``make gds`` on a clean clone of dbb597c with b6d2dd2's flow files. The tree
step wrote 800 hold buffers (r13: 1,012), resized 835 leaves (607 to buf_2,
228 to buf_4) and split 257 long leaves. Before the ECO, sign-off's power check
gave 60.91 mW and the estimate 72.26 mW. The first full sign-off failed two
items, which commit fcbc7f9 mends in the ECO:

* Port skew, 0.576 ns at slow (limit 0.5). The capture's sample registers and
  the point registers now sit behind gates and set the mean arrival of the
  319 core_clk registers at ports, 0.55 ns after the sum's output registers
  behind the lane gate. The ECO's new step 2a puts a buffer in front of the
  clock pins of every port register more than 0.35 ns ahead, round by round:
  14 sg13g2_buf_2 in three rounds. Sign-off's clocks check then passed.
* Capacitance at slow, two pins. One net read 302.4 fF: sign-off scales the
  nominal extraction by 1.12 and 0.88, and the ECO had scaled by 1.11 and
  0.89, so it passed the ECO. The ECO now uses sign-off's factors. The other
  was an sg13g2_buf_1 that the ECO's own repair had put on a long net, whose
  routed wire read 316.6 fF against the cell's 0.3 pF. New buffers of the
  ECO's repairs now start at sg13g2_buf_2.

The own checks then found bank 1's SRAM clock 0.717 ns ahead of the 82
registers around it at slow (window 0.3 to 0.7 ns), since the read-data
registers behind their gates arrive later on the routed wires. Step 2b of the
ECO (41c1f93) first put a buffer in front of the clock pins of each SRAM that
led by more than 0.62 ns. The leads passed, but the next sign-off missed hold
by 6 ps at one address pin of bank 0 at fast, because the new buffer's net had
no extracted wire while the ECO repaired hold. Since c25589c the step takes
the SRAM's own clock buffer down one size at a time instead, which keeps its
extracted wire: banks 0, 1 and 6 took 7 steps in all, bank 1 down to
sg13g2_buf_1.

Sign-off of r14
~~~~~~~~~~~~~~~

A run of ``signoff run signoff/jalori_rtb.toml -j 8 --record`` on the layout
of c25589c's ECO, with the views of 763b550 committed, wrote
``runs/signoff.csv``::

    SIGNOFF PASS jalori_rtb: 30 passed; not applicable: frozen, levels, faults, record

The report of r14's earlier sign-off run had been read before: every check
passed but those the ECO now mends. The goal on sign-off's power passed
(61.066 mW, at most 63.8), and ``make check-power-estimate`` on the run's
folder gave 72.42 mW (at most 73.1).

.. list-table:: Release 1.0.1 (r12) against release 1.1 (r14), sign-off's figures
   :header-rows: 1

   * - figure
     - r12
     - r14
   * - power, sign-off's timer (mW)
     - 70.94
     - 61.07 (-13.9%)
   * - power, estimate with the Liberty's conditions (mW)
     - 81.27
     - 72.42 (-10.9%)
   * - SRAM macros / registers / clock network / combinational (mW)
     - 24.89 / 21.72 / 15.99 / 8.33
     - 24.77 / 18.94 / 8.85 / 8.50
   * - internal / switching / leakage (mW)
     - 56.74 / 14.18 / 0.02
     - 48.55 / 12.50 / 0.02
   * - setup at slow / hold at fast (ns)
     - +0.735 / +0.056
     - +1.572 / +0.042
   * - shift mode, setup / hold (ns)
     - +15.06 / +0.056
     - +15.25 / +0.042
   * - clock slew at typical, worst (ps)
     - 112.4
     - 112.4
   * - port skew at slow, core_clk / cfg_clk (ns)
     - 0.262 / 0.320
     - 0.342 / 0.294
   * - static drop, VDD / VSS (%)
     - 0.123 / 0.119
     - 0.078 / 0.081
   * - worst slew / load at slow
     - 0.472 ns / 289.9 fF
     - 0.501 ns (A_DIN, limit 0.595) / 292.3 fF
   * - cell area (um2) / synthesized cells / wire (m)
     - 780,275 / 43,514 / 3.222
     - 762,964 / 42,434 / 3.348
   * - hold buffers
     - 1,080 (0.45 mW)
     - 1,444 (0.76 mW)

Both power figures are at the typical corner, over the 32.28 us window of the
workload run. The estimate rests on the Liberty tables and the sign-off
activity, as in r12.

.. list-table:: Power by unit (mW, sign-off's timer), r12 against r14
   :header-rows: 1

   * - unit
     - r12
     - r14
   * - capture
     - 5.24
     - 2.83
   * - sample banks (read data)
     - 2.42
     - 2.23
   * - point control
     - 1.09
     - 0.87
   * - centre select
     - 1.22
     - 1.17
   * - distance units 0, 1, 2
     - 3.00, 3.05, 2.84
     - 2.96, 2.99, 2.81
   * - delay
     - 2.13
     - 2.17
   * - lanes 0 to 7
     - 0.91 to 0.98
     - 0.92 to 1.01
   * - sum
     - 1.23
     - 1.26
   * - SRAM macros
     - 24.89
     - 24.77
   * - clock network
     - 15.99
     - 8.85
   * - all
     - 70.94
     - 61.07

.. list-table:: Clock network, r12 against r14 (delivered layouts)
   :header-rows: 1

   * - cells
     - r12
     - r14
   * - tree buffers of the tree builder
     - 1,810 sg13g2_buf_8
     - 1,547 (607 buf_2, 228 buf_4, 711 buf_8, 1 buf_16)
   * - delay buffers / dummy loads
     - 69 / 426
     - 79 / 0
   * - buffers of the leaf split
     - 396 buf_4
     - 580 buf_4
   * - SRAM clock buffers
     - 8 buf_8
     - 5 buf_8, 1 buf_4, 2 buf_1 (stepped down by the ECO)
   * - cfg_clk chain
     - 9 buf_2
     - 13 buf_2
   * - buffers in front of port registers (ECO)
     - 0
     - 14 buf_2
   * - core_clk registers, depth from the port
     - 16 to 23
     - 10 to 22
   * - core_clk insertion at slow, mean (ns)
     - 2.865
     - 3.018
   * - core_clk - cfg_clk mean insertion, slow / fast (ns)
     - +0.019 / +0.010
     - -0.014 / -0.018
   * - SRAM clock lead at slow (ns)
     - 0.355 to 0.547
     - 0.352 to 0.667
   * - core_clk registers behind a gate
     - 2,456 of 4,221
     - 3,656 of 4,214
   * - clock network power (mW)
     - 15.99
     - 8.85

The tables by depth, the share of cycles that each gate is open, and the
hold and repair buffers are in ``runs/r14_power_breakdown.rst``, generated by
``make check-power-estimate`` from the run's folder. The clock arrival over
the die is drawn in ``r14_core_clk_arrival.png`` (``make clock-picture``).
The core_clk registers spread over 1.25 ns at slow (r11: 0.64 ns): the slot
and capture gates arrive late and the lane gate early. Sign-off's clocks
check, which judges the registers at ports, passes, and the hold repair took
364 more buffers than in r12.

Operating points
~~~~~~~~~~~~~~~~

``make operating-points`` on the r14 layout:

.. list-table:: Operating points, r12 (release 1.0.1) against r14 (mW, typical corner)
   :header-rows: 1

   * - operating point
     - r12, timer
     - r14, timer
     - r12, estimate
     - r14, estimate
   * - points with capture (signed off)
     - 70.94
     - 61.07
     - 81.27
     - 72.42
   * - points, no capture
     - 83.56
     - 71.79
     - 77.16
     - 67.49
   * - idle
     - 15.84
     - 5.59
     - 11.95
     - 4.34

The estimates are ``make power-breakdown`` on each point's folder. Idle falls
most, since the capture's registers, which ran on every edge, are now gated
while no strobe comes.

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 72f14ce, the
commit that records r14 (the r14 clone with its build folder), from 09:05 to
09:31: every flow stamp was up to date, so no stage was redone, and the
views were written again and equal the committed ones::

    SIGNOFF PASS jalori_rtb: 31 passed; not applicable: frozen, levels, faults

``signoff/pending`` is empty. The own checks then ran on the same layout,
``make check-power-estimate`` among them (72.42 mW, at most 73.1).

A clean clone of 72f14ce passed ``bash .ci/run`` with an empty home folder
in 9 min 35 s.

The kit's extra DRC rules were started on the release GDS at 08:50 on two
threads, outside the configured run as before (``--only drc`` from a copy of
the configuration with ``extra_rules = true`` and ``patience = 12``). The main
rules of that run were done by 09:13. Its extra deck (``sg13g2_maximal``) had
run about 40 minutes on one thread without ending when this record was
written, and it ends with the session, so the extra rules stay open on this
layout. A first start at 07:31 was on an earlier ECO layout of r14 and was
stopped when the ECO changed.

What was seen and left alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Placement adds 2,168 ``place*`` buffers (1.77 mW). Global placement's
  timing-driven repair splits 454 nets over the Liberty's fanout limit of 8.
  A trial that kept none of its buffers (``GPL_KEEP_OVERFLOW = 0`` on r12's
  floorplan) had the repair after placement insert 2,989 buffers instead of
  2,809, so the buffers follow from the fanout limit, not from where they are
  placed. They were left as they are.
* The hold buffers rose from 1,080 to 1,444 (+0.31 mW), with the wider spread
  of the gated branches.
* The clock-arrival picture scales the wires by 1.11 and 0.89, while sign-off,
  the ECO and the clock-tree check now use 1.12 and 0.88.
* Not measured: glitch power, and power at the slow and fast corners.
* The tree trials were screened on r12's placement. r14's own tree was not
  screened again before routing.
