Incremental ECO in every mode
=============================

The ECO stage repairs the routed chip on its own extraction, legalizes the changed cells and
routes again. Until now each round took out every signal wire, the clock tree's too, and
routed all 52,033 nets along their guides. One such reroute had moved a path's hold by
0.16 ns, so the ECO repaired hold to 0.15 ns and setup to 0.25 ns, and it timed only the
functional mode. This record covers the stage as it now stands: each round routes only the
nets that it changed, and every mode is timed and repaired at the slow and fast corners in
one session.

Two runs were made, each ``make eco`` and ``make route-fix`` with ``THREADS=6`` in a build
folder seeded with the closing run's stages up to ``9_route.odb`` (the stage keys matched,
so only the ECO and the routing fix ran), followed by ``signoff run signoff/phecda.toml
--only timing`` on its ``9_fix.odb`` with ``-j 4``. Run E used margins chosen ahead and
gave the measurements below. Run F used the margins derived from them. The stage as
committed splits each margin from its repair target (section Margins), and run G ran it on
the integration run's route at ``THREADS=8``.
Figures for the old stage come from the closing run (record Closing sign-off run).

Why every net was routed
------------------------

The earlier finding was that the router routes every net that has a guide, and cannot read
back some of its own jogs at the off-grid SRAM and pad pins (``DRT-1010``). We checked both
on the closing run's ``9_route.odb``, in which 52,033 of the 52,046 signal nets carry stored
guides.

- Stored guides are not the cause. Once any net keeps its wire, the router of this OpenROAD
  (26Q2) runs its first three passes in incremental mode, and its first pass skips every net
  that still has a wire. Later passes reroute only nets next to a marker. In run E it wrote the wires of 169 nets in round 1, the 146 that the ECO had freed and
  23 neighbours next to its markers. Clearing the guides of untouched nets was therefore not
  needed and was not tried.
- ``DRT-1010`` came from extraction. ``extract_parasitics`` orders every net's wire again in
  the database it reads, and the first try of run E, which extracted in the ECO's own
  session, stopped in the router's first pass on 64 wires, 61 of them at the pin edges of
  the SRAMs (y = 546.53 um and the like) and three on the nets of the ``frame_done``,
  ``ring_out`` and ``depth_data[4]`` pads::

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(426.915, 546.53) end=(426.72, 547.26), layer Metal2 on net net994

  Each database is now extracted by ``flow/eco_extract.tcl`` in a session of its own, and
  the second try read every wire back. This is the same hazard that dropped the router's
  minimum-area patches (record Closure by class, Minimum area).

Nets routed per round
---------------------

A round frees every net on a pin of a new, resized or moved cell and every net whose pins
changed (a cloned driver or a removed buffer leaves such a net), and the antenna repair
frees its own. The log now counts the nets without wires before each route and the nets
whose wire the router wrote.

.. list-table::
   :header-rows: 1

   * - Item
     - Closing run (8 threads)
     - Run E (6 threads)
     - Run F (6 threads)
   * - Rounds
     - 1
     - 1
     - 1
   * - Cells changed
     - 1,060
     - 71
     - 78
   * - Nets routed after the repair
     - 52,033 (every signal net)
     - 169 (146 freed, 23 neighbours)
     - 181 (160 freed, 21 neighbours)
   * - Router violations after its first pass
     - 14,086 (0 after the eighth)
     - 594 (0 after the fourth)
     - 667 (0 after the fourth)
   * - Antenna repair
     - 25 violations, 36 diodes, two more routes
     - 4 diodes, one route of 8 nets
     - 5 diodes, one route of 12 nets
   * - Routing markers of the whole die after the round
     - 1 (Metal2 same-net spacing, patched by the routing fix)
     - 0 (the routing fix found none)
     - 0 (the routing fix found none)
   * - Stage time
     - 1,171 s
     - 1,116 s
     - 987 s

The stage takes about as long as before, because the router's pin access of the whole die
(about 3 minutes at 6 threads) now costs more than routing the changed nets, and each route
call pays it again. Each run made two route calls, one after the repair and one after the
antenna pass that added diodes.

Every mode in one session
-------------------------

OpenSTA in this OpenROAD has modes. The ECO reads ``func``, ``shift`` and ``capture`` with
``read_sdc -mode`` and defines one scene for each mode and corner (``func_slow`` up to
``capture_fast``) with the corner's Liberty, and each scene reads its corner's SPEF. Three
traps were met:

