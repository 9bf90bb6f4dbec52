Design review
=============

The plan was reviewed before design work by readers who had no part in it and
who had only the requirements and the plan. Each finding below came with a
failing case. The table gives the case, its severity, what was changed, and the
bench run (``+test=NAME`` of the top-level testbench) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Strobes 254 and 255 complete words 126 and 127 of both channels of a
       bank, four writes in two strobes. A scheduler sized for two writes every
       two strobes loses word 127 of channel b+8.
     - minor
     - Words are written at strobes 2, 4 to 254 and at 255, at most two writes
       a strobe, in two different cycles.
     - ``boundaries``: a full burst, then points with n = 253 and 254 on both
       channels of every bank
   * - R2
     - A capture write and a point read on the same bank word in one cycle; the
       two-port SRAM has no collision handling, and a held write could meet the
       bank's second write of the strobe.
     - minor
     - Superseded by the slot valid flag (case S2): only an invalid slot is
       written and an invalid slot is never read, so the two ports never meet
       on one word. ``rtb_sample_bank`` asserts it.
     - ``capture``: points during a burst aimed at the words being written, on
       both channels, with zero terms from that slot; the assertion in every run
   * - R3
     - A core reset in mid-burst, or one strobe ignored for short spacing,
       leaves a burst open; the next event completes it, later events shift,
       and a restart is refused because a burst is always in progress.
     - serious
     - A burst ends after more than eight idle cycles, a burst that is not 256
       samples is discarded and counted, and a restart is accepted at any time.
     - ``capture``: reset mid-burst, a strobe too soon, a restart mid-burst, each
       followed by a clean event checked point by point
   * - R4
     - With the core in reset and cfg_clk running, a write of capture slot 2
       gets OKAY, but the capture leaves reset at slot 0.
     - serious
     - The cfg domain sees the core reset through its own synchronizer;
       ``CONTROL`` writes and status reads get SLVERR during it.
     - ``resets``: AXI write and read during a core reset, at the first served
       edge after it, and one edge earlier; ``make reset-crossing-bench``: a
       ``CONTROL`` write and each status read whose handshake edge follows the
       fall by 1.4 to 19.5 ns, and one after a short reset that ends before
       that edge
   * - R5
     - The chip's divider puts cfg_clk 0.19 to 0.24 ns after core_clk at the
       fast corner, so a 0.13 ns path from core_clk to cfg_clk fails hold in
       silicon while the Liberty view cannot show it.
     - serious
     - The integration notes allow 100 ps between the two clock pins, and the
       constraints add 0.1 ns of setup and hold uncertainty between the clocks.
     - sign-off timing of runs r05, r07, r09 and r10 at the slow, typical and
       fast corners with that uncertainty (their sdc and constrained checks
       pass); integration notes
   * - R6
     - A request during a core reset is said to be counted, but the counter is
       in reset and reads 0.
     - minor
     - Such a request is dropped and not counted.
     - ``resets``: requests during each reset, counters read after release
   * - R7
     - A reset released 20 ps before an edge leaves reset one edge later, so a
       request on the third edge is dropped with no back-pressure to recover
       it.
     - minor
     - Ports accept on the third edge after a release that meets setup, the
       fourth otherwise, and senders wait four edges.
     - ``resets``: access on the first specified cycle after each reset, and one
       cycle earlier refused
   * - R8
     - A corner channel's 40 um cell strip (27,400 um2) would hold two lanes
       (22,700 um2) and 520 tie cells (3,800 um2), 97% full before clock and
       hold cells.
     - minor
     - Only read-data registers, tie cells and hold cells go in a corner
       channel, and its lanes sit outside the mouth under soft blockages.
     - runs r02 and r03: the channels hold only read-data registers and tie
       cells, and global routing at density 0.45 has no overflow
   * - R9
     - Four SRAMs with separate 40 um halos need 2,982 um of row, which does not
       fit a core sized for 0.80 mm2 of cells.
     - minor
     - Adjacent halos overlap, 40 um gaps, a 2,862 um row.
     - ``scripts/check_floorplan.py`` on every placed database, in CI
   * - R10
     - The read margin is 10 - 0.3 - 7.875 - 0.35 = 1.4 ns, not 1.7 ns.
     - minor
     - The specification quotes 7.50 ns and about 1.4 ns.
     - sign-off timing of run r05 at the slow corner: the worst DOUT to
       read-data register path has +0.93 ns. The read-data registers load
       B_DOUT over its 64 fF limit where they lie far from the pin (86.2 fF
       in run r07, 68.66 fF on bank 1 in run r09). Since commit eead83b each
       read-data register is placed opposite its pin (75 um at most in run
       r11, 749 um in r10), the ECO's 200 um rule finds none, and run r11's
       sign-off has no slew or load miss at any corner
   * - R11
     - SRAM address hold is 0.85 ns and data hold about 1.0 ns at the slow
       corner, so about 500 SRAM inputs would need hold buffers.
     - minor
     - The SRAM clock pins arrive about 0.5 ns ahead of the surrounding
       registers.
     - ``scripts/clock_tree_report.tcl`` on run r11's extracted wires (0.355
       to 0.547 ns ahead at the slow corner; r10: 0.35 to 0.55); hold is met
       at every corner in runs r10 and r11 (+0.056 ns in r11), after the
       post-route ECO's hold repair at the SRAM address pins

