Scan chains and the shift simulation
====================================

The place stage stitches eight scan chains right after global placement, before the cells
are legalized. Every one of the 11,038 flops is already a scan flop (``sg13g2_sdfrbpq_1``),
and the stitching connects SCE to ``scan_en`` and SCD to the previous element of its chain.

- The core is cut into eight horizontal stripes of equal flop count. The chains of lane 1
  (``lane1_data[3:0]``) take the four southern stripes and those of lane 0 the four northern
  ones, in the order of their scan input pads, so each chain stays in its own lane half.
- Inside a stripe a chain takes the flops of one functional clock at a time, each clock in
  greedy nearest-neighbour order, starting with the clock of its scan input. Where the
  chain changes clock, the link passes an AND gate with ``scan_en`` (``u_scan_crossing_*``).
  In the functional mode case analysis then removes the link, and no timing exception is
  needed.
- A synchronizer's first stage is always followed by its own second stage, so no chain ends
  on a first stage and the first stage feeds nothing but the next flop.
- The 24 falling-edge lane capture flops never start or end a chain. Each one that follows a
  rising-edge flop sits behind a lockup latch (``sg13g2_dllrq_1``, RESET_B tied high, open
  while the lane clock is low).
- Chain ``n`` leaves through a mux (``u_scan_mux_n``) in front of the ``depth_data[n]`` pad,
  selected by ``scan_en``. With ``scan_en`` low the depth outputs are unchanged.
- ``scan_en`` drives one ``sg13g2_buf_8`` per chain and, below it, one ``sg13g2_buf_2`` for
  every 24 flops along the chain. Without that tree the 11,000 SCE pins sat on the pad net,
  and the slew from that net turned the SRAM enable paths to -39.66 ns at global placement.

Chains
------

Commit a3bf594 with the scan changes, E = 2, ``make ci-flow`` with 4 threads. Wire is the
Manhattan length from the scan input through every flop to the depth pad, at global
placement.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Flops
     - Lockup latches
     - Clock crossings
     - Wire (mm)
     - First flop
     - Last flop
   * - 0
     - ``lane0_data[0]``
     - ``depth_data[0]``
     - 1,379
     - 2
     - 2
     - 24.6
     - ``u_lane_rx0.memory[12][7]``
     - ``u_ring.cfg_bundle[51]``
   * - 1
     - ``lane0_data[1]``
     - ``depth_data[1]``
     - 1,380
     - 2
     - 2
     - 24.6
     - ``u_lane_rx0.rise_bits[4]``
     - ``u_ring.bit_index[2]``
   * - 2
     - ``lane0_data[2]``
     - ``depth_data[2]``
     - 1,380
     - 2
     - 1
     - 24.6
     - ``u_lane_rx0.rise_bits[6]``
     - ``u_vote.line[26]``
   * - 3
     - ``lane0_data[3]``
     - ``depth_data[3]``
     - 1,380
     - 2
     - 2
     - 26.0
     - ``u_lane_rx0.rise_bits[9]``
     - ``u_ring.ring_out``
   * - 4
     - ``lane1_data[0]``
     - ``depth_data[4]``
     - 1,379
     - 4
     - 1
     - 23.4
     - ``u_lane_rx1.rise_bits[0]``
     - ``u_xbar.g_bank[4].u_bank.access_word[8]``
   * - 5
     - ``lane1_data[1]``
     - ``depth_data[5]``
     - 1,380
     - 3
     - 1
     - 25.5
     - ``u_lane_rx1.rise_bits[5]``
     - ``g_engine[1].u_engine.first_windows[32]``
   * - 6
     - ``lane1_data[2]``
     - ``depth_data[6]``
     - 1,380
     - 2
     - 2
     - 27.5
     - ``u_lane_rx1.rise_bits[8]``
     - ``u_gate_bin1.issue_entry[73]``
   * - 7
     - ``lane1_data[3]``
     - ``depth_data[7]``
     - 1,380
     - 3
     - 3
     - 27.5
     - ``u_lane_rx1.rise_bits[11]``
     - ``u_ring.cfg_bundle[44]``

All flop names lie under ``u_core``. The stage writes this table and the full order beside
its database (``4_place.scan.txt``, ``4_place.scan_order.txt``). A shift takes 1,380 clocks,
55.2 us at 25 MHz.

Shift simulation
----------------

``make scan`` writes the stitched netlist of the placed database and simulates it in Icarus.
Combinational cells come from the slow Liberty through Yosys ``read_liberty``. The scan flop,
the lockup latch, the clock gate (which ``read_liberty`` leaves out), the pads and the SRAM
have small models of their own, and Q changes 0.1 ns after the clock edge. Without that delay
a flop behind a clock mux, clock gate or inverter would take its neighbour's new value. The
SRAM model keeps A_DOUT at zero, since no scan flop reads it in shift.

