Jalori-RTB interface
====================

This document gives what is seen at the ports and registers of ``jalori_rtb``:
every port, every register, the cycle on which each port acts, and the outcome
wherever two requests meet on one address or resource. It is complete enough to
write a testbench or a reference model from. Internal structure is in the
specification.

Conventions
-----------

Cycle *t* of a clock is the period that ends with its rising edge number *t*. An
input "in cycle *t*" is sampled at the edge that ends cycle *t*, and an output
"in cycle *t*" is driven from a register loaded at the edge that starts it. A
core cycle is a ``core_clk`` cycle. ``cfg_clk`` rises on every other
``core_clk`` rising edge, so each ``cfg_clk`` edge is also a ``core_clk`` edge.

``DISTANCE_UNITS`` (parameter of ``jalori_rtb``, 3 or 2) sets two constants used
below. The delivered block uses 3.

.. list-table::
   :header-rows: 1

   * - DISTANCE_UNITS
     - point interval *I* (core cycles)
     - latency *L* (core cycles)
     - first read *R0* (core cycles after the request)
   * - 3
     - 8
     - 27
     - 12
   * - 2
     - 10
     - 30
     - 15

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 50 MHz, divided from ``core_clk`` outside the block
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``adc_data``
     - in
     - 160
     - core
     - channel *c* (0 to 15) in bits 10c+9 to 10c, two's complement
   * - ``adc_strobe``
     - in
     - 1
     - core
     - one sample on all 16 channels
   * - ``seq_x``, ``seq_y``, ``seq_z``
     - in
     - 16 each
     - core
     - focal point, two's complement, an eighth of a sample's travel per unit
   * - ``seq_tag``
     - in
     - 8
     - core
     - returned with the point's output
   * - ``seq_valid``
     - in
     - 1
     - core
     - point request (no back-pressure)
   * - ``up_sample``
     - out
     - 20
     - core
     - beamformed sample, two's complement
   * - ``up_tag``
     - out
     - 8
     - core
     - tag of the request
   * - ``up_valid``
     - out
     - 1
     - core
     - one-cycle pulse per accepted point
   * - ``s_axi_*``
     - both
     -
     - cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data (signals listed below)
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 bypasses the reset synchronizers; 0 in operation
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable and clock-gate test enable; 0 in operation
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs (chains 0 to 5 on ``core_clk``, 6 and 7 on ``cfg_clk``)
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs; tied low in the RTL, connected when the chains are stitched

The AXI4-Lite signals are ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. There are no protection signals.

Pin order
---------

Each group of the south edge follows the pin order of the neighbouring block.
From west to east along the south edge: ``adc_data[0]`` to ``adc_data[159]``,
``adc_strobe``, then ``core_clk``, ``core_rst_n``, then ``seq_valid``,
``seq_tag[0]`` to ``seq_tag[7]``, ``seq_x[0]`` to ``seq_x[15]``, ``seq_y[0]``
to ``seq_y[15]``, ``seq_z[0]`` to ``seq_z[15]``, then ``up_valid``,
``up_tag[0]`` to ``up_tag[7]``, ``up_sample[0]`` to ``up_sample[19]``. The west
edge holds, from south to north, ``cfg_clk``, ``cfg_rst_n`` and the AXI4-Lite
signals in the order listed above, bits from 0 upwards. The east edge holds
``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]`` and ``scan_out[0]``
to ``scan_out[7]``, from south to north.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in each clock domain that it acts on. A reset that falls or rises
at least a setup time before a rising edge of a clock counts that edge as the
first after the change; a later change makes the next edge the first.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - while it is active
   * - ``core_rst_n``
     - Abandons every point in flight and any capture burst. Clears the capture
       slot pointer, the four slot valid flags and the counters
       ``DROPPED_REQUESTS``, ``IGNORED_STROBES`` and ``DISCARDED_BURSTS``.
       Drives ``up_valid``, ``up_sample`` and ``up_tag`` to zero at once. The
       configuration registers and the SRAM contents keep their values.
     - Strobes and requests are ignored and not counted. AXI writes to
       ``CONTROL`` and reads of ``CAPTURE_STATUS`` and the three core counters
       get SLVERR.
   * - ``cfg_rst_n``
     - Clears every configuration register, ``REFUSED_WRITES`` and the core
       counters ``DROPPED_REQUESTS``, ``IGNORED_STROBES`` and
       ``DISCARDED_BURSTS``. Abandons every point in flight and drives
       ``up_valid``, ``up_sample`` and ``up_tag`` to zero at once. The capture
       carries on. A ``CONTROL`` write whose handshake completed before the
       reset is still carried out.
     - All AXI ready and valid outputs are low and a pending response is
       dropped. Requests are ignored and not counted.

