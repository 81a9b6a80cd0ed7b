Phecda-DSP design review
========================

The architecture plan was reviewed before any design work by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported only faults they could show with a
failing case. Each finding below was checked against the plan and the kit, and
the plan was fixed before the interface specification was written.

Every row names the test or run that covers it. A row stays open until that
test or run passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 16 26 8 26 20

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Holding the lane FIFOs between frames moves events into the wrong
       frame.
     - Once a frame ends the FIFOs stop feeding gating. Each lane then holds
       about 16 events written during the gap and the pass, drops about 478
       more per frame in the sustained run, and bins the held ones with the
       windows of the next frame.
     - high
     - The FIFOs are not held between frames. Outside an exposure the core
       pops each FIFO whenever it holds an event. An event that leaves its
       FIFO while the exposure counter runs is binned, and any other event is
       discarded and counted in ``OUTSIDE``. The model follows the same rule.
     - Testbench run ``test=sustained``, three frames with traffic in the
       gaps. ``DROPPED`` must stay zero, the four event counters must add up
       to the events sent, and histograms and depth output must match the
       model.
   * - R2
     - A core reset cleared only the read half of each lane FIFO.
     - With the write pointer at 15 and the read pointer at 13, a core reset
       zeroes the read pointer. After the init sweep the read side reads
       entries 0 to 12 a second time and bins them twice. With a wrapped
       write pointer the full test never fires.
     - high
     - A core reset also resets both lanes. The two halves of a FIFO are
       always reset together and each is released in its own domain. The
       read side reports empty until both halves are out of reset.
     - Testbench runs ``test=resets`` and ``test=reset_phases``, with
       ``core_reset`` and ``lane_reset`` alone in mid-traffic at every FIFO
       occupancy (a wrapped write pointer included) and at each cycle of a
       pointer transfer. The lane receiver
       assertion ``release_after_reset_seen`` covers the release order.
   * - R3
     - Scan shift passes through the flops that drive asynchronous resets.
     - A flush pattern through a chain that holds ``core_reset`` or a reset
       synchronizer asserts a reset in mid-shift. About 5,000 flops are
       cleared and every chain through the core loses its data.
     - medium
     - In test mode every asynchronous reset comes straight from ``rst_n``.
       The ring reset bits and the synchronizer outputs are blocked. The
       first shift simulation showed that the reset synchronizers' own flops
       were still cleared by scanned flops (the core reset bit and the lane
       write-reset request); ``reset_sync`` now blocks its clear input in
       test mode as well.
     - Scan shift simulation through all eight chains with a flush pattern,
       with the ring and reset synchronizer flops in their chains, and
       ``rst_n`` held high by case analysis in the shift constraints.
   * - R4
     - The window base was not kept inside the timestamp range.
     - A zoom-9 hypothesis at range 1000 gets base -3096, so a target at code
       7000 is never seen. If the base wraps instead, a target at code 20 at
       zoom 5 gets base 7956, and near photons count in far bins.
     - medium
     - The base is clamped to [0, 8192 - 16 x 2^zoom], and the new range is
       formed from the clamped base.
     - Model and testbench run ``test=window_edges``, with targets at codes
       0 to 20 and 8170 to 8191, and targets at codes 1000 and 7000 in the
       middle rows.
   * - R5
     - The flop and area estimate was too small.
     - The registers that the plan names already came to about 5,250 of its
       5,500 flops, before engines, dividers, ring and counters. A realistic
       count is 9,000 to 10,700 flops, so the core widens, and the rule
       "nearest 31,000 cells" would pick E = 2 with only 6% of pass margin.
     - medium
     - A per-unit flop and cell table (about 10,700 flops and 33,000 cells
       at E = 4) and a core about 1.98 mm wide. E is set nearest 31,000
       cells among the values whose measured pass takes at most 2,185
       cycles.
     - First synthesis with per-unit flop and cell counts (run record First
       synthesis of the whole RTL): 34,895 cells at E = 2, 37,866 at E = 4.
       ``FIGURE update_cycles`` of ``test=sustained``: 2,138 at E = 2, so
       E = 2 is set.
   * - R6
     - The vote could read and write one state macro in the same cycle.
     - With one extra vote stage the read (pixel 101, macro 1) and the write
       (pixel 67, macro 1) meet every cycle. The vote runs at half rate and
       the reorder buffer overflows, or the pass grows to about 2,160 cycles.
     - low
     - The pixel distance between read and write is held odd: 43, which is
       33 plus an even pipeline depth of ten.
     - Assertion in ``state_port`` that no pass cycle reads and writes one
       macro. ``FIGURE update_cycles`` against the estimate.
   * - R7
     - The vote line buffer was too narrow to write the new state.
     - The write, 33 pixels after the read, needs the old zoom, confidence
       and flags of both hypotheses. A 44-bit entry cannot hold them, and
       the macros have no free cycle to read them again.
     - low
     - The line buffers hold 42 bits of new ranges and valid bits. A delay
       line carries the old confidence, valid and peak flags (12 bits) to the
       write. The old zoom and flags are not needed, because the new zoom
       follows from the new confidence.
     - Model against RTL over several frames in which confidence and zoom
       step, with every state word compared after each pass.
   * - R8
     - The low end of the width range could not hold the top macro row.
     - Two macros and the 130 um gap need 1,699 um plus clearance, but
       0.60 mm2 of cells gives a core only 1,694 um wide.
     - low
     - The minimum core width is 1.73 mm, and the floorplan check fails
       below it.
     - CI floorplan check of the core width against the span and clearance
       of the top row.
   * - R9
     - The end lane pads sit beside the corner macros.
     - With the I/O supply pairs at the row ends, the first and last lane
       pads still lie 66 um beside the corner macros, so their receivers
       cannot sit next to their pads.
     - low
     - The plan states it. Those receivers sit just inside the macro halo,
       and their extra wire (about 100 um) is counted in the lane window.
     - CI check of pin sides and keep-outs. Lane input setup and hold at the
       slow and fast corners in sign-off (check ``slack``, mode ``func``).

