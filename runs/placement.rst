First placement of the whole chip
=================================

The whole chip (commit 941a114, E = 2) was placed with ``make flow``: global placement
(timing and routability driven, target density 0.60), ``repair_design`` and setup repair at the
slow corner, and detailed placement. Timing is the functional constraints at the slow corner
(1.08 V, 125 C) with 5 % derates and 0.26 ns of setup uncertainty, placement parasitics and
ideal clocks. There is no clock tree yet, so hold was not repaired or judged.

.. image:: placement.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst core path (ns)
     - Cells
     - Utilization
     - Time (8 threads)
   * - synthesis
     -
     -
     -
     - 33,332
     -
     - 24 s
   * - floorplan, scan, power grid
     -
     -
     -
     - 42,332
     -
     - 6 s
   * - global placement
     - -3.787
     - -31.74
     - +0.35
     - 44,288
     - 54.77 %
     - 154 s
   * - repair
     - -3.631
     - -31.17
     -
     - 44,325
     - 54.78 %
     - 17 s
   * - detailed placement
     - -3.759
     - -31.57
     - +0.352
     - 44,325
     - 54.78 %
     - 42 s

The cell counts include the 9,000 tie cells of the floorplan. Detailed placement moved cells by
2.8 um on average and 204 um at most, and raised HPWL by 5 % before mirroring took back 2 %.
``check_placement`` and ``check_power_grid`` on VDD and VSS are clean after it.

From a clean build folder on commit 6e97ee2, ``make ci-flow`` took 2 min 46 s on 8 threads (synthesis, floorplan,
grid, global placement and the floorplan check). With the machine shared, global placement
alone has taken from 131 s to 178 s.

Worst paths
-----------

The 20 worst setup paths after detailed placement are in
``build/flow/6_detail.paths.txt`` (``report_checks -path_delay max -group_path_count 20``),
with one line each in ``6_detail.worst.txt``. Grouped by start and end:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
   * - -3.759 to -3.330
     - ``u_depth_tx.depth_data[*]``, ``depth_valid``
     - ports ``depth_data[*]``, ``depth_valid``
   * - +0.352
     - ``u_gate_bin1.bin_gated``
     - ``u_frame_ctrl.status_gated[*]``
   * - +0.458
     - ``u_frame_ctrl.status_accepted[0]``
     - ``u_frame_ctrl.status_accepted[*]``
   * - +0.622
     - ``u_lane_rx1.dropped[0]``
     - ``u_frame_ctrl.dropped_sum[*]``
   * - +0.668
     - ``u_frame_ctrl.dropped_baseline[*]``
     - ``u_frame_ctrl.status_dropped[*]``
   * - +0.758
     - ``u_frame_ctrl.status_outside[*]``
     - ``u_frame_ctrl.status_outside[*]``
   * - +0.800 to +0.889
     - ``u_vote.line[*]``, ``u_frame_ctrl.active_tolerance[*]``
     - ``u_vote.lower[*]``, ``u_vote.upper[*]``
   * - +1.285
     - ports ``lane0_data[*]``, ``lane1_data[*]``
     - ``u_lane_rx*.rise_bits[*]``, ``fall_bits[*]``
   * - +1.316
     - SRAM ``A_DOUT`` of every bank and state macro
     - ``dout[*]`` registers

Every path inside the core meets 8.695 ns with at least 0.35 ns to spare at this stage. The
closest are the 32-bit status counters of ``frame_ctrl`` (an increment and a sum across
units), then the vote window compare. The SRAM read into the DOUT registers has 1.3 ns left,
before the clock tree and the early SRAM clock.

The depth port misses by 3.3 to 3.8 ns, and that figure is not a logic path. The data leave
the depth registers through the 30 mA output pad into the 8 pF board load (4.1 ns), while the
forwarded clock ``depth_clk``, generated on its port, is taken as ideal at zero latency before
the clock tree exists. Once the clock is propagated through its own register and pad, both
sides carry the same pad delay. The depth registers are placed at the east mouth of channel B
(see Floorplan as built, Pads), and their spread of 0.43 ns across the ten outputs comes from the
wire along the pad row.

What was not run or not met
---------------------------

- Hold, clock tree, routing and the other corners were not run. Setup at global routing and
  after the tree will differ.
- The scan chains are not stitched. The scan data and enable pins of all 11,038 flops have no
  net and are left out of the endpoint check until then.
- ``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with lock, constrained
  and exceptions passing. Its sdc check is open on the capture mode, whose tester budgets the
  locked limits do not give.
- The depth port was not met in this run for the reason above. The next run gives the
  forwarded clock its launch delay before the tree (see Forwarded depth clock before the
  tree), and the port then meets with +1.08 ns. It must still be judged with the clock tree
  in place.
