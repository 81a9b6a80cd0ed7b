Release 1.1.1 sign-off run
==========================

Release 1.1.1 is release 1.1 with one change to the clock-tree stage. In ``shift`` and
``capture`` the lane registers take ``clk_core`` through their lane clock mux, and in the
release 1.1 run the lane 1 port registers came up to 1.461 ns after the ``clk_core`` register
mean at the slow corner, against 1.2 ns allowed (record Release 1.1 sign-off run, Port skew in
shift and capture). The RTL, constraints and every other stage are those of release 1.1.

Lane clock mux taps
-------------------

The tree builder takes each mux's ``clk_core`` input as one more sink, clusters it into a leaf
near the west edge, and the long-wire passes then string repeaters after that leaf. In the 1.1
tree the input of lane 1 sat behind the leaf and six repeaters, at 3.94 ns with placement
parasitics at the slow corner, and the lane 1 port registers arrived 1.5 ns after the mean.

The tree stage now ends with a tap of its own for each mux input. It measures the delay of the
lane below the mux from the lane clock input (A0), for the rising and the falling edge, and
so predicts the mean ``clk_core`` arrival of the lane's port registers for any arrival at the
mux input. It then picks the ``clk_core`` tree net ahead of the clock gates whose arrival, plus
one buf_16 stage (0.125 ns) for each 180 um of wire to the mux, best meets that mean. A chain
of buf_16 repeaters every 180 um, round the SRAMs, carries the clock to the mux, and the
buffers of the old feed, left without loads, are taken out. The stage stops (FLW-73) if a
lane's predicted mean still lies more than 0.3 ns from the ``clk_core`` register mean. From
the tree stage's log of run R1::

   Lane 0 port registers through clkrep_net_1821419: mean 4.433 ns against the clk_core mean 3.997
   u_core.u_lane0_clock_mux.u_cell/A1 clocked from net21202 (1.819 ns) through 6 repeaters over 1179 um; 4 buffers of the old feed removed
   Lane 1 port registers through clkrep_net_3721438: mean 5.545 ns against the clk_core mean 3.997
   u_core.u_lane1_clock_mux.u_cell/A1 clocked from net21204 (1.309 ns) through 9 repeaters over 1756 um; 5 buffers of the old feed removed
   Lane 0 port registers after the taps: mean 4.058 ns against the clk_core mean 4.017
   Lane 1 port registers after the taps: mean 3.992 ns against the clk_core mean 4.017

Both taps lie near the root, since the lane trees below the muxes take about 1.2 ns and the
tree near the muxes is already 2.7 to 3.2 ns deep. The two chains add 15 buf_16 and about
2.9 mm of clock wire.

The check was seen to fail once. A copy of the stage with the stage delay set to 0.5 ns
picked taps that were too late and stopped::

   [ERROR FLW-0073] Lane 0 port registers lie 0.323 ns from the clk_core register mean, over 0.30.

Runs
----

Both runs are at ``THREADS=8``, in a clean clone of commit dfb2b57 with ``build/`` linked to
an empty folder.

- Run S1: ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``, every stage from
  synthesis to the sealed and filled GDS, then sign-off in full and the own checks. It is the
  release run, and its figures are those of the README.
- Run S2: ``make finish THREADS=8`` in a second clone, started eight minutes later, to compare
  every stage.

The flow took 37 minutes (tree stage 3.5 minutes, detailed route 11.4, ECO 9.4), sign-off
55 minutes with ``SIGNOFF_JOBS=8`` beside run S2, the strict antenna deck and the extra DRC
rules, and the own checks 5 minutes.

Sign-off
--------

