Sign-off run of commit e9fc057 (run D)
======================================

This run was the closing run, and release 1.0 (commit a3633ed) handed off its chip, until a
run from an empty build folder was made (record Closure by class, Clean run r5 and Closing
run). The closing run is now the record Closing sign-off run.

Run D is ``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` in a clean
clone at commit e9fc057 (``/var/cache/phecda-clean-r4``). Its stages through detailed routing
were not run again: they were copied from clean run r3, a clone at commit ff2f12c whose
``build/`` was an empty folder when it started (record Closure by class, Minimum area). The
inputs of those stages (RTL, constraints, ``flow/`` scripts up to ``flow/detail_route.tcl``,
settings) are the same at both commits, and the stage keys, which hash them, matched, so make
started at the ECO. The ECO, the routing fix, the GDS with seal ring and fill, sign-off in
full (modes ``func``, ``shift`` and ``capture``, every corner, every group) and the own checks
ran at e9fc057. Clean run r5 later made ``make signoff`` from an empty ``build/`` with the
same flow (commit 4564d1d) and failed electrical on one pin (record Closure by class, Clean
run r5). Two runs of the same stages from empty folders have not given byte-identical databases
here (run C's and r3's ``9_route.odb`` differ, and their first ECO rounds repaired 1,040 and
1,036 cells), so such a run may land on slightly different figures.

ECO and routing fix
-------------------

The ECO stopped after two rounds (its own extraction)::

   ECO: _28276_ sg13g2_a21o_1 -> sg13g2_a21o_2
   ECO round 1: routing check 0 markers
   ECO round 1: setup 0.045 ns, hold 0.101 ns, electrical misses 1
   ECO round 2: routing check 1 markers {Metal Spacing/Metal2} 1
   ECO round 2: setup 0.137 ns, hold 0.121 ns, electrical misses 0

The miss after round 1 was a slew of 0.61 ns at an SRAM's ``A_WEN`` pin (limit 0.60 ns at
the slow corner), which round 2 repaired. The routing fix stage found the one mark of round 2,
the same ``u_core.u_vote.line[65]`` Metal_Spacing as in r3, and patched it::

   Routing fix: patched u_core.u_vote.line\[65\] on Metal2 with 1005.79 2356.895 1006.0 2357.605 um
   Routing check: 0 marks after the routing fix

The ECO took 2,989 s and 7.2 GB, the routing fix 47 s.

Result
------

``SIGNOFF OPEN``, 28 checks passed, routing open on its ``tool:`` row alone, and the own checks
16 of 16 passed (``make signoff`` exit 0)::

   OPEN  routing      4 of 5 items passed
         fail top_layer: 45 nets above Metal5: clk_core on TopMetal2 at 1338.000 2943.000 um, ...
         [open: tool: 45 nets above Metal5 (signoff 1.6d, as in 1.6): ...]
   PASS  drc          3 of 3 items passed
   PASS  lvs          22 of 22 items passed
   SIGNOFF OPEN phecda (not signed off): 28 passed; open: routing

Every rule item of the routing check passed (no LEF rule marker), and the DRC deck found 0
markers. The routing limit counts the 45 bond pads, which are TopMetal2 pins on a chip with a
pad ring, and the own check ``route_layers`` stands in: 53,126 routed signal nets at or below
Metal5, and 45 signal port pins above it, each on its bond pad.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D
   * - Setup, func, slow / typ / fast
     - +0.137 / +0.616 / +0.860 ns; the slow path is ``active_tolerance[1]`` to
       ``u_vote.upper[1]``, and the depth port's worst is +0.163 ns (``depth_data[5]``)
   * - Hold, func, slow / typ / fast
     - +0.388 / +0.241 / +0.121 ns
   * - Shift and capture, at worst (fast)
     - setup +0.722 ns, hold +0.059 ns (lane 0 read pointer into its synchronizer)
   * - Clocks
     - 24 of 24 items; clock pin slew 66.6 ps at typical; port skew within every window
       (lane 1 0.508 ns against 0.6 at slow)
   * - Electrical
     - 28 of 28 items; fanout 8 of 8 at worst
   * - Antenna
     - pass
   * - IR drop
     - 0.585% (7.03 mV) on ``VDD``, 0.509% (6.1 mV) on ``VSS``
   * - Power, sustained workload, typical
     - 70.9 mW
   * - Bench
     - 0.8695 events per cycle, 0 lost, update pass 2,138 cycles
   * - Coverage and mutants
     - lines 99.5%, branches 97.7%; 27 of 30 and 15 of 20
   * - Size
     - 33,303 cells synthesized, 53,062 placed, cell area 1,202,140 um2, utilisation 58.9%
   * - Routing
     - 3,511,847 um of wire, 371,597 vias, router violations 0

Own checks (``build/checks/summary.txt``): scan (0 reset events during the shift), xcheck,
round_trip (32 of 32 port and bank pairs at 6 cycles, contention run passed), utilization
(55.25% of the placed scan netlist), route_layers, clock_tree at the slow, typical and fast
corners in ``func`` and ``shift`` (worst tree pin 127.2 ps at typical, the ``clk_core`` pad
output), bank_slack at every corner, current_density (45.2% of the limit, ``VDD`` Metal1) and
update_pass (2,138 cycles against 2,300).

Release run
-----------

``signoff run signoff/phecda.toml -D flow_dir=build/flow --release -j 7`` ran on the same
database at the same commit (``build/signoff-release``), beside run D::

   FAIL  routing      4 of 5 items passed
   SIGNOFF FAIL phecda (not signed off): 29 passed; failed: routing

At a release an open item fails, and the routing limit's ``tool:`` row is open. Every other
check passed, the record check too (19 of 19 items). Its notes
say that the kit's extra DRC rules were not run, "this is a release of over 10,000 cells",
and that 842 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 to
Pad.fR_TM2), were not counted.

Strict antenna deck
-------------------

``make antenna-strict`` ran to its end on run D's GDS (2,005 s, 3.2 GB): 8 markers,
the rules Ant.b_Metal4 to Ant.b_TopMetal2 on two gate shapes of one net at (1405.9, 1064.7)
and (1404.5, 1062.7) um, at a cumulative ratio of 201.9 against 200, with no diode. Sign-off's
antenna check passes.

Hand-off
--------

``make views B=build/flow SIGNOFF_OUT=build/signoff/phecda`` in the same clone: 11
read-backs, 0 failed. ``make docs RUN_COMMIT=e9fc057
ROUND_TRIP=build/checks/round_trip/table.txt`` wrote the pad list, the board timing sheet and
the round-trip sheet from this run for release 1.0, and ``runs/route.png`` was ``make
picture`` of its database. Both now come from the closing run.
