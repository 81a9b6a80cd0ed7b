Release 2.1 run
===============

Run R31 is the release run of release 2.1. It carries both changes of the release, the status
reads around a core reset (review finding E2) and the configuration copy across a core reset
(finding N7), in one metal-only ECO on release 2.0.2's routed database. The base was rebuilt
from the locked files with ``make eco-base THREADS=8`` in an empty build folder at commit
72e5ed5, and the ECO stages and sign-off ran with ``make eco-finish THREADS=8`` and ``make
eco-signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` at commit de80bac. No file that
the base stages read differs between the two commits. Runs R28 to R30 made the first
candidate, with the status change alone (records Release 2.1 ECO run and Release 2.1
release-candidate run).

Base
----

``make compare-builds FIRST=runs/figures/release_2_0_2``, inside ``make eco-base``, found
every stage from ``1_synth`` to ``9_fix`` the same as in release 2.0.2's release run (R26).
The base stages took 110 minutes beside the bench runs of the change (detailed routing 31
minutes, the base's own ECO 30 minutes).

Cause and fix
-------------

The ring side of the configuration handshake takes its bundle on the ``ring_clk`` edge on
which it raises ``cfg_request``. The request repeats every six ring cycles. When a write
that sets ``CONTROL.core_reset`` lands on that edge, the bundle holds the registers from
before the write, the core is reset before it can acknowledge, and the request stays pending
with the old bundle through the whole core reset. After the clear the core loads that
bundle first. A lane disabled in the same write then counts its events in ``OUTSIDE`` until
the next copy arrives, about 0.6 us later.

The ring side now raises no request while ``core_reset`` is set and withdraws a pending one
(implementation plan, Release 2.1 change). In the synthesized base, ``cfg_request`` is driven
by an inverter of ``cfg_ack_sync`` (``_40133_``) and the bundle's load enable by the ``nor2``
``!(cfg_request | cfg_ack_sync)`` (``_36447_``). Both of those inputs move to
``control[0] | cfg_ack_sync``, made by one spare ``nor2`` and one spare ``inv``.

Bench
-----

``reset_phases`` ends with seven core resets whose set write (``CONTROL`` 0x11) disables
lane 0 while lane 0 sends in every lane clock cycle, stepped over the six ring cycles of the
handshake (record Release 2.1 bench, Lane enables across a core reset). On the RTL without
the fix it fails at attempt 6::

   BENCH FAIL at 2302569.497 ns: lane enables swapped with core_reset, attempt 6: OUTSIDE 21 outside [0, 0]

With the fix all seven attempts read 0, at 8.695 and 8.0 ns.

Patch and proof
---------------

``eco/metal_patch.json`` has twelve cells and six rewires. The proof passed::

   patch    eco/metal_patch.json: 12 cells, 6 rewires, taken as given
   registers changed: u_core.u_ring.ring_out, u_core.u_ring.data_shift, u_core.u_ring.cfg_request, u_core.u_ring.cfg_bundle
   proof: 36074 compare points over 11765 cut points, ABC &cec
     Networks are equivalent.  Time =     0.89 sec
   base cells left without load: 0
   PROOF PASSED

The patch of the first candidate (commit 5256d8e), proved against the new RTL's netlist,
fails on the bundle's enable, as it should::

   Disproved at least one output of the miter (zero-based number 11323).
   output 11323 is u_core.u_ring.cfg_bundle[0]$_DFFE_PN0P_/D
   PROOF FAILED

Spares, clocks and scan
-----------------------

The first apply stopped::

   [ERROR FLW-0152] Every copy of u_core.u_ring.control\[0\] is at the fanout limit.

``control[0]`` has six loads in the base, and the two new gates that read it would make
eight, the Liberty limit. The mapping counted each spare pin that it had connected both on
the database and in a tally of its own, so it saw seven loads as eight. It now counts the
database alone (commit de80bac). Every net but ``control[0]`` takes at most one new load, so
the mapping of the status change is the same as in R28.

The ten spares of the status change are those of R28, in clusters 2_8, 2_7 and 3_8. The two
new ones lie in cluster 2_7, beside ``cfg_request``:

.. list-table::
   :header-rows: 1

   * - Cell of the change
     - Spare
     - Place (um)
     - Estimated wire
   * - ``eco_cfg_idle`` (``nor2``)
     - ``spare_2_7_nor2_0``
     - 812.2, 1701.0
     - 165.8 um
   * - ``eco_cfg_hold`` (``inv``)
     - ``spare_2_7_inv_0``
     - 814.1, 1701.0
     - 210.6 um

``control[0]`` now has eight loads. The flop, its ``ring_clk`` leaf, the scan restitch and
bank 2's clock move are those of R28.

Routing
-------

The apply step listed 36 nets to route, 2 to prune and 1 to remove. The scratch rounds
released the same three neighbours as R28:

.. list-table::
   :header-rows: 1

   * - Round
     - Jumpers
     - Violations left
     - Released into the next round
   * - 1
     - 1 on 1 net
     - 2
     - ``_05092_``, ``net18304``
   * - 2
     - 1 on 1 net
     - 1
     - ``_05093_``
   * - 3
     - 1 on 1 net
     - 0, and 0 nets over the antenna limit
     -

The rounds took 495 s. The routed nets of the last round have 4,679 um of wire (Metal2
1,622, Metal3 1,909, Metal4 1,017, Metal5 130) and 452 vias. The routing fix found 0 marks,
and the antenna check after it 0 nets over the limit.

Wires and masks
---------------

Inside ``make eco-signoff``::

   NETS: 43915 of 43956 nets equal to the base
   SPECIALNETS: 49 of 49 nets equal to the base
   COMPONENTS: equal to the base
   PINS: equal to the base
   nets of the change: 42; outside the change and different: 0
   PASS mask_list: 13 of 57 layers differ (Metal1.drawing, Metal2.drawing, Metal2.filler,
   Via1.drawing, Via2.drawing, Metal3.drawing, Metal3.filler, Via3.drawing, Metal4.drawing,
   Metal4.filler, Via4.drawing, Metal5.drawing, Metal5.filler)

Against R28, the nets ``eco_cfg_idle`` and ``eco_cfg_hold`` are new and ``cfg_ack_sync``
has new pins; ``_05093_`` was released and came out as before.

Sign-off
--------

Both ECO configurations, 6 jobs each, side by side::

   SIGNOFF OPEN phecda_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN phecda_125_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

``[frozen]`` passed 8 of 8 at both levels (0 cells added, removed, resized or moved, 41
nets rerouted). Routing's top-layer item is open on its ``tool:`` row alone, tried again
with signoff 1.6d: it still counts the 45 bond pad pins. The bench gave 0.8695 events per
cycle at 8.695 ns and 0.8000 at 8.0 ns, 0 lost and 2,138 update cycles; coverage 99.46 %
of lines and 97.78 % of branches, mutants 90 % (75 % of control logic).

.. list-table::
   :header-rows: 1

   * - Figure
     - R26 (release 2.0.2)
     - R31
   * - Setup, ``func``, slow / typ / fast
     - +0.066 / +0.571 / +0.848 ns
     - +0.066 / +0.571 / +0.848 ns
   * - Setup, ``shift`` and ``capture``, slow / typ / fast
     - +0.758 / +0.411 / +0.202 ns
     - +0.758 / +0.411 / +0.202 ns
   * - Hold, every mode, slow / typ / fast
     - +0.145 / +0.084 / +0.033 ns
     - +0.145 / +0.084 / +0.033 ns
   * - Power, 115 MHz and 125 MHz workloads
     - 60.835 mW, 63.493 mW
     - 60.830 mW, 63.488 mW
   * - Wire length, vias
     - 3,558,876 um, 375,163
     - 3,561,263 um, 375,300
   * - ``clk_core`` at slow: latest register, spread, SRAM leads
     - 3.177 ns, 0.401 ns, 0.396 to 0.777 ns
     - 3.177 ns, 0.401 ns, 0.411 to 0.777 ns

The own checks passed 40 of 40 on the ECO's databases of both levels, among them
``clock_arrival`` (latest register 3.177 ns, spread 0.401 ns, SRAM leads 0.411 to 0.777 ns
over every DOUT register at slow), ``clock_tree`` at every corner and mode (the clock pads'
output nets 180.6 to 183.7 ps at slow, held to 208 ps), ``bank_slack``, ``round_trip`` (32 of
32 pairs at 6 cycles), ``scan`` (chains of 1,405 to 1,410 flops), ``update_pass`` (2,138
cycles at both grades), ``power`` (60.83 and 63.49 mW) and ``utilization`` (54.73 %). ``make
eco-reports`` passed: every slack of every mode and corner at both levels within 0.5 ps of
R26's, and the moved flop's clock inside its ``ring_clk`` domain's arrivals at every corner
(0.842 ns at fast, against 0.761 to 0.964 ns). ``make eco-signoff`` ended without a failure.

Hand-off
--------

- ``make eco-views GRADE=125`` and ``GRADE=115``: 12 read-backs, 0 failed, at each grade;
  12 spares in use, 1,943 free.
- ``make eco-docs RUN_COMMIT=de80bac`` regenerated the pad list, the board timing sheets and
  the round-trip sheets of both grades. The ``ring_in`` setup slack moves by about 0.2 ns
  against R26's sheets (+55.604 ns against +55.795 ns at slow, on a 100 ns clock), since the
  ring node's decode gained loads.
- ``make antenna-strict`` on R31's GDS: 0 markers, in 2,887 s.
- The kit's extra DRC rules on R31's GDS (``signoff run signoff/phecda_extra_drc.toml -D
  flow_dir=build/eco/flow --only drc -j 3``, 6,393 s beside the release runs)::

     PASS  drc          3 of 3 items passed, 6393 s
             note: not counted: 842 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

- ``signoff run signoff/phecda_eco.toml -D flow_dir=build/flow -D eco_dir=build/eco --release
  --out build/release/phecda_eco -j 5`` and the same with ``signoff/phecda_125_eco.toml``,
  side by side on R31's databases after its ``--record`` rows were written::

     SIGNOFF FAIL phecda_eco (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults
     SIGNOFF FAIL phecda_125_eco (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

  Routing's ``tool:`` row fails at a release, as in every release. ``lock``, ``goals`` (10 of
  10) and ``record`` (19 of 19) passed.
- CI (``.ci/run``) from a clean clone of de80bac with an empty environment but ``PATH``,
  ``PDK_ROOT`` and ``FLOW_HOME``, an empty HOME and ``THREADS=4``, beside R31's sign-off:
  ``ci: 7 passed, 0 failed``.

Not run
-------

R31's ECO was not repeated in a second build folder. Run R30 showed the ECO stages equal at
every stage for the first candidate, and no ECO stage has changed since but the apply step's
load count.
