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
     - 36,728
     - 54,100
     - Both lanes valid in every slot, frame period 130 us. A smooth depth
       map moving 12 codes a frame, a block of pixels with a second return and
       15% uniform background. Confidence reaches 3 and zoom 6.
   * - ``sustained_125``
     - 3
     - 9,400
     - 35,888
     - 56,700
     - The ``sustained`` design made at a core period of 8.0 ns, with its own
       seed (125 MHz workload below).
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

The last frame of the ``protocol`` run is the one case where ``DROPPED`` may
rise. Both lanes send one pixel and bin in every slot, so the bank falls
behind and both FIFOs run full. There ``DROPPED`` must lie between 1 and the
events sent in the frame, and ``ACCEPTED + DROPPED`` must equal them. The bin
gets more than 255 counts whatever is dropped, so its depth bytes are still
compared.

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
   * - ``sustained_125``
     - the same at 8.0 ns, the three figures of the 125 MHz grade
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
       cycles apart, two pixels of one bank on the two lanes, a saturated
       bin, and in every bank the two lanes on two bytes of one word, with
       the lanes in step and then half a core cycle apart. Traffic that puts
       both lanes on one bank comes in bursts of 12 slots with 24 idle slots
       after each, because the bank takes one request every second cycle and
       a longer burst fills the FIFOs. A third frame sends both lanes to one
       pixel and bin for 300 slots without a gap, so that both FIFOs run
       full, and checks ``DROPPED``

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
- Which events a full FIFO drops. The overflow frame of ``protocol`` checks
  their number only.
- A ring reset of exactly 8 ring cycles, which no sequence of ring writes can
  produce.
- The cycle in which ``STATUS.ready`` rises. The bench polls ``STATUS``, so
  its ``frame_start`` follows the rise by up to one ring access (about 5 us).

Results
~~~~~~~

All nine runs pass on the RTL with two peak engines, checked with ``signoff
run signoff/phecda.toml --only lock,design,bench,mutants,coverage`` on the
testbench with the overflow frame and the two-byte traffic of ``protocol``.
Sign-off counted 10.7 s of RTL simulation for the nine runs, against 9.0 s
in the second full sign-off run with the shorter ``protocol`` run. The
machine was shared with two flow runs at the time (load about 9 on 15 cores).

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time (us)
     - Run time (s)
   * - ``sustained``
     - 531.5
     - 0.96
   * - ``tracking``
     - 793.0
     - 0.87
   * - ``window_edges``
     - 785.6
     - 1.33
   * - ``hot_pixel``
     - 382.9
     - 0.84
   * - ``frames``
     - 566.8
     - 0.89
   * - ``resets``
     - 1,309.5
     - 1.52
   * - ``reset_phases``
     - 1,294.4
     - 1.57
   * - ``ring``
     - 1,557.6
     - 2.39
   * - ``protocol``
     - 659.1
     - 1.04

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

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 26 and 14 of them. The second full sign-off run caught
exactly 26 and 14. We worked through its ten survivors against the
specification. Two break a behaviour that it states and that no run reached,
and the ``protocol`` run now catches both:

- In bank 5 the forwarding from the held write read the write flag of byte 4
  inverted. Byte 4 then came from the held write when that write had not
  touched it, and from the stale SRAM word when it had. A bank with a queue
  grants three requests in a row, and the third INC takes its byte from the
  held write of the first, behind a write of another byte of the same word. No run had sent two bytes of one word on the two lanes while
  a bank was behind. The new traffic does that in every bank, and the
  centroid of the bank 5 pixel moves (depth byte 3631 reads ``fa`` for
  ``e6``).
- An inverted bit of the lane 0 drop counter makes ``DROPPED`` step by 3 and
  15. No run had filled a lane FIFO. The overflow frame reads ``DROPPED``
  675 for 211 drops, with 389 events binned of 600.

The other eight change nothing that the specification lets us see at the
pads or in the ring registers, and they stay listed as survivors. The same
draw then gives these results:

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Lines, branches
   * - second full sign-off run
     - 26 of 30
     - 14 of 20
     - 99.2%, 97.5%
   * - ``--only lock,design,bench,mutants,coverage`` with the new traffic
     - 27 of 30
     - 15 of 20
     - 99.5%, 97.7%

Each new check was seen to fail on its mutant in that run, and before it in
the mutant bench of the earlier run rebuilt with the new testbench under
``build/mutants``, where the nine runs also pass with no mutant on.

.. list-table::
   :header-rows: 1
   :widths: 8 30 42

   * - Mutant
     - Change
     - Why no pad shows it
   * - 2 (all)
     - ``init_word[7]`` of bank 3 inverted
     - The sweep address is the step count with bit 7 flipped on even steps,
       which maps the 512 words one to one, and the sweep still ends after
       512 cycles on word 511. Every word is cleared in the same time.
   * - 18 (all)
     - test clock input of the lane 1 clock mux stuck at 0
     - It acts only in test mode. There the lane read side never leaves its
       reset sequence, because the write half reset comes straight from
       ``rst_n``, so no lane 1 flop reaches a pad except through the scan
       chains, which only the netlist has. The scan shift simulation covers
       those chains.
   * - 31 (all), 99 (control)
     - lane reset ``hold_cycles`` bit 1 stuck at 1, in lane 1 at the flop
       and in lane 0 at the adder
     - HOLD lasts one core cycle instead of three when nothing else holds
       it. A ring lane or core reset keeps the lane in HOLD for at least 46
       ring cycles, long after the count has run out, so only the release
       after ``rst_n`` moves, by two core cycles. The specification does not
       fix that release to the cycle, and the bench takes events in the
       first microsecond after ``rst_n`` as uncertain.
   * - 104 (control)
     - lane 1 goes from HOLD straight to RUN, without RELEASE
     - HOLD ends only once ``write_active`` is low. The write pointer passes
       through a synchronizer of the same length, so the read side sees an
       empty FIFO until the write half runs. Only the gating unit's clear
       ends a few cycles earlier, when no event can reach it yet.
   * - 91 (control)
     - upper bound of ``entry_centre_valid`` in the vote stuck true
     - The three flush pixels become centres 1024 to 1026, which wrap to
       pixels 0 to 2. Their writes wait in the stopped vote stages and go
       out at the first shifts of the next pass, after those pixels' old
       state was read and before their own writes, 33 pixels later. The
       read and write still fall on different macros.
   * - 94 (control)
     - tail load of the ``gate_bin`` 1 input queue enabled whenever the
       tail is valid
     - The tail fills only while the head waits for a state macro. The
       unit that waited goes first in the next conflict, so a head never
       waits two cycles in a row and the tail is never valid in a cycle
       without a dequeue.
   * - 101 (control)
     - ``result_count[9]`` of engine 0 stuck at 0
     - The bit forms bit 9 of the result's pixel, which the reorder does not
       use, because results go to slots by pixel bits 3:0 and are taken in
       raster order. It also ends the engine's ``active`` flag, which only
       enables its clock gate, so the gated clock keeps running with nothing
       to load. The RTL assertion ``engine_start_idle`` fires at the next
       pass, but mutants are simulated without assertions.

Three of these (31, 99 and 18) are not equivalent in the strict sense. The
first two let a lane leave its reset sequence in test mode, where the
original stays in HOLD, and the third stops the lane 1 flops in test mode.
The specification gives no behaviour for either case.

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