A second reading of the plan gave three more cases, all of which held for the
plan as written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A burst of T0 loses one strobe and is discarded; the slot pointer stays
       at 0, so T1 lands in slot 0 and is delayed with tx(0), and every later
       event sits in the wrong slot until software restarts the capture.
     - serious
     - The pointer advances at the end of every burst, complete or not. After a
       reset or restart the capture waits for a burst gap before the first
       burst.
     - ``capture``: a discarded burst followed by three clean ones, points
       checked against the slot each event belongs to
   * - S2
     - A burst that is later discarded has already overwritten its slot word by
       word, and points go on using the slot; a restart or reset in mid-burst
       does the same.
     - serious
     - A valid flag per slot, cleared at a burst's first strobe and set only by
       a complete burst. Terms of an invalid slot are zero and the bank is not
       read.
     - ``capture``: points during and after a discarded, an over-long, an
       abandoned and a reset burst
   * - S3
     - A core reset asserted just after the SRAM clock edge clears the address
       and enable registers asynchronously inside the SRAM's 0.85 to 1.0 ns hold
       window, which can corrupt a stored word; neither simulation nor static
       timing shows it.
     - serious
     - No register that drives an SRAM address, data or enable pin has an
       asynchronous reset; those registers are cleared synchronously from the
       synchronized reset. A core reset also clears every slot valid flag.
     - ``scripts/check_sram_resets.py`` on runs r05 and r07 (416 registers,
       none with a live asynchronous reset); the ``resets`` run checks that the slots read
       invalid after a core reset