First cycle served after a reset, counting rising edges of the named clock from
the release:

.. list-table::
   :header-rows: 1

   * - port
     - after ``core_rst_n``
     - after ``cfg_rst_n``
   * - sequencer (``core_clk``)
     - a request in the cycle that ends at the third edge is accepted, one at the
       second edge is dropped and not counted
     - the same, counted on ``core_clk``
   * - ADC bank (``core_clk``)
     - strobe-free cycles are counted from the cycle that ends at the third edge;
       see Capture
     - not affected; its events are counted from the cycle that ends at the
       second edge
   * - AXI ``CONTROL`` write, status reads (``cfg_clk``)
     - a handshake at the third edge is served, one at the second gets SLVERR
     - as for any AXI access
   * - AXI, any access (``cfg_clk``)
     - not affected
     - valids are first sampled at the third edge, so the first handshake
       completes at the fourth

A sender without back-pressure therefore waits four edges after the release to
cover a release that misses setup.

Capture
-------

A strobe marks one sample on all 16 channels. Strobes come in bursts of 256,
one per transmit event, nominally every fourth cycle. Each burst goes to one of
four event slots, and the slot pointer advances by one (modulo 4) at the end of
every burst, complete or not, so one lost strobe at the nominal spacing does not
shift later events. A gap of nine cycles or more inside an event (two strobes
lost in a row, or one at a spacing of five or more) splits it into two
discarded bursts, and later events are then one slot on until a capture restart
or core reset.

The capture is in one of three states, readable in ``CAPTURE_STATUS``.

``sync`` (after a core reset or a capture restart)
   Strobes are ignored and not counted. Once eight consecutive cycles have
   passed without a strobe, the capture goes to ``idle`` and the next strobe
   starts a burst. After a reset the first counted cycle is the one that ends at
   the third ``core_clk`` edge after release.

``idle``
   A strobe in cycle *t* starts a burst in the slot that the pointer names. It
   is sample 0. That slot's valid flag reads 0 from cycle *t* + 2 on.

``burst``
   Let *a* be the cycle of the last accepted strobe. A strobe in cycle *t*:

   * with *t* - *a* at most 3 is ignored, and ``IGNORED_STROBES`` counts it;
   * with *t* - *a* from 4 to 8 is the next sample of the burst. Samples beyond
     the 256th are not stored and make the burst over-long.

   If no strobe is accepted in cycles *a* + 1 to *a* + 8, the burst ends. A
   burst of exactly 256 samples sets its slot's valid flag. Any other burst is
   discarded: ``DISCARDED_BURSTS`` counts it and its slot stays invalid. In
   both cases the pointer advances. The new flag and pointer read from cycle
   *a* + 10 on, and a strobe in cycle *a* + 9 or later starts the next burst.

A capture restart (``CONTROL``) abandons a burst in progress without counting
it, leaves that slot invalid, loads the pointer with ``RESTART_SLOT`` and enters
``sync``. It acts after the strobes of earlier cycles. A strobe in the cycle
that ends at its edge starts nothing and is not counted, a burst that would end
in that cycle is abandoned, and ``sync`` counts from the next cycle. A core
reset does the same with slot 0 and also clears every valid flag.

Samples are stored as they arrive. Word *k* (0 to 127) of a channel's stream in
a slot holds samples 2k, 2k+1 and 2k+2 in bits 9:0, 19:10 and 29:20. Bits 31:30
are zero, and so is the third field of word 127. A slot that is being written
is invalid, so a point never combines samples of two events, and a sample of a
burst that is later discarded never reaches a sum.

Points
------

