Jalori-RTB specification
========================

Jalori-RTB is the retrospective transmit beamformer of the matrix-probe ASIC.
Each of the four instances on the chip takes 16 micro-beamformed subarray
channels of RF, keeps the last four transmit events of one depth zone in eight
two-port SRAMs, and for every requested focal point sums 64 delayed,
interpolated and weighted samples into one 20-bit output. The block is hardened
once, flat, in IHP SG13G2 at 100 MHz and handed to chip integration as a macro.

What is visible at the ports and registers, with every cycle offset, is in the
Jalori-RTB interface document. This document covers how the block
is built, how its sizes and margins follow, and how it is laid out.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - level, top module, sign-off configuration
     - ``jalori_rtb``, the only level: one flat block with no hardened
       partition inside, so its sign-off timing is already flat and there is
       no hierarchy to time flat on top of it
   * - module prefix
     - ``rtb_``
   * - clocks (SDC names and ports)
     - ``core_clk`` (10 ns), ``cfg_clk`` (20 ns)
   * - resets
     - ``core_rst_n``, ``cfg_rst_n``, active low
   * - modes
     - ``func``, ``shift``
   * - sizing parameter
     - ``DISTANCE_UNITS``, 3 (2 allowed)
   * - SRAM
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, eight, each inside ``rtb_sample_bank``

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - job
   * - ``rtb_capture``
     - 1
     - registers the ADC bus, frames bursts, packs words and writes the banks
   * - ``rtb_sample_bank``
     - 8
     - one SRAM, its tie-offs and its read-data register
   * - ``rtb_point_control``
     - 1
     - accepts requests, holds the point, and runs the fixed schedule
   * - ``rtb_centre_select``
     - 1
     - picks the target of each distance unit in each issue slot; the targets
       of slots 1 and later are selected a cycle ahead and registered
   * - ``rtb_distance_unit``
     - DISTANCE_UNITS
     - differences, squares, their sum, and ``rtb_sqrt``
   * - ``rtb_sqrt``
     - one per unit
     - pipelined floor square root, 34 to 17 bits
   * - ``rtb_delay``
     - 1
     - the distance store, eight delay adders and the bank read addresses
   * - ``rtb_lane``
     - 8
     - pair select, interpolation and apodization
   * - ``rtb_sum``
     - 1
     - adder tree, accumulator, rounding and the output register
   * - ``rtb_axi_regs``
     - 1
     - AXI4-Lite slave and the register file on ``cfg_clk``
   * - ``rtb_reset_sync``
     - 4
     - reset synchronizers, one per reset and clock
   * - ``rtb_clock_gate``
     - one per gated register group (Clocks, resets and test)
     - wrapper of ``sg13g2_slgcp_1``

Data flow
---------

**Capture.** The ADC bus and strobe are registered at the pins. The capture
keeps the last two samples of each channel, and at the strobe of sample 2k+2 it
writes word k = {s(2k+2), s(2k+1), s(2k)} of every channel, so any adjacent pair
of samples comes from one word. Word 127 is written at strobe 255 with a zero
third field. Bank b holds channels b and b+8, so its address is {h, e, k}: h
selects channel b+8, e is the event slot and k the word. That is 2 x 4 x 128 =
1024 words, exactly one SRAM. Each strobe gives a bank two writes, one for each
of its channels, which go to port A in two different cycles.

Each burst clears its slot's valid flag at its first strobe and sets it only if
it ends with exactly 256 samples. Terms from an invalid slot are zero and the
bank is not read for them. This has three consequences that we rely on. A burst
that is cut short, abandoned by a restart or a reset, or over-long never reaches
a sum, although its samples were written as they came. A point taken during a
burst uses the other three events only, never a mix of two events. And because
only an invalid slot is written and an invalid slot is never read, a capture
write and a point read never meet on one SRAM word, which the two-port SRAM
does not handle. ``rtb_sample_bank`` asserts this in simulation.