- ``read_sdc -mode`` and ``set_mode`` select a mode only when they create it. Each mode's
  constraints are read once, and the later ones for a single mode (propagated clocks, the
  depth-port false path, the case analysis lifted for electrical repair) are given after
  selecting one of its scenes (``sta::set_cmd_scene``). The ECO stops (FLW-85) if the
  command mode does not follow.
- ``set_scene`` fails (``invalid command name "set_scene_cmd"``).
- Wire estimates sourced before the scenes exist cover only the first one, and
  ``repair_timing`` then stopped with an index out of range in ``makeRouteParasitics``.

``repair_timing`` acts over every scene. On the closing run's database a hold repair to
0.1 ns found 13 endpoints, the shift-mode lane 0 read pointer among them, and after it every
scene read 0.100 ns or more of hold with setup unchanged. ``repair_design`` was not checked
scene by scene. The ECO's count of slew, capacitance and fanout misses, which reads every
scene, was 0 after each run. The depth-port
false path stays in ``func`` for the reason given in the script (a generated clock takes its
latency from another corner in a session of several), and the other modes keep their own
constraints as committed.

Spread between the ECO and sign-off
-----------------------------------

The ECO extracts as sign-off does, with the same rules, cut resistances and capacitance
scaling, and in the closing run the two SPEFs differed only in their date line. The table compares the
worst slack of each scene in the ECO's session with sign-off's figure on the same route.

Run E, worst slack in ns. The ECO leaves the depth outputs out of ``func``, so sign-off's
figure without them stands beside the ECO's, and the depth port follows in the last column.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup, ECO
     - Setup, sign-off
     - Hold, ECO
     - Hold, sign-off
     - Depth port setup, sign-off
   * - ``func`` slow
     - 0.362
     - 0.362
     - 0.122
     - 0.122
     - 0.130
   * - ``func`` fast
     - 2.685
     - 2.685
     - 0.032
     - 0.032
     - 0.848
   * - ``shift`` slow
     - 2.001
     - 2.001
     - 0.122
     - 0.122
     -
   * - ``shift`` fast
     - 0.729
     - 0.729
     - 0.032
     - 0.032
     -
   * - ``capture`` slow
     - 2.001
     - 2.001
     - 0.122
     - 0.122
     -
   * - ``capture`` fast
     - 0.729
     - 0.729
     - 0.032
     - 0.032
     -

For a sample of endpoints we listed, in a session set up as the ECO's on the final database
and SPEF, every endpoint within 0.3 ns of its hold limit or 1.0 ns of its setup limit in
each scene (17,632 in all) and compared each with the slack in sign-off's own table. No
difference reached 0.0001 ns. On the closing run's route the same session had read
0.0569 ns of setup (sign-off 0.0569) and 0.0594, 0.0555 and 0.0556 ns of hold in ``func``,
``shift`` and ``capture`` at the fast corner (sign-off 0.0594, 0.0555 and 0.0556).

The ECO's own timing therefore stands for sign-off's within 0.001 ns. What moves is the
route of the changed nets. We timed run E's netlist once on the extraction from before the
round (new nets on wire load models, as the repair saw them) and once on the extraction
after it. Among the endpoints within the same reach of their limits, hold moved by
-0.026 ns to +0.038 ns at the fast corner (320 of 7,238 endpoints in ``func`` moved by more
than 0.5 ps) and setup by -0.007 ns to +0.015 ns at the slow corner.

Margins
-------

The spread of a round is now 0.026 ns of hold and 0.007 ns of setup, against the 0.16 ns
that one full reroute had cost, and the ECO's timing stands for sign-off's within 0.001 ns.
Run F still used a floor of 0.01 ns below its repair margin, and its hold ended 0.002 ns
under the 0.04 ns it had repaired to. We therefore split the two figures:

- The margin is the slack that every scene must show in the ECO's own extraction when the
  stage ends, and so at sign-off. It is the 0.001 ns spread and a guard of 0.01 ns, rounded
  up to 10 ps: 0.02 ns for setup and for hold. A round repeats while any scene lies below it.
- The repair aims above the margin by what one round's route took back, rounded up to
  10 ps: 0.03 ns of hold and 0.01 ns of setup.

