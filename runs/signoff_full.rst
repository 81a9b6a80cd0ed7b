Full sign-off run
=================

We ran ``make signoff SIGNOFF_ARGS=--record`` on the flow of commit 539f4b8: the chip was built
to the sealed and filled GDS, ``signoff run signoff/phecda.toml`` ran every group in both modes
and at every corner (76 min on 8 threads, set by the DRC deck, which ran beside everything else), and the own checks
ran on its results. Its figures are in ``runs/signoff.csv``.

The verdict was ``SIGNOFF FAIL``. Every check passed or was open except eight whose only
failure was a pending row with nothing under it any more (gatesim, equiv, rtl, structure,
crossings, lvs, clocks, record), which the pending list then lost.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - function
     - bench (9 runs), coverage (lines 99.2%, branches 97.5%), mutants and gatesim pass
   * - logic
     - size, equiv, rtl, structure and crossings pass
   * - layout
     - placement, macros, grid, antenna, power (69.4 mW), ir (0.64%) pass; routing open
   * - timing
     - corners, parasitics, sdc, constrained, exceptions and clocks pass; slack and electrical open
   * - decks
     - LVS passes; DRC open on one rule
   * - project
     - lock, goals pass

Timing in the functional mode is met at every corner, and so is the depth window and the lane
port skew (0.63 ns, against the 2% or 300 ps rule with macros). The open items, in the tool's
words::

   fail hold/shift/typ_1p20V_25C: -0.057921 ns, ring_in to u_core.u_ring.ring_out$_DFF_PN0_/D
   fail hold/shift/fast_1p32V_m40C: -0.16854 ns, ring_in to u_core.u_ring.ring_out$_DFF_PN0_/D
   fail slew/func/slow_1p08V_125C: 12 pins over; worst u_core.u_xbar.g_bank[0].u_bank.u_sram.u_macro/A_DIN[26]
        0.9254 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout22616/X 325.8 fF (at most 300)
   fail rule/NW.b1: 780 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
   fail top_layer: 45 nets above Metal5: clk_core on TopMetal2 at 1338.000 2943.000 um, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typ / fast
     - +0.106 / +0.773 / +0.948 ns
   * - Hold slack, func, slow / typ / fast
     - +0.194 / +0.088 / +0.021 ns
   * - Setup slack, shift, slow / typ / fast
     - +1.681 / +0.993 / +0.590 ns
   * - Hold slack, shift, slow / typ / fast
     - +0.116 / -0.058 / -0.169 ns
   * - Clock pin slew at the typical corner
     - 62 ps
   * - Lane port skew, slow corner
     - 0.63 ns
   * - Power, sustained workload, typical corner
     - 69.4 mW
   * - Static IR drop
     - 7.7 mV, 0.64%
   * - Placed cells, cell area
     - 51,312, 1,167,205 um2
   * - Utilization (cells and SRAMs over the core)
     - 58.1% routed, 55.25% at detailed placement
   * - Router violations
     - 0

The own checks::

   scan             -          PASS reset events during the shift: 0
   xcheck           -          PASS xcheck: 22 samples in reset, 1150 after release over 10.0 us
   utilization      -          PASS 55.25 % (band 50 to 56 %)
   route_layers     -          PASS 51328 routed signal nets at or below Metal5; 45 signal port pins above it
   clock_tree       typ-func   FAIL func typ: 8 clock pins over their slew limit
   bank_slack       slow       PASS func slow: every bank stage has positive setup and hold slack
   capture_timing   slow       FAIL capture slow: 291 failing endpoints over all checks, worst -3.400 ns
   current_density  -          PASS worst 43.5 % of limit (VDD Metal1)
   update_pass      -          PASS 2138 cycles (limit 2300)

Clock tree and bank slack pass at the other corners and modes, and capture fails at all three.

What the misses point to:

- The shift hold miss is on the one tester input whose path the routes and the ECO
  lengthened least. The shift stage now repairs the tester inputs with 0.25 ns of extra
  margin, by a lower minimum input delay in its own session.
- The SRAM data pins sit behind a buf_1 repeater that the ECO added. A net that the ECO
  creates has no parasitics in its session and is sized by wire load models, and placement
  estimates ahead of the SPEF stop the repair with ``EST-0104``. The ECO now uses no buf_1.
- NW.b1 lies between the two SRAMs of each back-to-back pair, whose N-wells reach their
  edges. The pairs now stand one row further apart (5.22 um).
- The routing limit counts the 45 bond pads, which are TopMetal2 pins. No router wire lies
  above Metal5. The locked limit misstates the requirement for a chip with a pad ring, and
  the item stays open.
- The eight clock-tree pins over 150 ps are inputs of repeaters on long ``clk_core``
  branches. No register or SRAM clock pin is over the limit.
- Capture mode fails hold on every tester input and removal from ``rst_n``, because its
  constraints let the tester change them at the clock edge while the clock reaches the flops
  3.4 ns later. No limit binds this mode yet.

Not run: the stricter antenna deck of the kit, which had not finished on the previous GDS.
