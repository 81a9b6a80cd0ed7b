Release 2.0.1 run
=================

Release 2.0.1 is release 2.0's chip with its clock trees rebuilt for the clock-pin slew at
the slow corner and padded with ``buf_4`` stages for power (implementation plan, Clock-pin
slew at the slow corner). The runs that led to it are in the record Clock-pin slew at the
slow corner, runs R15 to R20.

Run
---

Run R21 is ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clean clone of
commit be4bb44 with ``build/`` linked to an empty folder and the locked copy beside the clone.
It built the chip once, from synthesis to the sealed and filled GDS, ran sign-off at both
levels side by side on that database, and then the 40 own checks. Run R22 is ``make finish
THREADS=8`` in a second clean clone of the same commit, for the stage digests. The release
commit changes only documents, records and ``signoff/pending``, so the release builds from it
as from be4bb44.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to ``11_final.gds``
     - 44 min (tree stage 8.8, detailed route 10.5, ECO 9.9), beside run R22
   * - sign-off, both levels side by side, ``SIGNOFF_JOBS=6`` each
     - 71 min, most of it in the DRC decks
   * - own checks, 40 steps
     - 14 min

::

   SIGNOFF OPEN phecda (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN phecda_125 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   own-checks: 40 passed, 0 failed

At each level every check passed but routing, which is open on its ``tool:`` row alone,
tried again with signoff 1.6d: the check counts the 45 TopMetal2 bond pad pins as nets above
Metal5, and the own check ``route_layers`` stands in (43,888 routed signal nets at or below
Metal5). ``lock`` passed (3 of 3), and ``record`` is not applicable in a run that writes
``runs/signoff.csv``.

The tree stage's balance added 189, 34, 8 and 12 padding stages in its four rounds. The ECO
buffered the same two clock nets as run R20 in its first round, with three ``buf_16``, and
ended after that round::

   ECO round 1: clknet_clkline_core_2027 buffered by clkeco_1_0 (sg13g2_buf_16, 4 loads) at 1233.3 608.4 um
   ECO round 1: clknet_clkline_core_2027 buffered by clkeco_1_1 (sg13g2_buf_16, 4 loads) at 1428.8 896.7 um
   ECO round 1: clknet_clkline_core_2126 buffered by clkeco_1_2 (sg13g2_buf_16, 1 loads) at 1483.1 1650.1 um
   ECO round 1: setup 0.145 ns, hold 0.032 ns, electrical misses 0, clock slew misses 0, antenna violations 0

Figures
-------

Both levels judged the same database, so layout figures are given once.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (release 2.0)
     - R21
   * - Cells placed and routed, cell area
     - 44,691, 1,083,696 um2
     - 44,814, 1,077,861 um2
   * - Utilization (sign-off), placed scan netlist (own check)
     - 56.29 %, 54.73 %
     - 56.16 %, 54.73 %
   * - Wire length, vias, router violations
     - 3,577,189 um, 374,419, 0
     - 3,557,134 um, 373,954, 0
   * - Power at 125 MHz, clock network (typical, workload)
     - 65.62 mW, 19.27 mW
     - 63.50 mW, 17.14 mW
   * - Power at 115 MHz, clock network (typical, workload)
     - 62.83 mW, 18.16 mW
     - 60.84 mW, 16.17 mW
   * - ``clk_core`` at slow: latest register, spread, SRAM mean leads
     - 3.057 ns, 0.323 ns, 0.507 to 0.721 ns
     - 3.174 ns, 0.393 ns, 0.418 to 0.711 ns
   * - Worst tree pin at slow, off the pad nets (sign-off parasitics)
     - 222.3 ps
     - 136.3 ps (``clk_core_r21_l0_1929/A``, below a ``buf_8`` over 350 x 178 um)
   * - Clock pads' output nets at slow
     - 180.7 to 209.0 ps
     - 180.6 to 183.3 ps (limit 208 ps)
   * - Worst tree pin at typical, at fast
     - 141.4 ps, 111.7 ps
     - 114.8 ps, 82.3 ps
   * - Setup, ``func``, slow / typ / fast
     - +0.065 / +0.571 / +0.847 ns
     - +0.066 / +0.571 / +0.848 ns (the depth window at every corner)
   * - Setup of registers, ``func``, slow, at 125 and 115 MHz
     - +0.419 ns, +1.114 ns
     - +0.145 ns, +0.840 ns (bank 2 ``init_busy`` to its clock gate)
   * - Hold, ``func``, slow / typ / fast
     - +0.199 / +0.109 / +0.048 ns
     - +0.144 / +0.083 / +0.032 ns
   * - Setup, ``shift`` and ``capture``, slow / typ / fast
     - +0.702 / +0.381 / +0.183 ns
     - +0.761 / +0.412 / +0.203 ns
   * - Hold, ``shift`` and ``capture``, slow / typ / fast
     - +0.199 / +0.109 / +0.048 ns
     - +0.144 / +0.083 / +0.032 ns
   * - Bench at 125 and 115 MHz: events per cycle, lost, update cycles
     - 0.8000 and 0.8695, 0, 2,138
     - the same
   * - Static IR drop at 115 and 125 MHz, current density
     - 0.56 %, 0.59 %, 51.2 % of the limit
     - 0.56 %, 0.58 %, 52.6 % of the limit
   * - DRC, LVS
     - 0 markers, clean
     - the same

The own checks at 125 MHz, slow corner::

   clock_tree       125MHz/slow-func  PASS func slow: every clock pin within its slew limit, 208.0 ps on the clock pads' output nets
   clock_arrival    125MHz/slow-func  PASS func slow: latest register 3.174 ns, spread 0.393 ns, SRAM mean leads 0.418 to 0.711 ns
   current_density  -                 PASS worst 52.6 % of limit (VSS Metal1)
   power            115MHz            PASS 60.84 mW, at most 63.9 mW
   power            125MHz            PASS 63.50 mW, at most 67.0 mW

``clock_tree`` passed at every corner of both grades in ``func`` and in ``shift`` and
``capture``, and ``clock_arrival`` and ``bank_slack`` at every corner and mode. The scan shift
simulation shifted through all eight chains, 1,405 to 1,410 flops each. The worst tree pin at
slow off the pad nets was read with a dump of every clock net on sign-off's slow parasitics in
``func``. It lies on a ``buf_8`` group that is no longer split by span (review finding P1).
Bank 2's SRAM has the smallest lead, 0.418 ns on the mean of its DOUT registers, 0.018 ns over
the bound (review finding P3).

Stricter antenna deck and extra rules
-------------------------------------

``make antenna-strict`` on R22's GDS, which ``strmcmp`` finds equal to R21's, gave 10
markers, where R13 and R17 had none. They are the Ant.b rules of Metal3 to TopMetal2 on the
two gate shapes of one transistor inside bank 7's SRAM, at (1933.3, 1091.1) um::

   [#m1_ratio] float: 0.906148867314
   [#m2_ratio] float: 76.9897933781
   [#m3_ratio] float: 125.053024645
   [#sum_m1_m3] float: 202.948966891
   [#has_diode] float: 0

A trace of the gate's net in R21's GDS (KLayout, Activ to Metal3, from the gate shape) finds
Metal2 from the gate up through the SRAM's pin to y = 1148.4 um, a Via2, and a Metal3 wire of
125 um east to a Via3 at (2060.2, 1148.3) um. That is all of it below Metal4. The deck's terms
match the traced areas (15.463 um2 of Metal2, 25.117 um2 of Metal3, 0.182 um2 of Metal1, over
a gate of 0.2009 um2).

Correction. This record first put the gate behind ``A_BIST_ADDR[5]``, on the tie net
``tie_low_640``, and quoted that pin's ``check_antennas`` figures (a cumulative 5.72 at
Metal3). The routed wire above is not on that net. In R21's ``10_final.def`` it is the wire of
``net16207``, from the buffer ``place16208`` to bank 7's ``A_ADDR[4]``, whose driver joins the
branch only through Metal4. ``check_antennas -net net16207 -verbose`` on R21's ``9_fix.odb``
gives the pin a Metal3 partial ratio of 125.05, the deck's term, and a cumulative 140.97
against 200: OpenROAD's checker leaves out the SRAM's own metal behind the pin, which its LEF
gives as ``ANTENNAMAXAREACAR 61.63754`` and the deck counts. The record SRAM inputs and the
stricter antenna deck has the cause and the fix.

Run R23 tried a diode beside every tie cell whose net reaches an SRAM pin, on the wrong
attribution. Its ECO stage, with that step added ahead of the repair, ran on a copy of R21's
stages up to ``9_route`` and placed 222 ``sg13g2_antennanp``. The ECO ended in one round
(setup +0.156 ns, hold +0.030 ns on its own extraction), and the stricter deck on its GDS gave
the same 10 markers with the same terms to the ninth digit, as it had to, since
``net16207`` has no tie. The step was not committed.

The kit's extra DRC rules on R22's GDS (``signoff run signoff/phecda_extra_drc.toml -D
flow_dir=build/flow --only drc -j 3``, 54 minutes beside R21's sign-off)::

   PASS  drc          3 of 3 items passed, 3225 s
           note: not counted: 842 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Hand-off
--------

- ``signoff run signoff/phecda_125.toml -D flow_dir=build/flow --release --out
  build/release/phecda_125`` and the same with ``signoff/phecda.toml``, in R21's clone on its
  database with the locked copy beside the clone, both levels side by side (41 and 45
  minutes)::

     SIGNOFF FAIL phecda (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
     SIGNOFF FAIL phecda_125 (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

  Routing's ``tool:`` row fails at a release, as in every release. ``lock`` passed (3 of 3)
  and ``record`` 19 of 19 at each level.
- ``make views B=build/flow SIGNOFF_OUT=build/signoff/phecda_125 GRADE=125`` in R21's clone:
  12 read-backs, 0 failed, the spare list among them (1,955 cells: 1,495 spare gates and
  flops and 460 ``sg13g2_fill_4`` kept free for diodes; 229 spare flops are
  ``sg13g2_sdfrbpq_1`` and one was sized up to ``sg13g2_sdfrbpq_2`` by the flow's repair).
  The same with ``GRADE=115 SIGNOFF_OUT=build/signoff/phecda VIEWS_DIR=build/views_115``: 12
  read-backs, 0 failed.
- ``make docs RUN_COMMIT=be4bb44 ROUND_TRIP=build/checks/round_trip/table.txt`` regenerated
  the pad list, the board timing sheets and the round-trip sheets of both grades from R21, and
  ``make picture`` the layout picture from ``phecda_125``'s database.
- CI (``.ci/run``) from a clean clone of be4bb44 (the release commit's files but for documents,
  records and ``signoff/pending``) with an empty environment but ``PATH``, ``PDK_ROOT`` and
  ``FLOW_HOME``, an empty HOME and ``THREADS=8``: 6 passed, 0 failed, in 27 minutes; of the
  release commit d68c3be the same way, 6 passed, 0 failed, in 27 minutes.

Repeatable build
----------------

R22 ran beside R21's flow and was equal to it at every stage::

   make stage-digests                     (in each clone)
   make compare-builds FIRST=<R21>/build/flow SECOND=<R22>/build/flow
   1_synth: same       2_floorplan: same   3_pdn: same    4_place: same
   5_repair: same      6_detail: same      7_cts: same    7_shift: same
   8_grt: same         9_route: same       9_eco: same    9_fix: same

``10_final.def`` and ``10_final.v`` have the same SHA-256 in both (``50a3cf73...`` and
``f0b52d52...``), and ``strmcmp`` found the two sealed and filled GDS files equal (exit 0).
Stages ``1_synth`` to ``6_detail`` are also equal to those of R13 and R17.
