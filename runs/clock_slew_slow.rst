Clock-pin slew at the slow corner
=================================

After release 2.0 the clock trees were rebuilt so that every tree pin meets the 150 ps
clock-pin limit at the slow corner as well as at typical. Release 2.0 (run R13, record
Release 2.0 run) met it at typical only, and read 119 tree pins over 150 ps at slow in
``func``. The plan of the change is in the implementation plan, Clock-pin slew at the slow
corner. Run R17 met the limit and passed every sign-off check at both levels, but its
workload power was over the bounds at both grades. Cheaper padding stages (runs R19 and R20)
brought it back under them, and release 2.0.1 (run R21, record Release 2.0.1 run) is built
from that tree.

Development
-----------

The tree changes were judged at global route, on run R13's placed database (stages
``1_synth`` to ``6_detail`` of commit b95d0af, which the change leaves as they are), by the
flow's corner reports and a dump of every clock net's worst pin at slow with the global
route parasitics.

.. list-table::
   :header-rows: 1

   * - Build
     - Worst tree pin at slow, off the pad nets
     - Pad output nets at slow
     - ``clk_core`` registers at slow
   * - R13, routed (sign-off parasitics)
     - 222.3 ps, ``clkhead_bank5_1374/A``; 119 pins over 150 ps
     - 180.7 to 209.0 ps
     - 2.871 to 3.210 ns
   * - 35dbe14 without the wide lane leaves, global route
     - 148 ps, a lane 0 leaf ``buf_4`` over seven ``rise_bits`` flops along 314 um
     - 187 to 210 ps
     - 2.863 to 3.096 ns
   * - 35dbe14, global route
     - 116 ps, a ``clk_core`` leaf
     - 187 to 210 ps (``clk_core`` pad into the spine's ``buf_16``)
     - 2.863 to 3.096 ns
   * - fba571c, global route
     - 116 ps
     - 187 to 189 ps
     - 2.985 to 3.218 ns

Setup and hold at global route stayed those of R13 in every build (+0.057 ns setup at the
depth window, +0.202 ns hold at slow, +0.041 ns at fast), with no overflow. The buf_4 ahead
of the spine at fba571c costs 0.12 ns of ``clk_core`` insertion, and takes the pad's load
under the 24 fF of its Liberty table's first point.

Run R15 built fba571c in a clean clone with ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record``, and run R16 built it again in a second clone. After routing, the
ECO's own extraction read one pin over 150 ps at slow::

   153.3       150.0  clkline_bank6_1565/A
   FAIL clock_tree func slow: 1 clock pins over their slew limit

That is a 475 um stage of bank 6's SRAM line, within the tree stage's 480 um, on 150 fF
and 601 ohm of routed wire. Global route had estimated it under 116 ps. Shorter stages on
every line would cost insertion that the 3.5 ns arrival limit does not have (the latest
register was at 3.379 ns), so the fix went into the ECO, where the routed wire is known.
Each ECO round now gives a clock net with a pin over 140 ps at slow (``ECO_CLOCK_SLEW_TARGET``)
a buffer of its driver's size halfway to its loads, and routes both halves again. Run
on R15's routed database with commit 01617d3's ECO, the first round buffered that one net
and left no clock pin over 140 ps off the pad nets. Bank 6's SRAM clock moved 10 ps later
(lead 0.524 to 0.514 ns), and the slack was that of R15's ECO (``func`` at slow +0.067 ns
at the depth window, hold +0.044 ns at fast). R15's sign-off was stopped to give run R17 the machine. R15 and R16 were equal at
every stage from ``1_synth`` to ``9_fix``, with equal ``10_final`` DEF and netlist, and their
stages ``1_synth`` to ``6_detail`` were equal to R13's.

Run R17
-------

Run R17 is ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clean clone
of commit 01617d3 with ``build/`` linked to an empty folder, and run R18 is ``make finish
THREADS=8`` in a second clean clone of it. R17's stages up to ``9_route`` were R15's, and
its ECO was the one run on R15's database above (the same net buffered, the same slack).