The first review did not check static IR drop and electromigration (the plan
gave no strap widths then), the ring packet latency, E = 3, or the vote at the
array edges. These are left to the design and its tests.

Second review
-------------

A second review of the plan, with the interface specification in hand, found
four more faults.

.. list-table::
   :header-rows: 1
   :widths: 4 16 26 8 26 20

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A lane reset asserted asynchronously in the middle of a core cycle
       could cut a bank request or a state SRAM access in half.
     - ``CONTROL.lane_reset[0]`` is written while gating unit 0 has an INC
       in its port request register and a state read granted. A clear that
       arrives between clock edges can drop the INC after the arbiter has
       granted it, or change the macro inputs inside their setup window.
     - high
     - The lane reset bits are synchronized into the core and applied there
       as synchronous clears. A gating unit that is cleared lets the
       increments it has already issued complete.
     - Testbench runs ``test=resets`` and ``test=reset_phases``, with each
       lane reset alone in mid-traffic and at each phase of a transfer. Counters and histograms must agree with
       the events sent.
   * - S2
     - A searching window 0 at zoom 9 takes every photon from a tracked
       window 1.
     - Hypothesis 0 is invalid at zoom 9 and covers all 8192 codes, while
       hypothesis 1 tracks a target at zoom 3. With "window 0 only", every
       photon of window 1 is counted in window 0, so window 1 never finds
       its peak and its confidence falls to zero.
     - high
     - A photon inside both windows counts in the window with the smaller
       zoom, and in window 0 when the zooms are equal.
     - Model and testbench run ``test=tracking``, in which a second target
       appears while the first is tracked.
   * - S3
     - The scan capture cycle is not timed.
     - Modes ``func`` and ``shift`` leave the capture cycle (``test_mode``
       high, ``scan_en`` low) untimed. There the paths between the former
       lane, ring and core domains become single-cycle paths on
       ``clk_core``, and a miss would only show as failing patterns on the
       tester.
     - medium
     - Capture-mode constraints (``test_mode`` high, ``scan_en`` low,
       ``clk_core`` at 40 ns) are written.
     - Sign-off times mode ``capture`` at the specification's 40 ns period
       and tester budgets, at every corner (record Closure by class,
       Capture mode, and record Closing sign-off run).
   * - S4
     - After a core reset the core could run on the default configuration
       while the ring still shows the programmed values.
     - The host writes ``EXPOSURE`` and then sets and clears
       ``CONTROL.core_reset``. The pending copy in the core returns to its
       reset values while the ring registers keep the programmed ones. With
       a single handshake the next frame runs with the default exposure of
       8192 cycles.
     - medium
     - The configuration handshake repeats without pause, and
       ``STATUS.ready`` rises only after a full copy has arrived.
     - Testbench runs ``test=resets`` and ``test=reset_phases``, in which
       programmed settings must hold across each core reset.