The slot pointer advances at the end of every burst, complete or not. The
transmitter cycles through its four virtual sources without knowing what the
capture kept, so a slot pointer that stood still after a short burst would file
every later event under the wrong source. One lost strobe at the nominal spacing
does not end a burst. A gap of nine cycles or more splits an event into two
discarded bursts, and later events are then one slot on until a capture restart
or core reset.

**Points.** An accepted request is held in the point registers and enters a
shift line of valid bits, ``in_flight[1..L]``. Every pipeline step takes its
control from a fixed tap of this line. Requests are at least one interval
apart, so no two points ever share a window of taps, and the latency is fixed by
construction.

**Distances.** Each distance unit starts one distance per cycle:
differences of the 16-bit operands (17 bits), three squares compressed together
and summed (34 bits), then a 17-iteration digit-by-digit square root over six
pipeline groups. The narrow early iterations are grouped more densely than the
wide late ones, so that no group's chain of dependent add-subtract steps
exceeds about 7.5 ns at the slow corner. The sixth group's register is the
distance store itself.

**Schedule.** A point needs 20 distances. In issue slot s (cycle r + 1 + s),
unit u computes distance index i = s x DISTANCE_UNITS + u, in the order the
reads use them: rx(0) to rx(7), tx(0) to tx(3), rx(8) to rx(15). A distance
issued in cycle t is stored at the end of cycle t + 8. Read j needs tx(j mod 4)
and the receive distances of its channel half, so the first read can start in
the cycle after the last of those is stored:

.. list-table::
   :header-rows: 1

   * - DISTANCE_UNITS
     - slots
     - first read needs (stored in cycle)
     - read 1 to 3 need
     - read 4 needs
     - first read R0
   * - 3
     - 7
     - slots 0 to 2 (r + 12)
     - slot 3 (r + 13)
     - slots 4 to 6 (r + 16)
     - r + 12
   * - 2
     - 10
     - slots 0 to 4 (r + 14)
     - slots 4 and 5 (r + 15)
     - slots 6 to 9 (r + 19)
     - r + 15

With three units the reads of point p use each store entry before point p + 1,
eight cycles later, overwrites it (the tightest case is tx(3), last read in
cycle r + 19 and rewritten in cycle r + 21), so the store is single. A
double buffer is not needed and is not built.

**Target select.** Each unit and axis has its own copy of the issue strobes,
so that none drives more than 16 selects. The targets of slots 1 and later are
selected in the cycle before their slot and registered, and the slot's
difference starts from that register through one OR gate. Slot 0 follows the
accepting edge directly, and a configuration write at that edge must already
apply (interface, Requests meeting on one resource), so its target, a
configuration register, is gated by its own strobe; the held register is zero
in that cycle, since no strobe is high in a cycle that accepts a request. Run
r07 had the seven-way select and the difference in one cycle and missed setup
by 0.370 ns on that path.

**Delays.** In read j, lane b computes D = tx(j mod 4) + rx(b + 8 (j div 4)) -
zone start. The transmit distance reaches all eight adders through one
multiplexer, each receive distance one adder, and the zone start register eight
adders. The term's validity, the word address {j div 4, j mod 4, n >> 1}, the
pair select n[0] and the fraction are registered with the read.

**Lanes and sum.** Each lane selects the pair, interpolates exactly as
I = (8 - f) s(n) + f s(n+1) and multiplies by its weight. ``rtb_sum`` adds the
eight products in a tree, accumulates the eight reads into the exact sum S and
rounds S / 32 half to even into ``up_sample``.

Arithmetic widths
-----------------

.. list-table::
   :header-rows: 1

   * - quantity
     - range
     - bits
   * - coordinate difference
     - -65535 to 65535
     - 17 signed
   * - sum of three squares
     - below 3 x 2^32
     - 34
   * - distance
     - below 113,512
     - 17
   * - D = tx + rx - zone start
     - -262,143 to 227,022
     - 19 signed
   * - interpolated sample I
     - -4096 to 4088
     - 14 signed
   * - term w I
     - magnitude at most 63 x 4096 = 258,048
     - 19 signed
   * - sum S of 64 terms
     - magnitude at most 16,515,072
     - 25 signed
   * - ``up_sample`` = S / 32
     - magnitude at most 516,096
     - 20 signed

