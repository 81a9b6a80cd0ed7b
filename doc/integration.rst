Phecda-DSP integration notes
============================

Phecda-DSP sits on the module board beside the stacked SPAD sensor. It takes
events on two forwarded double-data-rate lanes, sends depth bytes on a
forwarded byte-wide port, and is configured over a serial register ring that
runs through every chip of the module. These notes give what a board or module
designer needs beyond the pad list (Phecda-DSP pad list) and the board timing
sheet (Phecda-DSP board timing). The rules themselves stand in the interface
specification, which these notes cite by section.

Unless noted, figures come from the second full sign-off run on the flow of
commit 314e42a (run folder ``build/signoff-final``) and from the own checks of
that run (``build/checks-final``). The release 1.1.1 run at commit dfb2b57
(record Release 1.1.1 sign-off run) moved the headline figures: 62.68 mW of
power (19.2 mW in the clock network), static drop 5.8 mV (0.48%) on ``VDD``
and 5.5 mV (0.46%) on ``VSS``, and the worst shape at 36.7% of its DC limit
(a ``VSS`` Metal1 rail). Its scan chains are those of the second run. Its
sign-off verdict is ``SIGNOFF OPEN``, with the item listed under Known
limitations.

Supplies
--------

The chip has five core supply pairs and five pad supply pairs. All signal
pads are 3.3 V CMOS on ``IOVDD``. The core runs at 1.2 V nominal and is timed
down to 1.08 V at the slow corner.

.. list-table::
   :header-rows: 1

   * - Net
     - Voltage
     - Pads
   * - ``VDD``
     - 1.2 V
     - north 2, south 2, east 1
   * - ``VSS``
     - 0 V
     - north 2, south 2, east 1
   * - ``IOVDD``
     - 3.3 V
     - west 2, north 1, east 1, south 1
   * - ``IOVSS``
     - 0 V
     - west 2, north 1, east 1, south 1

The west row carries the two lanes and only pad supplies, so the core current
enters from the north, south and east.

The interface specification gives no order in which the two supplies must come
up, and we have not analysed one. We hold ``rst_n`` low until both supplies are
stable and every clock runs.

Power and current
~~~~~~~~~~~~~~~~~

Sign-off's power check on the sustained workload (both lanes at full rate, mode
``func``, typical corner) gives 68.94 mW, of which 11.99 mW is in the pad cells.
The activity comes from a simulation without cell delays, so glitch power is
left out.

The static solution of the same run draws 47.50 mA from ``VDD``. The own check
``current_density`` splits it over the supply pads as follows. The limit of a
pad (747 mA) is set by the metal of its core supply pin in the LEF view,
because the kit gives no current rating for its supply pads.

.. list-table::
   :header-rows: 1

   * - Pad pair
     - ``VDD`` (mA)
     - ``VSS`` (mA)
   * - east 0
     - 19.7
     - 21.5
   * - north 0
     - 10.1
     - 7.8
   * - north 1
     - 8.5
     - 9.6
   * - south 0
     - 7.3
     - 6.5
   * - south 1
     - 1.9
     - 2.0

No pad carries more than 2.9% of its limit. Across the whole grid the worst
shape is a ``VSS`` Metal1 rail at 40.5% of the technology LEF's DC limit, and
the core ring stays under 3%. ``IOVDD`` and ``IOVSS`` feed no logic cell, so
neither sign-off nor the own check solves their current.

Static IR drop
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Limit
     - Where
   * - ``VDD``
     - 8.07 mV (0.67%)
     - 36 mV (3%)
     - ``clkbuf_leaf_2_in_clk_core`` at (1896.7, 1153.4) um
   * - ``VSS``
     - 6.58 mV (0.55%)
     - 36 mV (3%)
     - ``max_length21207`` at (1512.9, 2102.0) um

The solution is static, at the typical corner, with ideal supplies at the
bond pads. The current of the pad cells is left out. The fast corner draws more
current and was not solved.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source on the board
     - Note
   * - ``clk_core``
     - 115 MHz, or 125 MHz on a part of the 125 MHz grade
     - oscillator
     - 25 MHz in scan test
   * - ``lane0_clk``, ``lane1_clk``
     - 50 MHz, 50% duty
     - forwarded by the sensor with its lane
     - asynchronous to the core and to each other
   * - ``ring_clk``
     - 10 MHz
     - ring host
     - common to every chip of the ring
   * - ``depth_clk``
     - 57.5 MHz, or 62.5 MHz
     - this chip, ``clk_core`` / 2
     - runs whenever the core is out of reset