The power recovery of release 1.1 was read against the requirements, the
targets it keeps, how sign-off measures power and the released design. The
plan was corrected for each case below before the work started.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A missed power goal listed as pending makes the release run fail,
       since a release allows nothing open, so "everything else met" could
       not be shown that way.
     - serious
     - A missed goal stays as a pending row, and the release is then run
       without ``--release``, ending SIGNOFF OPEN on that row alone.
       ``runs/signoff.csv`` is recorded by a run of its own.
     - the release 1.1 run and the README's list of what is open
   * - P2
     - Every candidate of run r12 carried out in full gives about 9 mW on the
       estimate, with overlaps (dummy loads counted twice, gates over leaves
       that a resize already shrank), against 8.2 mW needed for 10%.
     - serious
     - The total is stated, and a tree planned with fewer leaves and a short
       trunk is the main lever beside new clock gates. A missed estimate
       stays open as its own pending row (``power_estimate``).
     - the run record of release 1.1: before-and-after tables against r12 on
       both bases, and ``make check-power-estimate``
   * - P3
     - A power what-if on the clock-tree database lacks the hold buffers of
       global route and the ECO and the extracted wires, and the breakdown
       stops on gate nets that r12's activity does not know.
     - serious
     - Each trial is screened against the same what-if on r12's database of
       the same stage, new gates take activity from a simulation of the new
       netlist, and the decision is made on the routed layout with sign-off's
       power check.
     - the screening table in the run record of release 1.1
   * - P4
     - A shorter core_clk trunk that takes more than the 1.05 ns by which
       core_clk's insertion exceeds cfg_clk's leaves cfg_clk late, and the
       flow can only delay cfg_clk, so the 100 ps match between the trees
       fails.
     - serious
     - cfg_clk's upper tree is planned together with core_clk's.
     - ``make check-clock-tree`` at the slow and fast corners
   * - P5
     - A gate on the capture's sample registers enabled by the registered
       strobe, or on the read-data registers enabled by the read enable, is
       one edge late, because ``adc_data`` changes after every strobe and the
       SRAM data arrive one edge after the read.
     - serious
     - Each gate's enable is timed to the edge on which its registers load:
       the strobe port for the sample registers, the read enable delayed by
       one cycle for the read-data registers.
     - the testbench runs ``capture`` and ``workload``, and gatesim on both
       netlists
   * - E1
     - Spare ``sg13g2_sdfrbp_1`` cells present when the chains are stitched
       are taken as scan flops with their clock traced to a tie cell, which
       stops the stitcher. Added after stitching, they are flops on no chain,
       which the floorplan and scan checks fail.
     - serious
     - The spare flops are created with their groups after global placement,
       ahead of the stitcher, behind their own clock gates on the domain's
       clock, and are stitched into the chains like every other flop.
     - the scan check on the final netlist (``make check-scan``) and the
       floorplan check in CI
   * - E2
     - A metal-only ECO that turns a spare flop with a tied clock into a
       register must hang it on a clock leaf, reset and scan-enable net that
       already drive eight sinks, and cannot resize their buffers, so slew or
       load fails.
     - serious
     - The spare flops are wired at the base: clock through a gate of the
       group with its enable tied low and its test enable on ``scan_en``, the
       domain's synchronized reset, scan stitched. An ECO changes only D, Q
       and the gate's enable.
     - sign-off's electrical and clocks checks on release 1.2 and on the
       qualification trial
   * - E3
     - A trial that moves a revision bit changes ``ID``, which the locked
       bench reads as ``0x4A520001``, and equivalence against the unpatched
       netlist fails. With ``ID`` a constant in the RTL, synthesis folds it
       into the read multiplexer and leaves no net to re-strap.
     - serious
     - The revision bits come from ``rtb_revision``, a kept module of tie
       cells. A revision change is a change of function with its patch of
       RTL and bench. The qualification trial makes a change of no function
       and passes the whole configuration.
     - the qualification trial's sign-off run (frozen, bench, equivalence)
   * - E4
     - A 100-gate ECO reroutes hundreds of nets, and the routed ECO of
       release 1.0 needed antenna diodes on five nets. ``repair_antennas``
       adds diode cells, which changes the base layers, and without them the
       antenna check fails.
     - serious
     - Each spare group holds two unconnected antenna diodes. A metal-only
       route mends antennas only with these or by a layer change.
     - the antenna and frozen checks on the qualification trial, which
       reroutes a long net
   * - E5
     - With groups on a 180 um grid whose outer row sits half a pitch in, a
       point on the south edge among the I/O registers has 4 to 6 groups
       within 300 um, so 8 to 12 flops and 44 to 66 gates against 16 and 100.
     - minor
     - Groups are added beyond the grid wherever a point of the rows has too
       few in reach, and the capacity is measured over the whole area.
     - ``make check-spares`` on the final database (own checks)
