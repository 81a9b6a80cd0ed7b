Phecda-DSP interface specification
==================================

Phecda-DSP receives photon events from a stacked 32x32 SPAD sensor on two
double-data-rate lanes, builds a 16-bin histogram in each of two tracking
windows for every pixel, and after each frame finds the peak of every window,
lets the eight neighbours of each pixel vote on it, and writes the next
frame's windows. Two depth hypotheses per pixel leave on a byte-wide port with
a forwarded clock. A serial register ring, daisy-chained through the module's
chips, configures the part and reads its counters.

This document gives everything that is seen at the pads and in the ring
registers. Timing budgets at the pads are in the plan (Timing budgets).

Pads
----

All signal pads are 3.3 V CMOS. Inputs have no pull resistors, so every input
must be driven. Directions are seen from the chip.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Clock
     - Function
   * - ``lane0_clk``
     - in
     - west
     - own
     - forwarded 50 MHz lane clock, lane 0
   * - ``lane0_data[11:0]``
     - in
     - west
     - ``lane0_clk``, both edges
     - event bits 23:12 at the rising edge, 11:0 at the falling edge.
       Scan inputs 0 to 3 on bits 3:0 in test mode
   * - ``lane1_clk``, ``lane1_data[11:0]``
     - in
     - west
     - ``lane1_clk``, both edges
     - lane 1, as lane 0. Scan inputs 4 to 7 on bits 3:0
   * - ``clk_core``
     - in
     - north
     - own
     - core clock, 115 MHz or 125 MHz by grade (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - north
     - async
     - chip reset, active low
   * - ``frame_start``
     - in
     - north
     - async
     - a rising edge requests a frame
   * - ``frame_done``
     - out
     - north
     - ``clk_core``
     - high from the end of the update pass until the next accepted
       ``frame_start``, for at least one core cycle
   * - ``ring_clk``
     - in
     - north
     - own
     - 10 MHz ring clock
   * - ``ring_in``
     - in
     - north
     - ``ring_clk`` rising
     - serial ring input from the previous chip or the host
   * - ``ring_out``
     - out
     - north
     - ``ring_clk`` rising
     - serial ring output to the next chip or the host
   * - ``scan_en``
     - in
     - north
     - static in function
     - scan shift enable; tie low in the module
   * - ``test_mode``
     - in
     - north
     - static
     - test mode; tie low in the module
   * - ``depth_clk``
     - out
     - east
     - ``clk_core``/2
     - forwarded depth clock, running whenever the core is out of reset
   * - ``depth_valid``
     - out
     - east
     - ``depth_clk``
     - a depth byte is on ``depth_data``
   * - ``depth_data[7:0]``
     - out
     - east
     - ``depth_clk``
     - depth byte. Scan outputs 0 to 7 in test mode

Supplies are five ``VDD``/``VSS`` core pairs (north 2, south 2, east 1) and
five ``IOVDD``/``IOVSS`` pairs (west 2, north 1, east 1, south 1).

In the module ``scan_en`` and ``test_mode`` are tied low. Everything below
describes that functional mode.

Clocks
------

The part comes in two speed grades, which are one layout signed off at two
core clock rates. The grade sets the frequency of ``clk_core`` and with it
that of ``depth_clk``. The other clocks, every count in core cycles and the
register map are the same in both. Each part is marked with its grade, and
its ``clk_core`` must not run faster than that grade. It may run slower, down
to 83 MHz (12 ns), with every rule of this document unchanged. The event rate
without loss is counted in core cycles (Sensor lanes), so it falls with the
clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - 115 MHz grade
     - 125 MHz grade
     - Relation
   * - ``clk_core``
     - 115 MHz (8.695 ns)
     - 125 MHz (8.0 ns)
     - reference of the core, the histogram and state memories and the
       depth port
   * - ``lane0_clk``, ``lane1_clk``
     - 50 MHz, 50% duty
     - 50 MHz, 50% duty
     - asynchronous to ``clk_core`` and to each other
   * - ``ring_clk``
     - 10 MHz
     - 10 MHz
     - asynchronous to all others
   * - ``depth_clk``
     - 57.5 MHz
     - 62.5 MHz
     - ``clk_core`` divided by two, launched by the chip

A lane clock may stop only while its lane is disabled or in reset.
``ring_clk`` may stop between packets. The configuration copy, the status
snapshots and the lane resets then wait for it, and the bounds of
Configuration and status crossings and of Resets count only time in which
``ring_clk`` runs.

Sensor lanes
------------

Each lane carries at most one event per lane clock cycle. An event is 24 bits,
``{valid, pixel[9:0], timestamp[12:0]}``. Bits 23:12 are on the pads at the
rising edge of the lane clock and bits 11:0 at the following falling edge.
The pads must be stable from 3.0 ns before to 3.0 ns after each edge.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23
     - ``valid``
     - the event is a photon; with 0 the other bits are ignored
   * - 22:13
     - ``pixel``
     - pixel index, row-major, ``pixel = 32 * row + column``
   * - 12:0
     - ``timestamp``
     - arrival time code, 0 to 8191

Either lane may carry any pixel. Each lane writes its valid events into a
16-entry asynchronous FIFO. An event that meets a full FIFO is dropped and
counted in ``DROPPED``. The core discards the events of a lane that is
disabled (``CONTROL.lane_enable``) without counting them, and a lane in reset
writes nothing and counts nothing.

The core takes at most one event per lane per core cycle. A full-rate lane
carries 50 M events/s, so the core can take about 2.3 times that rate from
each lane at 115 MHz (115 M events/s) and 2.5 times at 125 MHz (125 M).

At up to 0.87 events per core cycle over both lanes no event is lost while the
events are spread evenly over the eight banks in time, as in raster or random
pixel order. A bank takes at most one request every second cycle on average
(Histogram banks), so a long run of events on one bank fills the lane FIFOs
and events are dropped.

Frame protocol
--------------

A frame is an exposure of ``EXPOSURE.cycles`` core cycles followed by the
update pass. The exposure is counted in core cycles at both grades, so one
register value gives an exposure 8% shorter at 125 MHz. The reset value of
8,192 cycles lasts 71.2 us at 115 MHz and 65.5 us at 125 MHz. The core's
sequence is:

1. **Init.** After any reset of the core the histogram banks are cleared and
   every pixel's state is set to the default (both hypotheses invalid,
   range 0, zoom 9, confidence 0). The sweep takes 512 core cycles. The core
   also waits for a full copy of the ring's configuration (below). Until both
   are done, ``frame_start`` is ignored. A ``frame_start`` level that is
   already high when the core leaves reset is not an edge. Edges while the
   core is in reset are ignored and set no flag.
