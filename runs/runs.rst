Runs
====

Each row is one run of the flow on the whole chip, at the slow corner with ideal clocks. WNS
and TNS cover every path group, the depth port included (see First placement of the whole chip, Worst paths). Hold,
overflow and DRC count need a clock tree and routing, which no run has reached yet. Area is the
standard-cell area of the placed scan netlist, tie cells included, without the 1,501,024 um2
of SRAM.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, E
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - area-mapped netlist
     - b9a2ceb, 4
     - global placement
     - -3.460
     - -44.21
     - not run
     - not run
     - not run
     - 1,140,436
     - ABC mapping and its delay target
   * - delay-mapped netlist
     - b9a2ceb, 4
     - global placement
     - -3.788
     - -31.48
     - not run
     - not run
     - not run
     - 1,123,975
     - ABC mapping and its delay target
   * - two engines, port registers placed by the placer
     - 6e97ee2, 2
     - detailed placement
     - -3.939
     - -31.00
     - not run
     - not run
     - not run
     - 1,013,914
     - First synthesis of the whole RTL
   * - wrong inputs to the floorplan check
     - 6e97ee2, 2
     - global placement
     - check failed
     -
     -
     -
     -
     -
     - Floorplan check on wrong inputs
   * - port registers on the core edge
     - 941a114, 2
     - detailed placement
     - -3.759
     - -31.57
     - not run
     - not run
     - not run
     - 1,015,463
     - First placement of the whole chip
   * - forwarded clock modelled before the tree
     - 307ea5e, 2
     - detailed placement
     - +0.352
     - 0
     - not run
     - not run
     - not run
     - 1,016,345
     - Forwarded depth clock before the tree

The floorplan, its derivation and the pad and SRAM arrangement are in Floorplan as built.
