r02 and r03: placement density and global routing
==================================================

The first placements ran the full RTL through synthesis, floorplan, scan
replacement, power grid, global placement and scan stitching with the flow in
``flow/`` (8 threads, slow and fast corners). Synthesis gave 43,677 cells, of
which 8,537 buffers and 2 ties, 5,252 flip-flops and 136 clock gates, and
0.612 mm2 of standard cells. The floorplan generator sized the core for
0.700 mm2 (0.533 mm2 without the synthesis buffers, 0.076 mm2 for scan and 15%
for the clock tree and repair): core 2,937.60 x 1,806.84 um, die 2,998.08 x
1,867.32 um (1.6056:1, long side south).

r02, placement density 0.60
---------------------------

Global placement packed the logic into the middle of the core. Worst setup
slack was +0.46 ns at global placement. Global routing then ran its extra
iterations for about 50 minutes without clearing the overflow, all of it on
Metal3, one track over in a few hundred gcells around the register file and
its 124 clock gates::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_regs.g_centre\[7\].g_axis\[1\].register_clk

The run was stopped. The standard cells fill only about a quarter of the free
rows, so there is room to spread them.

r03, placement density 0.45
---------------------------

With ``PLACE_DENSITY`` at 0.45 the logic spreads over the space between the
SRAM rows (picture ``jalori_rtb_place.png``) and global routing finished in
1 minute 44 seconds with no overflow::

    Metal2          309744        107256           34.63%             0 /  0 /  0
    Metal3          539825        178276           33.02%             0 /  0 /  0
    Metal4          763746         80944           10.60%             0 /  0 /  0
    Metal5          976159         92939            9.52%             0 /  0 /  0
    Total          2589474        459415           17.74%             0 /  0 /  0

The corner channels hold the read-data registers and tie cells only, and the
lanes of the corner pairs sit outside the channel mouths under the soft
blockages, as the review finding on the corner channels asked. Worst setup
slack at the slow corner was +1.04 ns after global placement and +0.98 ns after
detailed placement (the SRAM read of bank 1 into its read-data register); the
reset ports' maximum delay had +3.49 ns and cfg_clk +3.68 ns. Utilization was
52.5% after global placement and 55.1% after an untuned clock tree, which used
1,910 ``sg13g2_buf_16`` and put core_clk's insertion delay near 3.8 ns.

Not checked in these runs: detailed routing, the clock-tree targets, and IR
drop.