Closing
-------

Four more findings came up while the chip was being closed. They concern the
evidence for the targets, and the plan is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 4 16 26 8 26 20

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Bank round trip has no committed evidence.
     - The round trip of 6 cycles for every port and bank rested on a block
       simulation outside the repository. No committed test measured it per
       port and bank, and the specification did not say where the round trip
       of a waiting request starts or what an RDCLR returns when it meets
       INCs on one word.
     - medium
     - A block testbench of the crossbar and banks measures every port and
       bank and checks requests that meet on one word. An assertion in
       ``hist_xbar`` checks every response against its grant. The
       specification states both rules (Histogram banks).
     - Bank round-trip bench (``make round-trip``, in CI and in the own
       checks of ``make signoff``), runs ``directed`` and ``contention``.
       Assertion ``round_trip_six_cycles``, which the chip testbench also
       runs.
   * - C2
     - Mutant scores sit exactly at the bars.
     - The second full sign-off run caught 26 of 30 mutants over all modules
       and 14 of 20 in control logic. Two of its survivors pass every run
       only because no run sent two bytes of one word on the two lanes while
       a bank was behind, and none filled a lane FIFO. In bank 5 the held
       write was forwarded without its byte 4, and the lane 0 drop counter
       stepped ``DROPPED`` by 3 and 15.
     - medium
     - The ``protocol`` run sends two bytes of one word on the two lanes in
       every bank, and a third frame in which both lanes run over their
       FIFOs, with ``DROPPED`` between 1 and the events sent and ``ACCEPTED +
       DROPPED`` equal to them. The eight other survivors change nothing at
       the pads in functional mode and stay listed with their reasons
       (Phecda-DSP verification, Mutants).
     - Testbench run ``test=protocol``. Sign-off mutants and coverage with
       it: 27 of 30 and 15 of 20, lines 99.5% and branches 97.7%.
   * - C3
     - The README status paragraph described the first full run.
     - The README gave the first full run's figures while the pending list
       and the recorded figures held the second run's, so a reader could
       not tell which run a figure came from.
     - low
     - Every figure in the README names its run and commit, and the
       targets table is taken from one run.
     - README targets table, from the record Closing sign-off run.
   * - C4
     - Hold and shift margins were a few picoseconds.
     - The second full run passed hold by a few picoseconds on some paths
       and failed by 0.8 ps on one. A full reroute in the ECO was later seen
       to move one path's hold by 0.09 ns, from +0.075 to -0.012 ns.
     - medium
     - The ECO routes only the nets that it changed and times ``func``,
       ``shift`` and ``capture`` at the slow and fast corners together. Its
       timing matches sign-off's within 0.001 ns, so a round repeats while
       any mode lies below 0.02 ns, and the repair aims 0.03 ns higher for
       the route of the changed nets. The shift stage gives the tester
       inputs 0.25 to 0.6 ns of extra margin before routing.
     - Records Incremental ECO in every mode (Margins) and Release 1.1.1
       sign-off run, and the hold slack of the release run.

Release 1.2 change
------------------

The register map change of release 1.2 (``REVISION`` and the lane overflow
flags, plan section Release 1.2 change) was reviewed before its testbench and
ECO were written, by a reviewer who had no part in it and was given the
requirements, the plan, the interface specification and the RTL patch. The
review worked the flags through the status handshake into the ring clock,
through each reset alone and together, and through scan shift and capture.