Pipeline and latency
--------------------

Cycle numbers count from the request in cycle r = 0, for DISTANCE_UNITS = 3.
Read j occupies each step one cycle after read j - 1.

.. list-table::
   :header-rows: 1

   * - step
     - register valid in cycle
   * - request register
     - 1
   * - held targets of issue slots 1 to 6 (selected one cycle ahead)
     - 2 to 7
   * - issue slots 0 to 6 (differences; slot 0 reads its target register
       directly)
     - 1 to 7
   * - difference, squares, sum of squares registers (slot 0)
     - 2, 3, 4
   * - square-root groups 1 to 5, store (slot 0)
     - 5 to 9, 10
   * - store of slot 2, needed by read 0
     - 12
   * - delay adders, bank address register (read 0)
     - 13
   * - SRAM read, read-data register
     - 15
   * - pair select and interpolation
     - 16
   * - apodization
     - 17
   * - adder tree
     - 18
   * - accumulator (reads 0 to 7)
     - 19 to 26
   * - rounding and output register, ``up_valid``
     - 27

L = 27. With two units the first read is three cycles later and L = 30, the
limit of the specification.

Clocks, resets and test
-----------------------

``core_clk`` (100 MHz) clocks everything except the AXI slave and the register
file, which run on ``cfg_clk`` (50 MHz). ``cfg_clk`` is divided from
``core_clk`` by the chip's clock generator and enters on its own pin with its
rising edges on every other ``core_clk`` rising edge. Both are timed together as
synchronous clocks, with no exception between them: the core reads the
configuration registers directly, and the register file reads the core's status
registers and its ``points_busy`` flag directly. Configuration writes are
refused while a point is in flight, so a point never sees a value change under
it. The two trees are built to the same insertion delay within 100 ps. The chip
may deliver the two pins up to 100 ps apart, so the constraints add 0.1 ns of
uncertainty to setup and hold between the two clocks.

The SRAM clock pins are clocked about 0.5 ns ahead of the registers around them.
This adds to the margin of the read path, which is the tightest in the block,
and covers most of the SRAM inputs' hold time (up to 0.85 ns on the address and
1.0 ns on the data at the slow corner). The cost falls on the SRAM input setup,
which has several nanoseconds to spare.

How the layout builds the trees: the SRAM clock pins are taken off ``core_clk``
before the tree builder runs, since it would otherwise balance them as a macro
tree of their own with delay buffers at the root of the whole tree. After the
tree is built, each SRAM's two clock pins are hung on a buffer of their own,
fed from the tree level that gives the 0.5 ns lead. Leaves whose registers lie
more than 140 um from their buffer (the register-file bits, which placement
spreads after their loads) are split behind buffers of their own, for the clock
slew limit. The tree builder places repeaters every 250 um in clusters of
at most eight sinks within 100 um and adds no dummy loads, and every buffer
that drives only register clock pins is then made ``sg13g2_buf_2``, or
``buf_4`` or its own size where a clock pin would see more than 150 ps at
slow. Each spare group's gate drives its four flops directly: the buffers
and the non-default rule that the tree builder puts behind it are taken out.
The tree builder balances each clock gate's branch with delay
buffers ahead of the gate, sized on its own estimate before the leaves are
split and resized. Each ``core_clk`` gate whose registers are then centred
more than 30 ps from the ungated registers at slow is moved onto the tree net
that makes up the difference, or gets a delay buffer of its own where no later
net is in reach, and the delay buffers left idle are taken out. A net that a
new tap would load past the same 150 ps at slow takes no gate. The SRAM taps
are then chosen on the balanced tree, and ``cfg_clk`` gets a chain of buffers
at its root to match ``core_clk``'s mean insertion delay, measured again after
legalization. A scripted repair after detailed routing (``flow/eco.tcl``, part of ``make
gds``) times the extracted wires at each corner's RC, moves the ``cfg_clk``
chain by whole buffers, delays the registers at ports that arrive more than
0.35 ns ahead of their mean, steps down the clock buffer of an SRAM that
leads by more than 0.62 ns, gives a clock buffer whose pins see too slow a
slew the next size up, repairs slew, load, hold and setup, and routes the
changed nets again (run records r08 to r10, r13 and r14). A last step
(``flow/eco_hold.tcl``) times that routed database on the same extracted
wires, puts a delay cell in front of each endpoint still under 0.02 ns of
hold, and routes only the nets it changed.

