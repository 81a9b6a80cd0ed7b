125 MHz trial
=============

Before anything else of release 2.0 we placed the folded RTL at 125 MHz and built a
``clk_core`` tree on that placement, to see which paths bind at 8.0 ns and whether the
floorplan, the 6-cycle round trip and the RTL can stay as they are.

Runs
----

- Placement: ``make cts THREADS=8`` at commit b312a5e (constraints of the 125 MHz grade,
  synthesis mapped to 6.3 ns). Synthesis, floorplan, power grid, placement with scan, setup
  repair and detailed placement ran. The tree stage of that commit stopped on a missing
  setting, and the placement was kept.
- Tree: the tree stage of commit da8dd58 on that placement, four versions in turn (below).
  The last one is the committed tree, with its timing repair in all three corners.
- Paths: ``flow/path_classes.tcl`` on the database after the tree stage, slow corner,
  placement parasitics, propagated clocks. It takes the worst path to each setup endpoint and
  sorts it into a class by its start and end.

Placement at 8.0 ns
-------------------

With ideal clocks, scan flops, clock gates, 5% OCV and 0.26 ns uncertainty in, the placed
chip met 8.0 ns at the slow corner::

   4_place   wns 0.058   cells 36,829   cell_area 963,397   utilization 53.67
   6_detail  wns 0.156   cells 39,107   cell_area 981,429   utilization 54.06

The worst path ran from ``frame_ctrl.dropped_baseline`` through the 32-bit dropped count
into ``status_dropped[31]`` (0.058 ns), then from ``frame_ctrl.active_tolerance`` into the
vote unit's window bounds.

Tree versions
-------------

Each version was read with its own balance log at the slow corner with placement parasitics.
The figures are the clk_core registers after balancing (9,852 in all).

.. list-table::
   :header-rows: 1

   * - Version
     - Change
     - Registers (ns)
     - Result
   * - 1
     - lines every 400 um from the root to every region and gate, gates at their registers'
       centre, clock wires estimated with the platform's average resistance
     - vote regions at 3.1 to 3.6 before padding
     - stopped, too deep (ungated regions padded by 8 to 12 stages)
   * - 2
     - lines every 650 um, wide domains' gates moved beside the root
     - vote regions at 2.8 to 3.5 before padding
     - stopped after one round: a top buffer under the pad, a line head before each gate
       and a hub after each gate's head still sat on the longest branch
   * - 3
     - no top buffer, wide gates on the root's fan-out, fewest hub buffers
     - 3.03 to 3.43, spread 0.40
     - balanced, but 3.43 ns leaves too little of the 3.5 ns limit for routing
   * - 4
     - clock nets routed and estimated on Metal4 and Metal5
     - 2.81 to 3.11, spread 0.29
     - committed

In version 3 a stage of the 650 um lines took 0.30 ns, which was the wire estimate of the
platform's clock resistance (2.49 ohm/um, an average over all layers). Metal4 and Metal5
have about a quarter of that, and the router now keeps clock nets on them, so the estimate
and the routes agree. The SRAM clock pins led their DOUT registers by 0.54 to 0.68 ns in
version 4. The stage's timing repair then found 2 setup and 118 hold endpoints to repair,
and inserted 1 buffer and 105 hold buffers.

Worst paths by class
--------------------

Version 4 after repair, 27,262 setup endpoints at the slow corner:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ns)
     - Worst path
   * - register to register within the vote unit
     - 7,633
     - +0.120
     - ``vote.line`` to ``vote.upper[18]``
   * - within ``frame_ctrl``
     - 477
     - +0.129
     - ``dropped_sum[1]`` to ``status_dropped[31]``
   * - between units
     - 5,730
     - +0.140
     - ``frame_ctrl.active_tolerance[1]`` to ``vote.upper[28]``
   * - within the lane receivers
     - 2,005
     - +0.225
     - FIFO write half
   * - within the crossbar, within a bank
     - 603, 2,790
     - +0.569, +0.410
     - bank 1 pipeline
   * - out of an SRAM (read into the DOUT register)
     - 628
     - +0.980
     - state SRAM 1 ``A_DOUT[14]``
   * - crossbar to the farthest banks
     - 17 to 35 a bank
     - +1.267 (bank 0), +2.017 (bank 7)
     - ``xbar.init_busy`` to the bank request registers
   * - into an SRAM
     - 1,264
     - +2.926
     - bank 1 ``write_valid`` to ``A_MEN``
   * - crossings and asynchronous bounds
     - 323
     - +2.664
     - ``frame_done`` to its pad (8.0 ns bound)
   * - ports
     - 76
     - -0.095
     - ``depth_tx.depth_data[7]`` to its pad, against ``depth_clk``

Every class but the ports meets 8.0 ns at placement, and the crossbar's request to the
farthest bank keeps over 1.2 ns. So the floorplan, the bank stage and the 6-cycle round trip
stay, and the trial gives no reason for an RTL change. The one miss is the depth window,
which this session of one corner times with the depth pads' drivers as placed, and which
the flow leaves to its own corner sessions. ``frame_start`` no longer appears among the
crossings, since the shift constraints no longer ask for its delay cells.

Not run here: routing, hold at the fast corner, shift and capture, and sign-off.