.. list-table::
   :header-rows: 1

   * - Setting
     - Closing run
     - Run F
     - Now
   * - Hold repair target
     - 0.15 ns
     - 0.04 ns
     - 0.05 ns (``ECO_HOLD_MARGIN`` 0.02 + ``ECO_HOLD_ROUTE_LOSS`` 0.03)
   * - Setup repair target
     - 0.25 ns
     - 0.02 ns
     - 0.03 ns (``ECO_SETUP_MARGIN`` 0.02 + ``ECO_SETUP_ROUTE_LOSS`` 0.01)
   * - A round repeats below
     - 0.05 ns hold, 0 ns setup
     - 0.01 ns
     - the margin, 0.02 ns
   * - Antenna
     - no margin
     - ``-ratio_margin 2``
     - the Metal1 pin margin of the detailed route (record Strict antenna deck)

``repair_antennas -ratio_margin`` scales the partial ratios only, and the metal layers of
this technology have a cumulative limit alone, so the 2% of run F lowered no metal limit
(record Strict antenna deck). The ECO now lowers the cumulative limits by the Metal1 pin
margin while it repairs and checks antennas, and puts the limits back before it writes its
database.

Run F repaired hold to 0.040 ns at the fast corner in every mode, and its route moved the
worst endpoint by -0.002 ns, so no second round ran. Sign-off's timing group on its
``9_fix.odb`` passed all 8 checks::

   PASS  slack        51 of 51 items passed, 126 s
   figures: period_ns=8.695 setup_slack_ns=0.12963 hold_slack_ns=0.038215 timed_endpoints=72402

.. list-table::
   :header-rows: 1

   * - Worst slack, ns
     - Closing run, sign-off
     - Run F, ECO
     - Run F, sign-off
   * - Setup, ``func`` slow (without the depth port)
     - 0.057
     - 0.362
     - 0.362
   * - Depth port setup, ``func`` slow
     - 0.169
     - not timed
     - 0.130
   * - Setup, ``shift`` and ``capture`` fast
     - 0.732
     - 0.729
     - 0.729
   * - Hold, ``func`` fast
     - 0.059
     - 0.038
     - 0.038
   * - Hold, ``shift`` fast
     - 0.056
     - 0.038
     - 0.038
   * - Hold, ``capture`` fast
     - 0.056
     - 0.038
     - 0.038
   * - Hold, ``func`` slow / typical
     - 0.327 / 0.181
     - 0.122 / not timed
     - 0.122 / 0.067

Hold at the fast corner is 0.018 to 0.021 ns thinner than in the closing run, because the old
margin of 0.15 ns has gone with the full reroute. Setup in ``func`` at the slow corner is
0.362 ns, against 0.057 ns after the closing run's full reroute.

Run G is the stage as committed, on a new route: the integration run's ``9_route.odb``
(shared tie cells, the repeatable tree stage with sg13g2_buf_4 leaves, and the antenna
margin in the detailed route) at ``THREADS=8``. It took one round::

   ECO round 1: cells changed 102, nets freed 204, wires taken out 115
   ECO round 1: 204 nets without wires, 239 nets routed
   Antenna margin: cumulative metal limit lowered by 3.9 for the pin sg13g2_dlygate4sd3_1/A
   ECO round 1, antenna pass 1: 4 diodes
   ECO round 1: routing check 0 markers
   ECO round 1: func_fast     change from repair to route: setup -0.000 ns, hold -0.002 ns
   ECO round 1: setup 0.380 ns, hold 0.048 ns, electrical misses 0, antenna violations 0

The routing fix found no mark after it. Sign-off was not run on run G. The release run
(record Release 1.1 sign-off run) is the sign-off of this stage.

Hold buffers and area
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Closing run
     - Run E
     - Run F
   * - Hold margin
     - 0.15 ns
     - 0.03 ns
     - 0.04 ns
   * - Hold buffers added by the ECO
     - 1,010
     - 21
     - 28
   * - Repair buffers, resized cells, diodes
     - 39, 11, 36
     - 39, 11, 4
     - 39, 11, 5
   * - Standard cells after the ECO (51,934 before it)
     - 53,019 (+1,085)
     - 51,998 (+64)
     - 52,006 (+72)
   * - Standard cell area after the ECO (1,184,275 um2 before it)
     - 1,201,514 um2 (+17,239)
     - 1,185,190 um2 (+915)
     - 1,185,309 um2 (+1,034)

Where the hold buffers went
---------------------------

We read the closing run's routed database before its ECO (``9_route.odb`` with the ECO's
first extraction) in one ``func`` session at the fast corner, as sign-off does, and listed
every endpoint below 0.15 ns of hold, the margin that the closing ECO repaired to with its
1,010 hold buffers. There were 1,151.