Every SRAM input, and every gate that an SRAM output drives, has an antenna
diode of its own (``flow/macro_diodes.tcl``), since the router's antenna check
does not see the metal and gates inside an SRAM. The inputs' diodes are placed
before detailed placement on the free sites nearest their pins, just outside
the halo, and held there. The gates' diodes follow before global routing. A
pin whose net a repair has split gets its diode back on its own net, and each
stage fails if a pin has no diode of its own within reach (30 um past the
halo for an input, 40 um for a gate). The post-route ECO also gives every
gate that an input port drives a diode of its own (``flow/port_diodes.tcl``),
since the port's driver joins such a net only through the chip's wiring.

Clock gates (``rtb_clock_gate`` around ``sg13g2_slgcp_1``, test enable on
``scan_en``) sit on the register-file write enables and on the distance units,
lanes and sum, which are enabled only while a point is in flight. Since release
1.1 the registers that load in few cycles have gates too, each opened for
exactly the edges on which its registers load:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable at the loading edge
   * - ``u_capture.u_sample_gate``
     - ADC sample registers (160)
     - ``adc_strobe`` at the port, since they take ``adc_data`` on the edge
       that registers the strobe
   * - ``u_capture.u_upper_gate``
     - upper half of the sample, one cycle later (80)
     - the strobe register
   * - ``u_capture.u_odd_gate``, ``u_even_gate``
     - last odd and even samples (160 and 80)
     - the odd and even store strobes
   * - ``u_capture.u_even_upper_gate``
     - even samples of channels 8 to 15 (80)
     - the even store strobe, registered
   * - ``u_capture.g_bank[b].u_port_gate``
     - address and data of bank b's write port (40 each)
     - a write of either half, or the core reset, so the pins hold between
       writes and are zero after a reset as before
   * - ``g_bank[b].u_bank.u_read_gate``
     - read data of bank b (30 each, two bits are constant)
     - the bank's read enable delayed by one cycle, since the SRAM data
       arrive one edge after the read
   * - ``u_point.u_accept_gate``
     - point coordinates and tag ring (80)
     - ``accept``, from ``seq_valid`` at the port

A gate whose enable comes from an input port takes it within the port's budget
(4.0 ns for ``adc_strobe``, 4.5 ns for ``seq_valid``). No gate has a timing
exception.

Each reset is asserted asynchronously and released through a two-stage
``rtb_reset_sync`` in its own domain, bypassed to the pin when ``test_mode`` is
high. Each domain also sees the other's reset through a synchronizer of its own,
so the point pipeline stops on a cfg reset, whose registers it depends on, and
the register file refuses core-side accesses during a core reset. The core
reset's crossing into ``cfg_clk`` asserts at once, as the capture and the
counters are reset, and releases at the second ``cfg_clk`` edge. One register
of each access takes it: ``s_axi_bresp`` decides a ``CONTROL`` write at its
handshake edge and ``s_axi_rresp`` a status read. The ``CONTROL`` pulses into
``core_clk`` pass only while ``s_axi_bresp`` is OKAY, ``REFUSED_WRITES`` counts
a refused write at the next ``cfg_clk`` edge from it, and ``s_axi_rdata`` is
zero unless ``s_axi_rresp`` is OKAY, so the registers that act on the decision
see it settled. ``points_busy`` and the ``CONTROL`` pulses are cleared at a
clock edge, never by a reset's assertion, so the register file's configuration
decisions and the capture's restart inputs change only at edges. The point pipeline, the output
registers and the counters are reset by either reset.
Registers that drive SRAM address, data or enable pins have no asynchronous
reset: an asynchronous clear just after a clock edge would move the SRAM pins
inside their hold window and could corrupt a stored word, so they are cleared
synchronously instead.