A lane clock may stop only while its lane is disabled or in reset. Both lanes
are enabled when ``rst_n`` is released (``CONTROL`` resets to 0x18), so both lane
clocks must run from then on. A lane whose clock is to stop is first disabled
(``lane_enable``) or reset (``lane_reset``) over the ring. ``ring_clk`` may
stop between packets, and ``clk_core`` may run below its grade down to 83 MHz
(interface specification, Clocks).

Power-up and reset
------------------

We bring the chip up in this order:

1. Supplies up, ``rst_n`` low, ``test_mode`` and ``scan_en`` tied low.
2. Start ``clk_core``, both lane clocks and ``ring_clk``.
3. Keep ``rst_n`` low for at least 200 ns with every clock running, then
   release it. Each domain leaves reset on its own clock edges, at the times
   given in the interface specification (Resets).
4. The core clears the histogram banks and writes the default state of every
   pixel (512 core cycles, 4.5 us at 115 MHz and 4.1 us at 125 MHz), and waits for a full copy of the ring
   configuration. ``STATUS.ready`` then rises.
5. Program ``EXPOSURE``, ``TOLERANCE`` and ``THRESHOLDS`` over the ring, and
   read ``STATUS`` until ``ready`` is set. The start bit of the first packet
   must reach the chip no earlier than the fourth rising edge of ``ring_clk``
   after the release, because the ring node misses an earlier one and then
   stays misaligned (interface specification, Resets).
6. Send the first ``frame_start``.

A ``frame_start`` edge before ``ready`` is ignored. One in the first cycle after
``ready`` rises is accepted.

