r07: issue-slot copies through layout, new clock-tree steps, post-route ECO
=========================================================================

The flow as committed in 8d80fdb (clock-tree steps) and 69aa810 (the ECO), on
the RTL of c36c6a1; ``make gds`` at a92ea50 rebuilds the ``base`` layout.
``make gds`` ran with 8 threads on a machine shared with the sign-off runs: synthesis, floorplan, placement at density
0.45, the clock tree with the SRAM clock pins taken off it
(``flow/pre_cts.tcl``), clock tuning, long leaves split
(``flow/clock_leaves.tcl``), the trees balanced again after legalization
(``flow/clock_balance.tcl``), global and detailed routing (the variant
``base``), then the post-route ECO (``flow/eco.tcl``, variant ``eco``), fill and
GDS. The ``base`` variant was also finished and streamed on its own, for a
whole sign-off run while the ECO ran.

Flow
----

Clock tree (``4_1_cts.log``)::

    SRAM clock pins taken off the tree: 16
    SRAM clock g_bank\[0\].u_bank.u_sram: 0.577 ns ahead of its registers at the slow corner
    ...            (0.542 to 0.577 ns for the eight SRAMs)
    core_clk - cfg_clk mean insertion before the chain: 1.055 ns
    core_clk - cfg_clk mean insertion with 10 chain buffers: 0.020 ns
    Clock leaves split: 218 nets, 335 buffers for 496 far sinks
    core_clk - cfg_clk mean insertion after legalization: -0.018 ns

Without the SRAMs the tree builder no longer adds its chain of delay buffers
at the root: cfg_clk needed 10 chain buffers instead of r05's 21, and on the
routed ``base`` layout the own clock-tree report gives a core_clk insertion of
2.888 ns mean and 0.599 ns skew at the slow corner (r05: 3.800 and 1.128),
the two trees 0.057 ns apart at slow and 0.022 at fast, and every SRAM's clock
pins 0.467 to 0.569 ns ahead of their registers at slow.

Timing repair after the tree ended at +0.017 ns of setup (flow estimate) with
572 hold buffers. Global routing had no overflow (Metal2 33.9%, Metal3 32.7%,
Metal4 10.7%, Metal5 9.4%, 4.15 m); its repair ended at +0.090 ns setup with
167 more hold buffers. Detailed routing took 96 minutes, antenna rounds
included, and ended with no violation.

Sign-off of the routed layout before the ECO
---------------------------------------------

``signoff run signoff/jalori_rtb.toml -D variant=base -j 6 --record``, the
whole run, both modes, three corners. Its DRC had not ended when this record
was written, so ``runs/signoff.csv`` comes from a second run on the same
layout, ``--only function,logic,layout,timing,project --record``, whose
figures are the same (setup -0.37017 ns, hold -0.157663 ns, 82.18 mW):

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - project
     - lock, goals (3 of 3): pass; record: written
   * - function
     - design, bench (12 of 12), coverage (100% of lines, 99.4% of branches), mutants (100% and 95%), gatesim (16 of 16): pass
   * - logic
     - size, structure, equiv, rtl, crossings: pass
   * - layout
     - placement, macros, grid, routing, antenna, power (82.2 mW: 38.1 in the SRAMs, 15.4 in the clock), IR drop (0.10%, 1.21 mV worst on VDD): pass
   * - decks
     - LVS: pass (10 of 10, 27 minutes); DRC: seven of its nine parts found
       nothing; the two slowest were still running after 2.5 hours when this
       record was written, so DRC has no verdict from this run
   * - timing
     - corners, parasitics, sdc, constrained, exceptions: pass; slack, clocks, electrical: open

