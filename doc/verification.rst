Phecda-DSP verification
=======================

Reference model and cases
-------------------------

The reference model (``model/phecda_model.py``) computes what the chip must
produce for a sequence of frames, bit for bit. It is written from the
interface specification alone (Frame membership, Gating and binning,
Histogram banks, Update pass, Depth port and Registers) and works at frame
level. For every frame it takes the state words at frame start, the events
that fall inside the exposure and the active configuration, and returns the
new state words, the histograms, the peaks and the ``ACCEPTED`` and ``GATED``
counts. The depth bytes of the frame follow from the new state.

After init every pixel holds two invalid hypotheses with range 0, zoom 9,
confidence 0 and flags 0. ``EXPOSURE``, ``TOLERANCE`` and ``THRESHOLDS`` start
at their reset values and are changed by ring writes, which the model applies
at the next frame start.

The model is used as a module by the case generator and the testbench tools.
The main entry points are:

- ``frame_step(state, events, config)`` for one frame,
- ``encode_state`` and ``decode_state`` for the 64-bit state word,
- ``depth_bytes(state)`` for the 6,144 bytes of one frame,
- ``Registers`` and ``config_from_writes`` for the ring configuration.

The model has no notion of time inside a frame. Lane FIFOs, drops, resets, the
ring protocol, ``PASS_CYCLES`` and the ``STATUS`` flags are checked by the
testbench alone. The peak flag (bit 29) never reaches the depth port. Every
other field of a state word does, because a valid hypothesis always has a
nonzero range and the zoom is fixed by the confidence and
``THRESHOLDS.finest_zoom``. So the depth bytes check every state word after
every pass except for that flag.

Self-test
~~~~~~~~~

``python3 model/phecda_model.py --selftest`` runs checks whose expected values
were worked out by hand from the specification. It prints one line per check
and exits nonzero when one fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Case
   * - single photon
     - one photon at code 1000 with a peak threshold of 1 gives range 98,304,
       confidence 1 and zoom 8
   * - centroid at edge bins
     - peaks in bin 0 and bin 15, including a negative offset that truncates
       toward zero (-36, not -37)
   * - tie
     - equal counts in bins 3 and 7, the lower bin wins
   * - saturated bin
     - 300 and 260 photons in two bins both stop at 255, and the tie and the
       centroid use the saturated counts
   * - clamp at both ends
     - window bases clamped to 0 and to 8192 - 16 x 2\ :sup:`zoom`, and a
       zoom-9 hypothesis at code 1000 that still sees code 7000
   * - window choice
     - a photon inside both windows goes to the smaller zoom, and to window 0
       when the zooms are equal
   * - vote and confidence
     - neighbours exactly at the tolerance count and one code unit beyond do
       not, a neighbour counts through either hypothesis, and confidence falls
       to zero and clears the hypothesis without a peak

Each check was seen to fail on a copy of the model with one deliberate fault
(for example floor division in the centroid, or ``>=`` in the peak search).

Cases
~~~~~

``python3 model/gen_cases.py`` (``make cases``) writes every case folder in
``tests/cases/``. It uses fixed seeds and rewrites exactly the same files on
every run. Each folder is checked again after it is written, and
``python3 model/gen_cases.py --check tests/cases/<case>`` repeats that check on
any folder. The folder name is the run name in the testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames
     - Exposure (cycles)
     - Events
     - Core cycles
     - Content
   * - ``sustained``
     - 3
     - 9,400
     - 36,320
     - 53,700
     - Both lanes valid in every slot, frame period 130 us. A smooth depth
       map moving 12 codes a frame, a block of pixels with a second return and
       15% uniform background. Confidence reaches 3 and zoom 6.
   * - ``tracking``
     - 5
     - 12,000
     - 53,365
     - 85,600
     - Lane occupancy of at most 90%, and pixels without a return send only
       their background share. One surface moves 60 codes a frame, a second
       surface appears in frame 2, and a surface vanishes in frames 2 and 3 so
       that confidence falls and hypotheses are cleared.
   * - ``window_edges``
     - 5
     - 11,000
     - 63,202
     - 84,600
     - Targets at codes 0 to 20 and 8170 to 8191. A band of pixels narrows
       hypothesis 0 to zoom 5 around code 1000 while a weaker target at code
       7000 is picked up by hypothesis 1.
   * - ``hot_pixel``
     - 2
     - 9,000
     - 23,126
     - 38,500
     - Pixel 532 is sent by both lanes in the same slots (4 of every 20) with
       codes in two adjacent bins. Both bins saturate at 255 in every frame.
   * - ``frames``
     - 4
     - 16
     - 42,518
     - 60,800
     - A frame at the start of traffic, a frame started as soon as the
       previous one is surely done (the pass waits for the stream), a late
       frame after a long idle gap, and another back-to-back frame.