2. **Idle.** The core waits for a rising edge on ``frame_start``, which is
   synchronized to ``clk_core``. Both levels of ``frame_start`` must last at
   least three core cycles.
3. **Exposure.** On an accepted ``frame_start``, ``frame_done`` falls, the
   pending configuration becomes active, and the exposure counter runs for
   ``EXPOSURE.cycles`` core cycles.
4. **Drain.** Binning stops. The core waits until no histogram increment is
   in flight (at most 40 cycles).
5. **Stream wait.** If the depth stream of the previous frame has not ended,
   the core waits for it and sets ``STATUS.stream_overrun``.
6. **Update pass.** The histograms are read and cleared, each window's peak
   is found, the neighbours vote, and the new state is written (below).
7. **Done.** ``frame_done`` rises, ``PASS_CYCLES`` is loaded with the number
   of cycles from the end of the exposure to the end of the pass, and the
   depth stream of this frame starts. The core returns to Idle.

A rising edge of ``frame_start`` in any step but Idle is ignored and sets
``STATUS.start_ignored``. Because of the start synchronization, an edge that
reaches the pad in the last two or three core cycles before ``frame_done``
rises can still be accepted, and ``frame_done`` is then high for only one or
two core cycles.

Frame membership
~~~~~~~~~~~~~~~~

Outside an exposure the core pops each lane's FIFO whenever it holds an
event. During an exposure a gating unit takes the next event only when its
pipeline has room, so events that wait for a busy bank or state macro fill the
FIFO, and a full FIFO drops (``DROPPED``). An event that leaves its FIFO while
the exposure counter runs is gated and binned. Any other event (init, idle,
drain, stream wait, pass) is discarded without reading the state and counted
in ``OUTSIDE``.