The tool's lines for the misses::

    fail setup/func/slow_1p08V_125C: -0.37017 ns (at least 0), u_point.g_issue_unit[2].g_issue_axis[0].copy[0]$_DFF_PN0_/Q to g_unit[2].u_distance.magnitude_copy[107]$_DFF_P_/D; 70 of 11511 endpoints miss, by 11.66 ns in all
    fail hold/func/slow_1p08V_125C: -0.15764 ns (at least 0), u_delay.read_address[36]$_SDFF_PP0_/Q to g_bank[3].u_bank.u_sram/B_ADDR[6]; 5 of 11508 endpoints miss, by 0.5425 ns in all
    fail hold/func/typ_1p20V_25C: -0.10593 ns (at least 0), u_delay.read_address[32]$_SDFF_PP0_/Q to g_bank[3].u_bank.u_sram/B_ADDR[2]; 5 of 11508 endpoints miss, by 0.316 ns in all
    fail hold/func/fast_1p32V_m40C: -0.071084 ns (at least 0), u_delay.read_address[32]$_SDFF_PP0_/Q to g_bank[3].u_bank.u_sram/B_ADDR[2]; 4 of 11508 endpoints miss, by 0.1664 ns in all
    fail slew/func/typ_1p20V_25C: 306.26 ps (at most 150), u_regs.g_centre[11].g_axis[1].value[7]$_DFF_PN0_/CLK; 3 of 5472 pins over
    fail slew/func/slow_1p08V_125C: 27 pins over; worst place10332/A 3.466 ns (at most 2.507), _58206_/Y 3.464 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 8 pins over; worst g_bank[7].u_bank.u_sram/B_DOUT[14] 86.22 fF (at most 64), g_bank[7].u_bank.u_sram/B_DOUT[11] 80.53 fF (at most 64)

(shift mode: the same hold, slew and capacitance items; its setup passes.)
The worst setup path, from the tool's ``setup.rpt`` (func, slow), with the
adder stages left out::

     7  113.8807    0.5924    0.7639    3.8746 v u_point.g_issue_unit[2].g_issue_axis[0].copy[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     5   71.0226    0.5218    0.7034    4.5779 ^ _44213_/Y (sg13g2_inv_1)
     1    4.0375    0.1291    0.2474    4.8253 v _44219_/Y (sg13g2_o21ai_1)
     1   23.7069    0.1400    0.3070    5.1323 v _44228_/X (sg13g2_or2_1)
     2  135.9034    2.6663    1.7545    6.8869 ^ _44229_/Y (sg13g2_a221oi_1)
     ...
     3  152.1251    0.9632    0.8307   12.2540 ^ place9802/X (sg13g2_buf_1)
                    0.9683    0.0603   12.3144 ^ g_unit[2].u_distance.magnitude_copy[107]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                       11.9442   data required time
The r05 setup miss of -0.667 ns is down to -0.370 ns with the per-unit strobe
copies of c36c6a1, on the same path type: the strobe copy, the target-select
multiplexer, whose last ``a221oi_1`` drives 136 fF with a 2.67 ns slew
(1.75 ns), then the subtraction, about 3.5 ns, to the magnitude copies. Hold
misses only where a bank's read address meets B_ADDR (0.85 ns hold time at
slow). The clock-slew miss is down from 30 pins to 3: each is a flop that the
leaf split left on a leaf net which still runs out to the far groups' new
buffers (the fix, to put the near flops behind a buffer of their own too, is
written for the next run).

The own checks on this layout (``make own-checks``): outline 1.6022:1,
53.8% (0.7608 mm2 of cells and 2.1133 mm2 of SRAM over 5.3404 mm2 of core),
clock trees (above), scan shift through all eight chains (676 to 707 flops),
four-state reset on RTL and netlist, SRAM-side resets and the hand-off views
(12 of 12 items) pass. The fanout check fails::

    FAIL fanout: 10 data-path registers drive more than 16 sinks, worst u_point.g_issue_unit[0].g_issue_axis[0].copy[4]$_DFF_PN0_/Q (26)

The strobe copies of unit 0 take the loads of the ``in_flight`` taps, which
have the same next state and which synthesis merged onto the kept copies;
``u_capture.upper_index[4]`` (18) and ``write_slot[0]`` (17) are over too.
Every own check's self-test rejected its bad input in this session
(``make own-checks-selftest``).

Areas and the outline they give
-------------------------------

From the routed ``base`` layout (own outline check, sign-off's placement
figures): 0.7608 mm2 of standard cells without fill (48,280 placed cells) and
2.1133 mm2 of SRAM (eight macros of 685.49 x 385.37 um), over 5.3404 mm2 of
core, 53.8%. The outline that gives exactly 53% with these areas, 1.6:1 with the long side south and the 30.24 um margin, on
the site and row grids::

    core 2,964.00 x 1,829.52 um = 5.4227 mm2   (53.0%)
    die  3,024.48 x 1,890.00 um                 (1.6003:1)