Core cycles run from the start of lane traffic to the last depth byte, with
the slowest pass and stream allowed below. Note that every frame after the
first costs at least one depth stream (12,288 cycles), because the pass of a
frame waits for the stream of the one before.

All cases hold one configuration, written by ``setup.hex`` before traffic.
The ``frames`` case therefore runs every frame at the 16-cycle minimum
exposure. No event can be sure to fall inside so short an exposure, so all its
exposure events are uncertain, no peak is found, and its depth bytes stay at
the init state. It checks frame sequencing and the counters.

Membership and uncertain events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An event in slot *s* of a lane reaches the core within 120 ns of the rising
edge of slot *s* + 1. The exposure of frame *f* starts within 80 ns of its
``frame_start`` edge and lasts ``EXPOSURE`` core cycles. We widen each
boundary by two more core cycles to cover the unknown phase of the core clock.
An event whose arrival window lies wholly inside the exposure is binned in the
model, one that lies wholly outside every exposure counts in ``OUTSIDE``, and
any other event is uncertain.

The generator places every uncertain event so that it cannot change a state
word, in this order of preference:

- a code outside both windows of its pixel,
- a bin at least two bins from the final peak bin of its window, whose final
  count stays below the peak count minus the number of uncertain events in
  that window,
- a bin of a window with no valid peak from sure events, where every bin
  stays below ``THRESHOLDS.peak`` even with all uncertain events included.

If the scheduled pixel offers none of these, the event moves to another pixel.
The proof runs the model on the case files twice, with every uncertain event
inside its exposure and with none, and requires identical state words. Four
random subsets must give the same result. The expected counter ranges in
``params.hex`` come from the two runs, and ``DROPPED`` must stay 0.

Frame start times are placed so that every ``frame_start`` is accepted even
by the slowest design the specification allows. The generator assumes a pass
that ends at most 2,300 cycles after the later of the exposure end and the end
of the previous depth stream, a drain of at most 40 cycles, and a stream of at
most 12,288 + 128 cycles from ``frame_done``. The sustained period of
130 us (14,951 cycles) avoids a stream wait for any pass up to about 2,500
cycles, which covers the two-engine pass.

Case files
~~~~~~~~~~

All files are plain hex for ``$readmemh``. Times are measured from t0, the
instant at which the testbench starts lane traffic after the setup writes and
after ``STATUS.ready``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``params.hex``
     - 32-bit words, listed in the next table
   * - ``setup.hex``
     - one ring write per line, ``{address[7:0], data[31:0]}``
   * - ``lane0.hex``, ``lane1.hex``
     - one 24-bit event per slot, ``{valid, pixel[9:0], timestamp[12:0]}``,
       with valid clear for an idle slot
   * - ``depth.hex``
     - the expected depth bytes, 6,144 per frame in frame order
   * - ``notes.txt``
     - how the folder was generated

Slot *s* of lane *k* has its rising edge at t0 + first edge *k* + *s* x
period *k*. Bits 23:12 are driven a quarter period before that edge and bits
11:0 a quarter period before the following falling edge.