The testbench holds ``test_mode`` and ``scan_en`` high and ``rst_n`` released, and shifts at
25 MHz. Chain ``n`` gets 0011 repeating, then all ones, then all zeros, each phase 1,396
clocks long and offset by ``n`` clocks, so no two chains carry the same stream. Inputs change
and outputs are strobed at the falling edge. A bit applied before clock ``k`` must appear at
the strobe after clock ``k + L - 1``, where ``L`` is the chain length from the table, and
every strobe after the first ``L - 1`` is compared. Any fall of a flop's RESET_B, or a clock
edge with RESET_B low, counts as a reset event, and one event fails the run.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Chains wrong
     - Reset events
   * - stitched, as placed
     - fail
     - 7 (2,091 of 4,189 bits)
     - 21,052
   * - stitched, reset synchronizer flops reset from ``rst_n`` (diagnosis only)
     - pass
     - none
     - 0
   * - as above, SCD of ``u_vote.line[340]`` (chain 2, flop 100) and
       ``g_engine[0].u_engine.lower_halves[66]`` (chain 5, flop 700) swapped
     - fail
     - 2 (1,592 bits, no length fits), 5 (1,292 bits, best fit 783)
     - 0

The run on the placed netlist ends with::

   chain 7: 2091 of 4189 bits wrong, expected length 1380, measured 0
   reset events during the shift: 21052
   SCAN FAIL

Cause
-----

The reset synchronizer bypasses its output in test mode, but its own two flops are still
reset by ``rst_n & ~clear``. Two of them take ``clear`` from scanned flops. The core reset
synchronizer (``u_core_reset``) is cleared by ``u_ring.u_core_reset_sync.sync_out``, and each
lane's write-half synchronizer (``u_lane_rx*.u_write_reset``) by that lane's
``write_reset_request``. When the flush pattern puts a one in those flops, the four
synchronizer flops of chain 7 are held at zero and their bits are lost. That is the failure of
design review R3 one level down. Tying the six RESET_B pins to ``rst_n`` in a copy of the
netlist made all eight chains pass with no reset event, which confirms the cause.

Fix
---

Commit a31071a blocks ``clear`` in test mode inside the reset synchronizer
(``request_n = rst_n & ~(clear & ~test_mode)``), which leaves the functional mode as it is; the
bench, coverage and mutants still pass. On the placed netlist of commit 7a80d5d ``make scan``
then passes::

   chain 7: 4189 bits checked, length 1380
   reset events during the shift: 0
   SCAN PASS

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains wrong
     - Reset events
   * - before the fix (commit a3bf594 with the scan changes)
     - 7
     - 21,052
   * - after the fix (commit 7a80d5d)
     - none
     - 0

The run script first took only the last line of the simulator's log as the verdict, and
Icarus prints its ``$finish`` note after it, so the passing run above was reported as a
failure. The script now looks for the verdict line and for the absence of ``SCAN FAIL``.

The swapped link shows that a chain that is connected but in the wrong order fails too.
Chain 5 then carries chain 2's stream through 780 flops, which the offset of three clocks
between their streams turns into the best fit of 783.

Flow and timing
---------------

Global placement is unchanged, since stitching follows it. Timing is the functional
constraints at the slow corner with placement parasitics and ideal clocks. Before the
crossing gates were added, the links between clocks ended at SCD as paths between unrelated
clocks (worst -2.216 ns, ``u_xbar.g_bank[4].u_bank.access_word[8]`` to
``u_lane_rx1.rise_bits[1]/SCD``). A chain that started on a falling-edge flop put its lockup
latch on the lane input, which time borrowing reported at 0.000 ns. Both are gone.

.. list-table::
   :header-rows: 1

   * - Global placement, 4 threads
     - Before stitching
     - After stitching
   * - WNS (ns)
     - +0.527
     - +0.482
   * - TNS (ns)
     - 0
     - 0
   * - ``depth_data[0]`` slack (ns)
     - not reported
     - +0.91
   * - Cells
     - 44,288
     - 44,822
   * - Cell area (um2)
     - 1,014,943
     - 1,020,339
   * - Place stage time
     - 150 s
     - 182 s

The worst path after stitching is the status counter in ``frame_ctrl``, as before. The 534
new cells are 472 enable buffers, 20 latches and their 20 tie cells, 14 crossing gates and
8 output muxes. The stitching itself takes about 10 s. The rest of the difference in stage
time follows the load of the shared machine. The whole ``make ci-flow`` (synthesis to the
floorplan check) took 226 s with 4 threads. The floorplan check passes on the stitched
database, and its endpoint check now sees every SCD and SCE pin connected.

Repair and detailed placement also ran on the stitched database (3 threads). WNS was +0.53 ns
after repair and +0.336 ns after detailed placement, against +0.564 ns and +0.352 ns in
Forwarded depth clock before the tree, with 45,189 cells at 54.96 % utilization.

Not checked
-----------

- A first attempt with Verilator (``--binary --timing``) was killed (signal 9) after seven
  minutes of compiling the delayed models, so the simulation runs in Icarus (2.7 minutes).
- Shift timing in the ``shift`` mode, and hold on the scan links, were not run. They need the
  clock tree, because the lane and ring branches reach ``clk_core`` through the clock muxes
  and the lockup latches rely on the tree for hold.
- The depth port slack after the clock tree, with the output mux in the path, is for the
  clock tree stage to report.
- The simulation uses ideal clocks and the 0.1 ns model delay. Capture cycles were not
  simulated, and the sign-off crossings, equivalence and structure checks have not yet run on
  a stitched final netlist.
- ``write_verilog`` leaves ``depth_data[7:0]`` unconnected, because those port nets keep the
  pad net names (``u_pad_depth_data_n.pad``). The shift simulation renames them before
  writing. Any other use of a written netlist must do the same.
