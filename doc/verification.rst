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
     - Both lanes valid in every slot, frame period 118.5 us. A smooth depth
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
118.5 us avoids a stream wait for any pass up to 1,330 cycles.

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