Bank round-trip bench
---------------------

The bank round-trip bench (``tests/round_trip/round_trip_tb.sv``) drives
``hist_xbar``, with its eight ``hist_bank`` and their SRAM wrappers, at the
four crossbar ports on a 115 MHz clock. It is written from the interface
specification (Histogram banks) and the crossbar port table of the plan, and
reads no internal signal. The SRAM macros use the model of the chip
testbench, the platform's functional wrapper around the PDK's behavioural
core, read in place with ``FUNCTIONAL`` defined. The clock gate cell comes
from ``tests/xcheck/cells.sv``. ``make round-trip`` (``tests/round_trip/run.sh``)
builds it with Verilator (``--binary --timing``) and runs both runs in about
30 s, nearly all of it the build. It prints the table of measured round
trips and ends with ``PASS round_trip`` or ``FAIL round_trip``, and it fails
when a tool or model file is missing or a run ends without ``BENCH PASS``.

The bench drives and samples at the falling clock edge. A request enters the
port request register on the rising edge where ``req_valid`` and
``req_ready`` are both high, and a response enters the port response register
on the edge that raises ``rsp_valid``. The round trip is the number of edges
between the two. Each run starts with a reset and the init sweep, during which
no port may be ready.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Checks
   * - ``directed``
     - For each port and bank on an idle crossbar: an RDCLR of a cleared word,
       four INCs on two bytes, an RDCLR and a second RDCLR in the next cycle.
       The third INC follows the first of its byte two cycles later with the
       other byte between, so it takes the older write in flight. Then each
       port reads all eight banks in eight consecutive cycles.
     - every RDCLR returns the data of the bench's model in exactly 6
       cycles
   * - ``contention``
     - Four ports on one byte of one word at once, three bytes of one word at
       once, four RDCLRs of one word in one cycle, 1,600 requests from all
       ports with random gaps (a quarter RDCLR) on two words of one bank and
       one word of another, and 300 INCs on one word of which 280 go to one
       byte
     - every count returned once and in an order the specification allows,
       the saturated byte at 255, and the first of the four RDCLRs answered
       in 6 cycles

The order between ports is free, so the contention run does not predict the
arbiter. It holds the result to the rules of the specification (Histogram
banks, Where requests meet) instead:

- An RDCLR was taken by its bank five cycles before its response.
- An INC accepted on edge A is taken on edge A + 1 or later, and before the
  next RDCLR of its own port.
- The counts that the RDCLRs of a word return must split that word's INCs
  into the gaps between RDCLR takes, with every INC inside its window. The
  split is found greedily, each gap taking the open INCs with the earliest
  deadline, which is exact for windows on a line.

Responses are matched to a port's RDCLRs in the order the port accepted
them. Both runs fail on a response with no RDCLR outstanding, and the
contention run also fails on a response in fewer than 6 cycles and on two
RDCLRs of one bank answered on one edge.

The assertion ``round_trip_six_cycles`` at the end of ``hist_xbar`` checks in
every cycle that ``rsp_valid`` equals the RDCLR grants of six cycles before,
so it covers waiting requests as well. It runs in this bench and in the chip
testbench. It sits under ``ifndef SYNTHESIS``, which ``read_slang`` defines,
and the flow also reads the RTL with ``--ignore-assertions``.

Results
~~~~~~~

On the RTL of commit d186063 with the assertion added, both runs pass.

.. list-table:: Round trip in core cycles, RDCLR on an idle crossbar
   :header-rows: 1

   * - Port
     - Bank 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
   * - 1
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
   * - 2
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
   * - 3
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6

Each entry holds four reads, all at 6 cycles. The contention run made 431
RDCLRs and 1,616 INCs on 7 words, with round trips of 6 to 21 cycles. The four
RDCLRs of one cycle answered after 6, 7, 8 and 12 cycles, the last one after
the bank's three-cycle pause.

``make synth BUILD_DIR=build/roundtrip/synth`` with the assertion in place
wrote a netlist that ``cmp`` finds identical to ``build/flow/1_synth.v``.
``signoff run signoff/phecda.toml --only lock,design,bench`` passes all nine
runs of the chip testbench with the assertion.

To see the bench and the assertion fail we ran them on three copies of the
RTL in ``build/roundtrip/``. The bench columns come from runs with
``+verilator+noassert``, since the assertion otherwise stops the run first.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``directed``
     - ``contention``
     - Assertion
   * - ``rtl/``
     - pass
     - pass
     - silent
   * - one more return register in ``hist_xbar``
     - fail, 7 cycles on all 128 reads
     - fail, first of four RDCLRs after 7 cycles
     - fails in both runs
   * - no forwarding from the older write in ``hist_bank``
     - fail, the third INC lost on all 32 pairs
     - fail, 8 bytes of 3 words with counts no order can give
     - silent
   * - assertion expecting 5 cycles
     - pass
     - pass
     - fails in both runs

A missing SRAM model (``FLOW_HOME`` pointing nowhere) makes the script fail
with ``FAIL round_trip`` and the file it could not find.

Not checked by this bench
~~~~~~~~~~~~~~~~~~~~~~~~~

- How long a waiting request waits, and the bank's rate of one request every
  second cycle, which the specification gives only as an average.
- The order of one port's INCs among themselves, which the contention check
  does not use, so that check can pass a design that breaks it.
- Resets and ``init_start`` in mid-traffic, ``scan_en`` and the clock gate
  test enable.
- The length of the init sweep beyond a limit of 600 cycles.

Own sign-off checks
-------------------

The timing checks below run after sign-off on the routed database and on the
parasitics that sign-off extracted from it. Each is an OpenROAD script in
``checks/`` that loads one corner and one mode per session, as the flow's
corner reports do, because a session with several corners gives the
forwarded ``depth_clk`` another corner's latency. The three scripts share
their set-up (``checks/corner_session.tcl``). It reads the corner's Liberty
views, the database and the mode's SDC, propagates every clock, and enables
on-chip variation and the recovery, removal and clock gating checks as
sign-off does. The SPEF of the corner is read last.

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``CHECK_ODB``
     - routed database
   * - ``CHECK_SPEF_DIR``
     - folder with ``slow_1p08V_125C.spef``, ``typ_1p20V_25C.spef`` and
       ``fast_1p32V_m40C.spef``, as sign-off writes them under
       ``parasitics/``
   * - ``CHECK_CORNER``
     - ``slow``, ``typ`` or ``fast``
   * - ``CHECK_SDC``
     - the constraints of one mode, whose file name gives the mode name
   * - ``CHECK_OUT``
     - output folder
   * - ``CELL_LIB_<CORNER>``, ``MACRO_LIBS_<CORNER>``
     - Liberty views, as the Makefile exports them
   * - ``CHECK_SLEW_LIMIT``
     - clock tree only, the typical-corner slew limit in ps (150 unless set)

A check writes ``<mode>.<corner>.txt`` into ``CHECK_OUT``. Its last line, which
is also the last line printed, is ``PASS <check> <mode> <corner>: ...`` or
``FAIL <check> <mode> <corner>: ...``, and the session exits with status 1 on
a failure. The file is written with a FAIL line before anything is loaded, so
a session that crashes or stops on a Tcl error leaves a failure behind. A
check also fails when an input is missing, when the SPEF names another
design, when a connected driver has no parasitics (nets that end at pads,
bond pads or ports are accepted), and when it finds no pins or paths to
judge.