.. list-table::
   :header-rows: 1
   :widths: 4 16 26 8 26 20

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The bench fails on the patched RTL and never reads the new flags.
     - Run ``test=ring`` reads 0x05 and expects 0, the value of an unused
       address, and fails on packet 8. The ``protocol`` run drops 211 events
       on both lanes but reads no ``STATUS`` bit above 3, so a flag tied to 0
       would pass every other run.
     - high
     - The bench patch of the ECO teaches the register model ``REVISION`` and
       ``STATUS`` bits 5:4, makes every counter check hold the flags against
       ``DROPPED``, and adds two directed runs: each lane alone and both,
       the 2.1 us bound, flags held through either lane reset, cleared by
       ``rst_n``, ``CONTROL.core_reset`` and all ring resets together, early
       drops after each reset, and disabled or held lanes.
     - Bench runs ``test=lane_flags`` and ``test=flag_resets`` and the
       ``ring`` run on the patched RTL; mutants and coverage of the ECO's
       sign-off configuration (record Release 1.2 ECO run).
   * - E2
     - Status reads around a core reset can return a stale, zero or torn
       snapshot.
     - A core reset clears the status bundle and request at once, while the
       ring keeps its copy and can still take a request that it has already
       synchronized. A ``STATUS`` read 5 us after the write that sets
       ``core_reset`` returned the snapshot from before the reset in seven
       of eight phases, and zeros in one. A reset edge inside the copy's
       capture window can leave the old ``DROPPED`` beside cleared flags.
     - medium
     - In releases 1.2 to 2.0.2, specification only: status reads from the
       write that sets ``core_reset`` until 2 us after the write that clears
       it were undefined. Closed in release 2.1 by a metal-only ECO: a
       ``ring_clk`` flag, ``status_valid``, makes the six status registers
       read their reset values from the write that sets ``core_reset`` until
       the first snapshot after the reset is in the copies (plan, Release 2.1
       change; interface specification, Status reads around a core reset).
     - Release 2.1 bench: held resets read every status register while
       ``core_reset`` is set and after the clear (runs ``test=resets``,
       ``test=reset_phases``, ``test=flag_resets``), which fail on release
       2.0.2's RTL and pass on the patched RTL; run R28.
   * - E3
     - A flagged drop can escape ``DROPPED``.
     - The flag is set two cycles before ``DROPPED`` counts the drop. A
       snapshot taken in between carries the flag alone, and a core reset
       before the next snapshot clears the count.
     - low
     - Specification: the next snapshot counts the drop unless a reset of
       the core comes first. No RTL change.
     - Interface specification, Lane overflow flags.
   * - E4
     - Drops just before a lane reset are neither counted nor flagged.
     - A lane clock edge in the two core cycles before the read side leaves
       RUN drops an event whose count step is never taken, and the write
       reset then clears the Gray count. If it is the lane's first drop, the
       flag stays clear.
     - low
     - Specification: a drop in those cycles is counted by neither. The flag
       and ``DROPPED`` still agree. No RTL change.
     - Interface specification, Lane overflow flags; the bench treats the
       window around each lane reset as uncertain (runs ``test=lane_flags``,
       ``test=reset_phases``).

The review found no fault in the 2.1 us bound (worst case about 1.25 us), in
reads of ``REVISION`` through the other chips of the ring, in writes to it, or
in the new flops in scan shift and capture.

Release 2.0 change
------------------

The speed grade of release 2.0 was reviewed in two steps. Findings S1 to S6
came from a review of the plan's speed grade before the work, and the plan
and the 125 MHz limits were fixed before anything was built. Findings G1 to
G12 came from a review of the plan of the change (grades, clock tree and its
budget, SRAM lead, spare cells, input hold in shift) with the interface
specification and the flow as written, in a fresh review that started from
those documents alone. The review of G1 to G12 was made before the release
run, and its rows name that run, R13 (record Release 2.0 run).

