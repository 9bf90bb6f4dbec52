r04: the first clock tree
=========================

The placement of r02 (density 0.60) was taken through the flow's stock clock
tree and timing repair, with 7 threads, in a copy of the build.

The tree met setup after repair (+0.020 ns at the slow corner, flow estimate)
but left hold misses on the SRAM inputs, whose hold times are up to 0.85 ns on
the address::

    final |       0 |     127 |            0 |    +1.5% |  -0.329 |  -8.661 | g_bank[0].u_bank.u_sram/A_ADDR[0]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The clock-tree report (``scripts/clock_tree_report.tcl``) on that database
showed why. The tree builder hangs the SRAM clock pins on its own macro tree,
which arrived 0.06 to 0.53 ns after the registers around each SRAM instead of
ahead of them, and cfg_clk's tree was 1.65 ns shorter than core_clk's::

    info  core_clk slow insertion mean 3.655 min 3.407 max 4.088 ns, skew 0.682 ns over 3839 registers
    info  cfg_clk  slow insertion mean 2.009 min 1.848 max 2.078 ns, skew 0.230 ns over 1413 registers
    FAIL  lead g_bank[0].u_bank.u_sram/B_CLK -0.360 ns ahead of 82 registers at slow (-0.335 at fast, window 0.3 to 0.7)

Global routing of this run did not converge either (the density of r02), and
it was stopped.

Fix: ``flow/clock_tuning.tcl``, sourced after the tree and before timing
repair, gives each SRAM a clock buffer of its own fed from the tree net whose
arrival puts the SRAM's clock pins about 0.5 ns ahead of its registers, and
lengthens cfg_clk's root with a chain of buffers until the two mean insertion
delays match. The tree's buffer list was also cut to ``sg13g2_buf_4`` and
``sg13g2_buf_8``, since the stock list used 1,910 ``sg13g2_buf_16``.