::

   PASS  slack        51 of 51 items passed, 969 s
   OPEN  routing      4 of 5 items passed, 1288 s
   PASS  clocks       24 of 24 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 3314 s
   SIGNOFF OPEN phecda (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   own-checks: 16 passed, 0 failed

Routing is open on its ``tool:`` row alone, as in 1.0.1. ``lock`` is not applicable in a clone
without a locked copy beside it, and ``signoff lock`` in the project's checkout passes. Port
skew of ``clk_core`` in ``shift`` and ``capture``, where the limit is 1.2 ns::

   port_skew/shift/slow_1p08V_125C/clk_core: 0.92489 ns (at most 1.2), u_core.u_ring.ring_out$_DFF_PN0_/CLK at 4.675, mean 3.75; 0 of 42 port registers over
   port_skew/shift/typ_1p20V_25C/clk_core: 0.55224 ns (at most 1.2), u_core.u_ring.ring_out$_DFF_PN0_/CLK at 2.934, mean 2.382; 0 of 42 port registers over
   port_skew/shift/fast_1p32V_m40C/clk_core: 0.3598 ns (at most 1.2), u_core.u_ring.ring_out$_DFF_PN0_/CLK at 1.987, mean 1.628; 0 of 42 port registers over

The lane port registers now lie within 0.333 ns of the mean in ``shift`` and 0.598 ns in
``capture`` at the slow corner (lane 1: 3.667 to 3.797 ns against a mean of 3.750 ns), and the
worst port register is ``ring_out``, as its place was in 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (closing run)
     - 1.1 (release run)
     - 1.1.1 (run S1)
   * - Port skew, ``shift`` and ``capture``, slow / typ / fast
     - 0.744 ns at slow
     - 1.461 / 0.934 / 0.578 ns
     - 0.925 / 0.552 / 0.360 ns
   * - Cells, cell area
     - 53,019, 1,201,514 um2
     - 43,797, 1,077,764 um2
     - 43,834, 1,078,612 um2
   * - Delay cells (from the ECO)
     - 2,836 (1,060)
     - 1,384 (75)
     - 1,412 (59)
   * - Power (clock network)
     - 70.89 mW (27.12 mW)
     - 62.47 mW (19.01 mW)
     - 62.68 mW (19.20 mW)
   * - Setup, ``func``, slow / typ / fast
     - +0.057 / +0.620 / +0.863 ns
     - +0.370 / +0.758 / +0.942 ns
     - +0.370 / +0.752 / +0.938 ns
   * - Hold, ``func``, slow / typ / fast
     - +0.327 / +0.181 / +0.059 ns
     - +0.142 / +0.079 / +0.050 ns
     - +0.198 / +0.110 / +0.046 ns
   * - Setup / hold, ``shift`` and ``capture``, fast
     - +0.732 / +0.056 ns
     - +0.797 / +0.050 ns
     - +0.649 / +0.046 ns
   * - Wire length, vias
     - 3,507,456 um, 371,194
     - 3,499,833 um, 364,812
     - 3,506,239 um, 365,386
   * - Static IR drop, ``VDD`` / ``VSS``
     - 0.59% / 0.59%
     - 0.48% / 0.46%
     - 0.48% / 0.46%

The earlier lane clocks cost 0.148 ns of setup in ``shift`` and ``capture`` at the fast corner,
on the lane 1 data inputs into the falling-edge registers, and the ECO's hold repair ended at
0.046 ns in one round (0.050 ns in 1.1 after two). Both stay above the ECO's margin of
0.02 ns (record Incremental ECO in every mode, Margins).

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - Stage of run S1
     - Cells
     - Cell area (um2)
     - Delay cells
   * - ``7_cts``
     - 43,071
     - 1,068,625
     - 925
   * - ``7_shift``
     - 43,257
     - 1,071,663
     - 1,111
   * - ``8_grt``
     - 43,709
     - 1,077,017
     - 1,353
   * - ``9_route``
     - 43,730
     - 1,077,131
     - 1,353
   * - ``9_fix`` (signed off)
     - 43,834
     - 1,078,612
     - 1,412

ECO of the release run
----------------------

One round repaired 111 cells and routed 264 nets, and the route moved hold by 0.004 ns at
most::

   ECO round 1: cells changed 111, nets freed 225, wires taken out 127
   ECO round 1: 225 nets without wires, 264 nets routed
   ECO round 1, antenna pass 1: 6 diodes
   ECO round 1: func_fast     change from repair to route: setup +0.003 ns, hold -0.004 ns
   ECO round 1: setup 0.370 ns, hold 0.046 ns, electrical misses 0, antenna violations 0

Repeatability
-------------

``make stage-digests`` in both clones and ``make compare-builds`` gave the same DEF and
netlist at every stage, from ``1_synth`` to ``9_fix``. The streamed ``10_final.def`` and
``10_final.v`` have the same SHA-256 (``0e145bbc...`` and ``1561841f...``), and ``strmcmp``
found no difference between the two ``11_final.gds`` (exit status 0). The tree stage of an
earlier clone seeded with release 1.1's stages gave the same ``7_cts.odb``, byte for byte.

Release checks
--------------

- ``make antenna-strict`` on run S1's ``11_final.gds``: 0 markers, in 1,509 s.
- The routing check was tried again on release 1.1's database with signoff 1.6d (``--only
  routing``): the top-layer item still counts the 45 bond pads, so its ``tool:`` row stays.
- The kit's extra DRC rules on run S1's ``11_final.gds`` (``signoff run
  signoff/phecda_extra_drc.toml --only drc``, ``-j 4``, 2,507 s): 0 markers from the extra
  rules, and the same 842 Pad.fR markers inside the kit's pad cells as in 1.0.1 and 1.1, noted
  and not counted::

     PASS  drc          3 of 3 items passed, 2507 s
             note: not counted: 842 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

- ``make views B=build/flow SIGNOFF_OUT=build/signoff/phecda`` in run S1's clone: 11
  read-backs, 0 failed.
- ``make docs RUN_COMMIT=dfb2b57 ROUND_TRIP=build/checks/round_trip/table.txt`` regenerated
  the pad list, the board timing sheet and the round-trip sheet, and ``make picture`` the
  layout picture, from run S1.
- ``signoff run signoff/phecda.toml -D flow_dir=build/flow --release`` on run S1's database
  (``-j 8``), with ``runs/signoff.csv`` holding run S1's recorded figures::

     PASS  record       19 of 19 items passed, 0 s
     SIGNOFF FAIL phecda (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

  At a release the open ``tool:`` row of the routing limit fails, and nothing else does.
- CI (``.ci/run``) from a clean clone of dfb2b57 with an empty HOME and ``THREADS=4``: 6 of 6
  steps passed, in 22 minutes.

What was not run or checked
---------------------------

- The lane taps are chosen on placement parasitics with a fixed stage delay. The flow does
  not measure the lane registers' skew after routing, and only sign-off does.
- The tap with the smallest predicted error was taken. Taps nearer the mux with a slightly
  larger error, which would need fewer than nine repeaters for lane 1, were not tried.
- Run S2 ran beside run S1 at ``THREADS=8`` on 15 cores, and the strict antenna deck and the
  extra DRC rules beside the sign-off. The equal digests show that the load did not change
  the result.
- The typical corner is not among the ECO's scenes, and the depth outputs are not timed in
  the ECO, as in 1.1.