In ``shift`` mode both clocks run at 20 MHz (50 ns) from the tester, and
``scan_en`` and ``test_mode`` are 1. Eight chains (six on ``core_clk``, two on
``cfg_clk``) are stitched by placement, with no chain crossing a clock domain or
ending on a synchronizer's first stage. The spare flops (Spare cells and metal
revision) are on the chains like every other flop: their gates open in shift
through the test enable. The kit's Liberty gives the clock gate's output only
as a state function, and the timer then takes a gate whose enable is tied low
as closed whatever its test enable. The layout's timing sessions therefore read
run-time copies of the cell Liberty in which the gate's output also has the
function CLK and (GATE or SCE), so that the shift paths through the spare flops
are timed and repaired. The SRAM BIST inputs are tied inactive
and ``A_DLY`` and ``B_DLY`` tied high, as the SRAM datasheet requires.

Timing budgets
--------------

The targets are taken at the slow corner (1.08 V, 125 C) with 5% OCV on cells
and nets, and hold also at the fast corner.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - setup uncertainty, within a clock
     - 0.3 ns
   * - hold uncertainty, within a clock
     - 0.05 ns
   * - between ``core_clk`` and ``cfg_clk``
     - 0.1 ns more, setup and hold
   * - ADC bank inputs
     - 4.0 ns before the edge, from ``sg13g2_buf_2``
   * - sequencer inputs
     - 4.5 ns
   * - uplink outputs
     - 5.0 ns after the edge, 40 fF load
   * - AXI4-Lite inputs and outputs
     - 8.0 ns of the 20 ns period, 20 fF load
   * - minimum delays
     - 0 ns on every budget

The SRAM read is the tightest path. Its clock-to-output at the slow corner is
7.50 ns at a realistic clock slew and load, 7.875 ns with 5% OCV. With 0.3 ns
uncertainty and 0.35 ns setup of a scan flop, 10 - 0.3 - 7.875 - 0.35 = 1.475 ns
remain for the wire from DOUT to the read-data register, about 1.4 ns, plus the
0.5 ns by which the SRAM clock leads. Each read-data register therefore sits
against its DOUT pins.

Every register that would drive more than 16 cell inputs is duplicated in the
RTL and kept from merging in synthesis (the coordinate differences feeding the
squarers). The point coordinates reach three units, each transmit distance
reaches the eight delay adders through one multiplexer, and the zone start
register eight adders.

Area and floorplan
------------------

The estimates below are replaced by measured figures after the first synthesis
and the first full pass; the runs records hold those.

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - flip-flops
     - about 6,700 (1,400 on ``cfg_clk``)
   * - standard cells at synthesis
     - 33,000
   * - standard-cell area after scan, clock tree and repair
     - about 0.84 mm2
   * - SRAMs, 8 x 685.49 x 385.37 um
     - 2.113 mm2
   * - core at 53% utilization
     - about 5.6 mm2, 2.99 x 1.87 mm

Utilization is the placed standard-cell area (fill excluded) plus the SRAM area,
over the core area. The die is a 1.6:1 rectangle with the long side south,
where most pins are.

Four SRAMs stand in a row along the north edge, unrotated, so their pins (all on
the bottom edge, Metal2) face south into the core. The other four form two
stacked pairs in the south-west and south-east corners. In each pair the lower
SRAM is mirrored so its pins face up, the upper one faces down, and the channel
of about 120 um between them opens toward the centre. The SRAMs get 40 um
halos. Adjacent halos overlap, so the north row is 4 x 685.49 + 3 x 40 =
2,862 um long, which fits a core down to 0.6 mm2 of standard cells. Halos that
did not overlap would need 2,982 um, more than the core width at 0.80 mm2.