An event that meets an empty FIFO, and that its gating unit does not hold,
leaves the FIFO at most 7 core cycles after the falling lane clock edge that
completes it. Of these events, only those completed within 7 core cycles
before the start or end of the exposure can fall on either side, depending on
clock phase.

Minimum frame period
~~~~~~~~~~~~~~~~~~~~

The depth stream of frame N takes 12,288 core cycles when it does not pause
(Depth port) and runs during the exposure of frame N+1. The pass of frame N+1
waits for it. So without a stream wait the frame period (``frame_start`` to
``frame_start``) must be at least the stream, the pass and the start
synchronization, 12,288 + 2,150 + 10 = 14,448 core cycles (125.6 us at
115 MHz, 115.6 us at 125 MHz). A shorter period is legal and only delays the
pass.
The exposure must be at least 16 cycles.

Gating and binning
------------------

Each pixel has a 64-bit state word with two hypotheses. Hypothesis ``h``
(0 or 1) sets window ``h``.

.. list-table:: Hypothesis (bits 31:0 for hypothesis 0, 63:32 for hypothesis 1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - ``range``
     - target position in timestamp codes, 7 fraction bits
   * - 23:20
     - ``zoom``
     - bin width is ``2**zoom`` codes, 0 to 9
   * - 27:24
     - ``confidence``
     - 0 to 15
   * - 28
     - ``valid``
     - the hypothesis holds a target
   * - 29
     - ``peak``
     - the last pass found a peak in this window
   * - 31:30
     - reserved
     - written as 0

For window ``h`` with zoom ``z`` (a stored zoom above 9 is taken as 9):

- ``base = (range >> 7) - 8 * 2**z``, clamped to ``[0, 8192 - 16 * 2**z]``.
- A timestamp ``t`` is inside the window when ``base <= t < base + 16 * 2**z``.
- Its bin is ``(t - base) >> z``, 0 to 15.

So a zoom-9 window covers all 8192 codes from code 0, and no window wraps.
Gating does not look at the ``valid`` flag, so an invalid hypothesis (range 0,
zoom 9) opens a full window, and window 1 receives photons only once window 0
has narrowed. The zoom comparison below uses the zoom after the limit of 9.

A photon inside one window counts in that window. A photon inside both counts
in the window with the smaller zoom, and in window 0 when the zooms are equal.
This keeps a well-tracked hypothesis fed while the other one searches. A
photon inside neither is counted in ``GATED``. Every binned photon is counted
in ``ACCEPTED``.

Histogram banks
---------------

Every bin is an 8-bit counter that saturates at 255. Pixel ``p`` lives in bank
``p[2:0]`` at word ``{p[9:3], window, bin[3]}``, byte ``bin[2:0]`` (byte 0 is
bits 7:0). The eight banks are 512 x 64 single-port SRAMs behind a crossbar
with four requester ports. Two operations exist: INC adds one to a byte and
saturates, and RDCLR returns a word and writes zero to it.

Where requests meet:

- Two INCs to one word from two ports in one cycle: the bank's round-robin
  arbiter serves one and the other port waits. Both are counted. The order is
  free and does not change the result.
- A request to a word whose write is still in flight takes the in-flight value,
  so an INC never loses a count and an RDCLR returns every count made before
  the bank took it.
- A bank takes the requests of one port in the order the port accepted them.
  Between ports the order is free.
- INC and RDCLR never meet in operation, because gating and the pass never
  overlap. If they do meet on one word, the RDCLR returns the counts of the
  INCs that the bank took before it, and the INCs taken after it count from
  zero. Every count is returned once. Of several RDCLRs that meet on one word,
  the first taken returns the counts and each later one returns what was
  counted since the one before.

The round trip of an RDCLR, from the port request register to the port
response register, is 6 core cycles for every port and bank when the bank is
free. A request that waits for its bank stays in the port request register,
and its round trip counts from its last cycle there. A bank accepts at most
one request every second cycle on average (each request is a read and a write
of its single port).

Update pass
-----------

Peak extraction
~~~~~~~~~~~~~~~

For each pixel and window, with counts ``c[0..15]``:

- ``k`` is the bin with the largest count; on a tie the lowest index wins.
- The peak is valid when ``c[k] > 0`` and ``c[k] >= THRESHOLDS.peak``.
- ``cl = c[k-1]`` (0 when ``k = 0``), ``cr = c[k+1]`` (0 when ``k = 15``).
- ``q = (128 * (cr - cl)) / (cl + c[k] + cr)``, truncated toward zero. Because
  a tie goes to the lower bin, ``cl < c[k]``, so ``-63 <= q <= 64``.
- The position in the window is ``pos = 128 * k + 64 + q`` in 1/128 bins.
- The measured range is ``128 * base + pos * 2**z``, with ``base`` and ``z``
  those used in gating during the frame.

Vote and new state
~~~~~~~~~~~~~~~~~~

For each hypothesis ``h`` of each pixel the candidate is:

- ``cand_valid = peak_valid or old_valid``
- ``cand_range`` = the measured range if the peak is valid, else the old range.

The score ``s`` of hypothesis ``h`` is the number of the pixel's 8 neighbours
(only those inside the 32 x 32 array) for which either of the neighbour's two
candidates is valid and lies within ``TOLERANCE`` of this candidate,
``|cand_range(n) - cand_range(h)| <= TOLERANCE``. A neighbour counts once even
when both of its candidates match. The score is computed only for a valid
candidate and is 0 otherwise. The confidence below is the old one.

The new hypothesis is:

- confidence: if the peak is valid, ``min(conf + 1, 15)`` when
  ``s >= THRESHOLDS.vote`` and ``conf`` otherwise; with no peak,
  ``max(conf - 1, 0)``.
- valid: ``peak_valid or (old_valid and new_conf > 0)``.
- range: ``cand_range`` when the new hypothesis is valid, else 0.
- zoom: ``max(THRESHOLDS.finest_zoom, 9 - new_conf)``, with a finest zoom
  above 9 taken as 9.
- peak flag: ``peak_valid``.

Pass order and timing
~~~~~~~~~~~~~~~~~~~~~

Two peak engines read every histogram word with RDCLR. Engine ``e`` owns the
banks ``b`` with ``b mod 2 = e`` and takes them in turn, so every bank is read
every fourth cycle. The results are put back into raster order and voted
one pixel a cycle. The new state of pixel ``p`` is written in the cycle in which
pixel ``p + 43`` is read: the vote needs the neighbours one row and one pixel
ahead (33 pixels), and ten pipeline stages come on top. The distance is odd, so
the read and the write of one cycle always fall on different state macros.
The pass ends when the last state word is written. It takes about 2,140 core
cycles from the end of the exposure and must take at most 2,300 when it does
not wait for the depth stream. ``PASS_CYCLES`` includes any wait.
The histograms are all zero after the pass.

State memory
------------

Pixel ``p`` lives in state macro ``p[0]`` at word ``p[9:1]``. The two macros
are shared. Where requests meet:

- Init writes every word and has the macros alone.
- In the update pass the vote reads one macro and writes the other in every
  cycle; nothing else is served.
- During an exposure the two gating units read. When both need one macro in
  one cycle, the one that waited last time goes first and the other stalls
  for a cycle.
- The depth stream reads at the lowest priority, in cycles that neither
  gating unit uses that macro.

Depth port
----------

After the pass of a frame, the depth stream sends every pixel in raster order,
six bytes each: hypothesis 0 then hypothesis 1, each as
``{confidence[3:0], range[19:0]}`` most significant byte first. A frame's
stream is 6,144 bytes.

``depth_clk`` toggles on every ``clk_core`` rising edge while the core is out
of reset. ``depth_data`` and ``depth_valid`` change only on the ``clk_core``
edge on which ``depth_clk`` rises, so data and clock are edge aligned at the
pads. The receiver samples on the falling edge of ``depth_clk``. A byte is
taken when ``depth_valid`` is high at that edge. ``depth_valid`` is low
between frames. The receiver counts 6,144 bytes per frame and knows the frame
from ``frame_done``.

The first byte of a stream is on the pads within 10 core cycles of the rise of
``frame_done``. A stream without a
pause ends 12,288 core cycles after its first byte. It can pause for whole
``depth_clk`` cycles (``depth_valid`` low) only while the next frame's
exposure runs, in cycles in which a gating unit reads the state macro of the
pixel that the stream fetches next (State memory). The pauses add at most one
cycle for each cycle of that exposure and of the few cycles in which gating
finishes its last state reads. So a stream ends within 12,300 core cycles plus
the length of the next frame's exposure after the rise of ``frame_done``, and
a stream that overlaps no exposure does not pause.

Ring
----

The ring is a daisy chain. The host drives ``ring_in`` of the first chip, each
chip's ``ring_out`` drives the next chip's ``ring_in``, and the last chip's
``ring_out`` returns to the host. Every chip samples ``ring_in`` on a rising
edge of ``ring_clk`` and drives the bit on ``ring_out`` from that edge, so the
next chip samples it one cycle later (one bit of delay per chip). The line
idles low.

Packet
~~~~~~

A packet is 45 bits, sent in this order, each field least significant bit
first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1
     - start
     - always 1
   * - 4
     - hop
     - chips still to pass before the target
   * - 1
     - done
     - set by the target
   * - 1
     - write
     - 1 for a write, 0 for a read
   * - 6
     - address
     - register address
   * - 32
     - data
     - write data, or read data filled in by the target

Every chip subtracts one from ``hop`` (modulo 16) as the field passes. The
``done`` bit arrives after the hop field, so this happens for every packet, and
a packet returns to the host with its hop less the number of chips in the
chain. A chip is the target when the hop it received was 0 and ``done`` is
clear. The target sets ``done``, and for a read replaces the data field with
the register's value. A write passes its data on unchanged and takes effect at
the end of the packet. A packet with ``done`` set is passed on with only its
hop changed. The host must leave at least one idle bit between packets. A
chain may hold up to 16 chips, and the host reads the returned packet to see
the read data and that ``done`` is set.

A packet takes 45 ring cycles plus one for each chip in the chain.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x50484344
     - part identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00000018
     - bit 0 ``core_reset``, bit 1 ``lane_reset[0]``, bit 2 ``lane_reset[1]``,
       bit 3 ``lane_enable[0]``, bit 4 ``lane_enable[1]``
   * - 0x02
     - ``EXPOSURE``
     - RW
     - 0x00002000
     - bits 23:0 ``cycles``, exposure length in core cycles (minimum 16)
   * - 0x03
     - ``TOLERANCE``
     - RW
     - 0x00000200
     - bits 19:0, vote tolerance in range units (1/128 code)
   * - 0x04
     - ``THRESHOLDS``
     - RW
     - 0x00000304
     - bits 7:0 ``peak``, bits 11:8 ``vote`` (0 to 8; a larger value
       means no hypothesis gains confidence), bits 15:12 ``finest_zoom``
   * - 0x05
     - ``REVISION``
     - R
     - 0x00000002
     - implementation revision: 2 from release 2.1 on, 1 in releases 1.2
       to 2.0.2
   * - 0x08
     - ``ACCEPTED``
     - R
     - 0
     - events binned, both lanes
   * - 0x09
     - ``DROPPED``
     - R
     - 0
     - events dropped at a full lane FIFO, both lanes (the lane is in
       ``STATUS.lane_overflow``)
   * - 0x0A
     - ``OUTSIDE``
     - R
     - 0
     - events discarded outside an exposure
   * - 0x0B
     - ``GATED``
     - R
     - 0
     - events inside an exposure but outside both windows
   * - 0x0C
     - ``PASS_CYCLES``
     - R
     - 0
     - core cycles from the end of the last exposure to the end of its pass
   * - 0x0D
     - ``STATUS``
     - R
     - 0
     - bit 0 ``stream_overrun``, bit 1 ``start_ignored`` (both sticky until a
       core reset), bit 2 ``ready`` (init and configuration done, then set
       until the next reset of the core), bit 3
       ``frame_done``, bit 4 ``lane_overflow[0]``, bit 5
       ``lane_overflow[1]`` (both sticky until a core reset)

Unused bits read 0 and ignore writes. A read of an unused address returns 0
and a write to one is ignored. Counters are 32 bits, wrap, and clear on any
reset of the core.

``REVISION`` and the two ``lane_overflow`` bits are fields of the part from
release 1.2 on. On release 1.1.1 address 0x05 is unused and reads 0, and
``STATUS`` bits 5:4 read 0.

Lane overflow flags
~~~~~~~~~~~~~~~~~~~

``STATUS.lane_overflow[i]`` is set by every drop of lane ``i`` that
``DROPPED`` counts, and by nothing else.
Once set it stays set until a reset of the core (``rst_n`` or
``CONTROL.core_reset``), like bits 0 and 1. A lane reset alone does not clear
it, and a lane that is disabled or in reset drops nothing, so it sets nothing.
A drop before a core reset is never counted in ``DROPPED`` or flagged after
it.

A drop reaches the core through the lane's Gray-coded drop count. The flag is
set in the core cycle in which the drop enters the lane's own count, two core
cycles before the core's ``DROPPED`` count includes it. Both then reach the
ring registers with the next status snapshot, so the bit reads 1 in every
``STATUS`` read whose data field starts 2.1 us or more after the lane clock
edge that dropped the event.

A snapshot whose ``DROPPED`` includes a drop of lane ``i`` always has bit
``i`` set. Snapshots only move forward, so once a ``DROPPED`` read has counted
a drop of lane ``i``, every later ``STATUS`` read returns bit ``i`` set until
the next reset of the core. The reverse order can occur: one snapshot can
carry the bit while its ``DROPPED`` does not count the drop yet, and the next
snapshot counts it, unless a reset of the core comes first. A drop that the
core sees in the first cycles after a core reset is counted in ``DROPPED`` and
sets the flag, since ``DROPPED`` takes its zero before that cycle.

A lane reset stops the lane's drop count about two core cycles after the
reset reaches the core. An event that the lane drops at its pads in those
cycles is neither counted in ``DROPPED`` nor flagged.

Status reads around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the core's side of the status handshake at once. From the
ring write that sets ``CONTROL.core_reset``, every read of ``ACCEPTED``,
``DROPPED``, ``OUTSIDE``, ``GATED``, ``PASS_CYCLES`` and ``STATUS`` returns
the register's reset value (0, so ``STATUS.ready`` reads 0) until the first
snapshot that the core takes after the reset is in the ring registers. From
then on the reads return snapshots as usual. No read after that write returns
a snapshot from before the reset or a mix of two snapshots.

The first snapshot after the reset reaches the ring registers about 0.5 us
after the write that clears ``core_reset``. A read whose data field starts
2 us or more after that write returns a snapshot taken after the reset.
After ``rst_n`` the status registers read 0 in the same way until the first
snapshot.

Release 2.0.2 and earlier behave differently. There, from the write that sets
``core_reset`` until 2 us after the write that clears it, a read of these six
registers may return the last snapshot taken before the reset, zeros, or a
mix of the two, and the ordering of the flags against ``DROPPED`` above does
not hold for it. Even ``STATUS.ready`` can read 1 there from the snapshot
before the reset. ``REVISION`` tells the releases apart.

Configuration and status crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core holds a pending copy of ``EXPOSURE``, ``TOLERANCE``, ``THRESHOLDS``
and the lane enables, refreshed from the ring registers by a four-phase
handshake that repeats without pause. ``EXPOSURE``, ``TOLERANCE`` and
``THRESHOLDS`` become active at the next accepted ``frame_start``, so a write
during a frame never changes that frame. The lane enables take effect when
the copy arrives, within 2 us of the write. Events still in a lane's FIFO
when its disable takes effect are discarded and not counted. After a reset of
the core the copy is refilled before ``STATUS.ready`` rises, so the programmed
values stay in effect. Values written together with ``CONTROL.core_reset``, or
while it is set, are in the copy before the lanes leave that reset.

The status registers are snapshots, refreshed from the core by a second
handshake that also repeats without pause. All counters of one snapshot are
from one core cycle, and a snapshot is at most 2 us old when it is read.

Both handshakes are paced mainly by ``ring_clk``, so the bounds in this
section, in Lane overflow flags and in Status reads around a core reset are
the same at both grades.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n`` low
     - everything, ring registers to their reset values
     - nothing
     - 200 ns (two ``ring_clk`` cycles), with all clocks running
   * - ``CONTROL.core_reset``
     - the core (gating, banks, crossbar, engines, vote, depth port, frame
       control, counters) and both lanes
     - ring registers, histogram and state memory contents until the init
       sweep
     - 8 ``ring_clk`` cycles
   * - ``CONTROL.lane_reset[i]``
     - lane ``i``'s capture, both halves of its FIFO and its gating unit
     - everything else, histograms and state included
     - 8 ``ring_clk`` cycles

``rst_n`` is asserted asynchronously and released synchronously in each clock
domain. After ``rst_n`` rises the core leaves reset on the second or third
rising edge of ``clk_core`` (``depth_clk`` toggles from then on) and the lanes
within 0.5 us. The ring node leaves reset on the second rising edge of
``ring_clk`` (the third when the release meets the first edge). A start bit
that arrives before then is lost, and the node then frames on a 1 inside that
packet and stays misaligned for the packets after it. The first start bit
after ``rst_n`` rises must reach the chip no earlier than the fourth rising
edge of ``ring_clk`` after the release.

A write that sets or clears a reset bit of ``CONTROL`` takes effect in the
core and the lanes within 0.5 us of its last bit. ``CONTROL.core_reset``, once
synchronized to ``clk_core``, clears the core through its reset synchronizer
as ``rst_n`` does, and the init sweep then rewrites the histogram and state
memories. The lane reset bits are synchronized into the core, which applies
them as synchronous clears, so a lane reset that starts in mid-traffic never
cuts a memory access or a crossbar request in half. A lane's FIFO halves are
reset together and each is released in its own domain, and the core reads
nothing from the FIFO until both are out of reset. A gating unit that is
cleared lets the increments it has already issued complete.

Any two ring writes are at least 46 ``ring_clk`` cycles apart, so a write that
sets a reset bit followed by one that clears it always meets the minimum
length.

While in reset:

- A lane in reset ignores its pads. Events sent then are not counted.
- A core in reset holds ``frame_done``, ``depth_valid``, ``depth_clk`` and
  ``depth_data`` low.
- The ring is reset by ``rst_n`` alone. While ``rst_n`` is low ``ring_out`` is
  low and ``ring_in`` is ignored.

After a reset of the core the init sweep runs and ``STATUS.ready`` rises when
the core can accept a frame. A ``frame_start`` edge in the first cycle after
``ready`` rises is accepted.

Test mode
---------

With ``test_mode`` high, ``clk_core`` clocks every flop, the lane and ring
domains included, and ``rst_n`` reaches every flop's reset without its
synchronizers. ``scan_en`` high shifts the eight scan chains (scan inputs on
``lane0_data[3:0]`` and ``lane1_data[3:0]``, scan outputs on
``depth_data[7:0]``), and ``scan_en`` low captures the functional inputs of
every flop.

The tester runs ``clk_core`` at 25 MHz in both shift and capture, at either
grade, and strobes the outputs within 20 ns of a rising edge. The test
protocol holds ``rst_n`` high through shift and capture, because a low level
would clear every flop directly. It asserts ``rst_n`` only with ``test_mode``
low. The direct path from ``rst_n`` to every flop's reset in test mode is
therefore timed in no mode, and reset timing is that of the functional mode,
through the synchronizers. It holds ``frame_start`` and ``ring_in`` low
through shift, where neither reaches a scan input.

The tester changes its inputs within 20 ns of a rising edge of ``clk_core``.
After a capture edge (the rising edge with ``scan_en`` low) it changes no
input earlier than 10 ns. This holds for the lane data pins and for
``frame_start`` and ``ring_in``, whose return to low for the next shift also
comes 10 ns or more after the capture edge. Hold at the capture edge is
timed against these 10 ns. After a shift edge an input may change at any
time within the 20 ns.