Minimum reset lengths (interface specification, Resets):

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` low
     - everything, ring registers to their reset values
     - 200 ns (two ``ring_clk`` cycles), every clock running
   * - ``CONTROL.core_reset``
     - the core and both lanes, not the ring registers
     - 8 ``ring_clk`` cycles
   * - ``CONTROL.lane_reset[i]``
     - lane ``i``'s capture, FIFO and gating unit
     - 8 ``ring_clk`` cycles

Two ring writes are always at least 46 ``ring_clk`` cycles apart, so a write
that sets a reset bit followed by one that clears it always meets the minimum.
After a core reset the programmed configuration stays in the ring registers and
is copied again before ``ready`` rises, so nothing needs to be written again.
While the core is in reset, ``frame_done``, ``depth_valid``, ``depth_clk`` and
``depth_data`` are held low, and while ``rst_n`` is low, ``ring_out`` is low.

Register ring
-------------

The host drives ``ring_in`` of the first chip, and each ``ring_out`` drives the
next chip's ``ring_in``. The last chip returns to the host. Every chip samples
``ring_in`` on a rising edge of ``ring_clk`` and drives the bit on ``ring_out``
from that edge, so the next chip samples it one cycle later and each chip adds
one bit of delay (interface specification, Ring). The line idles low.

A packet is 45 bits, each field least significant bit first (interface
specification, Packet):

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - start
     - 1
     - always 1
   * - hop
     - 4
     - chips still to pass before the target
   * - done
     - 1
     - set by the target
   * - write
     - 1
     - 1 for a write
   * - address
     - 6
     - register address
   * - data
     - 32
     - write data, or read data from the target

Every chip decrements ``hop`` as it passes, and the chip that receives ``hop``
at 0 with ``done`` clear acts on the packet. The host checks ``done`` in the
returned packet and takes read data from it. At least one idle bit must
separate packets, and a ring holds at most 16 chips. A packet takes 45 ring
cycles plus one per chip, 4.6 us for a single chip at 10 MHz. The register map
is in the interface specification (Registers).

Phecda-DSP board timing gives the ring's slack against a 40 ns input delay
and a 50 ns output delay on the 100 ns period. The minimum delays are 0 ns,
so ``ring_in`` may change at the ``ring_clk`` edge.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

The core keeps its own copy of ``EXPOSURE``, ``TOLERANCE``, ``THRESHOLDS`` and the
lane enables. A four-phase handshake refreshes it from the ring registers
without pause. Note that the three frame settings take effect only at the next
accepted ``frame_start``, so a write during a frame never changes that frame.
The lane enables act when the copy arrives, within 2 us of the write. The
status counters reach the ring by a second handshake and are at most 2 us old
when read, with all counters of one read taken in the same core cycle.

Release detection
~~~~~~~~~~~~~~~~~

Software tells the releases apart by a read of ``REVISION`` (0x05). Release
2.1 returns 2. Releases 1.2, 2.0, 2.0.1 and 2.0.2 return 1, since releases 2.0,
2.0.1 and 2.0.2 have release 1.2's register map. Release 1.1.1 returns 0, since
0x05 is an unused address there, and its ``STATUS`` bits 5:4 read 0. ``ID`` is
the same on all. Software that finds revision 0 must not read the lane overflow
flags and uses ``DROPPED`` alone. The speed grade of a part from release 2.0 on
is marked on the part and is not readable over the ring. Releases 2.0.1 and
2.0.2 differ from 2.0 in their layout alone, and release 2.1 from 2.0.2 in its
Metal1 to Metal5 and Via1 to Via4 masks.

From release 1.2 on, ``STATUS.lane_overflow[i]`` tells which lane dropped
events since the last reset of the core. It is set for exactly the drops that
``DROPPED`` counts, and a lane reset does not clear it.

Around a core reset, release 2.1 returns the reset values (zeros, with
``STATUS.ready`` 0) for every status read from the write that sets
``CONTROL.core_reset`` until the first snapshot after the reset reaches the
ring registers, about 0.5 us after the write that clears it. Software can
therefore poll ``STATUS.ready`` right after the clear. On releases 1.1.1 to
2.0.2, status reads from the write that sets ``core_reset`` until 2 us after
the write that clears it are undefined, so software must wait 2 us after the
clear before any status read (interface specification, Status reads around a
core reset).

Frame cycle
-----------

A rising edge on ``frame_start`` starts a frame. The input is synchronized to
``clk_core``, so both of its levels must last at least three core cycles
(26 ns at 115 MHz, 24 ns at 125 MHz). The core then runs:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
     - Time at 115 MHz
     - Time at 125 MHz
   * - exposure
     - ``EXPOSURE.cycles``, at least 16
     - set by the host
     - set by the host
   * - drain
     - at most 40
     - 0.35 us
     - 0.32 us
   * - wait for the previous depth stream
     - only if it has not ended
     -
     -
   * - update pass
     - 2,138 measured, at most 2,300
     - 18.6 us
     - 17.1 us
   * - depth stream, during the next exposure
     - 12,288 (6,144 bytes)
     - 106.8 us
     - 98.3 us

``frame_done`` rises at the end of the update pass and falls when the next
``frame_start`` is accepted. A ``frame_start`` edge just before the end of the
pass can leave it high for a single core cycle (interface specification,
Frame protocol), so a host that samples the level can miss it. The first byte
of the frame's depth stream follows within 10 core cycles of the rise
(interface specification, Depth port). The receiver counts 6,144 bytes per
frame and samples on the falling edge of ``depth_clk`` while ``depth_valid``
is high.

The update-pass count is ``bench_update_cycles`` of the sustained bench run
in the sign-off run (see Phecda-DSP round trip and update pass).

Minimum frame period
~~~~~~~~~~~~~~~~~~~~

The pass of a frame waits for the depth stream of the previous frame. To avoid
that wait, the period from ``frame_start`` to ``frame_start`` must be at least
14,448 core cycles (125.6 us at 115 MHz, 115.6 us at 125 MHz), which covers the stream, the pass and the start
synchronization (interface specification, Minimum frame period). A shorter
period is legal. It delays the pass and sets ``STATUS.stream_overrun``. A
stream that pauses during the next exposure (interface specification, Depth
port) can cause the same wait at a longer period. An edge that arrives before
the core is back in idle is ignored and sets ``STATUS.start_ignored``.

Scan test
---------

In the module ``test_mode`` and ``scan_en`` are tied low. On the tester,
``test_mode`` high switches the lane and ring domains onto ``clk_core`` through
the clock muxes and takes every asynchronous reset straight from ``rst_n``. The
ring reset bits and the reset synchronizer outputs are blocked, so a shifted
pattern can never reset a chain. ``test_mode`` should change only while
``clk_core`` is stopped, because it switches those clock muxes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``clk_core``
   * - ``shift``
     - 1
     - 1
     - held high
     - 25 MHz (40 ns)
   * - ``capture``
     - 1
     - 0
     - tester input
     - 25 MHz (40 ns)

Chains
~~~~~~

Eight chains run from scan inputs on the lane data pads to scan outputs on the
depth data pads. Each starts at the falling-edge capture flop of its own input
pad, which samples half a period after the tester drives it and adds no shift
cycle. The lengths below are from the chain table of the flow run that made the
sign-off database (``build/flow2/4_place.scan.txt``, flow of 314e42a).

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Flops
     - Shift cycles
     - Lockup latches
   * - 0
     - ``lane0_data[0]``
     - ``depth_data[0]``
     - 1,378
     - 1,377
     - 0
   * - 1
     - ``lane0_data[1]``
     - ``depth_data[1]``
     - 1,381
     - 1,380
     - 1
   * - 2
     - ``lane0_data[2]``
     - ``depth_data[2]``
     - 1,381
     - 1,380
     - 2
   * - 3
     - ``lane0_data[3]``
     - ``depth_data[3]``
     - 1,381
     - 1,380
     - 1
   * - 4
     - ``lane1_data[0]``
     - ``depth_data[4]``
     - 1,376
     - 1,375
     - 1
   * - 5
     - ``lane1_data[1]``
     - ``depth_data[5]``
     - 1,381
     - 1,380
     - 2
   * - 6
     - ``lane1_data[2]``
     - ``depth_data[6]``
     - 1,381
     - 1,380
     - 2
   * - 7
     - ``lane1_data[3]``
     - ``depth_data[7]``
     - 1,379
     - 1,378
     - 1

A full load takes 1,380 shift cycles, 55.2 us at 25 MHz, and the unload of
one pattern overlaps the load of the next. The own scan shift simulation
passed on the sign-off netlist with 4,189 to 4,194 bits checked per chain and
no reset event during the shift.

Protocol
~~~~~~~~

1. With ``clk_core`` stopped and ``rst_n`` high, set ``test_mode`` high.
2. Set ``scan_en`` high and shift 1,380 cycles at 40 ns.
3. Set ``scan_en`` low and apply the capture cycles. ``rst_n`` stays high
   through shift and capture.
4. Set ``scan_en`` high and shift the response out while the next pattern
   goes in.

Tester timing, from the constraints of each mode (see Phecda-DSP board timing
for the slack):

.. list-table::
   :header-rows: 1

   * - Mode
     - Inputs change
     - Outputs valid
   * - ``shift``
     - 0 to 20 ns after the rising ``clk_core`` edge
     - from 20 ns after the edge to the next edge
   * - ``capture``
     - 10 to 20 ns after the rising ``clk_core`` edge
     - from 20 ns after the edge to the next edge

In shift the unused inputs (lane data bits 11:4, ``frame_start``, ``ring_in``)
must still be driven, and they are kept steady. ``frame_done``, ``ring_out``,
``depth_clk`` and ``depth_valid`` follow their registers in the chains and are
masked. ``scan_en`` and ``test_mode`` are constants in every mode's
constraints, so no run times their changes.

Known limitations
-----------------

The release 1.1.1 run (record Release 1.1.1 sign-off run, commit dfb2b57)
met setup and hold in every mode at every corner, and passed the routing rules,
DRC, LVS, IR drop, power, antennas, electrical limits, clocks and the function
and logic groups. Its verdict is ``SIGNOFF OPEN`` and not ``SIGNOFF PASS``:

- Sign-off's routing limit counts the 45 bond pads, which are TopMetal2 pins.
  No router wire lies above Metal5 (own check ``route_layers``). The item
  stands open as a ``tool:`` row, and a release run fails on it.
- Hold at the fast corner is met by 0.046 ns in every mode, just under the
  ECO's repair target of 0.05 ns, and setup at the slow corner by 0.370 ns.
- In ``shift`` and ``capture`` the port registers on ``clk_core`` lie within
  0.925 ns of their mean at the slow corner (``ring_out``), against 1.2 ns
  allowed, and the lane capture registers within 0.598 ns. The tester timing
  of the lane inputs in shift follows this skew.
- ``IOVDD`` current, the fast-corner IR drop and the supply sequence have not
  been analysed.

Weaker points that fail no check:

- The mutant scores stand one above their bars (27 of 30, and 15 of 20 control
  mutants). The eight survivors change nothing at the pads in functional mode.
- The four-state reset check cannot see an unknown value that only steers an
  ``if``.
- The ECO leaves the depth outputs out of its timing, and sign-off times them
  one corner at a time (output setup 0.400 ns at the slow corner).