We ran each check by hand on a copy of ``build/flow/9_route.odb`` (the
database that the first sign-off run timed) with that run's parasitics
(copied to ``build/checks/spef-t0``), two threads per session, for example::

   CHECK_ODB=build/checks/9_route.odb CHECK_SPEF_DIR=build/signoff-t0/parasitics \
   CHECK_CORNER=typ CHECK_SDC=constraints/func.sdc CHECK_OUT=build/checks/clock_tree \
   openroad -no_init -no_splash -exit -threads 2 checks/clock_tree.tcl

with the Liberty variables taken from the Makefile. A session takes 17 to 34 s
and up to 760 MB.

Clock tree
~~~~~~~~~~

``checks/clock_tree.tcl`` reads the slew at every pin of every clock net:
buffer, inverter, clock mux and clock gate inputs and outputs, and the clock
pins of registers, latches and SRAMs. Slews and limits come from the timer's
own slew check (the worse of rise and fall, with each pin's Liberty
``max_transition``). Pins are grouped by the clocks that the timer propagates
to them, so in ``func`` the lane and ring trees count under their own clocks
after the clock muxes, and in ``shift`` and ``capture`` everything counts under
``clk_core``. Port nets are left out, because their slew is set by the board
and the pad. Antenna diodes are left out as well.

The check fails on:

- a slew above 150 ps on any clock network pin at any corner (sign-off
  applies this limit at typical, and the check has held it at slow and fast
  too since the trees were rebuilt after release 2.0),
- at the slow corner, a slew above 208 ps on a pin of the output nets of the
  four clock pads, which are held to that figure in place of 150 ps,
- a slew above the pin's Liberty ``max_transition`` at any corner,
- a clock net driven by any pad cell other than the four clock pads.

Before that rebuild the 150 ps limit applied at typical only, and the tables
below were made under that rule.

Insertion delay is the late arrival (with the SDC derates) at each register
clock pin. A falling-edge flop or a latch sees the rising source edge as a
fall, so the earlier of the two arrivals is taken. The SRAM clock pins have a
row of their own, because they are planned ahead of the register tree. Skew is
the latest less the earliest arrival. ``depth_clk`` has no sinks on the chip.
Its launch path, from the toggle register to the pad input, carries no clock
pin and runs beside the depth data it is forwarded with, so it is listed and
held to the Liberty limits only.

.. list-table:: ``func``, ``clk_core``
   :header-rows: 1

   * - Corner
     - Worst slew (ps)
     - Registers, min / mean / max (ns)
     - Skew (ns)
     - SRAM clocks (ns)
     - Result
   * - slow
     - 860.2 at ``wire19458/A``
     - 3.126 / 3.865 / 5.613
     - 2.488
     - 2.876 to 4.280
     - pass
   * - typ
     - 519.4 at ``wire19458/A``
     - 1.987 / 2.446 / 3.512
     - 1.525
     - 1.813 to 2.670
     - fail, 22 pins over 150 ps
   * - fast
     - 318.0 at ``wire19458/A``
     - 1.358 / 1.655 / 2.328
     - 0.969
     - 1.222 to 1.762
     - pass

The 9,848 register sinks of ``clk_core`` sit on 14,405 network pins. The lane
and ring trees stay within 150 ps at typical (worst 142.0 ps at
``wire19327/A`` on ``lane1_clk``) and have a skew of 0.47 to 0.69 ns there. The
``depth_clk`` launch path reaches 936 ps at the pad input at typical and
1,526 ps at slow, against a Liberty limit of 2,500 ps. In ``shift`` and
``capture`` the same network carries 11,058 register sinks on 16,126 pins. The
worst slews and results are those of ``func``.

At typical, 21 of the 22 pins over 150 ps belong to the ``wire*`` buffers that
timing repair placed on the long ``clk_core`` branches (``wire19458/A`` at
519.4 ps down to ``wire19539/A`` at 168.9 ps). The other one is the input of
the first buffer of the bank 2 gated tree (237.7 ps). No register or SRAM
clock pin is over the limit, so sign-off's clock-pin check does not see this.

To see the check fail at a corner where it passes, we swapped the first buffer
of the bank 4 gated tree (``sg13g2_buf_16``) for ``sg13g2_buf_1`` in a scratch
copy of the database with ``tests/cases/checks/resize_cell.tcl`` (environment
``RESIZE_FROM``, ``RESIZE_TO``, ``RESIZE_INSTANCE``, ``RESIZE_MASTER``). At the
slow corner the bank 4 SRAM clock pin then exceeds its Liberty limit::

   clk_core SRAM        10     10   639.4   595.2    2.876    3.564    4.280   1.404  u_core.u_xbar.g_bank[4].u_bank.u_sram.u_macro/A_CLK
   ...
   639.4       595.2  u_core.u_xbar.g_bank[4].u_bank.u_sram.u_macro/A_CLK
   FAIL clock_tree func slow: 1 clock pins over their slew limit

A parasitics folder without the fast SPEF gave::

   FAIL clock_tree func fast: cannot run: build/checks/bad/spef-no-fast/fast_1p32V_m40C.spef cannot be read

Bank round trip
~~~~~~~~~~~~~~~

``checks/bank_slack.tcl`` reports, for each of the eight banks, the worst setup
and hold slack of the paths that make up an uncontended round trip. Registers
are assigned to a bank by their names under ``u_core.u_xbar.g_bank[N].u_bank``
and to the crossbar by the rest of ``u_core.u_xbar``. Endpoints are the
functional data pins and the bank's clock gate enable. Scan inputs and
asynchronous resets are not part of the round trip and are left out.

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - To
     - Cycles
   * - ``request``
     - crossbar registers
     - bank registers and clock gate enable
     - 0 to 1
   * - ``bank``
     - bank registers
     - bank registers and clock gate enable
     - 1 to 4
   * - ``sram_in``
     - any startpoint
     - SRAM address, data, mask and enable pins
     - 1 to 2 for the read, 4 to 5 for the write
   * - ``sram_read``
     - SRAM clock, through ``A_DOUT``
     - DOUT register
     - 2 to 3
   * - ``return``
     - bank registers
     - crossbar registers
     - 4 to 5

The last step (return register to port response register) lies inside the
crossbar and is common to every bank, so it is left to sign-off. Synthesis
merges each bank's ``request_valid`` with the crossbar's grant history bit of
that bank, because both take the same value. Its paths into the bank
therefore count under ``request``. The check fails on any negative slack.
Each run also joins the corner tables found in its output folder into
``<mode>.txt`` (bank x stage x corner), with a dash for a corner not run.

.. list-table:: Worst slack over the five stages, ``func`` (ns)
   :header-rows: 1

   * - Bank
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - 0
     - 1.089
     - 3.983
     - 5.631
     - 0.312
     - 0.142
     - 0.065
   * - 1
     - 1.196
     - 4.061
     - 5.697
     - -0.056
     - -0.018
     - -0.012
   * - 2
     - 0.565
     - 3.782
     - 5.536
     - 0.026
     - -0.054
     - -0.084
   * - 3
     - 0.580
     - 3.862
     - 5.658
     - 0.373
     - 0.218
     - 0.121
   * - 4
     - 1.578
     - 4.462
     - 6.004
     - 0.236
     - 0.108
     - 0.051
   * - 5
     - -0.191
     - 3.508
     - 5.496
     - 0.010
     - -0.011
     - 0.000
   * - 6
     - 1.393
     - 4.325
     - 5.844
     - -0.300
     - -0.162
     - -0.059
   * - 7
     - 1.704
     - 4.439
     - 5.985
     - 0.475
     - 0.271
     - 0.158

