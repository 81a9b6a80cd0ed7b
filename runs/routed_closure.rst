Closing timing on the routed chip
=================================

The first sign-off run on the routed chip (record First sign-off run on the routed chip)
left setup, hold, removal, port skew, shift-mode hold and about 760 slew misses. We read the
worst paths of each and changed the flow and the shift constraints, not the RTL. The run
below was made in ``build/flow2`` from the flow of commit 6f0685d (working tree) and judged
with ``signoff run --only timing,layout,logic`` on its ECO database.

Causes and fixes
----------------

- **Shift-mode hold on the lane inputs (-3.73 ns).** ``clk_core`` reaches the lane registers
  4.5 ns after its pad at the slow corner, through the core tree and the lane clock mux,
  while the tester may change a lane pin right at the clock edge. Each chain now starts at
  the falling-edge capture flop of its own scan-in pad, and NOR gates on ``scan_en`` hold
  the D pins of the rising-edge capture flops low in shift. The shift constraints hold
  ``rst_n`` high, as the tester does, which removed 755 removal misses.
- **Hold through the scan data pins (-0.32 ns slow, 30 endpoints).** Hold was repaired on
  placement estimates. A new ECO stage extracts the routed layout as sign-off does, repairs
  with the three corners loaded and routes again.
- **Removal at a vote register (-0.25 ns).** Its clock leaf hung behind a buf_2 repeater
  on a 262 fF wire (0.64 ns plus 0.46 ns). Every repeater the tree stage adds is now a
  buf_8.
- **Slew (768 pins).** The ``scan_en`` pad drove its whole tree, because case analysis
  hid the net from electrical repair. Repair now releases it for that step.
- **Depth output hold (-0.37 ns).** ``depth_clk`` left through a shared buf_1 fanout
  buffer with 1.1 ns of slew, and its pad took 4.84 ns against 3.55 ns for the data.
  Every depth pad now has a buf_8 of its own.
- **Lane port skew (1.63 ns against 0.6 ns).** The falling-edge capture flops see the
  pad's slow falling edge (0.72 ns against 0.13 ns rising) and sat behind an inverter on a
  leaf. The inverter now hangs on the root of the lane tree.

The tool's lines after these changes::

   fail output_setup/func/slow_1p08V_125C: -0.21091 ns, u_core.u_depth_tx.depth_data[7]$_DFFE_PN0N_/Q
        to depth_data[7]; 2 of 11 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.16357 ns, u_core.u_frame_ctrl.dropped_sum[1]$_DFF_PN0_/Q to
        u_core.u_frame_ctrl.status_dropped[8]$_DFFE_PN0N_/D; 2 of 23347 endpoints miss
   fail hold/shift/slow_1p08V_125C: -3.0787 ns, frame_start to
        u_core.u_frame_ctrl.u_frame_start_sync.stage1$_DFF_PN0_/D; 94 of 22068 endpoints miss
   fail port_skew/func/slow_1p08V_125C/lane1_clk: 0.81556 ns (at most 0.6)
   fail pins: 20 supply pins are on no net of their kind: depth_clk_pad_driver/VDD, ...

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - First sign-off run (7a80d5d)
     - Run in build/flow2
   * - Setup, func, slow
     - -0.191 ns
     - -0.164 ns core, -0.211 ns depth port
   * - Hold, func, slow / typ / fast
     - -0.321 / -0.179 / -0.144 ns
     - +0.152 / +0.069 / +0.003 ns
   * - Removal, func
     - -0.249 ns
     - met
   * - Hold, shift, slow
     - -3.731 ns, 231 endpoints
     - -3.079 ns, 94 endpoints
   * - Removal and recovery, shift
     - -2.818 ns, 755 endpoints
     - none (``rst_n`` held)
   * - Lane port skew, slow
     - 1.627 ns
     - 0.816 ns
   * - Slew misses, slow
     - 768 pins
     - 3 pins (SRAM data inputs, 0.599 ns against 0.595 ns)
   * - Capacitance misses
     - 3 pins
     - 2 pins (308.6 fF against 300 fF)
   * - Power, typical
     - 69.4 mW
     - 69.4 mW

What the remaining misses pointed to:

- The shift hold repair did nothing: the global route stage still read the clock tree
  database, not the one that the shift stage had repaired, so its 215 delay cells were lost.
- The ECO repaired setup to +0.085 ns on the old wires and then routed every net again,
  which moved it to -0.164 ns. The ECO setup margin is now 0.25 ns.
- The depth data pads still lag ``depth_clk`` by 1.8 ns at the slow corner (scan mux,
  a longer register load and the 5% derate on 3.9 ns of pad delay) against 1.24 ns, while
  hold has 1.1 ns to spare. A delay cell ahead of the ``depth_clk`` pad driver moves the
  clock about 0.55 ns later.
- The pad drivers were marked do-not-touch, which keeps ``global_connect`` off their
  supply pins. The mark is gone.
- Below the lane inverter the tree builder still put three levels and three repeaters for
  twelve flops. They are replaced by one buf_16 for every six flops, with the inverter
  beside the lane clock mux.

The ECO stage itself needed two tries on the database of the first run. Its first detailed
route stopped on wires that the router had written itself (``DRT-1010``, non-orthogonal
wire at off-grid SRAM and pad pins), and a second, with those nets freed, started with
398,848 violations, because the router routes every net that has a guide whether or not
it is already wired. The stage now removes every signal wire and routes again along the
guides (986 s in all, 0 violations).
