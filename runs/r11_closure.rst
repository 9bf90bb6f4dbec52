r10b and r11: clean rebuilds, read-data placement, an ECO that keeps its wires, release
=======================================================================================

Run r10b is a clean rebuild of r10's flow from an empty build folder. Run r11
is a clean rebuild of the flow of commit 04e9cdb, which places each SRAM
read-data register opposite its pin and reroutes in the ECO only the nets that
the repairs changed. Both ran ``NUM_CORES = 8`` on the 15-core machine, each
in a clone of its own, beside helper runs of 4 threads and the extra DRC rules
on 2 threads. r11's layout is the released one.

r10b: clean rebuild of r10's flow
---------------------------------

``make signoff`` on a clean clone of d354b40 (r10's flow and RTL, with the
locked limits that add the outline goals), build folder empty, 2 h 16 min
wall. Every stage wrote the same database as r10 (OpenROAD-flow-scripts'
checksum of each ``.odb``)::

    stage               r10                    r10b
    2_1_floorplan       648cf2c0c546d3631ab0   648cf2c0c546d3631ab0
    3_3_place_gp        ac4e3319b1153d813c85   ac4e3319b1153d813c85
    3_5_place_dp        b3febe2965e3466bf11c   b3febe2965e3466bf11c
    4_1_cts             23c66fe97cc46a1f970a   23c66fe97cc46a1f970a
    5_1_grt             88353a17feb4411a7a98   88353a17feb4411a7a98
    5_2_route           24d297cd99305ddc01c5   24d297cd99305ddc01c5

and sign-off gave r10's figures to the last digit (setup +0.33147 ns, hold
+0.036759 ns, 83.816 mW, 781,380 um2 of cells, 3.2064 m of wire). The verdict
was ``SIGNOFF FAIL ... failed: record`` for one reason only::

    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio

The outline goals are new, so their figure was not in the recorded file. The
goals themselves passed (die 5,716,267 um2, aspect ratio 1.6003). The own
checks all passed. So the clean rebuild reproduces r10 exactly, and the first
stage whose output differs is none.

.. list-table:: Wall time per stage, r10b (beside other runs)
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 0:50
   * - floorplan, grid
     - 0:47
   * - global placement, scan stitching
     - 2:08
   * - resizing, detailed placement
     - 2:32
   * - clock tree
     - 2:10
   * - global route with repair
     - 6:55
   * - detailed route with antenna rounds
     - 56:23
   * - ECO (every wire routed again)
     - 32:13
   * - finishing, GDS, views
     - 7:34
   * - sign-off (``-j 8``)
     - 20:04
   * - own checks
     - about 7:00

Read-data registers at their pins
---------------------------------

