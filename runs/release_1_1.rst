Release 1.1 sign-off run
========================

Release 1.1 is a new implementation of the frozen RTL of release 1.0.1. The netlist from
synthesis is the same (33,303 cells). The flow now shares tie cells, drives the clock tree's
clusters with sg13g2_buf_4, gives the near loads of a repeated clock net their own stage,
builds its clock tree in a repeatable order, repairs antennas with a margin for the cells' own
Metal1 pins, and runs an ECO that routes only the nets that it changed and times every mode.

Runs
----

Every run is at ``THREADS=8``, in a clean clone with ``build/`` linked to an empty folder.

- Run R1a: ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at commit 7c4862c.
  It stopped at the seal ring and fill stage (below).
- Run R2a: ``make finish THREADS=8`` at the same commit in a second clone, started at the same
  time, to compare every stage.
- Runs R1 and R2: both clones moved to commit 6b09fd7, which changes only ``flow/eco.tcl``, and
  ``make signoff`` (R1) and ``make finish`` (R2) were run again in the same build folders. The
  stage keys hold the content of each stage's inputs, so both reran the ECO and the stages
  after it and kept their earlier stages, which the two folders had built equal (table below).
  R1 is the release run, and its figures are those of the README.

No filler cells after the ECO
-----------------------------

Run R1a streamed a GDS without a single row filler, and the seal ring and fill stage stopped::

   [   1.0 s] die (0,0;2676,3048), seal ring band 70 um
   ERROR: NameError: name 'row' is not defined
     flow/seal_fill/finish.py:80

The ECO's antenna loop took the fillers out, repaired, and placed them again on every pass.
In round 1 the second pass found no net to repair, and the placer then placed no filler::

   ECO round 1, antenna pass 1: 6 diodes
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO DPL-0001] Placed 0 filler instances.
   ECO round 1, antenna pass 2: 0 diodes

A fresh session placed 154,042 fillers on the same database. We did not find why the placer
placed none in the ECO's session. The loop now checks antennas
first and takes the fillers out only for a repair, and a round that leaves no filler stops the
stage (FLW-86). The check stopped on R1a's ``9_eco.odb``::

   [ERROR FLW-0086] ECO round 1 left no filler cells.

In run R1 the ECO ended with 154,042 fillers.

ECO of the release run
----------------------

The first round's route took back 0.039 ns of hold at the fast corner, more than the 0.03 ns
that the repair allows for (record Incremental ECO in every mode, Margins), and hold ended
at 0.011 ns, below the margin of 0.02 ns. The second round repaired 7 cells and routed 20 nets::

   ECO round 1: cells changed 116, nets freed 237, wires taken out 132
   ECO round 1: 237 nets without wires, 270 nets routed
   ECO round 1, antenna pass 1: 6 diodes
   ECO round 1: func_fast     change from repair to route: setup +0.000 ns, hold -0.039 ns
   ECO round 1: setup 0.370 ns, hold 0.011 ns, electrical misses 0, antenna violations 0
   ECO round 2: cells changed 7, nets freed 14, wires taken out 8
   ECO round 2: 19 nets without wires, 20 nets routed
   ECO round 2: setup 0.370 ns, hold 0.050 ns, electrical misses 0, antenna violations 0

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - Stage of run R1
     - Cells
     - Cell area (um2)
     - Delay cells
   * - ``7_cts``
     - 43,061
     - 1,068,201
     - 921
   * - ``7_shift``
     - 43,213
     - 1,070,683
     - 1,073
   * - ``8_grt``
     - 43,640
     - 1,075,834
     - 1,309
   * - ``9_route``
     - 43,680
     - 1,076,052
     - 1,309
   * - ``9_fix`` (signed off)
     - 43,797
     - 1,077,764
     - 1,384

Against release 1.0.1, where the whole chip held 53,019 cells and 1,201,514 um2:

- Tie cells: 9,010 became 1,234 (1,044 sg13g2_tiehi, 190 sg13g2_tielo), 56,435 um2.
  The place stage shares them by location (``flow/tie_share.tcl``), at most 8 loads on one
  tie, the SRAM pins only within their macro. It stops if any pin loses its constant.
- Clock tree leaves: the tree builder had driven every cluster with sg13g2_buf_16 (2,453 in
  the chip). With sg13g2_buf_4 leaves the chip holds 1,002 buf_16 and 1,612 buf_4, about
  48,700 um2 less, and the worst clock slew after the tree fell from 137 to 123 ps at the
  typical corner.