A corner channel is 120 um, of which 40 um is left between the halos. Its
strip of 685 x 40 = 27,400 um2 would be 97% full with the two lanes of the pair
(about 22,700 um2) and the 520 tie cells of the two SRAMs' unused inputs
(3,800 um2), so the channel holds only the read-data registers, the tie cells
and hold buffers, and its lanes sit just outside its mouth. Soft placement
blockages cover the channel mouths.

Each read-data register sits against its own DOUT pin (see Timing budgets
for the margin). The 32 ``B_DOUT`` pins are spread along the whole 685 um pin
edge, so after global placement each register is moved opposite its pin, on
the second row outside the halo, and legalization keeps it within about 75 um
of the pin. The wire from the register on to its lane has a whole cycle and
can be buffered.

The I/O registers sit along the south edge between the corner pairs, the
distance units and the adder tree in the centre, and the AXI slave near the west
pins above the south-west pair.

The pins follow a fixed order along each edge, listed below group by group in
that order. Every group on the south edge is in its neighbour's pin order. A
range such as ``adc_data[0]`` to ``adc_data[159]`` means every bit from the
first named to the last, in that order along the edge. The south pins are on
Metal2, the west and east pins on Metal3, and the north edge has no signal
pins.

.. list-table::
   :header-rows: 1

   * - edge, direction
     - group
     - pins, in order
   * - south, west to east
     - ADC bank
     - ``adc_data[0]`` to ``adc_data[159]``, ``adc_strobe``
   * - south
     - core clock and reset
     - ``core_clk``, ``core_rst_n``
   * - south
     - sequencer
     - ``seq_valid``, ``seq_tag[0]`` to ``seq_tag[7]``, ``seq_x[0]`` to
       ``seq_x[15]``, ``seq_y[0]`` to ``seq_y[15]``, ``seq_z[0]`` to
       ``seq_z[15]``
   * - south
     - uplink
     - ``up_valid``, ``up_tag[0]`` to ``up_tag[7]``, ``up_sample[0]`` to
       ``up_sample[19]``
   * - west, south to north
     - configuration clock and reset
     - ``cfg_clk``, ``cfg_rst_n``
   * - west
     - AXI4-Lite
     - ``s_axi_awaddr[0]`` to ``s_axi_awaddr[11]``, ``s_axi_awvalid``,
       ``s_axi_awready``, ``s_axi_wdata[0]`` to ``s_axi_wdata[31]``,
       ``s_axi_wstrb[0]`` to ``s_axi_wstrb[3]``, ``s_axi_wvalid``,
       ``s_axi_wready``, ``s_axi_bresp[0]``, ``s_axi_bresp[1]``,
       ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[0]`` to
       ``s_axi_araddr[11]``, ``s_axi_arvalid``, ``s_axi_arready``,
       ``s_axi_rdata[0]`` to ``s_axi_rdata[31]``, ``s_axi_rresp[0]``,
       ``s_axi_rresp[1]``, ``s_axi_rvalid``, ``s_axi_rready``
   * - east, south to north
     - test
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``

The flow places the pins in this order, taken from the floorplan settings
(``[pins]`` in ``flow/floorplan.toml``), and the floorplan check holds both the
placed database and the LEF abstract to it.

Power grid
----------

Metal1 rails; horizontal Metal5 straps over each SRAM, crossing its vertical
Metal4 supply pins; vertical TopMetal1 straps; and horizontal TopMetal2 straps,
which are the block's supply pins and meet the chip grid. Metal5 is also a
signal layer, so Metal5 straps over the core area are added only if the static
drop calls for them. The limit is 2% per rail, shared with the chip grid above,
whose drop adds to the block's.

Spare cells and metal revision
------------------------------