On r10 the corner pairs' read-data registers sat at the mouths of their
channels, up to 750 um from their ``B_DOUT`` pins, because global placement
pulls each register toward the lane that it feeds. The ECO then buffered the
ten read-data nets whose register was over 200 um away (r10's log)::

    ECO drive: sg13g2_buf_4 on g_bank[1].u_bank.sram_data[0] at 32.6 536.9 um (read data 293 um from the pin)
    ECO drive: 10 buffers

A region per tile of four pins was tried first. Global placement does not
take such small regions: ``[WARNING GPL-0302] Target density 0.4500 is too low
for the available free area`` on every one of them, a uniform density of
-0.01, and then ``[ERROR GPL-0304] RePlAce diverged at initial iteration``.
``flow/read_registers.tcl`` therefore moves, after global placement and before
scan stitching, each register that ``B_DOUT`` drives to the second row outside
the halo, opposite its pin; legalization does the rest. On r11 the ECO's
read-data rule found nothing and its drive step placed one buffer, on a logic
net (``ECO drive: 1 buffers``).

.. list-table:: Distance from each B_DOUT pin to its read-data register, delivered layout (um, mean / worst)
   :header-rows: 1

   * - bank
     - r10
     - r11
   * - 0 (south-west, lower)
     - 140 / 610
     - 57 / 64
   * - 1 (south-west, upper)
     - 229 / 749
     - 55 / 71
   * - 2 (north)
     - 66 / 99
     - 55 / 73
   * - 3 (north)
     - 64 / 81
     - 54 / 63
   * - 4 (north)
     - 62 / 86
     - 56 / 71
   * - 5 (north)
     - 62 / 74
     - 59 / 73
   * - 6 (south-east, upper)
     - 136 / 580
     - 60 / 75
   * - 7 (south-east, lower)
     - 119 / 596
     - 61 / 75

A trial on r10's netlist with 4 threads, timed at global route on placement
estimates, gave the read-data inputs 0.65 ns more setup (worst +1.73 against
+1.08 ns) and left the paths from the registers to the lanes as they were
(+2.42 against +2.47 ns). The read-data rule stays in the ECO as a guard.

The ECO keeps the wires it does not change
------------------------------------------

Up to r10 the ECO destroyed all 48,508 signal wires and routed the block
again. Its comment gave the reason as the router failing to read back its own
pin-access segments. The tool's messages say otherwise. The ECO's extraction
rewrites every wire as a tree from the net's pins and drops the router's
patches (75,214 in r10's base, none after extraction), and where the tree
reaches an SRAM pin or a port it takes a diagonal step. A trial that kept the
extracted wires of untouched nets stopped at once, 47 times::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(52.635, 415.48) end=(52.8, 416.22), layer Metal2 on net net39

With the base database's wires put back instead, the router read them, but
the 321 clock nets with the tree's non-default rule (Metal1 spacing 0.36 um)
kept 1,632 Metal1 spacing violations at 316 clock-cell pins through every
pass, since the router checks the pin vias it reads back under the rule and
relaxes it only on vias it places itself. The ECO now gives every unchanged
net its base wire, routes the kept clock nets without the rule and restores
it afterwards, and gives the base wire back again to each kept net that the
router left as it was.

.. list-table:: The ECO on r10's base (4 threads), and on r11's base (8 threads)
   :header-rows: 1

   * -
     - r10 base, every wire again
     - r10 base, changed nets only
     - r11 base, changed nets only
   * - nets routed again
     - 48,508
     - 388 (318 changed, 70 by the router)
     - 276 (223 changed, 53 by the router)
   * - router violations, first passes
     - 10,072, 2,010, 1,712, 89, 2, 0
     - 669, 141, 92, 0
     - 561, 94, 103, 0
   * - antenna rounds
     - 1
     - 3
     - 1 (5 nets, 18 diodes), then 83, 5, 6, 0
   * - ECO's own setup / hold after (flow SDC)
     - -0.056 / +0.036
     - +0.003 / +0.032
     - -0.324 / +0.058
   * - wall time
     - 44:20 (4 threads), 32:13 (r10b, 8)
     - 29:21
     - 10:44

On r10's base, 48,269 of the 48,544 nets came out byte for byte as in the base.
The ECO's own view times ``scan_en`` as a free input, so its worst setup on
r11 (-0.324 ns) is ``u_lane_gate.u_gate/SCE``, which sign-off's modes hold by
case analysis; its next endpoint is ``u_point.point_x[4]`` at +0.75 ns.
Sign-off's figures for r11 are below.

The core_clk skew
-----------------

core_clk clocks 4,221 registers at 10 ns and cfg_clk 1,413 at 20 ns. Both
trees are built by the tree builder, then changed by the flow's own clock
steps: SRAM clock buffers and the cfg_clk delay chain
(``flow/clock_tuning.tcl``), long leaves split (``flow/clock_leaves.tcl``) and
the two trees balanced again after legalization (``flow/clock_balance.tcl``).
On r10's delivered layout the own clock-tree report gives core_clk a mean
insertion of 2.846 ns and a skew of 0.636 ns at the slow corner. r10 passed
sign-off with it, but the skew is about twice what is left once two small
groups of registers are taken out (below), so we looked at where it comes
from.

Where the skew comes from (r10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All arrivals below are the late rising edge without OCV derates, as the
clock-tree report measures them. On the delivered layout they are on the
extracted wires scaled to each corner (slow x1.11, fast x0.89). ``make
clock-picture`` on r10's ``eco/6_final.odb`` draws the die with every register
coloured by its arrival and writes the tables below::

    clock_sinks: 5634 registers, extracted wires, slow x1.11, fast x0.89, tables in ...
    core_clk slow: 4221 registers, mean 2.846 min 2.549 max 3.185 skew 0.636 ns
    core_clk fast: 4221 registers, mean 1.158 min 1.033 max 1.309 skew 0.276 ns
    cfg_clk slow: 1413 registers, mean 2.823 min 2.566 max 3.066 skew 0.500 ns
    cfg_clk fast: 1413 registers, mean 1.138 min 1.023 max 1.246 skew 0.223 ns

Grouped by the cell that drives the register, two small groups set both ends
of the range:

.. list-table:: core_clk on r10's delivered layout, slow corner (ns)
   :header-rows: 1

   * - driving cell
     - registers
     - mean
     - min
     - max
     - offset from mean
   * - CTS leaf buffer
     - 3806
     - 2.841
     - 2.675
     - 3.004
     - -0.005
   * - CTS branch buffer, registers only
     - 305
     - 2.918
     - 2.776
     - 3.006
     - +0.071
   * - buffer added by ``clock_leaves.tcl``
     - 35
     - 3.100
     - 2.904
     - 3.185
     - +0.254
   * - register on a branch net
     - 75
     - 2.690
     - 2.549
     - 2.828
     - -0.157

The 35 registers behind ``clock_leaves.tcl`` buffers are far sinks of a leaf
that were moved onto a buffer hung below the leaf buffer, which is one stage
more than their neighbours. Without them the latest register arrives at
3.006 ns instead of 3.185 ns (0.18 ns). The 75 registers on branch nets are
clusters of one register that the tree builder wires straight to the bottom
branch buffer, beside its leaf buffers, so they see the clock one stage early.
Without them the earliest arrives at 2.675 ns instead of 2.549 ns (0.13 ns).
Without both groups the skew is 0.332 ns. The number of buffers from the port
shows the same two groups at depth 15 to 17 and at depth 22:

.. list-table:: core_clk depth histogram on r10, slow corner (ns)
   :header-rows: 1

   * - buffers from the port
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22
   * - registers
     - 25
     - 651
     - 10
     - 990
     - 2205
     - 78
     - 234
     - 28
   * - mean offset
     - -0.214
     - -0.078
     - -0.135
     - +0.002
     - +0.011
     - -0.016
     - +0.101
     - +0.296

The rest is spread between the clock-gate subtrees. The tree builder balances
each gate's subtree with whole delay buffers on its own delay model, and on r10
the means of the seven ``u_delay.slot_gate`` subtrees run from 2.809 to
3.036 ns (0.22 ns apart). Slot gates 1 and 5 are 0.18 and 0.19 ns late, and
``u_lane_gate`` (676 registers) is 0.083 ns early. The only region that stands
out is the 121 um channel between banks 0 and 1. The tree builder kept its
branch buffers out of it, so the leaves in there hang on 530 to 900 um of
unbuffered wire, and its 78 registers arrive 0.116 ns after the mean. In
500 x 400 um bins the mean arrival is:

.. list-table:: core_clk mean arrival at slow on r10 by bin (ns)
   :header-rows: 1

   * - y from (um)
     - x from 0
     - 500
     - 1000
     - 1500
     - 2000
     - 2500
   * - 1200
     - 2.961
     - 2.895
     - 2.886
     - 2.826
     - 2.808
     - 2.904
   * - 800
     -
     - 2.810
     - 2.881
     - 2.883
     - 2.844
     -
   * - 400
     - 2.984
     - 2.808
     - 2.846
     - 2.846
     - 2.802
     - 2.913
   * - 0
     -
     - 2.806
     - 2.823
     - 2.789
     - 2.782
     -

The west bin at y 400 is the channel between banks 0 and 1. The other edge
bins hold the register rows under banks 2 and 5 (y 1200) and in the channel
between banks 6 and 7 (x 2500, y 400), which are 0.06 to 0.12 ns late as
well.

The changes and their first trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three changes answer the three causes:

* ``flow/clock_leaves.tcl`` puts each group of registers on a branch net
  behind a leaf buffer of the master that its sibling leaves use, and hangs the
  far groups' buffers beside the leaf buffer, on the net that feeds it, rather
  than below it.
* The tree builder's arguments are given whole (``CTS_ARGS``) with
  ``-no_obstruction_aware``, so that it may place branch buffers in the
  channel between banks 0 and 1.
* A new step, ``flow/clock_gates.tcl``, moves a late gate's clock input one
  buffer up the tree and puts a buffer in front of an early gate, until the
  middle of its registers' range is within half a stage of the ungated
  registers.

They were tried on r10's placed database, the tree step only, and timed on
placement estimates with the flow's SDC (derates included):

.. list-table:: Tree step on r10's placement (placement estimates)
   :header-rows: 1

   * - tree step
     - core_clk slow mean / skew
     - core_clk fast skew
     - cfg_clk slow skew
     - hold buffers
     - setup slow
     - hold fast
     - clock pins over 0.2 ns
   * - r10 as run
     - 3.028 / 0.661
     - 0.404
     - 0.390
     - 561
     - -0.201
     - 0.030
     - 32
   * - leaf change
     - 3.029 / 0.559
     - 0.372
     - 0.305
     - 599
     - -0.201
     - 0.031
     - 31
   * - leaf change, ``-no_obstruction_aware``
     - 3.015 / 0.395
     - 0.274
     - 0.315
     - 660
     - -0.201
     - 0.071
     - 21
   * - all three changes
     - 3.077 / 0.338
     - 0.258
     - 0.315
     - 659
     - -0.201
     - 0.076
     - 21

At the tree step the changes halved the skew but cost 98 more hold buffers
(659 against 561), and the worst setup path, a clock-gate enable at
-0.201 ns, did not move. They were therefore left out of this release.

Trial r11c: global route on r11's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r11 is the clean rebuild of the current flow (commit 04e9cdb), with the
read-data registers moved next to their SRAM pins after global placement and
the ECO that reroutes only changed nets. Trial r11c takes r11's
``3_place.odb`` and runs the flow's tree step and global route
(``do-cts do-5_1_grt``, 4 threads) twice, from a clone of 04e9cdb and from a
clone with the three changes applied. The baseline reproduces r11 exactly at
the tree step. Its ``4_1_cts.log`` equals r11's line for line apart from the
thread count, down to the database hash::

    4_1_cts                          158            727 cfa2eb009cede6693487

Its ``5_1_grt.log`` also equals r11's line for line, but the database hash
differs (``b5ef7a25`` here, ``d9fa717a`` in r11, which ran with 8 threads).
Every register's arrival at both corners and all four worst slacks are the
same on the two databases, so we take the difference to be stored data that
does not reach timing. Its cause was not looked for.

The changes in the patched clone's tree step::

    Registers on branch nets: 83 on 60 nets, moved behind leaf buffers
    Clock leaves split: 172 nets, 252 buffers for 360 far sinks
    Clock gates: one stage is 0.114 ns at slow
    Clock gate u_delay.slot_gate[1].u_gate.u_gate (core_clk): +0.165 ns from the ungated registers, moved 1 of 1 stages
    Clock gates moved: 21
    [INFO RSZ-0032] Inserted 562 hold buffers.

Skew and insertion are measured after the tree step on placement estimates
and after global route on global-route estimates. Slacks are with the flow's
SDC, derates included. Hold buffers come from the ``repair_timing`` lines of
each step's log.

.. list-table:: Trial r11c (ns)
   :header-rows: 1

   * - 
     - baseline (r11)
     - three changes
   * - core_clk slow mean / skew, tree step
     - 3.033 / 0.593
     - 3.090 / 0.289
   * - core_clk fast mean / skew, tree step
     - 1.405 / 0.321
     - 1.430 / 0.228
   * - cfg_clk slow mean / skew, tree step
     - 3.023 / 0.393
     - 3.078 / 0.315
   * - cfg_clk fast mean / skew, tree step
     - 1.381 / 0.233
     - 1.406 / 0.227
   * - core_clk slow mean / skew, global route
     - 3.208 / 0.640
     - 3.267 / 0.278
   * - core_clk fast mean / skew, global route
     - 1.471 / 0.285
     - 1.496 / 0.184
   * - cfg_clk slow mean / skew, global route
     - 3.002 / 0.510
     - 3.013 / 0.370
   * - cfg_clk fast mean / skew, global route
     - 1.290 / 0.273
     - 1.292 / 0.258
   * - hold buffers, tree step
     - 578
     - 562
   * - hold buffers, global route
     - 94
     - 123
   * - hold buffers, both steps
     - 672
     - 685
   * - worst setup, tree step, slow
     - -0.061
     - +0.034
   * - worst hold, tree step, fast
     - +0.030
     - +0.071
   * - worst setup after global route, slow / fast
     - +0.112 / +3.051
     - +0.118 / +2.983
   * - worst hold after global route, slow / fast
     - +0.101 / +0.018
     - +0.103 / +0.031
   * - clock-net input pins over 0.2 ns at slow, tree step / global route
     - 12 / 11
     - 13 / 20
   * - global-route overflow, wirelength
     - 0, 4,037,508 um
     - 0, 4,027,831 um

On r11's placement the baseline's worst setup at the tree step is a
``scan_en`` path to ``u_regs.g_weight[3].g_channel[11].u_gate.u_gate/SCE``,
which the flow's SDC times at 10 ns and sign-off's modes do not. With the
changes it is ``core_rst_n`` to ``u_regs.g_centre[3].g_axis[0].u_gate.u_gate/GATE``
at +0.034 ns, and after global route both runs end on that gate or on
``seq_valid`` at +0.11 to +0.12 ns. The worst hold at fast after global route
runs from a ``u_regs`` register to ``u_centre.unit[*].held`` in both runs.

The changes keep core_clk's skew at 0.28 ns through global route, where the
baseline's grows to 0.640 ns. They raise the mean insertion by 0.06 ns at slow.
No register clock pin is over 0.2 ns with the changes (three in the
baseline). Of the 20 pins over 0.2 ns after global route, seven are root,
delay and leaf buffers, as in the baseline, one is a branch
buffer of a cfg_clk gate subtree, and 12 are buffers added after the tree,
each driving one to four registers from a net that it shares with the tree's
own buffers (0.212 to 0.379 ns). Seven of these hang on one net of the
``u_regs.g_centre[3].g_axis[0]`` subtree.

Insertion delay
~~~~~~~~~~~~~~~

.. list-table:: Mean insertion / register skew (ns)
   :header-rows: 1

   * - run and database
     - wires
     - core_clk slow
     - core_clk fast
     - cfg_clk slow
     - cfg_clk fast
   * - r10 after the tree step
     - placement
     - 3.028 / 0.661
     - 1.403 / 0.404
     - 3.026 / 0.390
     - 1.383 / 0.233
   * - r10 after global route
     - global route
     - 3.206 / 0.679
     - 1.469 / 0.403
     - 3.047 / 0.499
     - 1.313 / 0.264
   * - r10 delivered
     - extracted
     - 2.846 / 0.636
     - 1.158 / 0.276
     - 2.823 / 0.500
     - 1.138 / 0.223
   * - r11 after the tree step
     - placement
     - 3.033 / 0.593
     - 1.405 / 0.321
     - 3.023 / 0.393
     - 1.381 / 0.233
   * - r11 after global route
     - global route
     - 3.208 / 0.640
     - 1.471 / 0.285
     - 3.002 / 0.510
     - 1.290 / 0.273
   * - r11 delivered
     - extracted
     - 2.866 / 0.636
     - 1.164 / 0.278
     - 2.847 / 0.544
     - 1.154 / 0.239

On r11's delivered layout the skew is the same 0.636 ns, and the same groups
set its ends (``make clock-picture``, drawn in ``r11_core_clk_arrival.png``):
42 registers behind buffers added after the tree at +0.255 ns from the mean
and 83 registers on branch nets at -0.167 ns. The channel between banks 0 and
1, which now holds that pair's 60 read-data registers, is the latest region,
mostly +0.20 to +0.25 ns. A late clock at those registers gives the SRAM read
path more time and costs hold margin, which sign-off judged below.

On r10 the placement estimates put 0.18 ns more insertion on core_clk at
slow than the extracted wires of the delivered layout, and the global-route
estimates 0.36 ns more. The skew keeps its size from the tree step to the
delivered layout (0.661, 0.679 and 0.636 ns), which fits causes in the tree's
structure rather than in the wires.

Decision
~~~~~~~~

The changes are not in this release. On r10's placement they did not pay back
at the tree step, with 98 more hold buffers and the same worst setup.

Trial r11c changes that picture, and we record it as a finding for the next
layout. On r11's placement the changes halve core_clk's skew through global
route (0.278 against 0.640 ns at slow, 0.184 against 0.285 ns at fast) and
lower cfg_clk's. The tree step needs 16 fewer hold buffers and gains 0.095 ns
of setup. Global route then adds 29 more hold buffers than the baseline, so
the two steps together insert 13 more (685 against 672, 2%). Setup after
global route is the same within 0.006 ns, and hold at fast is 0.013 ns better.
So they still do not pay back in hold buffers or setup margin, but the cost
that kept them out of this release has shrunk from 98 hold buffers at the tree
step to 13 through global route, for half the skew.

Correction from run r12: the global-route counts above come from the
``RSZ-0032`` lines of the log, which restart their count between repair
passes. Counting the ``hold*`` instances in the databases gives 430 hold
buffers added at global route in the baseline and 451 with the changes, so the
two steps insert 1,008 and 1,013 (5 more, not 13). The delivered r11 layout
holds 1,080, since the ECO adds 72. Trial r11c also costs about 0.65 mW more
clock-network power at the typical corner (``runs/r12_power_baseline.rst``).

Not checked
~~~~~~~~~~~

* Detailed routing, the ECO, the delivered layout and sign-off with the
  changes. Skew, hold buffers and slacks above are estimates from placement or
  global route only.
* The own clock-tree report on a patched layout. After global route the mean
  insertion of core_clk is 0.21 ns (baseline) and 0.25 ns (changes) above
  cfg_clk's at slow on global-route estimates, over the report's 0.100 ns
  limit. The ECO balances the trees again on the extracted wires, and that
  step was not run here. The SRAM clock leads at the tree step were 0.518 to
  0.583 ns with the changes and 0.468 to 0.647 ns without, inside the 0.3 to
  0.7 ns window.
* Clock slew at the typical corner against sign-off's 150 ps limit.
* Why the global-route databases of the baseline and r11 differ in hash.

The discarded-burst counter
---------------------------

Mutant 98 (bit 12 of ``DISCARDED_BURSTS`` stuck at 0) survived every earlier
run, because no bench run discarded 4,096 bursts. Bench run ``discards``
drives 4,095 one-sample bursts at nine-cycle spacing, the closest at which each
strobe starts a new burst, checks the counter at 0x0FFF and after one more at
0x1000, then captures a complete event and uses it. It takes 38,216 cycles
(0.63 s of simulation). A copy of the RTL with bit 12 stuck at 0 fails it::

    BENCH FAIL cycle 36927: counter 00000000, expected one of 00001000 00001000 00001000 00001000

and ``signoff run ... --only mutants`` catches all 30 and all 20 (100% of
both classes). r10b, on the earlier bench, still showed the survivor.

The kit's extra DRC rules
-------------------------

Run outside the configured run with ``--only drc`` from a copy of the
configuration with ``extra_rules = true`` and ``patience = 12``, outside the
repository. The run takes at most four parts at a time, each on one thread,
and extra0 and extra4 write no progress.

.. list-table:: The kit's extra DRC rules (errors, and time of each part)
   :header-rows: 1

   * - part
     - r10's delivered GDS
     - r11's GDS (released)
   * - extra0
     - 0, 4 h 30 min
     - not ended after 52 min
   * - extra1
     - 0, 29 min
     - 0, 21 min
   * - extra2
     - 0, 19 min
     - 0, 15 min
   * - extra3
     - 0, 20 min
     - 0, 17 min
   * - extra4
     - not ended after 4 h 50 min
     - not ended after 52 min
   * - extra5
     - 0, 10 min
     - 0, 8 min
   * - main rules (front, back, wells)
     - 0
     - 0

extra0 and extra4 on the released layout stay open.

r11: sign-off and release
-------------------------

``make views`` on a clean clone of 04e9cdb with an empty build folder took
1 h 04 min wall (synthesis 0:54, floorplan 0:52, global placement 3:43,
resizing and detailed placement 2:23, clock tree 2:15, global route 6:18,
detailed route 29:16, ECO 10:44, finishing and GDS 5:23, views 2:54). The
views were then committed (0062e24, with ``[[rebuilt]]`` in the sign-off
configuration) and pulled into the same clone; no stage's inputs changed, so
nothing was redone. ``signoff run signoff/jalori_rtb.toml --record -j 8``
(19 min)::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jalori_rtb: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... cell_area_um2=7.8028e+05 wire_length_um=3.2225e+06 power_mw=83.559 period_ns=10 setup_slack_ns=0.73454 hold_slack_ns=0.055772

and ``make own-checks`` on the same layout passed every check (outline
1.6003:1 at 53.4%, fanout, clock trees +0.019 ns apart at slow and +0.010 ns
at fast, SRAM leads 0.355 to 0.547 ns, scan 703 to 707 flops a chain,
four-state reset, SRAM-side resets, views 12 of 12, pin order).

.. list-table:: Recorded figures, r10 against r11
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - setup, slow (ns)
     - +0.331
     - +0.735
   * - hold, fast (ns)
     - +0.037
     - +0.056
   * - cell area without fill (um2)
     - 781,377
     - 780,275
   * - wire length (um)
     - 3,206,430
     - 3,222,456
   * - power, typical (mW)
     - 83.82
     - 83.56
   * - clock slew, typical (ps)
     - 135.6
     - 112.4
   * - static IR drop, VDD
     - 0.106%
     - 0.123%
   * - mutants, control class
     - 95% (one survivor)
     - 100%
   * - die aspect ratio
     - not recorded
     - 1.6003

Setup moved by more than the record check allows (2% of the period), so we
read the path before recording. It is the same path in both runs, ``seq_valid``
through the request acceptance to ``u_point.point_x[4]``. In r10 a buffer that
timing repair had added on the acceptance net (``fanout14074``, 0.40 ns) lay
on it, and r11's repair did without it: the data arrives at 11.309 ns
against 11.665 ns. The layouts part at global placement, where the 240
read-data registers now move, so repair sees different nets from there on.
On r10's base alone, the ECO that keeps its wires gave 0.059 ns more worst
setup in its own view than the full re-route. Hold moved to an SRAM address pin at the fast corner
(``u_capture.write_address[3]`` to bank 0's ``A_ADDR[3]``), within the 2%.

Release 1.0 is commit 1e703dd: the clean rebuild above, with the views
committed and ``runs/signoff.csv`` of r11. ``make signoff
SIGNOFF_FLAGS=--release`` in the same clone wrote the views again from the
layout (``[[rebuilt]]`` found them equal to the committed ones), ran
``signoff run signoff/jalori_rtb.toml --release -j 8`` (21 min) and the own
checks::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1222 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS jalori_rtb: 31 passed; not applicable: frozen, levels, faults

    PASS lef pins: 249 south on Metal2, 108 west on Metal3, 18 east on Metal3 in jalori_rtb.lef, each edge in the order of floorplan.toml
    VERDICT: PASS

Gate-level simulation ran the nine bench runs on the synthesized and the
routed netlists, four start values each, and all 72 printed ``FIGURE
latency_cycles 27``. Not checked in the release run: the kit's extra DRC
rules (run beside it, above, with extra0 and extra4 open), DRC density, the inside of the SRAM macros (black boxes in DRC
and LVS), and capture-mode timing, which is not a mode at sign-off.
