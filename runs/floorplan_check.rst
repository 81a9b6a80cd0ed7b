Floorplan check on wrong inputs
===============================

CI runs ``make ci-flow``: synthesis, floorplan, power grid and global placement, then
``flow/check_floorplan.tcl`` on the placed database. The stages fail by themselves on an
unconnected supply (``check_power_grid`` after the grid), on a constraint whose object query
matches nothing and on an unconstrained or unclocked endpoint (both before global placement).
The check repeats those tests and adds the floorplan and scan targets:

- signal layers within Metal1 to Metal5, ending on Metal5
- core width of at least 1,730 um, utilization within 50 % to 56 %
- ten SRAMs, fixed, inside the core, on the manufacturing grid and the site and row grid, flush
  with the core or a full halo away from its edge, and overlapping nothing
- every SRAM R0 or MX, with at least 150 um of open core beyond its pin edge
- a top-row gap of at least 130 um, and the state macros facing the channel nearest the die
  centre
- no row inside an SRAM halo
- all 65 pads on the side that the pad order gives, 4 corners and a bond pad for every pad
- every supply pin on its net, and ``check_power_grid`` clean on VDD and VSS
- every flop a scan flop

Until the chains are stitched, the scan data and enable pins have no net and are left out of
the endpoint test. Chain count and balance are not checked yet.

We ran the check once on each of three wrong inputs, made by throwaway scripts in the build
folder from the placed database of commit 6e97ee2. Each failed as it should.

Flipped SRAM and swapped pads
-----------------------------

State macro 1 was turned from MX to R0, and the ``lane0_clk`` and ``ring_clk`` pads changed
places::

   FAIL  u_core.u_state_port.u_macro1.u_macro at (1536.00, 1714.68) on the manufacturing grid and the site and row grid
   FAIL  u_core.u_state_port.u_macro0.u_macro (R0) faces at least 150 um of open core
   FAIL  the state macros face the channel nearest the die centre
   FAIL  no row enters an SRAM halo of 20 um
   FAIL  ring_clk is on the north side, found west
   FAIL  lane0_clk is on the west side, found north
   FAIL  grid of VDD connected
   FAIL  grid of VSS connected
   [ERROR FLW-0040] 8 floorplan checks failed.

Turning the macro about its origin also moved it up by its own height, onto the row grid of
channel B, which is why the grid, halo and supply tests fail with the orientation tests.

Missing input delays
--------------------

The functional constraints without the lane 0 input delays::

   [ERROR FLW-0021] 24 unconstrained or unclocked endpoints: {u_core.u_lane_rx0.fall_bits[0]$_DFF_NN0_/D} ...
   FAIL  every endpoint constrained and clocked

Constraint that matches nothing
-------------------------------

The functional constraints with a ``set_max_delay`` to a register that does not exist::

   [ERROR FLW-0020] build/flow/bad_unmatched.sdc: Error: bad_unmatched.sdc, 148 get_pins u_core.u_depth_tx.no_such_register/D matches nothing
   FAIL  constraints read with every query matched

On the unchanged database and constraints the check passes in about 15 s.
