First synthesis of the whole RTL
================================

The first synthesis of the complete RTL sets the planned size, the choice of E and the core
width. We synthesized the RTL with four peak engines (commit b9a2ceb) and again with two
(commit 6e97ee2), which is what the sizing rule picked. Both runs use ``make synth`` for the
flat netlist and ``make units`` for the per-unit counts.

Counts per unit
---------------

The per-unit counts come from a second, hierarchical pass (``flow/synth_units.tcl``) that maps
every instance as its own module with the same ABC target, so a cell belongs to the deepest unit
instance above it. Flops are the mapped flip-flops before scan replacement. Scan swaps each one
for its scan twin one for one, so the flop counts hold for the scan netlist. The planned figures
are those of the implementation plan (Sizes), for E = 4.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells, E = 4
     - Flops, E = 4
     - Cells, E = 2
     - Flops, E = 2
     - Plan, cells
     - Plan, flops
   * - ``lane_rx``
     - 2
     - 3,509
     - 1,044
     - 3,497
     - 1,044
     - 2,000
     - 850
   * - ``gate_bin``
     - 2
     - 2,868
     - 904
     - 2,860
     - 904
     - 3,000
     - 450
   * - ``state_port``
     - 1
     - 717
     - 237
     - 717
     - 237
     - 800
     - 300
   * - ``hist_xbar``
     - 1
     - 3,656
     - 750
     - 3,656
     - 750
     - 2,000
     - 800
   * - ``hist_bank``
     - 8
     - 5,743
     - 1,984
     - 5,984
     - 1,984
     - 9,000
     - 1,900
   * - ``peak_engine``
     - E
     - 7,479
     - 2,127
     - 4,187
     - 1,259
     - 7,000
     - 2,000
   * - ``vote_update``
     - 1
     - 10,172
     - 4,199
     - 10,250
     - 4,199
     - 6,500
     - 3,700
   * - ``depth_tx``
     - 1
     - 638
     - 176
     - 637
     - 176
     - 3,000 (with ring and control)
     - 700 (with ring and control)
   * - ``ring_regs``
     - 1
     - 1,598
     - 585
     - 1,614
     - 585
     -
     -
   * - ``frame_ctrl``
     - 1
     - 1,435
     - 336
     - 1,442
     - 336
     -
     -
   * - core glue
     - 1
     - 51
     - 2
     - 51
     - 2
     -
     -
   * - total
     -
     - 37,866
     - 12,344
     - 34,895
     - 11,476
     - 33,000
     - 10,700

Pads, SRAMs and the tie cells that the floorplan adds are not counted here.

Flat netlist
------------

The flat netlist (``build/flow/1_synth.v``) is the one that is placed. Flattening lets Yosys
merge equal registers and propagate constants across unit boundaries, so it holds fewer cells
and flops than the sum above.

.. list-table::
   :header-rows: 1

   * - Figure
     - E = 4
     - E = 2
   * - cells
     - 37,550
     - 33,418
   * - flops
     - 12,220
     - 11,036
   * - cell area, before scan
     - 860,421 um2
     - 771,822 um2
   * - area that scan adds
     - 177,376 um2
     - 160,190 um2
   * - core width at 53 %
     - 2,051.04 um
     - 1,965.60 um
   * - synthesis time
     - 34 s
     - 22 s

Observations
------------

- The vote unit is the largest, at about 10,200 cells against 6,500 planned. Its line buffers
  and delay line are flops, and their read multiplexers add the rest.
- ``lane_rx``, ``gate_bin`` and ``hist_xbar`` are each about twice the planned flop or cell
  count. The banks come in under plan.
- Every IHP flop has a reset pin. A flop without a reset gets its own tie cell after
  ``repair_tie_fanout``, which adds 7,572 ``sg13g2_tiehi`` and 1,428 ``sg13g2_tielo`` cells at
  the floorplan (the latter mostly for the SRAM test inputs). These make up most of the gap
  between the 33,418 synthesized cells and the 44,394 placed ones.
- With E = 2 the core is 85 um narrower than with E = 4 and still well above the 1,730 um that
  the macro arrangement needs.

What was not run
----------------

Equivalence of the flat netlist to the RTL and the gate-level bench were not run on these
netlists.
