r12: power baseline with capture running, and where the power goes
====================================================================

Run r12 fixes the power figure that the next release, a power recovery, will
be judged on. Release 1.0 (run r11) signed off 83.6 mW at the typical corner
from a workload stretch that beamformed at the full rate with the ADC bus held
still, so no SRAM was written and the capture path did not move. The chip
beamforms while it captures the next event, so the workload now does both. The
RTL, the flow and the layout are release 1.0's.

The workload
------------

The sustained stretch of bench run ``workload`` (``+stretch=capture``, the
default) requests 400 points at the full rate and, from the first request to
the last output, captures bursts of 256 samples with a strobe every fourth
cycle. Each burst starts nine cycles after the last strobe of the one before,
the first strobe that no longer extends it, so the bursts go into the next
slots back to back. The ADC data are random on all 160 bits and change at each
strobe. The scoreboard checks all 400 outputs against its model, and 6,400 of
their 25,600 terms fall in the slot being written, so every point is summed
over three valid events. Four bursts run in the window (41,775 to 74,055 ns)::

    INFO stretch capture: 4 bursts captured, 6400 terms in a slot being written
    FIGURE cycles_per_point 8
    INFO points 400 accepted, 0 dropped; terms 19200 used (19194 non-zero), 6400 in invalid slots; 15 ties
    FIGURE latency_cycles 27

``+stretch=points`` is the released stretch unchanged (83.56 mW, as in r11),
and ``+stretch=idle`` keeps both clocks running over the same window with the
registers programmed and no request or strobe. The run grows from 7,470 to
8,358 cycles. Coverage and mutants with the new bench (``signoff run ...
--only coverage,mutants``) are unchanged: 100% of lines, 99.45% of branches,
30 of 30 and 20 of 20 mutants caught.

Rebuild of the layout
---------------------

``make views`` on a clean clone of 14acbe1 (the last commit before the bench
change, with the same flow, RTL and constraints as r11), build folder empty,
``NUM_CORES = 8``, beside the extra DRC rules and analysis runs of 2 to 4
threads: 1 h 00 min. The clone was then brought to 569d15e, which changes the
bench, the sign-off configuration and scripts outside the flow, so no stage
was redone.