- Delay cells: 2,836 became 1,384. The tree stage's own hold repair took 920 (1,291 without
  the near-load repeaters, run N), and the ECO 75 (999 in the release check of 1.0.1).

Repeatability
-------------

``make stage-digests`` wrote each stage's database of both build folders as DEF and Verilog,
and ``make compare-builds`` compared them.

Both folders were built from empty at commit 7c4862c, and from the ECO on again at 6b09fd7.
Every stage was the same::

   1_synth: same
   2_floorplan: same
   ...
   9_route: same
   9_eco: same
   9_fix: same

The streamed DEF and netlist of both (``10_final.def``, ``10_final.v``) have the same SHA-256.
The two sealed GDS files differ in 494 bytes of the first one's header records, which hold the
time of writing, and ``strmcmp`` of the two ``11_final.gds`` found no difference in their
layout (exit status 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - DEF SHA-256 (both runs)
   * - ``7_cts``
     - ``ccd1e302...``
   * - ``9_route``
     - ``66df6d56...``
   * - ``9_fix``
     - ``587a047f...``

Sign-off
--------

``make signoff`` of run R1 took 21 minutes from the ECO to the sealed GDS (the stages
before it had taken 42 minutes in run R1a), 65 minutes of sign-off with ``SIGNOFF_JOBS=8``
beside run R2 and the runs below, and 6 minutes of own checks::

   FAIL  clocks       22 of 24 items passed, 1608 s
           fail port_skew/shift/slow_1p08V_125C/clk_core: 1.4614 ns (at most 1.2), u_core.u_lane_rx1.fall_bits[5]$_DFF_NN0_/CLK at 5.27, mean 3.808; 12 of 42 port registers over
           fail port_skew/capture/slow_1p08V_125C/clk_core: 1.4614 ns (at most 1.2), u_core.u_lane_rx1.fall_bits[5]$_DFF_NN0_/CLK at 5.27, mean 3.808; 18 of 67 port registers over
   PASS  slack        51 of 51 items passed, 1055 s
   PASS  drc          3 of 3 items passed, 3753 s
   SIGNOFF FAIL phecda (not signed off): 26 passed; failed: clocks; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   own-checks: 16 passed, 0 failed

``lock`` is not applicable in a clone that has no locked copy beside it. ``signoff lock`` in the
project's checkout gave ``LOCK PASS`` on the same commit. The release run's figures beside release 1.0.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (closing run)
     - 1.1 (run R1)
   * - Cells, cell area
     - 53,019, 1,201,514 um2
     - 43,797, 1,077,764 um2
   * - Power (clock network)
     - 70.89 mW (27.12 mW)
     - 62.47 mW (19.01 mW)
   * - Setup, ``func``, slow / typ / fast
     - +0.057 / +0.620 / +0.863 ns
     - +0.370 / +0.758 / +0.942 ns
   * - Hold, ``func``, slow / typ / fast
     - +0.327 / +0.181 / +0.059 ns
     - +0.142 / +0.079 / +0.050 ns
   * - Setup / hold, ``shift`` and ``capture``, fast
     - +0.732 / +0.056 ns
     - +0.797 / +0.050 ns
   * - Port skew, ``shift`` and ``capture``, slow (limit 1.2 ns)
     - 0.744 ns
     - 1.461 ns
   * - Clock slew at the register pins, typical
     - 67.2 ps
     - 102.6 ps
   * - Wire length, vias
     - 3,507,456 um, 371,194
     - 3,499,833 um, 364,812
   * - Static IR drop, ``VDD``
     - 0.59% (7.06 mV)
     - 0.48% (5.78 mV)
   * - Worst current density (own check)
     - 45.2%
     - 36.6%

Every check that passed in 1.0.1 passed again except the two port skew items. The worst
setup and hold slack in every mode (+0.370 and +0.050 ns) lie above the ECO's margin of
0.02 ns. Hold sits at the ECO's repair target of 0.05 ns, where 1.0.1 had 0.056 to 0.059 ns
after a repair to 0.15 ns.

Port skew in shift and capture
------------------------------

In ``shift`` and ``capture`` the lane registers take ``clk_core`` through the lane clock
muxes. The mux's ``clk_core`` input is a sink of the tree, clustered into a leaf near the
west edge, and a chain of long-wire repeaters carries it to the mux. An STA session with
sign-off's slow SPEF (``shift`` constraints, one corner) gives the falling edge at the mux
input of lane 1 at 4.669 ns in run R1 against 4.131 ns in the closing run of 1.0.1. Against
1.0.1 the path has one repeater more on the root chain, a sg13g2_buf_4 leaf in place of a
sg13g2_buf_16, and three repeaters after the leaf instead of two::

   0.171   23.889 v clkbuf_leaf_3_in_clk_core/X (sg13g2_buf_4)
   0.163   24.052 v max_length21389/X (sg13g2_buf_8)
   0.131   24.183 v clkrep_2821430/X (sg13g2_buf_16)
   0.124   24.307 v max_length21388/X (sg13g2_buf_8)
   0.118   24.425 v clkrep_3421436/X (sg13g2_buf_16)
   0.125   24.549 v wire21386/X (sg13g2_buf_8)
   0.119   24.669 v clkrep_3721439/X (sg13g2_buf_16)
   0.285   24.953 v u_core.u_lane1_clock_mux.u_cell/X (sg13g2_mux2_2)

At the same time the mean of the port registers came 0.21 ns earlier (3.808 against
4.015 ns). The fix is to give each lane mux's ``clk_core`` input a tap of its own near the
root, chosen for the lane registers' arrival as the gated domains are, and it needs a new run
from the tree stage. There was no time for that run before this release, so the two items
stand in ``signoff/pending`` after one attempt, and this target of the release is missed.

The ECO's 75 delay cells are spread over many paths: 9 on scan inputs of ``u_gate_bin0``,
10 in ``u_vote``, and most of the rest one to a path.

Strict antenna deck and extra DRC rules
---------------------------------------

``make antenna-strict`` on run R1's ``11_final.gds`` found 0 markers in 1,686 s (8 in the
closing run of 1.0.1).