.. list-table::
   :header-rows: 1

   * - Word
     - Meaning
   * - 0
     - number of frames N
   * - 1
     - slots per lane L
   * - 2, 3
     - lane 0 and lane 1 period (ps)
   * - 4, 5
     - lane 0 and lane 1 first rising edge (ps)
   * - 6
     - number of ring writes W
   * - 7
     - flags, bit 0 marks the sustained workload
   * - 8, 9
     - ``ACCEPTED`` minimum and maximum at the end of the case
   * - 10, 11
     - ``GATED`` minimum and maximum
   * - 12, 13
     - ``OUTSIDE`` minimum and maximum
   * - 14
     - ``DROPPED`` maximum
   * - 15
     - valid events in both lane files
   * - 16 to 16 + N - 1
     - ``frame_start`` rising edge of each frame (ns), held high for 200 ns

Testbench
---------

The chip-level testbench (``tb/phecda_tb.sv``) drives ``phecda_chip`` at its
45 signal pads and checks it from the interface specification alone. It
never reads an internal signal. ``tb/phecda_tb_pkg.sv`` holds the register
map and packet layout, and ``tb/ring_chip.sv`` is a behavioural model of the
ring logic of another Phecda chip. Verilator builds it with ``--binary
--timing``. Each run is chosen by ``+test=NAME`` and gets the core clock
period from ``+period_ns``.

