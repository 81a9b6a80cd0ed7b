Closing sign-off run
====================

The closing run is ``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` in a clean
clone at commit 5733d4f with ``build/`` linked to an empty folder when it started
(``/var/cache/phecda-clean-r6``). Every stage ran in it: synthesis to the GDS with seal ring and
fill (51 minutes), sign-off in full (modes ``func``, ``shift`` and ``capture``, every corner,
every group; 59 minutes) and the own checks (7 minutes). Two runs of the same stages from
empty folders have not given byte-identical databases here from the clock tree on (r5's and
this run's ``7_cts.odb`` differ), so a repeat may land on slightly different figures; clean
run r5, on the flow before this commit's ECO change, is recorded in Closure by class.

ECO and routing fix
-------------------

Before its first round the ECO swapped each driver within 12% of its capacitance or slew
limit on the extracted parasitics of the detailed route, and it stopped after that round (its
own extraction)::

   ECO: _26911_ (sg13g2_nand3_1) lies within the margin of its limit and has no larger size
   ECO: place18619 sg13g2_buf_1 -> sg13g2_buf_2
   ECO: _28272_ sg13g2_inv_1 -> sg13g2_inv_2
   ECO: _28276_ sg13g2_a21o_1 -> sg13g2_a21o_2
   ECO: u_core.u_vote.entry_history[2]$_DFF_PN0_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
   ECO: place17050 sg13g2_buf_1 -> sg13g2_buf_2
   ECO: place18620 sg13g2_buf_1 -> sg13g2_buf_2
   ECO: place18605 sg13g2_buf_1 -> sg13g2_buf_2
   ECO: place18616 sg13g2_buf_1 -> sg13g2_buf_2
   ECO: place18609 sg13g2_buf_1 -> sg13g2_buf_2
   ECO round 1: cells 1060, nets rerouted 52033
   ECO round 1: routing check 1 markers {Metal Spacing/Metal2} 1
   ECO round 1: setup 0.057 ns, hold 0.059 ns, electrical misses 0

``place18605`` is the driver that failed r5 at 305.2 fF. The routing fix stage found the one
mark, the same ``u_core.u_vote.line[65]`` Metal_Spacing as in r3, D and r5, and patched it::

   Routing fix: patched u_core.u_vote.line\[65\] on Metal2 with 1005.79 2356.895 1006.0 2357.605 um
   Routing fix: 1 patched, 0 left

The ECO took 1,171 s and 6.4 GB, the routing fix 43 s.

Result
------

``SIGNOFF OPEN``, 28 checks passed, routing open on its ``tool:`` row alone, and the own checks
16 of 16 passed (``make signoff`` exit 0)::

   PASS  electrical   28 of 28 items passed
   OPEN  routing      4 of 5 items passed
         fail top_layer: 45 nets above Metal5: clk_core on TopMetal2 at 1338.000 2943.000 um, ...
         [open: tool: 45 nets above Metal5 (signoff 1.6d, as in 1.6): ...]
   PASS  lvs          22 of 22 items passed
   PASS  drc          3 of 3 items passed, 3534 s
   SIGNOFF OPEN phecda (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every rule item of the routing check passed (0 LEF rule markers, 0 shorts, 0 of 53,140
signal nets open), and the DRC deck found 0 markers. The routing limit counts the 45 bond
pads, which are TopMetal2 pins on a chip with a pad ring, and the own check ``route_layers``
stands in: 53,082 routed signal nets at or below Metal5, and 45 signal port pins above it,
each on its bond pad.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing run
   * - Setup, func, slow / typ / fast
     - +0.057 / +0.620 / +0.863 ns; the slow path is ``active_tolerance[1]`` to
       ``u_vote.upper[22]``, and the depth port's worst is +0.169 ns (``depth_data[5]``);
       at typical and fast the depth port is the worst
   * - Hold, func, slow / typ / fast
     - +0.327 / +0.181 / +0.059 ns
   * - Shift and capture, at worst (fast)
     - setup +0.732 ns, hold +0.056 ns (lane 0 read pointer into its synchronizer)
   * - Clocks
     - 24 of 24 items; clock pin slew 67.2 ps at typical; port skew within every window
       (lane 1 0.505 ns against 0.6 at slow)
   * - Electrical
     - 28 of 28 items; fanout 8 of 8 at worst
   * - Antenna
     - pass
   * - IR drop
     - 0.588% (7.06 mV) on ``VDD``, 0.509% (6.1 mV) on ``VSS``
   * - Power, sustained workload, typical
     - 70.9 mW
   * - Bench
     - 0.8695 events per cycle, 0 lost, update pass 2,138 cycles
   * - Coverage and mutants
     - lines 99.5%, branches 97.7%; 27 of 30 and 15 of 20
   * - Size
     - 33,303 cells synthesized, 53,019 placed, cell area 1,201,514 um2, utilisation 58.9%
   * - Routing
     - 3,507,456 um of wire, 371,194 vias, router violations 0

The margins that are thin, setup at slow and hold at fast, are discussed in Closure by class
(Closing run).

Own checks (``build/checks/summary.txt``): scan (0 reset events during the shift), xcheck,
round_trip (32 of 32 port and bank pairs at 6 cycles, contention run passed), utilization
(55.25% of the placed scan netlist), route_layers, clock_tree at the slow, typical and fast
corners in ``func`` and ``shift`` (worst tree pin 127.2 ps at typical, the ``clk_core`` pad
output), bank_slack at every corner, current_density (45.2% of the limit, ``VDD`` Metal1) and
update_pass (2,138 cycles against 2,300).

Release run
-----------

``signoff run signoff/phecda.toml -D flow_dir=build/flow --release -j 7 --out
build/signoff-release`` ran on the same database at the same commit, beside the closing
run's sign-off::

   FAIL  routing      4 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL phecda (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

At a release an open item fails, and the routing limit's ``tool:`` row is open. Every other
check passed, the record check too. Its notes say that the kit's extra DRC rules were not run,
"this is a release of over 10,000 cells", and that 842 markers inside black boxes, where a
bond pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2), were not counted.

Strict antenna deck
-------------------

``make antenna-strict`` ran to its end on the closing run's GDS (1,661 s, 3.2 GB): 8 markers,
the rules Ant.b_Metal4 to Ant.b_TopMetal2 on two gate shapes of one cell, ``_27149_``
(``sg13g2_a22oi_1``) at (1430.6, 1010.3) and (1430.0, 1012.2) um, at a cumulative ratio of
200.004 against 200 (197.2 of it on Metal4), with no diode. Sign-off's antenna check passes.

Hand-off
--------

``make views B=build/flow SIGNOFF_OUT=build/signoff/phecda`` in the same clone: 11
read-backs, 0 failed. ``make docs RUN_COMMIT=5733d4f
ROUND_TRIP=build/checks/round_trip/table.txt`` wrote the pad list, the board timing sheet and
the round-trip sheet from this run, and ``runs/route.png`` is ``make picture
PICTURE_ODB=build/signoff/phecda/layout/final.odb PICTURE_PNG=runs/route.png`` of its
database.