The rebuild reproduced r11. Every stage wrote the same database as r11
(OpenROAD-flow-scripts' checksum) except global route::

    stage               r11                    r12
    1_synth             0db6734d46fff97d1d85   0db6734d46fff97d1d85
    2_1_floorplan       648cf2c0c546d3631ab0   648cf2c0c546d3631ab0
    3_3_place_gp        88e281c1138fe716be6d   88e281c1138fe716be6d
    3_5_place_dp        97f6ab35a217352071c8   97f6ab35a217352071c8
    4_1_cts             cfa2eb009cede6693487   cfa2eb009cede6693487
    5_1_grt             d9fa717a47ca6414b588   b5ef7a25d2b7f3a89ee8
    5_2_route           6c4f6178ac32860096e5   6c4f6178ac32860096e5
    5_3_fillcell        4485fdef2c8c6652b645   4485fdef2c8c6652b645
    6_1_fill (ECO)      86727a761a6c248b0022   86727a761a6c248b0022

The two global-route databases write the same DEF and the same netlist, their
route guides are equal, and detailed routing wrote the same database from
each, so they differ only in data that reaches neither. Trial r11c's baseline
(4 threads) also wrote ``b5ef7a25``. The final database, DEF and netlist are
r11's byte for byte. The GDS differs only in its 244 date records, and the
final SPEF only in its date line. The views that ``make views`` wrote equal
the committed ones (sign-off's ``rebuilt`` check passes).

Sign-off
--------

``signoff run signoff/jalori_rtb.toml -j 8`` on the r12 clone at 569d15e
first, without recording. Every check passed but ``record``, which found the
two figures that the bench change moves::

    FAIL  record       20 of 22 items passed, 0 s
            fail bench_cycles: 8358, recorded as 7470 (within 149)
            fail power_mw: 70.937, recorded as 83.559 (within 1.67)

Setup (+0.73454 ns), hold (+0.055772 ns), areas, wire length and every other
recorded figure equal r11's. The power report was read before recording (next
section), and the run was then repeated with ``--record``::

    SIGNOFF PASS jalori_rtb: 30 passed; not applicable: frozen, levels, faults, record

.. list-table:: Sign-off's power, r11 (release 1.0) against r12 (release 1.0.1), same layout
   :header-rows: 1

   * - figure
     - r11, points without capture
     - r12, points with capture
   * - power (mW)
     - 83.56
     - 70.94
   * - SRAM macros
     - 38.06
     - 24.89
   * - registers
     - 22.00
     - 21.72
   * - clock network
     - 15.99
     - 15.99
   * - combinational
     - 7.51
     - 8.33
   * - internal / switching / leakage
     - 70.01 / 13.53 / 0.02
     - 56.74 / 14.18 / 0.02
   * - energy in the 32.28 us window (nJ)
     - 2,697
     - 2,290
   * - static drop, VDD / VSS (%)
     - 0.123 / 0.109
     - 0.123 / 0.119
   * - bench_cycles
     - 7,470
     - 8,358

Sign-off's figure fell although the block does more. The capture unit draws
0.59 mW more and the switching power rose by 0.65 mW, while the SRAM macros
fell by 13.2 mW. The cause lies in the timer's weighting, not in the design,
and is taken up after the operating points.

The three operating points
--------------------------

``make operating-points`` runs sign-off's power check three times on the same
layout, with ``-D power_workload`` naming the stretch, and tabulates the
figures (``scripts/operating_points.py``). The window, corner, parasitics and
tool are the same for all three. Only the capture point is sign-off's own
figure. The other two are the same check on another stretch of the same run,
outside the configured run.

.. list-table:: Power at the three operating points (mW, typical corner, sign-off's timer)
   :header-rows: 1

   * - figure
     - points with capture
     - points, no capture
     - idle
   * - total
     - 70.94
     - 83.56
     - 15.84
   * - SRAM macros
     - 24.89
     - 38.06
     - 0.01
   * - registers
     - 21.72
     - 22.00
     - 7.76
   * - clock network
     - 15.99
     - 15.99
     - 8.07
   * - combinational
     - 8.33
     - 7.51
     - 0.00
   * - internal
     - 56.74
     - 70.01
     - 12.45
   * - switching
     - 14.18
     - 13.53
     - 3.37
   * - leakage
     - 0.02
     - 0.02
     - 0.02

``make operating-points JOBS=3`` in the r12 clone gave this table. The same
command at ee18b6d on r11's build folder, the released layout itself, gave
the same table to the last digit.

Idle, the block still draws 15.8 mW: the core_clk tree above the gates, the
1,765 core_clk registers on no gate (the capture's 1,054 among them, which
draw 4.58 mW idle against 5.24 mW with capture), and the read-data registers.
The distance units, lanes and sum sit behind gates that close, and draw
almost nothing.

How the timer weighs the SRAMs and the scan flops
-------------------------------------------------

Adding the capture lowered sign-off's figure by 12.6 mW, although it adds
work. The cause is in how the timer (OpenSTA, inside sign-off's power check)
turns the Liberty's state-dependent internal power into power:

* The SRAM's clock-pin energy depends on the port's enables: 58.92 pJ for an
  edge with ``A_MEN`` and ``A_WEN`` high, 48.27 pJ with ``B_MEN`` and ``B_REN``
  high, and 0 pJ with all of them low. In ``rtb_sample_bank`` each port's
  enables are one net. The timer weighs each condition by the product of the
  pins' duties, as if they were independent, so a port enabled in a share d of
  the cycles is counted as d squared. In the points stretch the banks read in
  99% of the cycles, and the error is 0.33 mW. With capture the banks read in
  74% and write in 25% of the cycles, and the timer counts 24.39 mW of clock-pin
  power where the enabled cycles give 40.42 mW.
* The scan flip-flops' clock pin (``sg13g2_sdfrbpq_1`` and ``_2``) has seven
  conditioned internal-power groups and one without a condition, which covers
  the states the others leave out (data different from the output in
  functional mode). The timer adds the unconditioned group on top of the
  others in every state. The 2,207 registers whose other pins never toggle in
  the window draw 3.17 mW in sign-off's instance table, exactly the figure
  with the group always counted (1.57 mW with it as the default). Over all
  registers that is 5.70 mW more than the Liberty's conditions give.

Both are estimates from the Liberty tables and the sign-off activity, which
gives each pin's duty and toggle rate but no joint states.

.. list-table:: Sign-off's figure and the estimate with the Liberty's conditions (mW)
   :header-rows: 1

   * - 
     - points with capture
     - points, no capture
     - idle
   * - sign-off's timer
     - 70.94
     - 83.56
     - 15.84
   * - SRAM clock pins, each enabled cycle counted once
     - +16.03
     - +0.33
     - 0.00
   * - register clock pins, unconditioned group as the default
     - -5.70
     - -6.73
     - -3.89
   * - estimate
     - 81.27
     - 77.16
     - 11.95

On the estimate, capture adds 4.1 mW to the points at the full rate: 11.7 mW
of SRAM writes, less 9.5 mW of reads that the slot being written no longer
takes, and the rest in the capture path and its registers.

The sign-off figure stays the recorded baseline, because it is what the next
release will be measured with. A recovery that changes how often the SRAMs are
enabled, or how many scan flops toggle, must be judged with the estimate as
well, since the timer scales the first quadratically and overstates the
second. No sign-off check fails on this (power has no bar), so there is no
pending row. The README lists it as open.

Where the power goes
--------------------

The full tables are generated by ``make power-breakdown`` from r12's sign-off
folder and committed as ``runs/r12_power_breakdown.rst``. The main lines
follow.

.. list-table:: Power by group (mW), sign-off's figures
   :header-rows: 1

   * - group
     - with capture
     - share
   * - SRAM macros
     - 24.89
     - 35.1%
   * - registers
     - 21.72
     - 30.6%
   * - clock network (buffers, inverters and gates of both trees)
     - 15.99
     - 22.5%
   * - combinational logic
     - 8.33
     - 11.7%
   * - internal
     - 56.74
     - 80.0%
   * - switching
     - 14.18
     - 20.0%
   * - leakage
     - 0.02
     - 0.0%

Every bank works alike, so one row stands for each of the eight. The energy of
an edge comes from the internal-power group of the port's clock pin whose
condition holds, and the edges from the duty of the port's enable net.

.. list-table:: SRAM clock pins, per bank (each of eight)
   :header-rows: 1

   * - port
     - pJ per enabled edge
     - enabled edges in the window
     - mW
     - pJ per idle edge
     - idle edges per us
     - mW
   * - A, write
     - 58.92
     - 802
     - 1.46
     - 0
     - 75.15
     - 0
   * - B, read
     - 48.27
     - 2,400
     - 3.59
     - 0
     - 25.65
     - 0

An idle edge (enables low) costs nothing in the Liberty, and neither does an
edge with ``A_MEN`` high and both ``A_WEN`` and ``A_REN`` low. The eight banks
draw 40.42 mW at their clock pins by enabled edges (11.7 mW of writes, 28.7 mW
of reads) and 0.43 mW at their other pins. The timer gives 24.82 mW in all.

Units are counted by the names that synthesis keeps for registers, and every
logic cell is traced forward to the registers, SRAM pins or clock gates it
feeds (8.33 mW placed this way, 0.08 mW of it split between units). The clock
network is a unit of its own, while each register's clock pin stays in its
register.

.. list-table:: Power by unit (mW, sign-off's timer)
   :header-rows: 1

   * - unit
     - registers
     - with capture
     - points, no capture
     - idle
   * - capture
     - 1054
     - 5.24
     - 4.65
     - 4.58
   * - sample banks
     - 240
     - 2.42
     - 2.33
     - 1.04
   * - SRAM macros (eight)
     - 
     - 24.89
     - 38.06
     - 0.01
   * - register file
     - 1409
     - 0.10
     - 0.10
     - 0.10
   * - point control
     - 200
     - 1.09
     - 1.09
     - 0.86
   * - centre select
     - 144
     - 1.22
     - 1.22
     - 0.62
   * - distance unit 0
     - 480
     - 3.00
     - 3.00
     - 0.00
   * - distance unit 1
     - 480
     - 3.05
     - 3.05
     - 0.00
   * - distance unit 2
     - 480
     - 2.84
     - 2.83
     - 0.00
   * - delay
     - 463
     - 2.13
     - 2.06
     - 0.53
   * - lane 0
     - 75
     - 0.93
     - 0.95
     - 0.00
   * - lane 1
     - 75
     - 0.92
     - 0.94
     - 0.00
   * - lane 2
     - 75
     - 0.97
     - 0.99
     - 0.00
   * - lane 3
     - 75
     - 0.98
     - 1.00
     - 0.00
   * - lane 4
     - 75
     - 0.95
     - 0.97
     - 0.00
   * - lane 5
     - 75
     - 0.96
     - 0.99
     - 0.00
   * - lane 6
     - 75
     - 0.91
     - 0.94
     - 0.00
   * - lane 7
     - 75
     - 0.94
     - 0.96
     - 0.00
   * - sum
     - 76
     - 1.23
     - 1.27
     - 0.00
   * - reset synchronizers
     - 8
     - 0.03
     - 0.03
     - 0.03
   * - scan and test logic
     - 0
     - 0.13
     - 0.13
     - 0.00
   * - clock network
     - 0
     - 15.99
     - 15.99
     - 8.07
   * - all
     - 5,634
     - 70.94
     - 83.56
     - 15.84

The clock trees (the core_clk figures with capture; cfg_clk's tree draws
0.80 mW, almost all above its gates):

.. list-table:: core_clk tree by depth from the port
   :header-rows: 1

   * - depth
     - buffers and inverters
     - clock gates
     - mW
     - register clock pins
   * - 1 to 15
     - 184
     - 4
     - 2.21
     - 0 (and 10 SRAM clock pins)
   * - 16 to 18
     - 480
     - 1
     - 5.59
     - 723
   * - 19 and 20
     - 764
     - 6
     - 7.13
     - 3,158
   * - 21 to 23
     - 166
     - 0
     - 0.27
     - 340
   * - all
     - 1,594
     - 11
     - 15.19
     - 4,221

Depth counts the cells from the port up to and including the one that drives
the pin, gates included. Every one of the 1,810 tree buffers is
``sg13g2_buf_8``.

.. list-table:: Clock gates in the workload
   :header-rows: 1

   * - gates
     - clock
     - registers behind each
     - open
     - buffers behind, mW
   * - ``g_unit[0..2].u_gate`` (distance units)
     - core_clk
     - 480
     - 99.7%
     - 1.39, 1.65, 1.69
   * - ``u_lane_gate`` (lanes and sum)
     - core_clk
     - 676
     - 99.7%
     - 3.01
   * - ``u_delay.slot_gate[0..6]``
     - core_clk
     - 34 to 51 (340 in all)
     - 12.4%
     - 0.01 to 0.03 each
   * - register file, 125 gates
     - cfg_clk
     - 6 to 18 (1,362 in all)
     - 0% (no write in the window)
     - under 0.0001 each

On no gate are 1,765 core_clk registers (capture 1,054, sample-bank read data
240, point control 200, centre select 144, the delay unit's 123 outside its
slot gates, and the reset synchronizers) and 51 cfg_clk registers. At the
Liberty's conditions the register clock pins draw 8.47 mW on core_clk (4.64 mW
behind gates, 3.82 mW on no gate) and 0.05 mW on cfg_clk. The timer counts
14.22 mW for the same pins.

Hold buffers: 1,080 ``sg13g2_dlygate4sd3_1`` cells (named ``hold*``), 0.45 mW
or 0.6% of the total. 528 feed register data pins, 288 SRAM pins, 249 scan
inputs and 15 more than one kind. About 30% of them toggle in the window. The
delivered layout holds 578 from the tree step, 430 from global route and 72
from the ECO. Other repair buffers draw 2.05 mW, most of it the 2,044
``place*`` buffers of placement repair (1.85 mW). The tree's dummy loads
(``clkload*``, 426 cells) draw 0.81 mW and its delay buffers (``delaybuf*``,
69) 0.52 mW.

Candidates for the recovery
---------------------------

Savings are estimated at the sign-off workload on the estimate's basis
(Liberty conditions as stated), from the tables above. None was tried.

.. list-table:: Candidates for the power recovery (typical corner, sign-off workload)
   :header-rows: 1

   * - candidate
     - saving (mW)
     - changes
     - risks
   * - Leaf clock buffers of ``sg13g2_buf_4`` in place of ``sg13g2_buf_8``
       (all 1,810 tree buffers are ``buf_8``), and smaller dummy loads (83
       ``buf_8`` loads, 0.60 mW)
     - about 3.4 (what-if below)
     - flow (a resize of the leaves after the tree, with a slew guard)
     - clock slew over 150 ps at typical behind two register-file leaves
       unless they stay ``buf_8``; fast hold 8 ps thinner; SRAM lead 15 to
       26 ps longer
   * - Clock gates on the capture's sample, pair and word registers (about
       800 of its 1,054 registers, all on no gate today), opened on the
       registered strobe and the two write cycles after it
     - about 2
     - RTL (``rtb_capture``), flow picks up the gates
     - gate enable timing, scan (test enable on the new gates), coverage and
       mutants on the new enables; latency unchanged
   * - Tree balancing cells: 426 dummy loads (0.81 mW) and 69 delay buffers
       (0.52 mW) that hold the two trees together and the SRAM lead
     - up to 1.3
     - flow (``flow/clock_balance.tcl``, ``flow/clock_tuning.tcl``)
     - the 100 ps tree match and the SRAM lead window, hold
   * - Upper tree (depths 1 to 15 of core_clk, 188 cells, 2.2 mW) as a trunk
       with fewer, stronger stages
     - about 1
     - flow
     - insertion delay (2.87 ns at slow today) and balance
   * - Fewer repair buffers from placement (2,044 ``place*`` buffers, 1.85 mW)
     - up to 0.9
     - flow (placement density and timing-driven settings)
     - setup (+0.735 ns today), routability
   * - Read-data registers of the sample banks (240, on no gate) gated with
       the read enable
     - about 0.2
     - RTL (``rtb_sample_bank``)
     - hold from the SRAM ``B_DOUT`` pins, scan
   * - Fewer hold buffers (1,080, 0.45 mW; about 30% of them toggle)
     - up to 0.2
     - flow
     - hold at the fast corner (+0.056 ns today)
   * - Trial r11c's tree (half the core_clk skew through global route)
     - -0.65 (costs power)
     - flow
     - about 65 more full-rate ``buf_8`` in front of 83 registers on branch
       nets, 5 more hold buffers; with those buffers downsized it may come
       out even (not tried)
   * - Skip SRAM reads of terms with zero weight or outside the window
     - 0 at this workload (every term is used); up to the skipped share of
       the 28.7 mW of reads elsewhere
     - RTL (``rtb_delay``, ``rtb_sample_bank``)
     - none for the fixed latency; coverage of the skip condition
   * - Gate the SRAM clocks when a port is not enabled
     - 0: the Liberty gives an idle edge 0 pJ
     - RTL
     - SRAM lead and hold; the macro's real idle cost is not in its model

The first candidate was checked by a what-if on r12's final database with
sign-off's SPEF and activity, in scratch sessions that wrote nothing back. It
reproduced sign-off's 15.99 mW of clock network and 70.94 mW in all, then
swapped 922 leaf buffers (every load a clock pin or a dummy load) to
``sg13g2_buf_4`` and the 83 ``buf_8`` dummy loads to ``sg13g2_buf_1`` with the
extracted wires kept. The clock network fell to 12.57 mW (-3.42 mW): 2.42 mW
in the 709 leaves that toggle, 0.51 mW in the dummy loads and 0.49 mW in the
buffers above them, which now drive less pin capacitance. The worst register
clock slew at typical rose from 112.4 to 174.5 ps, over the 150 ps limit, at
two leaves behind register-file gates that stay closed in the workload. With
those two kept as ``buf_8`` it is 110.6 ps and the saving is the same. Core_clk
insertion grows by 15 ps at typical and 26 ps at slow, skew shrinks slightly,
setup improves, and hold at fast falls from +0.056 to +0.048 ns. All of it is
an estimate: the footprints change, and fill, routing, extraction and sign-off
on a changed layout were not run.

The SRAM accesses themselves, 28.7 mW of reads and 11.7 mW of writes on the
estimate, follow from the architecture: each term reads one word, and each
strobe writes one word in every bank, because a word holds three samples and
is written again at every second sample so that each interpolation pair lies
in one word. No candidate above changes them at this workload.

Release 1.0.1
-------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 40294a3, the
commit that records r12 (the r12 clone with its build folder), from 00:05 to
00:25: every flow stamp was up to date, so no stage was redone, and the views
were written again and equal the committed ones::

    SIGNOFF PASS jalori_rtb: 31 passed; not applicable: frozen, levels, faults
    VERDICT: PASS

``signoff/pending`` is empty. The record check passed on all 22 figures.

Extra DRC rules on the released GDS
-----------------------------------

Parts extra0 and extra4 of the kit's extra DRC rules were started on the
released GDS at the start of the session, one thread each, outside the
configured run as before (``--only drc`` from a copy of the configuration with
``extra_rules = true`` and ``patience = 12``, on r11's build folder, from
22:23). The run repeats the other parts too: extra1, extra2, extra3 and
extra5 found nothing again (9 to 25 minutes each), and neither did the main
rules.

.. list-table:: extra0 and extra4 on the released GDS
   :header-rows: 1

   * - part
     - result
     - time
   * - extra0
     - 0 errors on its 194 rules (``Number of DRC errors for maximum rule
       set: 0``)
     - 4 h 21 min (15,679 s), ended 02:44
   * - extra4
     - not ended, no result
     - had run 5 h 05 min on one thread when the record was written (03:28);
       the run ends with the session

Not checked
-----------

* Glitch power: the activity comes from a simulation without cell delays.
* Power at the slow and fast corners. Sign-off measures the typical corner
  only.
* The SRAM's cost of an idle clock edge on silicon. Its Liberty gives 0 pJ, and
  the figures above rest on that model.
* Joint states of SRAM pins other than the enables, and of register pins: the
  estimates weigh those as independent too.
* Every candidate above. Each saving is an estimate from this run's tables.