Drivers and monitors
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Behaviour
   * - Core clock
     - ``+period_ns``, random phase at the start
   * - Lane drivers
     - one free-running clock per lane (20.000 and 19.990 ns outside a case,
       the case's periods inside it). Bits 23:12 change a quarter period
       before the rising edge and bits 11:0 a quarter period before the
       falling edge. Idle slots carry random bits with ``valid`` clear
   * - Ring host
     - 10 MHz ``ring_clk``. The chain is host, chip A, dut, chip B, chip C,
       host, so the dut is hop 1. Every returned bit is compared, and the
       return line must stay low between packets
   * - Depth receiver
     - takes a byte at each falling edge of ``depth_clk`` with
       ``depth_valid`` high and compares it with the expected stream
   * - Port monitor
     - samples ``depth_clk``, ``depth_valid``, ``depth_data`` and
       ``frame_done`` just after each rising and falling ``clk_core`` edge and
       just before the next rising edge
   * - Watchdog
     - ends the run with a failure when it outlives its time limit

The port monitor checks, in every core cycle outside a reset transition:

- ``depth_clk`` toggles on every rising edge of ``clk_core``,
- ``depth_data`` and ``depth_valid`` change only on an edge where
  ``depth_clk`` rises, and no output changes away from a rising edge,
- all four outputs are low while the core is certainly in reset,
- ``depth_valid`` is high only while a stream of 6,144 bytes is due, which
  starts when ``frame_done`` rises and must end before the next rise,
- ``frame_done`` falls only within three core cycles and 80 ns of an accepted
  ``frame_start`` and rises only after the exposure.

After each frame the bench reads ``PASS_CYCLES``. It must agree within three
cycles with the time from the fall of ``frame_done`` (or the start edge) to
its rise, less the exposure, and must be at most 2,300 unless the pass had to
wait for a stream.

Case playback
~~~~~~~~~~~~~

A case run plays ``tests/cases/NAME`` as described in the case file format
above. After a chip reset the bench makes the setup writes, reads them back
and polls ``STATUS`` until ``ready``. Then it picks t0 and moves each lane
clock onto the case's first edge and period. This stretches one low phase of
each lane clock by less than a period, because the lane clocks run from the
start of the run and may not stop. Every depth byte is compared with
``depth.hex``. At the end the counters are read once the traffic is over and
must lie in the ranges of ``params.hex``, and ``ACCEPTED + GATED + OUTSIDE +
DROPPED`` must equal the events sent. ``STATUS.stream_overrun`` must be clear
when no pass could have waited for a stream and set when one surely did.

The sustained run prints three figures:

- ``events_per_cycle``, the events sent divided by the core cycles from the
  first slot to the end of the last slot,
- ``lost_events``, the events sent less ``ACCEPTED``, ``GATED`` and
  ``OUTSIDE``,
- ``update_cycles``, the largest ``PASS_CYCLES`` read.

Directed runs
~~~~~~~~~~~~~

The directed runs need no generated case. Every frame they check follows a
core reset, so every window starts at zoom 9 from code 0 and every photon
counts in window 0, bin ``timestamp / 512``. The bench computes the peaks,
centroids, votes and depth bytes of such a frame itself. Its traffic has
three kinds of event:

- pattern events, a block of 16 by 16 pixels with one or two bins each,
  sent well inside the exposure,
- filler events, which keep the lanes full for the rest of the exposure and
  go to the last row, one bin per pixel. For 12 slots in every 36 both lanes
  send the same filler pixel, so the lane FIFOs hold a few events behind one
  bank when a reset arrives,
- background events to random pixels, sent well away from any exposure.

An event whose arrival may overlap a reset or an enable change is uncertain.
The counters must then satisfy ``ACCEPTED`` between the sure pattern and
filler events and that plus the uncertain ones, ``OUTSIDE`` likewise for the
background, ``GATED`` and ``DROPPED`` zero, and no more events counted than
sent. The depth bytes are computed with and without the uncertain events,
and a byte is compared only where the two agree.

Ring resets are made by two back-to-back writes, set and clear, which is the
shortest reset the ring can give (46 ring cycles at the dut). A read of
``CONTROL`` follows with one idle bit. ``rst_n`` is held low for exactly
200 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``sustained``
     - case playback, both lanes in every slot, the three figures
   * - ``tracking``, ``window_edges``, ``hot_pixel``, ``frames``
     - case playback of the other generated cases
   * - ``resets``
     - chip reset at a random moment followed by a ring read in the first
       ring cycle the dut takes (sent straight into the dut), lane 0 and
       lane 1 reset in an exposure, ``core_reset`` alone, all three ring
       resets together, ``rst_n`` in a depth stream, ``rst_n`` over set ring
       resets, and ``core_reset`` in an exposure, so that the init sweep must
       clear live histograms. After each: settings kept or back at reset values,
       ``STATUS``, a frame as soon as ``ready`` is read, its depth bytes with
       a programmed peak threshold, and the counters
   * - ``reset_phases``
     - 16 ring resets (lane 0, lane 1, core, all) with the ring clock moved
       by 6.25 ns and 0 to 6 ring cycles more each time, so that the reset
       edges fall in every cycle of the FIFO pointer and configuration
       handshakes. Each core reset is followed by a frame whose exposure
       shows in ``PASS_CYCLES`` and whose stream the next core reset cuts
   * - ``ring``
     - every address read at reset, written and read back through the
       chain, unused bits and addresses, packets for chips A, B, C and for
       hops beyond the chain, packets sent with ``done`` set, writes of
       ``THRESHOLDS`` and ``EXPOSURE`` in an exposure, a pass that waits for
       the stream, an ignored ``frame_start``, ``STATUS`` flags cleared by
       ``core_reset``, and the lane enables
   * - ``protocol``
     - both lanes on one pixel and bin in the same slots, one pixel's two
       window-0 words back to back, INCs to one word two and three core
       cycles apart, two pixels of one bank on the two lanes, and a saturated
       bin, with the lanes in step and then half a core cycle apart. Traffic
       that puts both lanes on one bank comes in bursts of 12 slots with 24
       idle slots after each, because the bank takes one request every second
       cycle and a longer burst fills the FIFOs

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- One bit of delay per chip means that ``ring_out`` in a ring cycle carries
  the bit that was on ``ring_in`` in the cycle before.
- The ``done`` bit follows the hop field, so a chip with one bit of delay
  cannot know ``done`` while the hop passes. The bench models always
  decrement the hop, and the hop of a packet that reaches a chip with
  ``done`` set is not compared. Every other bit is.
- After ``rst_n`` rises the ring takes a packet whose start bit is on
  ``ring_in`` in the cycle that begins at the second rising ``ring_clk``
  edge.

Not checked by the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Test mode and scan shift, which have their own simulation.
- ``depth_data`` while ``depth_valid`` is low, which the specification leaves
  open apart from reset.
- A lane FIFO that runs full. At the specified lane rate the core always
  keeps up, so ``DROPPED`` is only checked to stay at 0.
- A ring reset of exactly 8 ring cycles, which no sequence of ring writes can
  produce.
- The cycle in which ``STATUS.ready`` rises. The bench polls ``STATUS``, so
  its ``frame_start`` follows the rise by up to one ring access (about 5 us).

Results
~~~~~~~

All nine runs pass on the RTL with two peak engines, checked with ``signoff
run signoff/phecda.toml --only design,bench``. The runs take 6.7 s together,
and the Verilator build takes about four minutes on two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time (us)
     - Run time (s)
   * - ``sustained``
     - 531.5
     - 0.48
   * - ``tracking``
     - 793.0
     - 0.76
   * - ``window_edges``
     - 785.6
     - 0.80
   * - ``hot_pixel``
     - 382.9
     - 0.36
   * - ``frames``
     - 566.8
     - 0.49
   * - ``resets``
     - 1,309.5
     - 1.15
   * - ``reset_phases``
     - 1,294.4
     - 1.11
   * - ``ring``
     - 1,557.6
     - 1.21
   * - ``protocol``
     - 438.7
     - 0.34

The sustained run gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - ``events_per_cycle``
     - 0.8695
     - at least 0.869
   * - ``lost_events``
     - 0
     - 0
   * - ``update_cycles``
     - 2,138
     - at most 2,300

Not checked by the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Test mode and scan shift, which have their own simulation.
- ``depth_data`` while ``depth_valid`` is low, which the specification leaves
  open apart from reset.
- A lane FIFO that runs full. At the specified lane rate the core always
  keeps up, so ``DROPPED`` is only checked to stay at 0.
- A ring reset of exactly 8 ring cycles, which no sequence of ring writes can
  produce.
- The cycle in which ``STATUS.ready`` rises. The bench polls ``STATUS``, so
  its ``frame_start`` follows the rise by up to one ring access (about 5 us).

Results
~~~~~~~

All nine runs pass on the RTL with ``signoff run signoff/phecda.toml --only
design,bench``. The runs take 6.1 s together, and the Verilator build takes
about three minutes on two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time
     - Run time (s)
   * - ``sustained``
     - 499 us
     - 0.45
   * - ``tracking``
     - 784 us
     - 0.78
   * - ``window_edges``
     - 777 us
     - 0.72
   * - ``hot_pixel``
     - 365 us
     - 0.32
   * - ``frames``
     - 549 us
     - 0.45
   * - ``resets``
     - 1,015 us
     - 0.87
   * - ``reset_phases``
     - 1,223 us
     - 1.04
   * - ``ring``
     - 1,531 us
     - 1.20
   * - ``protocol``
     - 421 us
     - 0.31

The sustained run gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - ``events_per_cycle``
     - 0.8695
     - at least 0.869
   * - ``lost_events``
     - 0
     - 0
   * - ``update_cycles``
     - 1,116
     - at most 2,300

Four-state check
----------------

The four-state check simulates ``phecda_chip`` in Icarus from an unknown
start and checks that no control output is unknown once ``rst_n`` has acted.
Every flop, latch and memory word starts at X, which is the Icarus default.
The kit cells behind the wrappers are modelled in ``tests/xcheck/cells.sv``
from their Liberty functions: the clock gate latch, the clock mux, the signal
pads as plain wires and the supply pads as empty cells. The SRAM macros use
the functional model of the PDK, read in place with ``FUNCTIONAL`` defined.
``make xcheck`` builds and runs it in about a second.

The testbench (``tests/xcheck/xcheck_tb.sv``) drives the pads as follows:

- all four clocks run from time 0 at their nominal periods (8.695 ns, 20 ns
  for both lanes and 100 ns for ``ring_clk``), each at its own phase,
- ``rst_n`` is X until 1 ns and then low for 200 ns, the specification
  minimum, so the assertion is an edge that every flop sees,
- ``test_mode``, ``scan_en``, ``frame_start``, ``ring_in`` and the lane data
  stay at 0,
- the run goes on for 10 us after the release, long enough for the 512-cycle
  init sweep and the first configuration copy.

The outputs are sampled at every falling edge of ``clk_core``, which is half a
cycle from the edge that launches them. The specification holds these outputs
low while the chip is in reset (Resets), so the check in reset is exact. We
give no grace period after the release, because every control output comes
from a register that its reset holds at 0 until its own domain is released.

.. list-table::
   :header-rows: 1

   * - Samples
     - Outputs
     - Must be
   * - while ``rst_n`` is low, from the first falling edge
     - ``frame_done``, ``depth_valid``, ``depth_clk``, ``depth_data``,
       ``ring_out``
     - 0
   * - after ``rst_n`` rises, every cycle to the end
     - ``frame_done``, ``depth_valid``, ``depth_clk``, ``ring_out``
     - 0 or 1

The specification says nothing about ``depth_data`` while ``depth_valid`` is
low, so after the release the bench only counts unknown samples there. It saw
none, and ``depth_valid`` never rose because no frame is started.

The run prints one result line, ``XCHECK PASS`` or ``XCHECK FAIL``, and
``tests/xcheck/run.sh`` exits nonzero on a failure. It also fails when Icarus
or a source file is missing, when the build fails, and when the simulator
stops without a result line or runs for more than 60 s. ``XCHECK_RTL`` (or the script's argument)
points the check at another copy of the RTL, and each file of ``design.json``
is then taken from that folder.

Results
~~~~~~~

To see the check fail we ran it on two copies of the RTL in
``build/xcheck/``, each with one reset assignment deleted.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Failing samples (in reset, after release)
   * - ``rtl/``
     - pass
     - 0 of 22, 0 of 1,150
   * - ``depth_valid`` reset removed in ``depth_tx``
     - fail
     - 22, 3
   * - ``frame_done`` reset removed in ``frame_ctrl``
     - fail
     - 22, 1,150

The first copy gives::

   XCHECK FAIL at 13.043 ns: depth_valid is x in reset
   ...
   XCHECK FAIL at 204.333 ns: depth_valid is x after release
   xcheck: 22 samples in reset, 1150 after release over 10.0 us
   XCHECK FAIL 22 failures in reset, 3 after release

Note that ``depth_valid`` recovers three samples after the release, when the
core reset synchronizer lets go and the first launch edge loads it. The check
in reset is what finds it. A copy with a syntax error and a shell without
``iverilog`` both made the script fail.

Not covered
~~~~~~~~~~~

- Icarus takes the false branch of an ``if`` whose condition is X, so an X
  that only steers control flow can vanish. With the reset of ``in_packet``
  in ``ring_regs`` removed the check still passes, because ``ring_out``
  follows ``ring_in`` while ``in_packet`` is X. Faults of this kind are left
  to the gate-level runs of the sign-off bench, which start from random
  values and from all ones instead of X.
- The functional SRAM model skips a cycle whose enable is X instead of
  corrupting the array.
- The RTL assertions are not run. Icarus 13 cannot evaluate concurrent
  assertions, and ``-gsupported-assertions`` drops them (``-gno-assertions``
  works as well). Its notes on constant selects in ``always_*`` blocks only
  widen the sensitivity lists.
- Only functional mode, one release phase and the quiet pads are covered. No
  frame, ring packet, ring reset or lane traffic is sent.