Sign-off leaves the kit's extra DRC rules out at a release of over 10,000 cells. We ran its
``drc`` check with them once on the closing run's GDS of 1.0.1 (commit d7b7350, ``-j 4``,
5,110 s) and once on run R1's ``11_final.gds`` (``-j 2``, 6,360 s), each with ``signoff run
signoff/phecda_extra_drc.toml --only drc`` and a folder of its own::

   PASS  drc          3 of 3 items passed, 6360 s
           note: not counted: 842 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

.. list-table::
   :header-rows: 1

   * - Deck
     - Rule
     - 1.0.1
     - 1.1
   * - extra rules (``sg13g2_maximal``)
     - every rule
     - 0
     - 0
   * - front end, wells, density
     - every rule
     - 0
     - 0
   * - back end
     - Pad.fR_M2
     - 487
     - 487
   * - back end
     - Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1
     - 65 each
     - 65 each
   * - back end
     - Pad.fR_TM2
     - 95
     - 95

The extra rules found nothing to fix. The 842 Pad.fR markers lie inside the kit's own cells,
where its bond pad meets its I/O cell, and sign-off notes them and does not count them. The
layout places those cells as the kit draws them, so we leave them as they are.

Release checks
--------------

Run R1's database was judged once more with ``signoff run signoff/phecda.toml -D
flow_dir=build/flow --release`` (``-j 6``), after ``runs/signoff.csv`` held run R1's recorded
figures::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL phecda (not signed off): 27 passed; failed: routing, clocks; not applicable: lock, frozen, rebuilt, levels, faults

At a release the open ``tool:`` row of the routing limit fails, and so do the two port skew
items. A first ``--release`` run from the second clone, whose ``runs/signoff.csv`` still held
1.0.1's figures, had also failed ``record`` on cell area, power and setup slack.

``make views`` in run R1's clone read back all 11 views with no failure, and ``make docs``
regenerated the pad list, the board timing sheet and the round-trip sheet from run R1. CI
(``.ci/run``) passed 6 of 6 steps from a clean clone of 6b09fd7 with an empty HOME and
``THREADS=4``.

What was not run or checked
---------------------------

- The fix of the port skew in shift and capture was not made or run.
- Runs R1 and R2 reused their own stages up to the routed database from runs R1a and R2a by
  their content keys; the scripts of those stages are the same at both commits.
- The release run and run R2 ran side by side at ``THREADS=8`` on 15 cores, with the
  ``--release`` run, the extra DRC rules and the strict antenna deck beside them. The equal
  digests show that the load did not change the result.
- The typical corner is not among the ECO's scenes, and the depth outputs are not timed in
  the ECO.
