Release 2.1.1 run
=================

Run R32 is the release run of release 2.1.1: release 2.1's chip with the core ring's TopMetal2
segments 5 um apart (implementation plan, Release 2.1.1 change). It ran in an empty build
folder on a new machine: ``make eco-base THREADS=8`` and ``make eco-finish THREADS=8`` at
commit b4f9f6d (release 2.1), then ``make eco-ring`` and ``make eco-signoff THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` at commit b2b4a19. No file that the base or release
2.1's ECO stages read differs between the two commits.

Base and release 2.1
--------------------

``make compare-builds FIRST=runs/figures/release_2_0_2``, inside ``make eco-base``, found every
stage from ``1_synth`` to ``9_fix`` the same as in release 2.0.2's release run (R26). Release
2.1's ECO used the same 12 spares and routed 36 nets, as in R31.

Ring
----

``eco/ring_space.py`` on release 2.1's routed database (``build/eco/ring/9_fix.odb.txt``)::

   pair VDD VSS gap 4.00 um run 1993.60 um
   pair VDD VSS gap 4.00 um run 1993.60 um
   segment VDD 327.20 2709.36 2348.80 2719.36 -> 327.20 2710.36 2348.80 2719.36, space 4.00 -> 5.00 um
   vias remade on this segment: 27
   segment VDD 327.20 327.32 2348.80 337.32 -> 327.20 327.32 2348.80 336.32, space 4.00 -> 5.00 um
   vias remade on this segment: 27
   ring_space: 2 segments narrowed

``make eco-ring-masks`` (release 2.1's GDS against 2.1.1's): the mask list finds TopMetal1,
TopVia2 and TopMetal2 different and every other layer equal; TopMetal1 differs only inside the
new via cells (the arrays of 4 rows replace those of 5), and ``eco/layer_xor.py`` finds the
merged TopMetal1 (126/0) and its fill (126/22) equal on the whole chip. The merged TopMetal2
differs by the two strips (327.2, 336.32; 2348.8, 337.32) and (327.2, 2709.36; 2348.8,
2710.36), 4,043.2 um2, and its fill (134/22) is equal.

Own check ``kit_rules``:

.. list-table::
   :header-rows: 1

   * - GDS
     - Deck, TopMetal2 table, recommended rules
     - TM2.bR measured
     - Result
   * - release 2.1 (``build/eco/flow/11_final.gds``)
     - 0 markers, 99 s
     - 2 pairs, 4.00 um, at (1338.00, 339.32) and (1338.00, 2707.36)
     - FAIL
   * - release 2.1.1 (``build/eco/ring/11_final.gds``)
     - 0 markers, 139 s
     - 0 pairs
     - PASS

Sign-off
--------

``make eco-signoff`` first ended with ``own check kit_rules: failed, not listed``: the check
had printed ``PASS: 0 markers in table topmetal2 with recommended rules, TM2.bR measured 0
pairs``, and the own-check rule reads only ``PASS`` or ``PASS NAME:`` as a pass. Its verdict
lines now read ``PASS kit_rules:`` and ``FAIL kit_rules:``; the step alone was run again with
``make own-check-kit_rules CHECKS_DIR=build/eco/checks OWN_GDS=build/eco/ring/11_final.gds``
(PASS, with the first summary kept as ``summary.r32_first.txt``), and on release 2.1's GDS in
another folder (FAIL, ``2 markers (TM2.bR (measured) 2)``). The other 40 own checks passed in
the run, and so did ``eco-wires``, ``eco-masks``, ``eco-ring-masks`` and ``make eco-reports``
(against R26: every slack equal, power -0.005 mW, wire length +2,387 um and vias +137 from
release 2.1's ECO, IR drop +0.003 points).

Both ECO configurations ended ``SIGNOFF OPEN`` with 29 checks passed and routing open on its
``tool:`` row alone (tried again in this run). ``[frozen]`` against release 2.1's database:
14 of 14 items, cells added, removed, resized and moved 0, nets rerouted 1 (VDD); base
layers, pins, pin order, outline, Metal1 to Metal5, Via1 to Via4 and TopVia1 with 0 changes.
DRC passed with 0 markers (the 842 Pad.fR markers inside the kit's bond pad and I/O cells
noted and not counted); LVS 22 of 22.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``phecda_125_eco`` (8.0 ns)
     - ``phecda_eco`` (8.695 ns)
     - Release 2.1 (R31)
   * - Worst setup, hold
     - +0.066, +0.033 ns
     - +0.066, +0.033 ns
     - the same
   * - Power, sustained workload, typical
     - 63.488 mW, clock network 17.129 mW
     - 60.830 mW, clock network 16.156 mW
     - 63.488 and 60.830 mW
   * - Static IR drop
     - 0.586 %
     - 0.558 %
     - 0.583 % and 0.555 %
   * - Wire length, vias
     - 3,561,263 um, 375,300
     - the same
     - the same

The outer VDD segments lose 1 um of their 10 um, and the static drop rises by 0.003 points at
each grade.