.. list-table::
   :header-rows: 1
   :widths: 4 16 26 8 26 20

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The bench's case files fail at 8.0 ns.
     - Sign-off appends the first clock's period to every run, and the
       sustained case's ``ACCEPTED`` window was worked out at 8.695 ns. At
       8.0 ns it ends 1,890 events under the window.
     - high
     - Every run names ``+period_ns=8.695`` ahead of the appended period. A
       sustained case made by the model at 8.0 ns is the 125 MHz level's
       workload, for its figures and its power.
     - Bench, coverage and mutants at both levels (verification notes, 125
       MHz workload); sign-off of run R13 at both levels.
   * - S2
     - The SRAM read needs the clock lead at 8.0 ns.
     - The read takes 7.43 ns before clock OCV with the DOUT scan flop's
       0.33 ns setup, and release 1.2 measured 7.64 ns in a bank without a
       lead.
     - high
     - Every SRAM clock pin leads its DOUT registers by 0.4 to 1.0 ns at slow
       (plan, SRAM clock lead).
     - Own check ``clock_arrival`` at every corner and mode of run R13; the
       read paths in sign-off's setup slack at slow.
   * - S3
     - A register arrival of 3.0 ns cannot be reached from the north pad.
     - About 4 mm of repeated clock wire, the pad, a clock gate and two
       fanout levels give 3.5 to 3.7 ns.
     - medium
     - The root shortens the longest branch and the limit is 3.5 ns, from
       the plan's budget. The 0.6 ns spread stays.
     - Own check ``clock_arrival`` at slow in run R13.
   * - S4
     - Nothing holds the crossing bound under the faster period.
     - Release 1.2's constraints with only the period changed keep an
       8.695 ns bound on ``frame_done``.
     - low
     - The grade files set every bound, and ``phecda_125`` locks the longest
       ``set_max_delay`` at 8.0 ns.
     - Sign-off's ``sdc`` check at ``phecda_125`` (early runs in CI, run R13).
   * - S5
     - A 200 um spare grid misses the 150 um reach.
     - The corner of a 200 um square lies 141 um from its centre, which
       leaves 9 um for the cluster and for clusters moved off the SRAMs.
     - low
     - Grid pitch at most 180 um (178.7 by 179.7 um as built).
     - Floorplan check on the placed chip (CI, run R13).
   * - S6
     - The 125 MHz power bound is loose.
     - Only the per-cycle part of the power, mainly the clock network,
       scales with the clock.
     - low
     - Bounds of 67.0 mW at 125 MHz and 63.9 mW at 115 MHz.
     - Own check ``power`` at both grades in run R13.
   * - G1
     - Hold at a capture edge against ``frame_start`` and ``ring_in`` looked
       untimed.
     - The shift constraints hold both low, and the specification let the
       tester change any input within 20 ns of an edge. A change 0 ns after
       the capture edge would reach the synchronizer before the clock.
     - medium
     - The specification's test protocol holds every input for 10 ns after a
       capture edge, including the return of both inputs to low for the next
       shift. The capture constraints time hold against those 10 ns.
     - Interface specification, Test mode; sign-off hold in ``capture`` at
       the fast corner in run R13.
   * - G2
     - The interface specification described only 115 MHz.
     - ``clk_core`` 8.695 ns, ``depth_clk`` 57.5 MHz, a minimum frame period
       of 125.6 us and lane headroom of 2.3 times, where 125 MHz gives
       62.5 MHz, 115.6 us and 2.5 times.
     - medium
     - The specification gives both grades for every figure that follows the
       core clock.
     - Interface specification, Clocks and Frame protocol.
   * - G3
     - The tree's arrival budget did not add up.
     - Its rows reached 2.35 ns and left 0.55 ns of the 3.5 ns limit
       unexplained, while the trial measured 2.81 to 3.11 ns.
     - medium
     - The budget is recounted from the stages that run R1 measured (2.65 ns
       unpadded on the longest branch).
     - Plan, Clock tree; own check ``clock_arrival`` in run R13.
   * - G4
     - The depth port registers were not on one leaf.
     - The ten registers landed on the leaves of their region among other
       ungated registers, and the trial's only failing class was the depth
       window (-0.095 ns at placement).
     - medium
     - The ten registers are a region of their own, two leaves of one
       subtree.
     - Sign-off's depth window at every corner in run R13.
   * - G5
     - The 0.4 to 1.0 ns SRAM lead was not checked against the SRAM input
       hold.
     - At fast the lead is about 0.25 ns against 0.41 ns of input hold.
     - low
     - The plan derives the lead from both the read and the input hold. The
       hold repair covers the rest, and sign-off judges it.
     - Sign-off's hold at the fast corner on the SRAM inputs in run R13.
   * - G6
     - The plan's timing budgets were written for 8.695 ns and a 0.13 ns
       register setup.
     - The crossbar cycle at 8.0 ns with the scan flop's 0.33 ns setup has
       0.9 ns less than the plan gave.
     - low
     - Budgets restated at 8.0 ns with the 115 MHz figures beside them.
     - Plan, Timing budgets; worst paths by class in the 125 MHz trial.
   * - G7
     - The enables of the gates moved beside the root were left unrepaired
       until the ECO.
     - An enable crosses up to about 2 mm, on nets buffered for the gate's
       old place.
     - low
     - The tree stage repairs slew and capacitance once the gates have
       moved.
     - Sign-off's electrical check and gating slack in run R13.
   * - G8
     - The designed tree had not been built with the spare flops.
     - 230 spare flops hang on the ungated clock everywhere.
     - medium
     - The release run builds the tree with the spares in it.
     - Own check ``clock_arrival`` in run R13.
   * - G9
     - The 150 um spare reach was not defined as a straight line or as a
       wire length.
     - A 180 um grid has its corners 127 um away in a straight line and
       179 um along the axes.
     - low
     - The reach is a straight-line distance, as the grid of at most 180 um
       and the 150 um limit together imply, and the floorplan check measures
       it so.
     - Plan, Spare cells; floorplan check.
   * - G10
     - No check compared the power with its bounds.
     - Neither limits file carries a power bound, and release 1.2 scaled by
       the clock gives 64.4 to 68.2 mW.
     - medium
     - Own check ``power`` at both grades.
     - Own check ``power`` in run R13.
   * - G11
     - Only one bench run is at 8.0 ns.
     - The resets, ring, protocol and flag runs see only the 8.695 ns phase
       relations between the core and the lane clocks.
     - low
     - None in this release. The bench is locked and its case windows hold
       at 8.695 ns. Listed as a weakness.
     - Run ``test=sustained_125`` alone.
   * - G12
     - The root placement was worded as optimal, and the balance rounds
       could end without settling.
     - The middle of the extent does not always minimise the longest line.
     - low
     - Worded as keeping the longest line short. The stage stops (FLW-75)
       if the registers spread over more than 0.45 ns after balancing.
     - Tree stage log of run R13.

