First sign-off run on the routed chip
=====================================

We ran ``signoff run signoff/phecda.toml --only timing,layout -j 6`` on the routed database
and GDS of commit 7a80d5d (stitched scan chains, clock trees, detailed route with no router or
antenna violation). Sign-off extracts its own parasitics and times each mode and corner in a
session of its own. The function, logic and deck groups were not run.

Passed: placement, macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained and
exceptions. Open: slack, clocks, electrical and routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power, sustained workload, typical corner
     - 69.4 mW (clock 25.7 mW, pads 12.0 mW, SRAMs 8.4 mW)
   * - Static IR drop
     - 7.3 mV, 0.61% (limit 3%)
   * - Clock pin slew at the typical corner
     - 77 ps (limit 150 ps)
   * - ``clk_core`` mean arrival, slow / typical / fast
     - 3.65 / 2.31 / 1.57 ns
   * - Utilization (cells, taps and macros over the core)
     - 57.8%

The open items, in the tool's words::

   fail setup/func/slow_1p08V_125C: -0.19147 ns, u_core.u_xbar.g_bank[5].u_bank.rsp_valid[1] to
        u_core.u_xbar.return_data[108]; 1 of 23357 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.32089 ns, ... g_bank[6].u_bank.init_word[6] to
        ... g_bank[6].u_bank.dout[32]/SCD; 30 of 23316 endpoints miss
   fail output_hold/func/slow_1p08V_125C: -0.37414 ns, ... depth_data[4] to depth_data[4]
   fail hold/shift/slow_1p08V_125C: -3.7312 ns, lane0_data[9] to u_core.u_lane_rx0.rise_bits[9]
   fail removal/shift/slow_1p08V_125C: -2.8183 ns, rst_n to u_core.u_ring.u_ring_reset.stage2
   fail port_skew/func/slow_1p08V_125C/lane1_clk: 1.6267 ns (at most 0.6)
   fail slew/func/slow_1p08V_125C: 768 pins over; worst u_pad_scan_en.u_cell/p2c 7.432 ns
   fail top_layer: 45 nets above Metal5: clk_core on TopMetal2 at 1338.000 2943.000 um, ...

What the misses point to:

- Hold was repaired at global route on placement estimates, and the bank paths that still
  miss run between neighbouring flops through the scan data pins. Hold in shift mode was never
  repaired, since the flow times only the functional SDC.
- The lane port registers mix rising-edge flops with falling-edge flops behind an inverter,
  which arrive about 0.9 ns later. The lane tree must balance the two.
- The ``scan_en`` pad drives its tree without a buffer strong enough for the first level.
- The 45 nets on TopMetal2 are port nets at the pad cells and bond pads; we have not yet found
  whether they are routed there or only seen there.

Not run: function, logic and deck groups, the seal ring and fill, and the own checks of
``make signoff``.
