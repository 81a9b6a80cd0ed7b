Release 2.0.2 run
=================

Release 2.0.2 is release 2.0.1's chip with an antenna repair that counts the SRAM's own metal
behind its inputs (implementation plan, Antenna margin for the SRAM inputs). The cause and
the trial on release 2.0.1's stages (run R25) are in the record SRAM inputs and the stricter
antenna deck.

Run
---

Run R26 is ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clean clone of
commit d92aeb0 with ``build/`` linked to an empty folder and the locked copy beside the clone.
It built the chip once, from synthesis to the sealed and filled GDS, ran sign-off at both
levels side by side on that database, and then the 40 own checks. Run R27 is ``make finish
THREADS=8`` and ``make stage-digests`` in a second clean clone of the same commit. The release
commit changes only documents, records and ``signoff/pending``, so the release builds from it
as from d92aeb0.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to ``11_final.gds``
     - 64 min (tree stage 11.5, detailed route 13.9, ECO 17.0), beside run R25's routing and
       run R27
   * - sign-off, both levels side by side, ``SIGNOFF_JOBS=6`` each
     - 83 min, beside run R27 and ``make antenna-strict``
   * - own checks, 40 steps
     - 15 min

::

   SIGNOFF OPEN phecda (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN phecda_125 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   own-checks: 40 passed, 0 failed

At each level every check passed but routing, which is open on its ``tool:`` row alone
(signoff 1.6d counts the 45 TopMetal2 bond pad pins as nets above Metal5; run R24 tried it
again on R21's database with the same result). The own check ``route_layers`` stands in
(43,931 routed signal nets at or below Metal5). ``lock`` passed (3 of 3), and ``record`` is
not applicable in a run that writes ``runs/signoff.csv``.

Stages ``1_synth`` to ``8_grt`` are equal to run R21's (``make compare-builds``), so the
netlist, placement, clock trees and global routes are release 2.0.1's. From ``9_route`` on
the repair runs at the lowered limit of 129.7::

   9_route: [INFO GRT-0015] Inserted 404 diodes.
   ECO round 1: clknet_clkline_core_2027 buffered by clkeco_1_0 (sg13g2_buf_16, 4 loads) at 1233.3 608.4 um
   ECO round 1: clknet_clkline_core_2027 buffered by clkeco_1_1 (sg13g2_buf_16, 4 loads) at 1428.8 896.7 um
   ECO round 1: clknet_clkline_core_2126 buffered by clkeco_1_2 (sg13g2_buf_16, 1 loads) at 1483.1 1650.1 um
   ECO round 1, antenna pass 1: 49 diodes
   ECO round 1, antenna pass 2: 1 diodes
   ECO round 1: 0 antenna violations
   ECO round 1: setup 0.155 ns, hold 0.033 ns, electrical misses 0, clock slew misses 0, antenna violations 0

The GDS is equal by ``strmcmp`` to run R25's, which ran the same stages on a copy of R21's
``8_grt``.

Figures
-------

Both levels judged the same database, so layout figures are given once.

.. list-table::
   :header-rows: 1

   * - Figure
     - R21 (release 2.0.1)
     - R26
   * - Cells placed and routed, cell area
     - 44,814, 1,077,861 um2
     - 45,257, 1,080,444 um2
   * - Antenna diodes (``sg13g2_antennanp``)
     - 299
     - 699
   * - Utilization (sign-off), placed scan netlist (own check)
     - 56.16 %, 54.73 %
     - 56.22 %, 54.73 %
   * - Wire length, vias, router violations
     - 3,557,134 um, 373,954, 0
     - 3,558,876 um, 375,163, 0
   * - Power at 125 MHz, clock network (typical, workload)
     - 63.50 mW, 17.14 mW
     - 63.49 mW, 17.13 mW
   * - Power at 115 MHz, clock network (typical, workload)
     - 60.84 mW, 16.17 mW
     - 60.84 mW, 16.16 mW
   * - ``clk_core`` at slow: latest register, spread, SRAM mean leads
     - 3.174 ns, 0.393 ns, 0.418 to 0.711 ns
     - 3.177 ns, 0.401 ns, 0.423 to 0.711 ns
   * - Worst tree pin at slow, off the pad nets (sign-off parasitics)
     - 136.3 ps
     - 137.4 ps (``clk_core_r21_l0_1929/A``, below a ``buf_8`` over 350 x 178 um)
   * - Clock pads' output nets at slow
     - 180.6 to 183.3 ps (limit 208 ps)
     - 180.6 to 183.7 ps
   * - Worst tree pin at typical, at fast
     - 114.8 ps, 82.3 ps
     - 116.0 ps (the ``lane0_clk`` pad's output), 82.2 ps
   * - Setup, ``func``, slow / typ / fast
     - +0.066 / +0.571 / +0.848 ns
     - +0.066 / +0.571 / +0.848 ns (the depth window at every corner)
   * - Setup of registers, ``func``, slow, at 125 and 115 MHz
     - +0.145 ns, +0.840 ns
     - +0.155 ns, +0.850 ns (bank 2 ``init_busy`` to its clock gate)
   * - Hold, ``func``, slow / typ / fast
     - +0.144 / +0.083 / +0.032 ns
     - +0.145 / +0.084 / +0.033 ns
   * - Setup, ``shift`` and ``capture``, slow / typ / fast
     - +0.761 / +0.412 / +0.203 ns
     - +0.758 / +0.411 / +0.202 ns
   * - Hold, ``shift`` and ``capture``, slow / typ / fast
     - +0.144 / +0.083 / +0.032 ns
     - +0.145 / +0.084 / +0.033 ns
   * - Bench at 125 and 115 MHz: events per cycle, lost, update cycles
     - 0.8000 and 0.8695, 0, 2,138
     - the same
   * - Static IR drop at 115 and 125 MHz, current density
     - 0.56 %, 0.58 %, 52.6 % of the limit
     - 0.56 %, 0.58 %, 52.0 % of the limit
   * - DRC, LVS
     - 0 markers, clean
     - the same
   * - Stricter antenna deck
     - 10 markers
     - 0 markers

The own checks at 125 MHz, slow corner::

   clock_tree       125MHz/slow-func  PASS func slow: every clock pin within its slew limit, 208.0 ps on the clock pads' output nets
   clock_arrival    125MHz/slow-func  PASS func slow: latest register 3.177 ns, spread 0.401 ns, SRAM mean leads 0.423 to 0.711 ns
   current_density  -                 PASS worst 52.0 % of limit (VSS Metal1)
   power            115MHz            PASS 60.84 mW, at most 63.9 mW
   power            125MHz            PASS 63.49 mW, at most 67.0 mW

``clock_tree`` passed at every corner of both grades in ``func`` and in ``shift`` and
``capture``, and ``clock_arrival`` and ``bank_slack`` at every corner and mode. The scan shift
simulation shifted through all eight chains, 1,405 to 1,410 flops each. The worst tree pins
were read with a dump of every clock net on sign-off's parasitics of the 125 MHz level in
``func``, one corner at a time. Bank 2's SRAM has the smallest lead, 0.423 ns on the mean of
its DOUT registers, 0.023 ns over the bound (review finding P3).

Stricter antenna deck and extra rules
-------------------------------------

``make antenna-strict`` on R26's ``11_final.gds``: 0 markers, in 2,417 s.

The kit's extra DRC rules on R26's GDS (``signoff run signoff/phecda_extra_drc.toml -D
flow_dir=build/flow --only drc -j 3``, 71 minutes beside R26's own checks and both
``--release`` runs)::

   PASS  drc          3 of 3 items passed, 4252 s
           note: not counted: 842 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Hand-off
--------

- ``signoff run signoff/phecda_125.toml -D flow_dir=build/flow --release --out
  build/release/phecda_125`` and the same with ``signoff/phecda.toml``, in R26's clone on its
  database with the locked copy beside the clone, both levels side by side (59 and 62
  minutes)::

     SIGNOFF FAIL phecda (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
     SIGNOFF FAIL phecda_125 (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

  Routing's ``tool:`` row fails at a release, as in every release. ``lock`` passed (3 of 3)
  and ``record`` 19 of 19 against the ``runs/signoff.csv`` that R26 wrote.
- ``make views`` at each grade in R26's clone: 12 read-backs, 0 failed, at each; the spare
  list has 1,955 cells, 230 of them flops.
- ``make docs RUN_COMMIT=d92aeb0`` regenerated ``doc/pad_list.rst``, ``doc/board_timing.rst``,
  ``doc/board_timing_125.rst``, ``doc/round_trip.rst`` and ``doc/round_trip_125.rst``, and
  ``make picture`` the layout picture ``runs/route.png``, from R26.
- Runs R26 and R27: ``make compare-builds`` found every stage from ``1_synth`` to ``9_fix``
  the same, ``10_final.def`` and ``10_final.v`` are equal by ``cmp``, and ``strmcmp`` finds the
  two ``11_final.gds`` equal. Against run R21, stages ``1_synth`` to ``8_grt`` are the same and
  ``9_route`` is the first that differs.
- CI (``.ci/run``) from a clean clone of the release commit 312a66b, with an empty
  environment but ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME``, an empty HOME and ``THREADS=8``:
  ``ci: 6 passed, 0 failed``, in 31 minutes.