A request is ``seq_valid`` high in cycle *r*, with the point and tag on
``seq_x``, ``seq_y``, ``seq_z`` and ``seq_tag``. It is accepted when no reset is
active (see Resets) and no request was accepted in cycles *r* - *I* + 1 to
*r* - 1 since the last reset. Otherwise it is dropped, and ``DROPPED_REQUESTS``
counts it unless a reset is active.

Each accepted request gives one ``up_valid`` pulse, with ``up_tag`` equal to its
tag and ``up_sample`` equal to the sum below. The latency is *L* ``core_clk``
cycles (27 in the delivered block) from the edge that accepts ``seq_valid`` to
the edge that presents ``up_valid``, the same for every point. These are the
edges that end cycle *r* and cycle *r* + *L*, so ``up_valid`` is high in cycle
*r* + *L* and in no other cycle, and the uplink samples it at the edge that ends
that cycle.
``up_sample`` and ``up_tag`` hold their values until the next pulse. Requests
every *I* cycles give one output every *I* cycles.

The point uses the configuration in force after the edge that ends cycle *r*
(a write whose handshake completes at that edge is seen).

For a virtual source or subarray centre *q* with coordinates (qx, qy, qz), the
distance is

   dist(q) = floor(sqrt((x - qx)^2 + (y - qy)^2 + (z - qz)^2))

computed exactly. The differences are 17-bit, the sum 34-bit and the root
17-bit. tx(e) is the distance to virtual source *e* and rx(c) the distance to
subarray centre *c*.

The point takes eight reads, j = 0 to 7. Read *j* handles event e = j mod 4 for
channels 8 * (j div 4) to 8 * (j div 4) + 7. For event *e* and channel *c*:

* D = tx(e) + rx(c) - ``ZONE_START``, a 19-bit signed value;
* n = floor(D / 8) and f = D mod 8 (so f = D[2:0]);
* the term is used when 0 <= n <= 254 and slot *e*'s valid flag reads 1 in
  cycle *r* + *R0* + *j*; otherwise it is zero;
