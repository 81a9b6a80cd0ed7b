Release 2.0 run
===============

Release 2.0 lays release 1.2's chip out again in every layer with the designed ``clk_core``
tree, the spare cells and the constraints by grade, and signs one database off at two levels:
``phecda`` (``clk_core`` at 8.695 ns) and ``phecda_125`` (8.0 ns). Its plan is the
implementation plan, Release 2.0 change; the runs before it are in Closure at 125 MHz.

Run
---

Run R13 is ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clean clone of
commit b95d0af with ``build/`` linked to an empty folder. It built the chip once, from
synthesis to the sealed and filled GDS, ran sign-off at both levels side by side on that
database, and then the 40 own checks. Run R14 is ``make finish THREADS=8`` in a second clean
clone of the same commit, for the stage digests. The release commit changes only documents and
records, so the release builds from it as from b95d0af.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to ``11_final.gds``
     - 55 min (tree stage 12.1, detailed route 11.9, ECO 11.6), beside the end of run R11's
       sign-off and run R14
   * - sign-off, both levels side by side, ``SIGNOFF_JOBS=6`` each
     - 71 min, most of it in the DRC deck
   * - own checks, 40 steps
     - 13 min

::

   SIGNOFF OPEN phecda (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN phecda_125 (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   own-checks: 40 passed, 0 failed

At each level every check passed but routing, which is open on its ``tool:`` row alone: the
check counts the 45 TopMetal2 bond pad pins as nets above Metal5, and the own check
``route_layers`` stands in (43,747 routed signal nets at or below Metal5; the 45 port pins
above it lie on the bond pads). ``lock`` is not applicable in a clone without the locked
copy beside it, and ``record`` in a run that writes ``runs/signoff.csv``.

Figures
-------

Both levels judged the same database, so layout figures are given once.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``phecda`` (115 MHz)
     - ``phecda_125`` (125 MHz)
   * - Cells placed and routed, cell area
     - 44,691, 1,083,696 um2
     - same
   * - Utilization (sign-off), placed scan netlist (own check)
     - 56.29 %, 54.73 %
     - same
   * - Wire length, vias, router violations
     - 3,577,189 um, 374,419, 0
     - same
   * - Power, sustained workload, typical
     - 62.83 mW, 18.16 mW of it in the clock network
     - 65.62 mW, 19.27 mW in the clock network
   * - Setup, ``func``, slow / typ / fast
     - +0.065 / +0.571 / +0.847 ns (the depth window at every corner); registers +1.114 ns
       at slow
     - +0.065 / +0.571 / +0.847 ns (the depth window); registers +0.419 ns at slow (bank 1
       ``write_valid`` to its clock gate)
   * - Hold, ``func``, slow / typ / fast
     - +0.199 / +0.109 / +0.048 ns
     - same
   * - Setup, ``shift`` and ``capture``, slow / typ / fast
     - +0.702 / +0.381 / +0.183 ns
     - same (the test modes' constraints do not depend on the grade)
   * - Hold, ``shift`` and ``capture``, slow / typ / fast
     - +0.199 / +0.109 / +0.048 ns
     - same
   * - Bench: events per cycle, lost, update cycles
     - 0.8695, 0, 2,138 (8.695 ns)
     - 0.8000, 0, 2,138 (8.0 ns)
   * - Coverage, mutants
     - 99.46 % lines, 97.70 % branches; 90 % and 75 %
     - same
   * - Static IR drop
     - 0.56 %
     - 0.59 %
   * - DRC, LVS
     - 0 markers, clean
     - same

The own checks::

   scan             -                 PASS reset events during the shift: 0
   xcheck           -                 PASS xcheck: 22 samples in reset, 1150 after release over 10.0 us
   round_trip       -                 PASS 32 of 32 port and bank pairs at 6 cycles, contention run passed
   utilization      -                 PASS 54.73 % (band 50 to 56 %)
   route_layers     -                 PASS 43747 routed signal nets at or below Metal5; 45 signal port pins above it, on the bond pads
   clock_tree       125MHz/typ-func   PASS func typ: every clock pin within its slew limit
   clock_arrival    125MHz/slow-func  PASS func slow: latest register 3.057 ns, spread 0.323 ns, SRAM mean leads 0.507 to 0.721 ns
   bank_slack       125MHz/slow-func  PASS func slow: every bank stage has positive setup and hold slack
   current_density  -                 PASS worst 51.2 % of limit (VSS Metal1)
   update_pass      115MHz            PASS 2138 cycles in test=sustained,period_ns=8.695 (limit 2300)
   update_pass      125MHz            PASS 2138 cycles in test=sustained_125,period_ns=8.0 (limit 2300)
   power            115MHz            PASS 62.83 mW, at most 63.9 mW
   power            125MHz            PASS 65.62 mW, at most 67.0 mW
   own-checks: 40 passed, 0 failed

``clock_tree`` and ``bank_slack`` passed at every corner of both grades and in ``shift`` and
``capture``, ``clock_arrival`` at every corner and mode (its limits hold at slow in ``func``).
The scan shift simulation shifted through all eight chains, 1,405 to 1,410 flops each with the
230 spare flops among them.

The floorplan check, run on R13's placed database (``flow/check_floorplan.tcl`` with
``CHECK_ODB=build/flow/4_place.odb``, the check that CI runs on its own placement), passed::

   ok    230 spare flops and 1265 spare gates, 0 of them not LOCKED
   ok    every site within 125.3 um of a spare flop, at most 150 um (worst at (355.44, 716.31))
   ok    every site within 115.6 um of a spare gate, at most 150 um (worst at (1248.12, 712.53))
   ok    11274 scan flops, 0 flops without scan
   Floorplan check passed.

Clock tree
----------

The own check ``clock_tree`` at typical, 125 MHz grade, ``func`` (sign-off's parasitics)::

   clock              pins  sinks    slew   limit  ins_min ins_mean  ins_max    skew  worst_pin
   clk_core          15040  10082   141.4  2507.4    1.837    1.930    2.063   0.226  clkhead_bank5_1374/A
   clk_core SRAM        10     10    28.6   476.0    1.532    1.598    1.689   0.157  u_core.u_xbar.g_bank[2].u_bank.u_sram.u_macro/A_CLK
   lane0_clk           582    424   115.0  1200.0    0.627    1.047    1.109   0.482  u_pad_lane0_clk.u_cell/p2c
   lane1_clk           580    426   130.4  1200.0    0.658    0.941    0.991   0.333  u_pad_lane1_clk.u_cell/p2c
   ring_clk            503    352   114.2  1200.0    1.072    1.190    1.358   0.286  u_pad_ring_clk.u_cell/p2c

The check holds every pin of the trees to 150 ps at typical, sign-off's clock-pin limit, and
to its Liberty ``max_transition`` at every corner. At the slow corner the worst pin reads
222.3 ps (``clkhead_bank5_1374/A``, the input of bank 5's gate head). Read against 150 ps at
the slow corner as well, which no check of the project applies, a run of the same check with
that limit at slow found 119 pins over it in ``func`` and 115 in ``shift``: bank 5's gate and
head, the lane, core and ring clock pads, engine 0's gate, and the leaves of the spare flops
in the middle columns (up to 189.6 ps). This is listed as open in the README.

Hand-off
--------

- ``signoff run signoff/phecda_125.toml -D flow_dir=build/flow --release`` and the same with
  ``signoff/phecda.toml`` in R13's clone on its database, with the locked copy beside the
  clone, both levels side by side (34 and 41 minutes)::

     SIGNOFF FAIL phecda (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
     SIGNOFF FAIL phecda_125 (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

  Routing's ``tool:`` row fails at a release, as in every release. ``lock`` passed (3 of 3)
  and ``record`` 19 of 19 at each level.
- ``make views B=build/flow SIGNOFF_OUT=build/signoff/phecda_125 GRADE=125`` in R13's clone:
  12 read-backs, 0 failed, the spare list among them (1,955 cells: 1,495 spare gates and
  flops and 460 ``sg13g2_fill_4`` kept free for diodes; 229 spare flops are
  ``sg13g2_sdfrbpq_1`` and one was sized up to ``sg13g2_sdfrbpq_2`` by the flow's repair).
  The same with ``GRADE=115 SIGNOFF_OUT=build/signoff/phecda VIEWS_DIR=build/views_115``: 12
  read-backs, 0 failed.
- ``make docs RUN_COMMIT=b95d0af ROUND_TRIP=build/checks/round_trip/table.txt`` regenerated
  the pad list, the board timing sheets and the round-trip sheets of both grades from R13, and
  ``make picture`` the layout picture from ``phecda_125``'s database.
- ``make antenna-strict`` on R13's GDS: 0 markers (20 on run R7's).

- The kit's extra DRC rules on R13's GDS: ``signoff run signoff/phecda_extra_drc.toml -D
  flow_dir=build/flow --only drc --out DIR -j 4`` in R13's clone, 53 minutes::

     PASS  drc          3 of 3 items passed, 3173 s
             note: not counted: 842 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

  Markers by deck: ``extra0`` to ``extra5`` (``sg13g2_maximal``) 0 each, front end 0, wells
  0, density 0, back end 842 (the Pad.fR markers above). The six extra-rule decks are the same
  files that sign-off 1.6d's DRC group ran in R13's record run at each level.

- CI (``.ci/run``) from clean clones with an empty environment but ``PATH``, ``PDK_ROOT`` and
  ``FLOW_HOME``, an empty HOME and ``THREADS=8``: of c648a31 (the release commit's files but
  for documents and records), 6 passed, 0 failed, in 25 minutes beside the extra DRC rules;
  of the release commit 8090f33, 6 passed, 0 failed, in 25 minutes.

Repeatable build
----------------

Run R14 built the same commit at the same thread count in a second clean clone. Its flow was
stopped twice for memory while R13's sign-off ran (in detailed routing, and in the ECO by a
guard that stops R14's stage when less than 2.5 GB is free), and ``make finish`` took it up
each time from the stage that had not ended. The two builds were equal at every stage::

   make stage-digests                     (in each clone)
   make compare-builds FIRST=<R13>/build/flow SECOND=<R14>/build/flow
   1_synth: same       2_floorplan: same   3_pdn: same    4_place: same
   5_repair: same      6_detail: same      7_cts: same    7_shift: same
   8_grt: same         9_route: same       9_eco: same    9_fix: same

``10_final.def`` and ``10_final.v`` have the same SHA-256 in both (``3fd84ca3...`` and
``3dbb43b0...``), and ``strmcmp`` found the two sealed and filled GDS files equal (exit 0).