The layout carries spare cells so that a functional fix after the base layers
are made needs new metal masks only. They stand in groups spread over the
standard-cell rows, so that a change of about 100 logic gates and 16
flip-flops finds its cells within 300 um of any point of the rows, the die
edges and the corner channels included. Each group holds the cells below.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per group
     - inputs
   * - ``inv``
     - ``sg13g2_inv_1``
     - 4
     - tie-low
   * - ``nand``
     - ``sg13g2_nand2_1``
     - 4
     - tie-low
   * - ``nor``
     - ``sg13g2_nor2_1``
     - 4
     - tie-high
   * - ``xor``, ``xnor``
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 2, 1
     - tie-low
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 2
     - tie-low
   * - ``aoi``, ``oai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2, 1
     - tie-low, tie-high
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - tie-low
   * - ``diode``
     - ``sg13g2_antennanp``
     - 2
     - unconnected
   * - ``flop``
     - ``sg13g2_sdfrbp_1``
     - 4
     - data on tie-low, scan chained
   * - ``gate``
     - ``sg13g2_slgcp_1``
     - 1
     - enable on tie-low, test enable on ``scan_en``
   * - ``tiehi``, ``tielo``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 2, 5
     - at most eight loads each, the Liberty's fanout limit

Instances are named ``spare_<group>_<kind><n>`` (for example
``spare_g017_nand2``), so that an ECO's frozen-layout check can list the
spares it uses. The logic spares and diodes are placed after global
placement, legalized where they stand and kept (``dont_touch``), with every
output open.

A group holds 21 logic gates and 4 flops, so five groups in reach give 105
gates and 20 flops. The groups stand on a 180 um grid, each point taken to the
nearest row, and more groups are added, at least 45 um from the others, until
every point of the rows has five groups within 270 um. The 30 um below the
300 um of the rule cover the group's own extent and legalization. That gives
140 groups, 4,900 cells and 0.080 mm2 of cell area, about 1.5 points of
utilization. A group inside the south I/O band joins the band's placement
region. The groups are legalized before the placement improvement and then
held in place (``FIRM``), so later legalizations leave them where they are.
The rows of the two strips beside the north SRAM row, 10.56 um wide and too
narrow for a scan flop, are cut. ``make check-spares`` measures the capacity
on the final database over every third row at 10 um steps.

The spare flops are wired when the base is built, because a metal-only change
can neither add a sink to a clock, reset or scan-enable net that already
drives eight nor resize the buffer that drives it. Each group's flops sit
behind the group's own clock gate, on the clock of the registers around the
group (``cfg_clk`` near the AXI slave and the register file, ``core_clk``
elsewhere), so the tree builder gives them a branch of their own. Their reset
is the domain's synchronized reset, and they are stitched into the eight
chains like every other flop. In operation the gates are closed, so the
spares cost only the gates' clock pins, the tree that reaches them and
leakage.

To take a spare flop into use, an ECO moves its ``D`` from the tie-low cell
to the new logic, takes its ``Q`` (which also drives the next flop's scan
input and keeps doing so), and moves the gate's enable from the tie-low cell
to the new load condition, or to a tie-high cell of the group for a register
that loads on every edge. The other flops of the group then load with it, so
their ``D`` stays tied and they hold zero after a reset. The reset, the clock
and the scan enable are not touched.

The low four bits of ``ID`` are the metal revision. They come from
``rtb_revision``: for each bit a tie-high and a tie-low cell side by side,
both kept, with the bit's net on one of them. The value is 1, so ``ID`` reads
``0x4A520001``. A metal-only ECO changes a bit by moving its net to the other
cell with one via or strap. A revision change is a change of function, so it
comes with the ECO's patch of the ``REVISION`` parameter of ``rtb_revision``
and of the testbench's expected ``ID``. The flow's dead-logic removal and tie
repair leave the revision cells alone (``flow/keep_ties.tcl``), and the tie
repair runs before the spare groups exist.

Sizing
------

``DISTANCE_UNITS`` moves the area most: each unit is three 16-bit squarers, a
34-bit adder and a 17-step square root. With three units a point takes 8 cycles
(12.5 M points/s), with two 10 cycles. The value is set after the first
synthesis to the one whose cell count comes nearest the planned 33,000; the run
records hold both counts.
