ABC mapping and its delay target
================================

The first placement of the whole RTL (commit b9a2ceb, E = 4) missed setup inside the core by
1.78 ns on one path. We traced it to the ABC script in ``flow/synth.tcl`` and changed the script,
which cleared every core path at global placement.

Cause
-----

The first netlist was mapped with an area-recovering script, ``strash; dch; map -B 0.9; topo;
stime -c; upsize -c; dnsize -c``. The script has no ``{D}`` placeholder, so the ``-D`` target
that Yosys passes on never reached ABC, and ABC mapped for area alone. The 32-bit pass cycle
counter in ``frame_ctrl`` came out as a ripple of 28 inverter and NOR2 pairs::

   0.352 ^ u_core.u_frame_ctrl.pass_count[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.471 v _54162_/Y (sg13g2_inv_1)
   0.633 ^ _54164_/Y (sg13g2_nor2_1)
   ...
   8.906 ^ _54216_/Y (sg13g2_nor3_1)
   9.662 v _54218_/Y (sg13g2_inv_1)
  -1.784   slack (VIOLATED)

The counter's own RTL is an ordinary increment. Yosys builds it as a Brent-Kung adder, and the
area script had folded that back into a chain.

Fix
---

We dropped the custom script and let Yosys run its own delay-driven ABC script (``&nf`` with
``-D``). The target is 7,000 ps rather than the 8,695 ps period, because ABC sees no wires,
derates or uncertainty: the period less 0.26 ns of setup uncertainty, 0.43 ns of late derate
and about 1 ns for wires and flop overhead. The target is ``ABC_DELAY_PS`` in
``flow/config.mk``.

Figures
-------

Both runs are on commit b9a2ceb, at global placement, at the slow corner with the functional
constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Area script
     - Delay script, 7 ns
   * - synthesized cells
     - 42,839
     - 37,550
   * - synthesized cell area
     - 863,221 um2
     - 860,421 um2
   * - worst core path (``clk_core`` to ``clk_core``)
     - -1.784 ns
     - +0.398 ns
   * - WNS, all groups
     - -3.460 ns
     - -3.788 ns
   * - TNS
     - -44.21 ns
     - -31.48 ns
   * - placed cells, with tie cells
     - 56,185
     - 49,078
   * - utilization
     - 55.08 %
     - 54.79 %

What is left of WNS and TNS lies on the nine depth outputs alone, which First placement of the whole chip
explains under Worst paths. The depth registers were placed by the placer in the first run and on the core edge
in the second, so the depth figures of the two columns differ for that reason too.