.. list-table::
   :header-rows: 1

   * - Launch unit
     - Capture unit
     - Endpoints (D / SCD)
     - Capture after launch, mean
   * - ``u_vote``
     - ``u_vote``
     - 496 (293 / 203)
     - 0.53 / 0.48 ns
   * - ``u_xbar`` banks
     - ``u_xbar`` banks
     - 122 (55 / 67)
     - 0.59 / 0.45 ns
   * - ``u_xbar``
     - ``g_engine``
     - 76 (76 / 0)
     - 0.45 ns
   * - ``g_engine``
     - ``g_engine``
     - 45
     - 0.43 ns
   * - ``u_frame_ctrl``
     - ``u_vote``
     - 29 (29 / 0)
     - 0.71 ns
   * - ``u_state_port``
     - ``u_depth_tx``
     - 22 (22 / 0)
     - 0.80 ns

Of the 1,151 endpoints, 617 are scan data pins (SCD), which the functional mode times too,
and 528 are functional D pins. By clock, 583 paths have both registers behind a clock gate
(375 of them inside the ``u_vote`` gate's domain), 322 run from a free register into a gated
domain, and 205 have no gate on either side.

The tree caused them. At the fast corner the capture clock arrived 0.485 ns after the
launch clock on average (0.29 ns at the 10th percentile, 0.68 ns at the 90th, 1.48 ns at
most), and with equal arrivals none of the 1,151 endpoints would have had less than
0.342 ns of hold. At the slow corner the ``clk_core`` registers arrive between 3.53 ns and
5.22 ns (5th to 95th percentile, mean 4.25 ns). The spread follows the number of long-wire
repeaters (``clkrep_*``, buf_16) on each register's clock path:

.. list-table::
   :header-rows: 1

   * - ``u_vote`` registers behind
     - Registers
     - Mean arrival, slow
   * - 5 repeaters
     - 1,675
     - 4.45 ns
   * - 6 repeaters
     - 1,168
     - 4.64 ns
   * - 7 repeaters
     - 222
     - 4.94 ns
   * - 8 repeaters
     - 71
     - 5.09 ns
   * - 12 to 17 repeaters
     - 245
     - 5.42 to 6.07 ns

Bank 1's registers sit behind 14 to 21 of them (5.08 to 6.22 ns), while the engine and
input-gate domains, whose registers all pass the same count, spread by 0.1 to 0.2 ns. The
long-wire pass of the tree stage gives a repeater only to the far loads of a net and repeats
up to twelve times, so loads of one net end up behind different numbers of stages, after the
tree builder and the gated-domain taps have balanced the tree. A change to the tree stage
that gives the near loads of such a net a stage of their own, and balances the gated
domains again after the long-wire pass, was then made in the tree stage. On the
integration run's placement (run N, the same ``6_detail.odb``) the tree stage's own hold
repair inserted 920 delay cells with it, against 1,291 without it, and the worst setup at the
slow corner after the tree went from 0.187 to 0.106 ns. The ``clk_core`` range over the
registers stayed at 3.06 ns, because bank 1's gated domain still ends about 2 ns after the
mean.

What was not run or checked
---------------------------

- Only sign-off's timing group ran on runs E and F. Routing, antenna, DRC, LVS, the
  electrical checks of the other groups and the own checks were not run on them, and no GDS
  was made, so the stricter antenna deck was not run either. The router's whole-die check
  and ``check_antennas`` read 0 after each round, and the routing fix found no mark.
- The runs used ``THREADS=6``; the flow runs at 8. No second run at a fixed thread count was
  compared byte for byte. The two tries of run E made the same repair (71 cells, 146 nets,
  21 hold buffers), and the first try's route stopped on ``DRT-1010``.
- The ECO does not time the depth outputs in ``func``. Their setup at the slow corner fell
  from 0.169 ns in the closing run to 0.130 ns in runs E and F at sign-off, which still
  passes, and nothing in the ECO guards it.
- The typical corner is not one of the ECO's scenes. Sign-off read 0.067 ns of hold there.
- The loss from repair to route was measured on one round of run E, with the old extraction
  on the new netlist standing in for the repair's own view of the changed nets.
- The tree change above was run through the tree stage alone (run N) before the release
  run, which was its first full run. There it also moved the lane clock muxes' ``clk_core``
  input later, and the port skew of the lane registers in ``shift`` and ``capture`` failed
  (record Release 1.1 sign-off run).
- The stage's time did not fall. The router's pin access of the whole die in each route
  call (about 3 minutes) is now most of it.