The check fails at every corner. The negative entries are:

.. list-table::
   :header-rows: 1

   * - Bank, stage
     - Check
     - Slack slow / typ / fast (ns)
     - Worst path
   * - 6, ``bank``
     - hold
     - -0.300 / -0.162 / -0.059
     - ``request_word[5]`` to ``access_word[5]``
   * - 2, ``bank``
     - hold
     - 0.026 / -0.054 / -0.084
     - ``request_word[4]`` to ``access_word[4]``
   * - 1, ``bank``
     - hold
     - 0.013 / -0.018 / -0.012
     - ``request_word[6]`` to ``access_word[6]``
   * - 1, ``sram_in``
     - hold
     - -0.056 / -0.010 / 0.017
     - ``write_lanes[7]`` to ``A_BM[56]``
   * - 5, ``request``
     - hold
     - 0.013 / -0.011 / 0.000
     - ``history[15]`` (the merged ``request_valid``) to ``access_valid``
   * - 5, ``return``
     - setup
     - -0.191 / 3.508 / 5.496
     - ``rsp_valid[1]`` to the crossbar's ``return_data[108]``

The three ``bank`` hold misses run from the request register, which is
clocked by the free clock, to the access register on the bank's gated clock.
The gated clock arrives later by the clock gate and its own tree, so hold
gets worse at the slow corner. The setup miss of bank 5 is the bank response
path that sign-off also reports.

To see a setup failure where none is today, we ran the fast corner with a copy
of ``constraints/func.sdc`` whose ``clk_core`` period was cut to 3.0 ns
(``sed 's/-period 8.695/-period 3.0/'``, from before the period moved into
the grade files)::

   5     return     setup   -0.199  u_core.u_xbar.g_bank[5].u_bank.rsp_valid[1]$_DFF_PN0_/Q -> u_core.u_xbar.return_data[108]$_DFF_P_/D
   2     bank       setup   -0.159  u_core.u_xbar.g_bank[2].u_bank.modify_word[8]$_DFF_P_/Q -> u_core.u_xbar.g_bank[2].u_bank.write_value[4]$_SDFF_PP0_/D
   ...
   FAIL bank_slack func_3ns fast: 7 negative bank slacks, worst -0.199 ns (setup, bank 5, return)

With the placed database (``4_place.odb``) against the routed parasitics the
check refused to run::

   FAIL bank_slack func typ: cannot run: 16466 drivers have no parasitics in build/checks/spef-t0/typ_1p20V_25C.spef, first u_scan_isolation_0/Y

Capture mode
~~~~~~~~~~~~

Sign-off times ``capture`` itself since the specification's limits gave it a
40 ns period and tester budgets at the pins, so the own check
``capture_timing`` was removed. Its last results on the second full run are
kept in the run record Full sign-off run. That check failed hold on the
tester inputs and removal from ``rst_n``, because its constraints gave the
inputs a 0 ns minimum delay and let ``rst_n`` change at the clock edge. The
committed ``constraints/capture.sdc`` follows the tester's budget (inputs
change 10 to 20 ns after the rising edge) and holds ``rst_n`` high, as the
test protocol does (interface specification, Test mode).

Not checked
~~~~~~~~~~~

- The checks read the parasitics that sign-off extracted. They extract
  nothing themselves, and a SPEF of the wrong database is caught only
  through unannotated drivers.
- The clock tree check judges slews and reports insertion and skew. It sets
  no limit on skew, which sign-off holds at the port registers.
- The bank check covers setup and hold of the round-trip stages only. Reset
  recovery and removal into the banks, the scan paths and the last crossbar
  step are left to sign-off.
- Capture mode is timed without the checks at the scan data pins and without
  minimum pulse width.
- The joined bank table reads whatever corner tables are in its output
  folder, so a stale table of an earlier database would be joined as well.

Utilization
~~~~~~~~~~~

``checks/utilization.tcl`` measures the final database with the script that
measures placement (``flow/measure_utilization.tcl``). That script counts
every core cell, so the fill cells (LEF class CORE SPACER) and well taps are
measured again and taken out. The kit has no tap cells. The figure judged is
the standard cells without fill plus the SRAMs over the core area, and it must
lie within ``UTILIZATION_BAND`` of ``flow/config.mk`` (50 to 56%), the band
that CI holds the placed database to.

On the routed database of commit 7a80d5d (the one that First sign-off run on
the routed chip describes) the check fails:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Detailed placement
     - Routed
   * - Cells without fill
     - 45,152, 1,022,071 um2
     - 49,814, 1,152,919 um2
   * - Fill cells
     - 0
     - 153,245, 1,719,853 um2
   * - SRAMs
     - 1,501,024 um2
     - 1,501,024 um2
   * - Core
     - 4,591,720 um2
     - 4,591,720 um2
   * - Utilization with fill
     - 54.95%
     - 95.25%
   * - Utilization
     - 54.95% (pass)
     - 57.80% (fail)

Against detailed placement, buffers add 106,700 um2 (the clock trees and the
repairs after the tree), delay cells 17,200 um2 and antenna diodes 5,300 um2.
The routed chip lies 1.8 points above the band. Sign-off's own placement
figure agrees (57.8%). The band belongs to the placed scan netlist, on which
the outline was fixed at RTL freeze, so ``make own-checks`` runs this check on
the detailed placement (``build/flow/6_detail.odb``) of the same flow run, and
the routed figure is reported by sign-off's placement item.

The detailed placement of the same run passes with the real band. To see the
check fail on a bad input we narrowed the band on that database::

   $ CHECK_ODB=6_detail.odb UTILIZATION_BAND="50 54" openroad ... checks/utilization.tcl
   FAIL utilization 54.95 % (band 50 to 54 %)

Current density
~~~~~~~~~~~~~~~

Sign-off's ir check solves the static current of ``VDD`` and ``VSS`` on the
sustained workload at the typical corner and writes every segment of the grid
with its current (``ir/NET.current.csv``, in amperes). It does not judge
current density. ``checks/current_density.py`` reads these files with the
database and holds them to the ``DCCURRENTDENSITY`` values of the technology
LEF:

- A wire segment gets the width, across its direction, of the narrowest shape
  of the net that holds both of its ends. The shapes are the grid wires, the
  metal of the grid vias and the pins of the cells, pads and macros. Its limit
  is the layer value in mA per um times that width.
- A via connection belongs to the via array that holds its ends, or the
  nearest one within 5 um, because the solver joins an array to nearby nodes
  just outside it. The array current is shared evenly by its cuts, and each
  cut is held to the layer value in mA.
- The current of a supply pad is the current that crosses the edge of the
  net's pin on its bond pad.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 1 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
   * - TopMetal1
     - 15 mA/um
   * - TopMetal2
     - 16 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1
     - 1.4 mA per cut
   * - TopVia2
     - 10 mA per cut

LEF defines the cut-layer value per square micron of cut. We read it per
cut, as sign-off's notes on power do. Read per square micron, the worst via
(a 24-cut stack from Metal1 to Metal5 on the east ring) would reach 55% of its
limit, so the result does not depend on this reading.