* s(i) is sample *i* of channel *c* in slot *e* (10-bit two's complement);
* I = (8 - f) * s(n) + f * s(n + 1), exact, 14-bit signed;
* term = w(e, c) * I, exact, 19-bit signed, where w is the 6-bit unsigned weight.

S is the exact sum of the 64 terms (25-bit signed) and ``up_sample`` is S / 32
rounded half to even: with Q = floor(S / 32) and R = S - 32Q, the result is
Q + 1 when R > 16, Q + (Q mod 2) when R = 16, and Q otherwise. It always fits
20 bits.

Example: a single used term with w = 63, f = 0 and s(n) = 511 gives S = 257544
and ``up_sample`` = 8048 (257544 / 32 = 8048.25). S = 48 gives 2 (1.5 rounds
to 2) and S = 80 gives 2 (2.5 rounds to 2).

AXI4-Lite slave
---------------

The slave serves one write and one read at a time, independently.

Write
   When the slave samples ``s_axi_awvalid`` and ``s_axi_wvalid`` both high in a
   cycle with no write response pending and ``s_axi_awready`` low, it drives
   ``s_axi_awready`` and ``s_axi_wready`` high together in the next cycle, and
   the handshake completes at the end of that cycle. The write takes effect, or
   is refused, at that edge. ``s_axi_bvalid`` is high from the next cycle until
   ``s_axi_bready`` is sampled high.

Read
   When the slave samples ``s_axi_arvalid`` high in a cycle with no read
   response pending and ``s_axi_arready`` low, it drives ``s_axi_arready`` high
   in the next cycle, and the handshake completes at the end of that cycle. The
   register is read at that edge. ``s_axi_rvalid`` with ``s_axi_rdata`` and
   ``s_axi_rresp`` is high from the next cycle until ``s_axi_rready`` is
   sampled high.

A response is OKAY (0) or SLVERR (2). A refused read returns zero data. Address
bits 1:0 are ignored. A read and a write of one register that complete at the
same edge return the old value.

A write is refused with SLVERR, changes nothing and is counted in
``REFUSED_WRITES`` when:

* its address is unmapped or read-only;
* ``s_axi_wstrb`` is not 1111 (only whole words are written);
* it writes ``ZONE_START``, a ``SOURCE``, ``CENTRE`` or ``WEIGHT`` register
  while a point is in flight, that is, in the core cycle that ends at the
  handshake edge there is an accepted request from cycle *r* with
  *r* + 1 <= cycle <= *r* + *L* (a point abandoned by a reset is in flight
  until the first ``core_clk`` edge after the reset asserts, so a write at that
  edge is still refused);
* it writes ``CONTROL`` while the core reset, as synchronized into the
  ``cfg_clk`` domain, is active.

A read gets SLVERR when its address is unmapped, or when it reads
``CAPTURE_STATUS`` or one of the three core counters while the core reset, as
synchronized into the ``cfg_clk`` domain, is active.

Registers
---------

Offsets are in bytes. Every register reads zero in bits it does not define.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - read
     - 0x4A520001
   * - 0x004
     - ``CONTROL``
     - write (reads 0)
     - [1:0] ``RESTART_SLOT``, [4] ``RESTART``, [8] ``CLEAR``
   * - 0x008
     - ``CAPTURE_STATUS``
     - read
     - [1:0] slot pointer, [7:4] valid flags (bit 4 + *e* for slot *e*),
       [16:8] samples accepted in the current burst, at most 256 (0 outside a
       burst), [17] the current burst is over-long, [25:24] state (0 ``sync``,
       1 ``idle``, 2 ``burst``). Every field shows a strobe in cycle *t*, or a
       burst or sync that ends in cycle *t*, from cycle *t* + 2 on, a restart
       from the cycle after its edge, and a core reset at once.
   * - 0x00C
     - ``DROPPED_REQUESTS``
     - read
     - [15:0] count, saturating at 65535
   * - 0x010
     - ``IGNORED_STROBES``
     - read
     - [15:0] count, saturating
   * - 0x014
     - ``DISCARDED_BURSTS``
     - read
     - [15:0] count, saturating
   * - 0x018
     - ``REFUSED_WRITES``
     - read
     - [15:0] count, saturating
   * - 0x01C
     - ``ZONE_START``
     - read, write
     - [17:0] unsigned, in the distance unit
   * - 0x040 + 16e + 4a
     - ``SOURCE[e]`` axis *a*
     - read, write
     - [15:0] two's complement; *e* 0 to 3, *a* 0 (x), 1 (y), 2 (z)
   * - 0x100 + 16c + 4a
     - ``CENTRE[c]`` axis *a*
     - read, write
     - [15:0] two's complement; *c* 0 to 15, *a* as above
   * - 0x200 + 4(16e + c)
     - ``WEIGHT[e][c]``
     - read, write
     - [5:0] unsigned; *e* 0 to 3, *c* 0 to 15

Every other offset is unmapped, including 0x00C + 16e above 0x040 (the fourth
word of each ``SOURCE`` and ``CENTRE`` group). All read-write registers reset to
zero. A ``CONTROL`` write with ``RESTART`` set restarts the capture at
``RESTART_SLOT``, and one with ``CLEAR`` set clears the four counters. Both act
at the first ``core_clk`` edge after the handshake, and either may be set with
the other. The four counters count the events listed under Capture, Points and
AXI4-Lite slave; each update reaches its register within three core cycles of
the event.

Requests meeting on one resource
--------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests less than *I* cycles apart
     - the later is dropped and counted
   * - a strobe less than four cycles after the last accepted one
     - ignored and counted
   * - a burst cut short, or over-long
     - discarded and counted, its slot invalid, the pointer advances
   * - a point while a slot is being written
     - that slot's terms are zero
   * - a point read and a capture write on one SRAM word in one cycle
     - cannot occur: only an invalid slot is written, and an invalid slot is
       never read
   * - a configuration write while a point is in flight
     - refused with SLVERR, nothing changes
   * - a configuration write at the edge that accepts a request
     - the write is done and the point uses the new value
   * - a capture restart during a burst
     - the burst is abandoned, not counted, its slot invalid
   * - a read and a write of one register at the same edge
     - the read returns the old value
   * - AXI write and read outstanding together
     - served independently, in any order
   * - a control write or status read during a core reset
     - SLVERR