The review also expected ``ring_in`` to need hold delay in ``func`` at the
fast corner without the shift delay cells of release 1.2. The flow's hold
repair covers it, and sign-off judges it.

Clock-pin slew at the slow corner
---------------------------------

The change for the clock-pin slew at the slow corner (plan, Clock-pin slew
at the slow corner) was reviewed as a commit, with the flow and the own
clock check as written, in a fresh review that looked for faults first. Its
rows name run R17 (record Clock-pin slew at the slow corner).

.. list-table::
   :header-rows: 1
   :widths: 4 16 26 8 26 20

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The check held every pin of a pad-driven clock net to its Liberty
       limit alone at slow.
     - Those limits are 1.2 ns at the pad output and 2.5 ns at a cell
       input, so a mux hung far from its pad would pass. Run R13's lane 1
       pad output read 209 ps with its mux 264 um away.
     - medium
     - The pins of the four clock pads' output nets are held to 208 ps at
       slow (the pad cell's transition at its least tabulated load), and a
       clock net driven by any other pad cell fails the check. On R13 it now
       fails at slow with 114 pins over, the lane 1 pad output among them.
     - Own check ``clock_tree`` at slow, run R17.
   * - C2
     - The PASS line did not name the pad nets' limit, and a flag that no
       longer changed was still tested.
     - A slow-corner summary read "every clock pin within its slew limit".
     - low
     - The PASS line at slow names the 208 ps on the pad nets, and the flag
       was removed.
     - Own check summary of run R17.
   * - C3
     - The flow tests the lane and ring muxes' 100 um reach before
       legalization.
     - A later legalization can move a mux away from its pad.
     - low
     - None in the flow. The 208 ps limit on the pad nets fails a mux that
       has moved far enough to matter.
     - Own check ``clock_tree`` at slow, run R17.
   * - C4
     - The change was described as meeting 150 ps at slow when it had been
       measured at global route only.
     - No routed or extracted layout of the new tree had been read.
     - low
     - The routed figures are those of run R17 at every corner and mode.
     - Run R17.
   * - C5
     - The README and the verification notes still said that the limit
       holds at typical only.
     - They contradicted the check.
     - low
     - Both rewritten.
     - This document set.
   * - C6
     - A flow section named for the lane and ring tree leaves widens any
       ``buf_4`` of those trees.
     - The heading did not match the code.
     - low
     - Renamed.
     - Tree stage.

Cheaper padding stages
----------------------

The change that made the padding stages ``buf_4`` cells ahead of each line's head and took
the span off the ``buf_8`` groups (plan, Clock-pin slew at the slow corner) was reviewed as
a commit, with the tree stage, the ECO stage and the own clock checks as written, in a fresh
review that looked for faults first. It read the tree stage's logs and a slow-corner dump of
the clock nets at global route, and ran no build. Its rows name runs R19 to R21 (record
Clock-pin slew at the slow corner, and record Release 2.0.1 run).

.. list-table::
   :header-rows: 1
   :widths: 4 16 26 8 26 20

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Without the span, ``buf_8`` groups and region tops drive wider nets.
     - Ten ``buf_8`` nets over 400 um at global route, and the two worst tree pins there
       (131.7 ps on region 25's top net, 125.3 ps on a ``buf_8``) were on such nets.
     - medium
     - None in the tree, since the span saved only about ten ``buf_8``. The ECO buffers
       a net that routing takes over 140 ps at slow (P2).
     - Own check ``clock_tree`` at slow, run R21.
   * - P2
     - The ECO's buffer halfway to a net's loads cannot mend a net whose driver stands at
       their centre.
     - The buffer drives the same wire again, and each round stacks one more buffer on
       the branch. Run R19 put three ``buf_16`` in series on region 25 and spread the
       registers to 0.641 ns.
     - high
     - A net with several loads is split in two, with a buffer at each half's centre
       (be4bb44). A single load keeps the halfway buffer.
     - ECO log of run R19, and run R20 (cleared in one round).
   * - P3
     - The balance rounds need not reach zero, the stage delay of 0.16 ns is not what a
       ``buf_4`` stage takes, and the tree stage does not test the 3.5 ns arrival limit.
     - Round 4 added 12 stages after round 3's 8. A ``buf_4`` stage takes 0.11 to 0.13 ns
       at slow, so lines are padded short, and the SRAM leads came out at 0.473 to
       0.529 ns at placement against the 0.55 ns set point.
     - medium
     - Comments corrected (be4bb44). The tree stage still stops on a spread over 0.45 ns,
       and the own check ``clock_arrival`` holds the arrival, spread and SRAM lead on
       sign-off's parasitics. The short padding is listed under Status in the README.
     - Own check ``clock_arrival`` at every corner, run R21.
   * - P4
     - Comments and the plan still described ``buf_16`` padding behind the head, a gate
       padded without its SRAM, and clock slew read at typical alone.
     - They contradicted the code.
     - low
     - Corrected in the tree stage, the flow settings and the plan (be4bb44).
     - This document set.
   * - P5
     - The tree's saving was given in mW of a timer estimate with default activity, which
       is not the workload's power.
     - The estimate put R17's tree buffers at 34.80 mW, more than sign-off's whole clock
       network (21.37 mW).
     - low
     - The records give the estimate as a share and take power from sign-off's workload
       runs.
     - Power of runs R19 and R21.
   * - P6
     - The change had no rows in this table.
     - A clock-structure change went unreviewed.
     - low
     - This section.
     - This document.

Release 2.1 change
------------------

The metal-only ECO of release 2.1 (plan, Release 2.1 change) was reviewed in
two steps. Findings M1 to M4 came from a review of the plan's Metal-only ECO
section before the work, and the plan was fixed before anything was built.
Findings N1 to N6 came from a fresh review of the plan of the change, the
RTL and gate patches, the constraints and the ECO scripts as first written,
which looked for faults first. It simulated the patched ring node with its
synchronizers and a model of the core's handshake (400 trials in each of four
cases: reset held with reads, set and clear back to back, ``rst_n`` inside a
core reset, reads right after the clear) and found no read that broke the
specification. Its rows name the ECO run on release 2.0.2's databases, R28
(record Release 2.1 ECO run). Finding N7 came later, from a simulation of a
lane enable written together with ``CONTROL.core_reset``, and its row names
the ECO run that carries its fix, R31.

.. list-table::
   :header-rows: 1
   :widths: 4 16 26 8 26 20

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The ECO's routing moves nets that it does not own.
     - On a routed database the router rips up neighbours and clock trunks, and
       release 2.0.2 has 13 ps of fast hold, 46 ps of depth window and 23 ps of
       SRAM lead over their bounds, which no metal-only repair wins back.
     - high
     - The touched nets are routed in a scratch session that holds every other
       net as fixed metal, and are encoded back. No resizer and no diode step.
     - Wire comparison of every net with the base's (0 outside the change), and
       sign-off timing at both levels, run R28.
   * - M2
     - A spare flop moved to ``ring_clk`` keeps its ``clk_core`` scan links.
     - In shift its chain neighbours sit on the ``clk_core`` tree while it sits
       on the ring tree, and the link can miss hold at fast.
     - medium
     - The flop leaves its chain, whose link closes over it, and joins a link
       between two ``ring_clk`` flops. The scan order is written anew.
     - Shift hold at fast in sign-off, and the scan shift simulation on the ECO
       netlist, run R28.
   * - M3
     - A full ring leaf takes a ninth sink.
     - The ring tree's leaves hold up to eight loads, the Liberty fanout limit.
     - low
     - The flop and its leaf are chosen together, among leaves with at most
       seven loads, and the apply step stops on any net over the limit.
     - Sign-off's fanout check and the own check ``clock_tree``, run R28.
   * - M4
     - The last antenna check runs before the routing fix.
     - A marker added by the routing fix could not take a diode.
     - low
     - The last antenna check reads the routes after the routing fix, and the
       stricter deck reads the 2.1 GDS.
     - Antenna check of the ECO's routing fix stage and the stricter deck, run
       R28.
   * - N1
     - The moved flop's clock check could not run.
     - It read a cell list that only release 1.2's repair stage wrote, by
       netlist names that the spares do not carry.
     - medium
     - The apply step writes the used spares by their database names, and the
       clock check and the close view read that list.
     - ``make eco-clock-check``, run R28.
   * - N2
     - The ring leaf that takes the flop is routed whole, and the plan did not
       say so.
     - The reviewer's estimate on placement parasitics: its six other sinks
       arrive 7.5 to 8.4 ps later at fast, the ``clk_core`` leaf that loses the
       flop arrives about 2 ps earlier.
     - low
     - Stated in the plan. Both leaves belong to the change, and hold in and out
       of their sinks is read in every mode.
     - Sign-off hold at fast in every mode, own check ``clock_tree``, run R28.
   * - N3
     - The plan gave no way to meet antennas without diodes.
     - A ``nor2_1`` input allows about 31 um2 of metal at the lowered cumulative
       limit, and the first mapping gave one net about 350 um.
     - low
     - The scratch session gives the touched nets' global routes jumpers at the
       base flow's margin, and a net over the limit after detailed routing ends
       the round. The mapping keeps new nets short.
     - Scratch routing logs (0 nets over the limit), the antenna check after
       the routing fix, the stricter deck, run R28.
   * - N4
     - Only clock nets were kept from release.
     - A depth data net or an SRAM input net could be released into a later
       round and lose its margin.
     - low
     - Clock nets, port nets and the nets of SRAM and pad pins are never
       released. The record lists each released net.
     - Released nets of run R28, with the depth window and SRAM leads in its
       sign-off.
   * - N5
     - Spares were taken as free by name alone.
     - A later ECO on release 2.1 would reuse the spares of this one.
     - low
     - A spare is free only while every input but its clock, scan and reset
       pins sits on a tie. The spare list of 2.1 marks each used spare.
     - Apply log of run R28 (0 spares in use in the base), spare list view.
   * - N6
     - The scan restitch took the next chain element's ``SCD`` pin.
     - A spare ahead of a lockup latch or crossing cell would stop the script.
     - low
     - The next element's pin that takes the spare's output is found by net.
       The plan names all three changed links.
     - Apply log and the scan shift simulation, run R28.
   * - N7
     - A configuration bundle taken before a write that sets
       ``CONTROL.core_reset`` outlives the core reset.
     - The ring side takes its bundle on the edge on which it raises
       ``cfg_request``. When the write that sets ``core_reset`` lands on that
       edge, the request stays pending through the reset with the old
       registers, and the core loads them first after the clear. A lane
       disabled in that write then counts its events in ``OUTSIDE`` for about
       0.6 us after the reset (20 events in one case).
     - medium
     - The ring side raises no request while ``core_reset`` is set and
       withdraws a pending one, so the first request after the clear carries
       the registers as they are then (plan, Release 2.1 change). Two spare
       gates in the same metal-only ECO.
     - Release 2.1 bench: the write stepped over the six ring phases of the
       request in run ``test=reset_phases``, which fails on the RTL without
       the fix; netlist difference proof and sign-off at both levels, run
       R31.

The review also noted that a packet whose start bit arrives within two ring
cycles after ``rst_n`` rises is misframed, and the node stays misaligned for
later packets. Release 2.0.2 behaves the same. The interface specification
(Resets) now gives the wait: the first start bit after ``rst_n`` rises must
reach the chip no earlier than the fourth rising edge of ``ring_clk`` after
the release. The RTL is not changed.