::

   SIGNOFF OPEN phecda (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN phecda_125 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   power 115MHz FAIL 64.81 mW, over 63.9 mW
   power 125MHz FAIL 67.74 mW, over 67.0 mW

Routing is open on its ``tool:`` row alone, tried again at both levels with signoff 1.6d, and
``lock`` passed (3 of 3) with the locked copy beside the clone. Of the 40 own checks, 38
passed and ``power`` failed at both grades. ``make signoff`` ended with status 2, because the
miss was not yet listed. ``signoff/pending`` now lists it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (release 2.0)
     - R17
   * - Worst tree pin at slow, off the pad nets (own dump, sign-off parasitics)
     - 222.3 ps
     - 132.6 ps (``clk_core_r21_l1_1967/A``)
   * - Clock pads' output nets at slow
     - 180.7 to 209.0 ps
     - 180.6 to 184.8 ps (limit 208 ps)
   * - Worst tree pin at typical, at fast (own check ``clock_tree``)
     - 141.4 ps, 111.7 ps
     - 116.6 ps, 79.3 ps
   * - ``clk_core`` at slow: latest register, spread, SRAM lead (own check ``clock_arrival``)
     - 3.057 ns, 0.323 ns, 0.507 to 0.721 ns
     - 3.219 ns, 0.294 ns, 0.499 to 0.665 ns
   * - Cells, cell area, utilization
     - 44,691, 1,083,696 um2, 56.29 %
     - 44,908, 1,089,857 um2, 56.43 %
   * - Wire length, vias
     - 3,577,189 um, 374,419
     - 3,580,207 um, 375,558
   * - Setup, ``func``, slow / typ / fast
     - +0.065 / +0.571 / +0.847 ns
     - +0.067 / +0.572 / +0.848 ns
   * - Hold, ``func``, slow / typ / fast
     - +0.199 / +0.109 / +0.048 ns
     - +0.179 / +0.093 / +0.044 ns
   * - Setup, ``shift`` and ``capture``, slow / typ / fast
     - +0.702 / +0.381 / +0.183 ns
     - +0.868 / +0.486 / +0.257 ns
   * - Power at 125 MHz, clock network (typical)
     - 65.62 mW, 19.27 mW
     - 67.74 mW, 21.37 mW (bound 67.0 mW)
   * - Power at 115 MHz, clock network (typical)
     - 62.83 mW, 18.16 mW
     - 64.81 mW, 20.13 mW (bound 63.9 mW)
   * - Static IR drop at 125 MHz, current density
     - 0.59 %, 51.2 % of the limit
     - 0.61 %, 63.6 % of the limit
   * - Stricter antenna deck
     - 0 markers
     - 0 markers (30 minutes)

The own check ``clock_tree`` passed at every corner in ``func`` at both grades and in
``shift`` and ``capture``. At slow its table reads::

   clk_core          15682  10082   182.3   208.0    3.071    3.210    3.380   0.309  u_pad_clk_core.u_cell/p2c
   clk_core SRAM        10     10    37.6   150.0    2.588    2.659    2.753   0.165  u_core.u_xbar.g_bank[5].u_bank.u_sram.u_macro/A_CLK
   lane0_clk           584    424   184.8   208.0    0.979    1.643    1.688   0.709  u_pad_lane0_clk.u_cell/p2c
   pad outputs: 4 of 8 pins over 150.0 ps, held to 208.0 ps at this corner
   PASS clock_tree func slow: every clock pin within its slew limit, 208.0 ps on the clock pads' output nets

Power
-----

The whole rise is in the clock network (+2.1 mW at 125 MHz and +2.0 mW at 115 MHz), and
every other share is within 0.03 mW of R13's. By cell kind, on a timer estimate at typical
with the default activity (not sign-off's workload), R17's tree against R13's gained:

- ``buf_8`` branch buffers: 198 to 292 cells, +38 % (282 without the 400 um span on the
  ``buf_8`` groups, so most of them came with the split leaves and the lane and ring
  buffers);
- line repeaters: 228 to 273 ``buf_16``, +18 %, from the 480 um stage;
- other ``buf_16`` and ``buf_4``: +23 % and +3 %.

The 342 padding stages, each a ``buf_16`` behind a line's head, take about a fifth of the
tree's estimate in both runs. Three builds on R13's placement (stages ``1_synth`` to
``6_detail``, unchanged) tried cheaper trees at global route, with the same estimate:

.. list-table::
   :header-rows: 1

   * - Build
     - Tree buffers, estimate against R17's
     - Registers at slow (ns)
     - Worst tree pin at slow, off the pad nets (ps)
   * - R17's tree (01617d3)
     - 100 %
     - 2.985 to 3.218
     - 116
   * - no span on the ``buf_8`` groups, lines of 560 um
     - 96 %
     - 2.896 to 3.128
     - 134
   * - and padding stages of ``buf_4`` ahead of the head, counted as 0.16 ns
     - 81 %
     - 2.730 to 3.015
     - 136
   * - the same with lines of 480 um (committed)
     - 83 %
     - 2.865 to 3.204
     - 132

A first try with ``buf_4`` padding counted as 0.12 ns, the ``buf_16`` stage, over-padded:
the balance did not settle in four rounds, and the registers reached 3.240 to 3.471 ns at
placement. Lines of 560 um read up to 114 ps at global route, where R15's 475 um stage had
read 94 ps before routing took it to 153 ps, so the line stage stays at 480 um. Counted as
0.16 ns the rounds damp out (189, 34, 8 and 12 stages added), but the count is not a stage
delay: a ``buf_4`` stage takes 0.11 to 0.13 ns at slow, so the lines are padded short of
their targets.

Run R19 and the ECO's clock buffering
-------------------------------------

Run R19 is ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clean clone of
commit f9fc3f0, the cheaper tree. Its stages up to global route were the build above (the
same slack, registers at 2.865 to 3.204 ns at slow). After routing, the ECO's extraction read
two clock nets over 140 ps at slow: region 25's top net (``clknet_clkline_core_2027``, a
``buf_16`` driving eight ``buf_8`` across 398 x 423 um, which the dropped ``buf_8`` span had
widened) and a single line stage (``clknet_clkline_core_2126``). The buffer for the first
went 4 um from its driver, since a subtree's driver already stands at the centre of its
loads, and drove the same wire again. Each later round buffered the buffer before::

   ECO round 1: clknet_clkline_core_2027 buffered by clkeco_1_0 (sg13g2_buf_16) at 1359.1 783.6 um
   ECO round 2: clknet_clkeco_1_0 buffered by clkeco_2_0 (sg13g2_buf_16) at 1342.6 768.5 um
   ECO round 3: clknet_clkeco_2_0 buffered by clkeco_3_0 (sg13g2_buf_16) at 1340.2 762.8 um

With three ``buf_16`` in series on one region, the registers read 2.918 to 3.559 ns at slow
on the ECO's extraction (spread 0.641 ns), over both arrival limits. R19's sign-off was
stopped, and only its power group was run at each level on the finished database
(``signoff run signoff/phecda.toml -D flow_dir=build/flow --only power``, and the same for
``phecda_125``), because power was R17's miss:

.. list-table::
   :header-rows: 1

   * - Workload power, typical
     - R13 (release 2.0)
     - R17
     - R19
   * - 125 MHz, clock network
     - 65.62 mW, 19.27 mW
     - 67.74 mW, 21.37 mW
     - 63.55 mW, 17.18 mW
   * - 115 MHz, clock network
     - 62.83 mW, 18.16 mW
     - 64.81 mW, 20.13 mW
     - 60.88 mW, 16.20 mW

The cheaper padding takes 4.2 mW off R17's clock network at 125 MHz, and puts the tree 2.1
mW under R13's. Both levels are now 3.0 mW or more within their bounds.

Commit be4bb44 changes the ECO's buffering. A net with several loads is split in two along
the longer side of its loads, with a buffer of the driver's size at each half's centre, and a
single load keeps the buffer halfway along its wire. Run R20 ran that ECO stage alone on R19's
routed database (``make eco THREADS=8`` on a copy of R19's stages up to ``9_route``)::

   ECO round 1: clknet_clkline_core_2027 buffered by clkeco_1_0 (sg13g2_buf_16, 4 loads) at 1233.3 608.4 um
   ECO round 1: clknet_clkline_core_2027 buffered by clkeco_1_1 (sg13g2_buf_16, 4 loads) at 1428.8 896.7 um
   ECO round 1: clknet_clkline_core_2126 buffered by clkeco_1_2 (sg13g2_buf_16, 1 loads) at 1483.1 1650.1 um
   ECO round 1: setup 0.145 ns, hold 0.032 ns, electrical misses 0, clock slew misses 0, antenna violations 0

The ECO ended after one round. Its corner reports at slow read the registers at 2.920 to
3.333 ns (spread 0.413 ns), the SRAM leads at 0.405 to 0.601 ns and the worst clock pin at
137 ps (lane 0's mux input, a pad net). Bank 2's lead of 0.405 ns on the flow's extraction is
the closest figure to its bound. For R17's layout the flow's report gave bank 2 a lead of
0.458 ns, and the own check ``clock_arrival`` on sign-off's parasitics a mean lead of
0.533 ns.

Repeatable build
----------------

::

   make compare-builds FIRST=<R17>/build/flow SECOND=<R18>/build/flow
   1_synth: same       2_floorplan: same   3_pdn: same    4_place: same
   5_repair: same      6_detail: same      7_cts: same    7_shift: same
   8_grt: same         9_route: same       9_eco: same    9_fix: same

``10_final.def`` and ``10_final.v`` have the same SHA-256 in both (``9643d140...`` and
``94a4dc52...``), and ``strmcmp`` found the two sealed and filled GDS files equal (exit 0).

Not run
-------

``signoff run --release``, ``make views`` and ``make docs`` were not run on R17, since it is
not released. The kit's extra DRC rules on R17's GDS (``signoff run signoff/phecda_extra_drc.toml --only
drc``) were run twice. The first try, with ``-j 2`` beside R17's sign-off, was ended by the
kernel for memory after 35 minutes. The second, alone, passed in 94 minutes with 0 markers
(the maximal deck took 89 minutes and 8 GB), with the 842 ``Pad.fR`` markers inside the
kit's bond pad and I/O cells noted and not counted, as in every release.