The kit's I/O library gives no current rating for ``sg13g2_IOPadVdd`` or
``sg13g2_IOPadVss`` in its LEF, its Liberty files or its notes. We therefore
judge each core supply pad by the metal of its core supply pin in the LEF.
The current enters over the port at the bond pad edge (70 um on Metal2 to
TopMetal2, 2,730 mA) and leaves along the pin's rails through the pad to both
neighbours (Metal3, Metal4, Metal5 and TopMetal1, 2 x 374 mA). The smaller,
747 mA, is the pad's limit. The metal inside the pad between the two is not in
the LEF and is not judged.

The check also fails when the pads do not deliver the total current of the
net (power over supply, from the solver's log) within 2%, which catches a
file cut short, and when more than 1% of the segments lie on no shape of the
database, which catches files from another layout.
``CURRENT_DENSITY_SCALE`` scales every limit.

On the routed database of commit 7a80d5d (47.83 mA in each rail) the check
passes with 43% of the limit at worst:

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD (mA)
     - VDD limit (mA)
     - VSS (mA)
     - VSS limit (mA)
     - Worst shape
   * - Metal1
     - 0.191
     - 0.44
     - 0.153
     - 0.44
     - rail at the east ring (43%)
   * - Metal2
     - 0.019
     - 0.58
     - 0.015
     - 0.58
     - via stack metal (3%)
   * - Metal3
     - 1.93
     - 36
     - 1.69
     - 36
     - pad ring rail (5%)
   * - Metal4
     - 1.70
     - 31.6
     - 1.48
     - 31.6
     - pad ring rail (5%)
   * - Metal5
     - 1.93
     - 36
     - 1.69
     - 36
     - pad ring rail (5%)
   * - TopMetal1
     - 5.84
     - 30
     - 5.81
     - 21.2
     - corner cell pin (27%)
   * - TopMetal2
     - 2.80
     - 80
     - 2.79
     - 80
     - strap (4%)
   * - Via1 to Via4
     - 0.191
     - 9.6
     - 0.100
     - 4.8
     - 24-cut stack (2%)
   * - TopVia1
     - 0.316
     - 7.0
     - 0.289
     - 7.0
     - 5-cut array (5%)
   * - TopVia2
     - 2.80
     - 100
     - 2.79
     - 100
     - 10-cut array (3%)

.. list-table::
   :header-rows: 1

   * - Structure
     - Worst, VDD
     - Worst, VSS
   * - Core ring (TopMetal1, TopMetal2, 10 um)
     - 3.0%
     - 2.3%
   * - Straps (TopMetal1, TopMetal2, Metal5)
     - 3.5%
     - 4.0%
   * - Metal1 rails
     - 43.4%
     - 34.8%
   * - Pad ring (pad and corner cell pins)
     - 19.5%
     - 27.5%

.. list-table::
   :header-rows: 1

   * - Pad
     - Current (mA)
     - Share of 747 mA
   * - ``u_pad_vdd_east_0``, ``u_pad_vss_east_0``
     - 19.8, 21.8
     - 2.7%, 2.9%
   * - ``u_pad_vdd_north_0``, ``u_pad_vss_north_0``
     - 10.2, 7.8
     - 1.4%, 1.0%
   * - ``u_pad_vdd_north_1``, ``u_pad_vss_north_1``
     - 8.6, 9.6
     - 1.2%, 1.3%
   * - ``u_pad_vdd_south_0``, ``u_pad_vss_south_0``
     - 7.4, 6.6
     - 1.0%, 0.9%
   * - ``u_pad_vdd_south_1``, ``u_pad_vss_south_1``
     - 1.9, 2.0
     - 0.3%, 0.3%

The core ring meets the pad ring only on the east and west sides, so the
north and south pads feed the core through the pad ring rails and the corner
cells. The corner cells show only short stubs of their rails in their LEF
(1.4 to 2 um deep on TopMetal1), and the solver joins the two stubs of a
corner directly. That joint is judged at the depth of a stub, which is why
the pad ring's worst figure sits at a corner.

To see the check fail we lowered every limit to 40% and then cut the VDD
current file short, once in the middle of a line and once after 400,000 of
its 499,012 lines::

   $ CURRENT_DENSITY_SCALE=0.4 ...
   failed: VDD Metal1 0.191 mA over 0.176 mA at (2318.8, 714.4)
   FAIL current_density worst 108.5 % of limit (VDD Metal1), 1 failed

   FAIL current_density unreadable line 318460 of build/checks/current_density/truncated_ir/VDD.current.csv

   VDD: 399999 segments, 5 core supply pads deliver 2.45 mA, solver total 47.83 mA
   failed: VDD pads deliver 2.45 mA of 47.83 mA

The check leaves out:

- other corners, because the current files come from the typical corner only.
  The fast corner draws more, which the margin of 2.3 on the worst rail covers
  by estimate, not by measurement,
- ``IOVDD`` and ``IOVSS``, which feed no logic cell, so sign-off solves no
  current for them,
- the metal inside the supply pads and corner cells, which their LEF views
  do not show.

Routing layers
~~~~~~~~~~~~~~

Signals route on Metal1 to Metal5. Sign-off's routing item counts the
top-level port pins as well, and every signal port of this chip is a
70 x 70 um pin over its bond pad on TopMetal2, so that item cannot pass.
``checks/route_layers.tcl`` reads the router's own wires and vias on every
signal net and fails when one lies above ``CHECK_TOP_LAYER`` (Metal5). Port
pins above it are listed apart in ``route_layers.txt``.

On the routed database of commit 7a80d5d it passes with 49,178 routed signal
nets and lists the 45 bond-pad pins. With ``CHECK_TOP_LAYER=Metal4`` it
fails::

   FAIL route_layers: 1798 of 49178 routed signal nets above Metal4

Update pass
~~~~~~~~~~~

``checks/update_pass.py`` reads the update-pass figure of the sustained bench
run from the sign-off output: ``FIGURE update_cycles`` in
``bench/run.test=sustained.log`` (the largest ``PASS_CYCLES`` read, from the
end of the exposure to the end of the pass) and ``bench_update_cycles`` in
``report.json``. When both exist they must agree. The log must contain
``BENCH PASS``, because a run that stopped early may not have reached its last
pass. The limit of 2,300 core cycles is read from the goal in
``signoff/phecda.limits.toml``, and the check fails when no figure is found.

The sustained run on the current RTL, with two peak engines, measures 2,138
cycles, which passes. The two inputs in ``tests/cases/checks/`` fail::

   $ python3 checks/update_pass.py tests/cases/checks/update_pass_no_figure
   FAIL update_pass no update_cycles figure under tests/cases/checks/update_pass_no_figure
   $ python3 checks/update_pass.py tests/cases/checks/update_pass_truncated
   FAIL update_pass sustained run did not pass (tests/cases/checks/update_pass_truncated/bench/run.test=sustained.log)

All own checks
~~~~~~~~~~~~~~

``make own-checks`` (``checks/checks.mk``) runs every own check on the results
of one sign-off run, and ``make signoff`` runs it after sign-off. It takes the
database (``layout/final.odb``), the parasitics (``parasitics/CORNER.spef``),
the current files (``ir/NET.current.csv``) and the bench output from
``SIGNOFF_OUT``, which defaults to ``build/signoff/phecda``. Every check
therefore judges the layout that sign-off judged. The steps run in this order,
and each one runs even when an earlier one failed:

.. list-table::
   :header-rows: 1

   * - Step
     - Corners and modes
     - Command
   * - scan shift simulation
     - ``clk_core`` at 25 MHz
     - ``make scan SCAN_ODB=$(SIGNOFF_OUT)/layout/final.odb``
   * - four-state check
     - functional
     - ``make xcheck``
   * - bank round-trip bench
     - functional
     - ``tests/round_trip/run.sh``
   * - utilization
     - detailed placement
     - ``checks/utilization.tcl``
   * - routing layers
     -
     - ``checks/route_layers.tcl``
   * - clock tree
     - slow, typ, fast, each in ``func`` and ``shift``
     - ``checks/clock_tree.tcl``
   * - bank slack
     - slow, typ, fast
     - ``checks/bank_slack.tcl``
   * - current density
     -
     - ``checks/current_density.py`` in OpenROAD's Python
   * - update pass
     -
     - ``checks/update_pass.py``
   * - kit rules (from release 2.1.1)
     - final GDS
     - ``checks/kit_rules.py``

Each step writes its log under ``build/checks/STEP/`` and one line to
``build/checks/summary.txt`` with the check, the corner and mode, PASS or FAIL
and the headline figure. A step passes only when its command exits with
status 0 and its last verdict line reads PASS, so a missing script or input
fails the step. ``make own-checks`` fails when any line reads FAIL or a step
left no line. The corner tables of each timing check share one folder, which
is emptied first, so that the bank check joins the corners of this run only.

Note that the scan shift simulation reads the chain table of the flow
(``SCAN_CHAINS``, default ``build/flow/4_place.scan.txt``), which must come
from the flow run that made the database in ``SIGNOFF_OUT``.

We ran ``make own-checks SIGNOFF_OUT=build/checks/signoff THREADS=2`` on a
sign-off run (``--only design,bench,parasitics,power,ir``) of a copy of the
routed database of commit 7a80d5d.

.. list-table::
   :header-rows: 1

   * - Check
     - Corner and mode
     - Result
     - Headline
   * - scan
     -
     - fail
     - every chain wrong, against a chain table of a later flow run
   * - xcheck
     -
     - pass
     - no unknown control output
   * - utilization
     -
     - fail
     - 57.80%, band 50 to 56%
   * - clock_tree
     - slow, fast, both modes
     - pass
     - every clock pin within its slew limit
   * - clock_tree
     - typ, both modes
     - fail
     - 22 clock pins over 150 ps
   * - bank_slack
     - slow, typ, fast
     - fail
     - worst hold -0.300, -0.162 and -0.084 ns
   * - capture_timing (since removed)
     - slow, typ, fast
     - fail
     - worst hold -3.731, -2.349 and -1.587 ns
   * - current_density
     -
     - pass
     - 43.4% of the limit at worst (VDD, Metal1)
   * - update_pass
     -
     - pass
     - 2,138 cycles, limit 2,300

The scan step failed on its inputs, not on the layout. The chain table in
``build/flow`` had already been rewritten by a later flow run, and the shift
script in the working tree reads the chain length from another column. With
the committed shift script and a chain table of matching lengths the same
netlist shifts cleanly (``SCAN PASS``, 4,189 or 4,190 bits checked on each of
the eight chains, no reset event).

A step whose input is missing fails with a line of its own, for example with
``SIGNOFF_OUT=build/nonexistent``::

   current_density  -          FAIL CHECK_ODB is not set or does not exist
   update_pass      -          FAIL no update_cycles figure under build/nonexistent

Kit rule TM2.bR
---------------

Sign-off's DRC runs the kit's deck with recommended rules on (run R32's DRC
log shows ``Executing rule TM2.bR``) and reports no marker of the kit's
recommended rule TM2.bR where the layout breaks it (release 2.1's GDS passed
sign-off's DRC with 0 markers in run R31): TopMetal2
lines at least 5.0 um apart where one of them is wider than 5.0 um and they run
side by side for more than 50.0 um. The own check ``kit_rules``
(``checks/kit_rules.py``) judges it on the final GDS in two parts, and passes
only when both find nothing:

- the kit's KLayout deck (``run_drc.py``), its TopMetal2 table with recommended
  rules on (TM2.a, TM2.b, TM2.bR), whose log must say that recommended rules ran
  and whose marker database must be read;
- the rule measured as its text says: on the merged TopMetal2 drawing of the
  whole chip, each pair of facing edges closer than 5.0 um with a projection of
  more than 50.0 um, kept where the line behind either edge is wider than
  5.0 um.

On release 2.1's GDS (rebuilt at commit b2b4a19) the deck reported 0 markers
in 99 s, and the measurement found the two places of the core ring::

   TopMetal2 measured: 2 facing pairs under 5.0 um over more than 50.0 um, 2 beside a line wider than 5.0 um
     TM2.bR measured at (1338.00, 339.32) space 4.00 um
     TM2.bR measured at (1338.00, 2707.36) space 4.00 um
   FAIL kit_rules: 2 markers (TM2.bR (measured) 2)

The deck's TM2.bR is a separation between the layer and its own wide part,
which with KLayout 0.30.8 returns no pair for these two lines; its TopMetal2
table in flat mode was started and stopped unfinished. On release 2.1.1's GDS
both parts find nothing (``PASS kit_rules: 0 markers in table topmetal2 with
recommended rules, TM2.bR measured 0 pairs``; run R32, record Release 2.1.1 run). Only the TopMetal2 table runs: the other
recommended rules of the deck (the pad exit length Pad.fR, which the kit's own
bond pad and I/O cell break, and the npn and MIM counts) are not judged here.

Release 1.2 bench
-----------------

Release 1.2 keeps the bench above unchanged and adds its own as a patch
(``eco/tb.patch``), which make applies with the RTL patch to a copy of the tree.
Sign-off's ECO configuration runs it on the patched RTL and netlists.

- The register model knows ``REVISION`` (1) and ``STATUS`` bits 5:4. The ``ring``
  run writes 0x05 and reads 0x00 to 0x0F back, reads 0x05 at every hop from 0 to
  15 with a read of the chip after each, and sends the same reads marked done.
- Every counter check also reads ``STATUS`` with traffic stopped. A set flag
  needs ``DROPPED`` above 0 and a lane that the bench ran over its FIFO since the
  last reset of the core, and ``DROPPED`` above 0 needs a set flag.
- Runs ``test=lane_flags`` and ``test=flag_resets`` flood one or both lanes with
  traffic to one bank inside an exposure until their FIFOs drop. They check each
  lane alone and both, the flag against ``DROPPED`` read by read, the flag
  within 2.1 us of the last drop, flags held through a reset of either lane,
  cleared by ``rst_n`` at 200 ns, by ``CONTROL.core_reset`` and by all ring
  resets together, drops in the first exposure after each reset of the core and
  in mid-flood after a lane reset, and lanes that are disabled or held in reset.

The patched bench has 11 runs and 8.9 s of simulation. On the patched RTL it
reaches 99.46% of lines and 97.70% of branches, and catches 27 of 30 mutants
and 15 of 20 control mutants (record Release 1.2 ECO run). No mutant was drawn
in the new logic. The two new runs were seen to fail on three faults made by
hand in copies of the RTL: a flag that is not sticky, the two flags swapped,
and lane 0 drops that also set bit 5. A drop in the first core cycles after a
core reset cannot be made from the pads, because both lanes are reset with the
core and the core reads every event outside an exposure.

Release 2.1 bench
-----------------

Release 2.1 applies a second bench patch (``eco/tb.patch``) on the folded
bench of release 1.2. It keeps the twelve runs, the bench's limit, and puts
the new reads into the reset runs.

- The register model knows ``REVISION`` (2). The ``ring`` run and every
  register readback after a reset read it.
- A watched core reset reads ``ACCEPTED``, ``DROPPED``, ``OUTSIDE``,
  ``GATED``, ``PASS_CYCLES`` and ``STATUS`` before the set write (with
  ``ready`` read as 1, so that a stale ``STATUS`` cannot pass as 0), while
  ``core_reset`` is set in a held reset, one of them within four ring cycles
  of the clear write (data field 1.5 to 1.9 us after it), and all six again
  6 to 32 us after the clear.
- While ``core_reset`` is set every read must be 0. After the clear a read
  within 2 us may be 0, and any other read must be a snapshot taken after the
  reset: with no frame since, ``ACCEPTED``, ``DROPPED``, ``GATED`` and
  ``PASS_CYCLES`` at 0, ``OUTSIDE`` between the events that a snapshot at most
  2 us old must hold and those the lanes can have taken since the reset, and
  ``STATUS`` with ``ready`` alone, 0 before the init sweep can end and 1 from
  3 us after it.
- ``resets`` watches a held ``core_reset`` between frames, all ring resets
  set and cleared back to back, a held reset of all ring resets ended by
  ``rst_n`` (a chip reset inside a core reset), and ``core_reset`` set and
  cleared back to back in an exposure. ``reset_phases`` watches all eight of
  its core resets (held in two trials, back to back in the rest), with the
  read after the clear taken from each register in turn. ``flag_resets``
  watches its last reset of all ring resets, held, with both lane flags set.
- ``reset_phases`` ends with seven core resets whose set write (``CONTROL``
  0x11) also disables lane 0, while lane 0 sends in every lane clock cycle and
  lane 1 is silent. The clear write (0x10), 0 to 3 us later, keeps lane 0
  disabled, so from 6 us after it ``ACCEPTED``, ``DROPPED``, ``OUTSIDE`` and
  ``GATED`` must read 0 and ``STATUS`` ``ready`` alone. The last six set
  writes fall in each of the six ring cycles of the configuration handshake.

On release 2.0.2's RTL the patched bench fails four runs: ``resets``,
``reset_phases`` and ``flag_resets`` on a pre-reset snapshot read while
``core_reset`` is set (for example ``core_reset: ACCEPTED reads 00000c6e
while core_reset is set, expected 0``), and ``ring`` on ``REVISION``. Only
the held resets expose the old behaviour. After a clear, the first snapshot
reaches the ring registers about 0.5 us later, and a read's data field
cannot start sooner than about 1.4 us after the clear write, so the zeros
after a clear cannot be seen from the ring. The bench cannot make a torn
snapshot on purpose, and ``GATED`` reads 0 before every watched reset, so a
stale ``GATED`` cannot be told from 0. Five faults made by hand in scratch
copies of the RTL were each caught by a new check. The mutant draw has no
mutant in the new logic.

On the patched RTL all twelve runs pass at both levels. Coverage is 99.46% of
lines and 97.77% of branches, and the mutants are caught as before (27 of 30,
15 of 20 control). The figures and commands are in the record Release 2.1
bench patch.

125 MHz workload
----------------

The 125 MHz grade (``phecda_125``) is judged on the same RTL and testbench as
the 115 MHz grade (``phecda``), with ``clk_core`` at 8.0 ns. The sensor still
offers 100 M events/s, which is 0.8 events per core cycle at 125 MHz. The case
``sustained_125`` measures that rate, the lost events and the update pass at
8.0 ns, and its run gives the activity for the grade's power, which sign-off
computes at the period of the grade's SDC.

Core period of a run
~~~~~~~~~~~~~~~~~~~~

The counter ranges and depth bytes of a generated case hold at one core period
only, because the exposure is counted in core cycles while the lanes run on
their own clocks. Played at 8.0 ns, ``sustained`` fails at its first depth
stream, and with ``+max_failures`` raised it ends with these lines::

   case sustained: ACCEPTED 22555 GATED 6 OUTSIDE 14167 DROPPED 0 of 36728 sent
   BENCH FAIL at 514856.928 ns: case sustained: ACCEPTED 22555 outside [24442, 24583]

Sign-off appends ``+period_ns`` of the first clock in ``design.json``
(8.695 ns) after the plusargs of every run, and the testbench takes the first
``+period_ns`` it finds. Every run in ``design.json`` therefore states its own
period. The generated and directed runs keep 8.695 ns at both grades, and
``sustained_125`` runs at 8.0 ns. A run is named after its plusargs (for
example ``test=sustained,period_ns=8.695``), and ``[power] workload`` of each
grade names its sustained run that way.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``[power] workload``
     - Core period of the run
   * - ``phecda``
     - ``test=sustained,period_ns=8.695``
     - 8.695 ns
   * - ``phecda_125``
     - ``test=sustained_125,period_ns=8.0``
     - 8.0 ns

The case
~~~~~~~~

``sustained_125`` keeps the stimulus of ``sustained``. Both lanes are valid in
every slot over evenly spread pixels, and three frames start 130 us apart with
traffic in the gaps. The scene and the setup writes are the same (``EXPOSURE``
9,400 cycles, ``TOLERANCE`` 0x6000, ``THRESHOLDS`` 0x303). Only the core period
and the seed (606) differ. At 8.0 ns the exposure lasts 75.2 us and the frame
period is 16,250 cycles. A pass of up to about 3,800 cycles still ends its
depth stream before the next exposure ends, so no frame of the case waits for
a stream.

Each case carries its core period (``period_ps`` in ``model/gen_cases.py``,
8,695 ps unless the case sets it). The generator works out membership, the
uncertain events, the frame start checks and the counter ranges at that
period, and the ``notes.txt`` of a case at another period names it.
``--check`` takes the period of the case with the folder's name, or
``--period-ns`` for a folder of another name. A full regeneration
(``python3 model/gen_cases.py``, 12 s) rewrote the files of every other case
unchanged, and ``git diff`` on ``tests/cases`` was empty.

A case played at the wrong period fails. ``sustained_125`` at 8.695 ns ends
with ``ACCEPTED 24514 outside [22486, 22625]`` after 635 failures, and
``python3 model/gen_cases.py --check tests/cases/sustained_125 --period-ns
8.695`` fails with ``uncertain events change the result``.

Results
~~~~~~~

We ran both grades on one tree (commit b312a5e with this change), side by
side on four threads each:

- ``signoff run signoff/phecda_125.toml --only lock,design,bench,coverage,mutants --out build/h_case/s125 -j 4``
- ``signoff run signoff/phecda.toml --only lock,design,bench,coverage,mutants --out build/h_case/s115 -j 4``

Both end in ``SIGNOFF PARTIAL`` with lock, design, bench (18 of 18 items),
coverage and mutants passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``phecda_125``
     - Target
     - ``phecda``
     - Target
   * - ``bench_events_per_cycle``
     - 0.8000
     - at least 0.799
     - 0.8695
     - at least 0.869
   * - ``bench_lost_events``
     - 0
     - 0
     - 0
     - 0
   * - ``bench_update_cycles``
     - 2,138
     - at most 2,300
     - 2,138
     - at most 2,300
   * - lines, branches
     - 99.46%, 97.70%
     -
     - 99.46%, 97.70%
     -
   * - mutants, control mutants
     - 27 of 30, 15 of 20
     -
     - 27 of 30, 15 of 20
     -

The 2,138 cycles at 125 MHz take 17.1 us of the 18.4 us that the laser
re-arm gap allows. Sign-off counted 9.76 s (``phecda_125``) and 9.89 s
(``phecda``) of RTL simulation for the twelve runs, against its limit of
40 s. The processor times below are those of ``build/h_case/s125/bench``.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time (us)
     - Run time (s)
   * - ``test=sustained,period_ns=8.695``
     - 531
     - 0.51
   * - ``test=sustained_125,period_ns=8.0``
     - 515
     - 0.57
   * - ``test=tracking,period_ns=8.695``
     - 793
     - 0.86
   * - ``test=window_edges,period_ns=8.695``
     - 786
     - 0.81
   * - ``test=hot_pixel,period_ns=8.695``
     - 383
     - 0.37
   * - ``test=frames,period_ns=8.695``
     - 567
     - 0.48
   * - ``test=resets,seed=3,period_ns=8.695``
     - 1,339
     - 1.22
   * - ``test=reset_phases,seed=7,period_ns=8.695``
     - 1,369
     - 1.23
   * - ``test=ring,seed=11,period_ns=8.695``
     - 1,819
     - 1.46
   * - ``test=protocol,seed=5,period_ns=8.695``
     - 674
     - 0.55
   * - ``test=lane_flags,seed=13,period_ns=8.695``
     - 862
     - 1.12
   * - ``test=flag_resets,seed=17,period_ns=8.695``
     - 657
     - 0.58

Gate simulation and power were not run, since these runs had no netlist or
layout of the grade. Both repeat the twelve runs and take the workloads above.

Checks of release 2.0
---------------------

``make signoff`` runs the own checks once on the 125 MHz sign-off run, and
again at 115 MHz where a check times or counts cycles. The summary names the
grade of each step (``125MHz/slow-func``, ``115MHz``). Bank slack, update
pass, power and the two clock checks in ``func`` run at both grades. The
clock checks in ``shift`` and ``capture``, the scan shift simulation, the
four-state check, the round trip, utilization, routing layers and current
density run once.

Clock-pin slew at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the trees were rebuilt after release 2.0, ``checks/clock_tree.tcl``
holds every tree pin to 150 ps at every corner. The clock pads' input cell (``sg13g2_IOPadIn``) has
a fall transition of 208 ps at slow at its least tabulated load of 24 fF, so
at slow the pins of the four pad output nets are held to 208 ps instead.
On release 2.0's signed-off database (run R13, 125 MHz parasitics) the
check failed at slow as it should, in ``func`` on 114 pins and in ``shift``
and ``capture`` on 113::

   clk_core          15040  10082   222.3   150.0    2.871    2.995    3.210   0.339  clkhead_bank5_1374/A
   lane1_clk           580    426   209.0   208.0    1.043    1.478    1.549   0.506  u_pad_lane1_clk.u_cell/p2c
   pad outputs: 6 of 8 pins over 150.0 ps, held to 208.0 ps at this corner
   FAIL clock_tree func slow: 114 clock pins over their slew limit

The lane 1 pad output failed on the pad limit, because its mux stood 264 um
from the pad. The check passed at typical and fast on the same database.

Clock arrival
~~~~~~~~~~~~~

``checks/clock_arrival.tcl`` reads the late arrival of every ``clk_core``
register clock pin, gated domains included, without the derate, since the
budgets count OCV apart. At the slow corner in ``func`` it fails when a
register arrives after 3.5 ns, when the registers spread over more than
0.6 ns, or when an SRAM clock pin does not lead every one of its own DOUT
registers (the flops whose D pin an ``A_DOUT`` pin drives) by 0.4 to 1.0 ns.
Its table gives each SRAM's least, mean and largest lead and names the worst
register. Up to release 2.0.2 it judged each SRAM's mean lead only, and so
passed release 2.0.2 (run R26), where bank 2's mean lead is 0.423 ns but its
DOUT register of bit 0 sees 0.396 ns. Judged register by register, the same
database fails::

   FAIL clock_arrival func slow: 1 of 10 SRAMs with DOUT register leads outside 0.4 to 1.0 ns, worst u_core.u_xbar.g_bank[2].u_bank.dout[0]$_DFF_P_ 0.396 ns

At the other corners and modes it reports the same figures without limits.
On release 1.2's signed-off database (run E1) with the 125 MHz constraints it
failed as it should::

   FAIL clock_arrival func slow: latest register 6.162 ns (limit 3.5), spread 3.025 ns (limit 0.6)

Those figures are release 1.2's column in the comparison with release 2.0.
With the lead window narrowed to 0.4 to 0.6 ns on a scratch copy, it failed
on five of the ten SRAMs.

Power
~~~~~

``checks/power_bound.py`` reads the workload power of one sign-off run and
holds it to 63.9 mW at 115 MHz and 67.0 mW at 125 MHz, printing the clock
network's share beside it. On run E1's report it passed at 63.9 mW
(62.71 mW), failed with the bound set to 60 mW, and failed on a missing
report. ``checks/update_pass.py`` takes its workload run and limit from the
level's configuration, and failed at 125 MHz on run E1, which has no such
run.

Scan shift with random functional inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift constraints hold ``frame_start`` and ``ring_in`` low by case
analysis, as the test protocol does. The scan shift simulation instead
drives both, and the lane data bits that carry no scan input, with new random
values on every shift cycle, so that a flop that still takes its D pin in
shift corrupts its chain. On a placed database with the spare flops in the
chains it passed on all eight chains. It failed on a copy of that netlist
with ``SCE`` of ``u_frame_start_sync.stage1`` tied low (chain 3, 2,138 of
4,279 bits wrong), and on a copy with ``frame_start`` XORed into the same
flop's scan input (2,194 bits wrong), which the bench with quiet inputs had
passed.

Spare cells
~~~~~~~~~~~

The floorplan check measures the straight-line distance from every placed
standard-cell site to the nearest spare flop and spare gate, exactly along
each row. It failed on a scratch run with a 300 um grid (229.9 and 218.9 um)
and on a database with one cluster deleted (177.7 and 165.2 um, against
150 um). The read-back of the spare list failed on that database (``spare_3_6_a21oi_0 is
listed, and the database has no such cell``) and on a list with one cell
moved by a site.

ECO clock check
~~~~~~~~~~~~~~~

The new-flop clock check of the ECO flow had not been seen to fail. On release
1.2's ECO database, with ``u_core.u_frame_ctrl.exposure_active`` (the
earliest flop of the pad domain) added to a copy of the ECO's cell list, it
failed::

   flop                                             root                   earliest arrival latest
   u_core.u_frame_ctrl.exposure_active$_DFFE_PN0P_  u_pad_clk_core.u_cell  3.640  3.569  4.856 outside
   FAIL: 1 new flops outside their domain's arrivals at the slow corner
