Sign-off run of commit 20ac71a (run C)
======================================

This run was the closing run until the minimum-area markers were traced to the ECO's
extraction (record Closure by class, Minimum area). The closing run is now the record Closing
sign-off run.

We ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone with ``build/``
linked to an empty folder. The run was started at commit f334941 and stopped in its sign-off
step when run B of the record Closure by class showed a hold miss. It was resumed at commit
20ac71a, which changed only the ECO stage, so the stages up to detailed routing were kept and
the ECO, the GDS, the seal ring and fill, sign-off in full (modes ``func``, ``shift`` and
``capture``, every corner, every group) and the own checks ran again.

The ECO took all three of its rounds. The full reroute of each round moved the worst slack
far more than the margins it repaired to (in the ECO's own extraction)::

   ECO round 1: setup 0.063 ns, hold -0.019 ns, electrical misses 0
   ECO round 2: setup -0.023 ns, hold 0.133 ns, electrical misses 0
   ECO round 3: setup 0.142 ns, hold 0.094 ns, electrical misses 0

Result
------

``SIGNOFF FAIL`` with 27 checks passed and two failed, routing and DRC. Timing is met in
every mode at every corner, with the capture mode timed by sign-off for the first time. The
function, logic, power, IR drop, LVS, antenna and project groups pass.

Sign-off's routing check fails on rules of the technology LEF::

   fail rules/Min_Area/Metal2: 17509 in .../routing/violations.txt: _00014_ at 1251.840 1798.440 um, ...
   fail rules/Min_Area/Metal3: 1396
   fail rules/Min_Area/Metal4: 305
   fail rules/Metal_Spacing/Metal2: 4
   fail rules/NS_Metal/Metal2: 1

The router ended every one of its passes in the ECO with 0 violations, so the markers appear
only when the database is read again. The router's checker (``drt::check_drc``) in a fresh
session on a 100 x 100 um box at (350, 560) um gives:

.. list-table::
   :header-rows: 1

   * - Database
     - ECO routing rounds in one session
     - Markers in the box
   * - second full run (flow of 314e42a)
     - 1
     - 0
   * - flow of 0b10515 (antenna passes repeated)
     - 1
     - 0
   * - run B (flow of f334941)
     - 2
     - 132
   * - closing run (flow of 20ac71a)
     - 3
     - 137

The markers are mostly Metal2 shapes of one via pad (0.21 x 0.29 um). Two experiments
followed, each checked with the router's checker on the same box:

- The database of run B was routed once more in a fresh session (``global_route
  -start_incremental``, every signal wire removed, ``-end_incremental``, ``detailed_route``,
  with the fillers left in place and no repair): 0 router violations and 0 markers.
- The ECO was split into one OpenROAD session a round and run from this run's detailed
  route (a working copy, not committed). Its first two rounds repeated the slacks above
  (round 2: setup -0.015 ns, hold +0.128 ns), and the database after round 2 had 142
  markers in the box, so a second route in one session is not the cause.

What the ECO does and the first experiment did not is remove and place the fillers around
each route, place the repaired and new cells with ``detailed_placement``, and insert antenna
diodes. The one-round ECO of the flow of 0b10515 did all three and left no marker, so the
cause is not found yet. The next step is to check the ECO's database with ``drt::check_drc``
after each of those steps, and to make that check the end of the stage.

The DRC deck finds the same cause::

   fail rule/M2.d: 41826 of 'Min. Metal2 area (um2) = 0.144' at (1338.24, 2526.72) ...
   fail rule/M3.d: 4488 of 'Min. Metal3 area (um2) = 0.144'
   fail rule/M4.d: 1324 of 'Min. Metal4 area (um2) = 0.144'
   fail rule/M2.a: 2, rule/M2.b: 2

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typ / fast
     - +0.048 / +0.550 / +0.824 ns (worst at the depth port, slow)
   * - Hold slack, func, slow / typ / fast
     - +0.372 / +0.233 / +0.094 ns
   * - Setup slack, shift and capture, slow / typ / fast
     - +2.005 / +1.205 / +0.730 ns
   * - Hold slack, shift, slow / typ / fast
     - +0.181 / +0.102 / +0.055 ns
   * - Hold slack, capture, slow / typ / fast
     - +0.181 / +0.102 / +0.055 ns
   * - Clock pin slew at the typical corner
     - 65 ps
   * - Port skew, worst over modes and corners
     - 0.752 ns (every port register within its window)
   * - Power, sustained workload, typical corner
     - 70.9 mW
   * - Static IR drop
     - 7.1 mV, 0.59%
   * - Placed cells, cell area
     - 53,125, 1,202,862 um2
   * - Utilization (cells and SRAMs over the core)
     - 58.9%
   * - Router violations as sign-off reads them, DRC markers
     - 19,215, 47,642
   * - Bench
     - 0.8695 events per cycle, 0 lost, 2,138 update cycles
   * - Coverage, mutants
     - lines 99.5%, branches 97.7%; 27 of 30, 15 of 20

The run wrote its figures to ``runs/signoff.csv`` (``--record``).

The own checks all passed (``own-checks: 16 passed, 0 failed``)::

   scan             -          PASS reset events during the shift: 0
   xcheck           -          PASS xcheck: 22 samples in reset, 1150 after release over 10.0 us
   round_trip       -          PASS 32 of 32 port and bank pairs at 6 cycles, contention run passed
   utilization      -          PASS 55.25 % (band 50 to 56 %)
   route_layers     -          PASS 53160 routed signal nets at or below Metal5; 45 signal port pins above it, on the bond pads
   clock_tree       typ-func   PASS func typ: every clock pin within its slew limit
   bank_slack       slow       PASS func slow: every bank stage has positive setup and hold slack
   current_density  -          PASS worst 45.2 % of limit (VDD Metal1)
   update_pass      -          PASS 2138 cycles (limit 2300)

Clock tree passes at every corner in both modes (worst tree pin 127 ps at the typical corner,
the core clock pad's output), and bank slack at every corner. ``make signoff`` exited with
status 1 because the routing and DRC failures are not in the pending list.

Strict antenna deck
-------------------

``make antenna-strict`` ran the kit's antenna deck, made stricter as in flow/finish.mk, on this
run's sealed GDS to its end (2,083 s, one thread). It gave 20 markers on four gates of two
nets near (1391, 927) and (1430, 1010) um, with cumulative ratios of 202.6 and 200.05 against
200 on Metal2 to TopMetal2. Sign-off's own antenna check passed on the same layout.

Not run
-------

``make views`` ran on this run after it ended (11 read-backs, 0 failed), and ``make docs``
generated the pad list and the timing and round-trip sheets from it. ``signoff run
--release`` was not run.