against the present core of 2,943.36 x 1,814.40 um and die of
3,003.84 x 1,874.88 um (1.6022:1). The present outline is within the
floorplan check's 3 points of 53%, so it is kept until the RTL changes still
to come have been laid out; the figures above are the basis for fixing it.

Post-route ECO
--------------

``flow/eco.tcl`` on the routed ``base`` database, 79 minutes with 8 threads::

    ECO before: worst setup -0.338 ns, worst hold -0.157 ns (both corners)
    ECO before: max slew violations 24, max capacitance violations 8
    ECO trees: core_clk - cfg_clk mean insertion -0.059 ns at slow, -0.023 ns at fast
    ECO trees: 2 chain steps, core_clk - cfg_clk -0.046 ns at slow, -0.018 ns at fast
    [INFO RSZ-0038] Inserted 29 buffers in 44 nets.
    [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 67 hold buffers.
    ECO: 218 nets changed by the repairs; 48185 signal wires removed to route again
    ECO after: worst setup -0.512 ns, worst hold 0.035 ns (both corners)
    ECO after: max slew violations 23, max capacitance violations 5

Two earlier trials on r05's database stopped in detailed routing: the router
could not read back its own diagonal pin-access segments at the SRAM pins and
then at the ports (DRT-1010), and with only the touched nets' wires removed it
counted 435,753 violations after its first pass. So every signal wire is
removed and the block routed again along its global routes (11,066 violations
after the first pass, 0 after the ninth, then one antenna round).

Its starting figures matched sign-off's on r05 (setup -0.626 against -0.667 ns,
10 slew pins as sign-off), but its closing figures are too pessimistic: it
scales resistance and capacitance by 1.11 and 0.89, where sign-off scales the
capacitance only, by 1.12 and 0.88 (sign-off's note on the corners). And its
repairs time their own new nets without wires (EST-0027), so the buffers it
added for slew and load left long nets behind them.

Sign-off timing of the ECO layout (``-D variant=eco --only
slack,clocks,electrical``)::

    fail setup/func/slow_1p08V_125C: -0.023928 ns (at least 0), u_point.g_issue_unit[2].g_issue_axis[0].copy[2]$_DFF_PN0_/Q to g_unit[2].u_distance.magnitude_copy[97]$_DFF_P_/D; 3 of 11511 endpoints miss, by 0.0597 ns in all
    fail slew/func/typ_1p20V_25C: 307.57 ps (at most 150), u_regs.g_centre[11].g_axis[1].value[7]$_DFF_PN0_/CLK; 3 of 5472 pins over
    fail slew/func/slow_1p08V_125C: 23 pins over; worst _48240_/A 2.918 ns (at most 2.507), _48237_/A_N 2.918 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst _69352_/X 323.8 fF (at most 300), g_bank[7].u_bank.u_sram/B_DOUT[11] 78.78 fF (at most 64)
    figures: period_ns=10 setup_slack_ns=-0.023928 hold_slack_ns=0.033909

Hold is met at every corner in both modes, and setup misses by 24 ps on three
endpoints of the same select path, where an ``a221oi_1`` still drives 129 fF.

The other groups on the ECO layout (``-D variant=eco --only
function,logic,layout,timing,lvs``; DRC left out, since the deck ran for hours
on the base layout): function, logic, LVS, grid, power (82.2 mW), IR drop
(0.10%), placement, antenna pass; slack, clocks and electrical as above. The
routing check fails::

    fail rules/Min_Area/Metal2: 7490 in .../routing/violations.txt: _00011_ at 463.680 477.120 um, ...
    fail rules/Min_Area/Metal3: 1285 ...
    fail rules/Min_Area/Metal4: 717 ...
    fail rules/Metal_Spacing/Metal2: 9 ...
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO wrote its database after its closing extraction, which dropped the
router's patches. The ECO layout therefore stays a trial: the block is
finished from the base layout (``make gds``), and ``make eco-gds`` builds the
trial. Three changes are written for the ECO's next run: the database is
written before the extraction, the repairs get wider slew and load margins
and a wire-length bound, and the near flops of a split clock leaf go behind a
buffer of their own.
