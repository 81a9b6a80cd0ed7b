Function and logic groups on the routed chip
============================================

We ran the function and logic groups of sign-off on the routed database of commit 7a80d5d,
the same database that the first sign-off run timed, with its synthesized netlist::

   signoff run signoff/phecda.toml --only function,logic --out build/signoff-logic -j 2

Sign-off exports its own netlist from the database and simulates and compares that one. Every
simulation, proof and structural search passed. The only real failures were three crossing
entries whose names match nothing in the netlist, and the pending rows of the checks that now
pass.

Results
-------

The second column is the run above. The third is a run with
``--only gatesim,size,equiv,rtl,structure,crossings`` on a copy of the configuration that
holds the crossing changes below and points at copies of the same two files.

.. list-table::
   :header-rows: 1

   * - Check
     - Configuration as committed
     - Crossing entries corrected
   * - design
     - pass, 14 items
     - not run
   * - bench
     - pass, all 9 runs
     - not run
   * - coverage
     - pass, lines 99.2%, branches 97.5%
     - not run
   * - mutants
     - pass, 26 of 30 overall, 14 of 20 in control logic
     - not run
   * - size
     - pass, 31,872 logic cells (at most 93,000)
     - pass
   * - gatesim
     - all 18 runs pass, synthesized and final netlist, three random starts and all ones
     - the same
   * - equiv
     - all proved: 12 outputs, 11,046 registers, 2,840 macro inputs
     - the same
   * - rtl
     - all proved: 12 outputs, 11,078 registers, 2,840 macro inputs
     - the same
   * - structure
     - no unlisted finding, 20 listed lockup latches
     - the same
   * - crossings
     - 11 of 14 items, three entries match nothing
     - every entry matches, no unlisted crossing

In both runs each of gatesim, equiv, rtl, structure and crossings also fails on its own pending
row, because nothing fails under it any more::

   fail pending/*: nothing fails under the pending row phecda:equiv: remove the row

Those five rows are to be removed from the pending list. Equiv and rtl compare the
functional mode only (``scan_en`` and ``test_mode`` held at 0).

Crossing entries that match nothing
-----------------------------------

The crossing check fails an entry with a name that sources no crossing::

   fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   fail reset/u_core.u_lane_rx*.write_reset_request: u_core.u_lane_rx*.write_reset_request:
        matches no crossing that an earlier entry has not taken
   fail synchroniser/u_core.u_lane_rx*.write_gray: u_core.u_lane_rx*.write_pointer,
        u_core.u_lane_rx*.read_pointer: matches no crossing that an earlier entry has not taken
   note: mode shift only shifts scan chains, and was not searched

All three are configuration faults. The netlist has the planned structure.

- The ``other`` entry for ``rst_n`` is limited to mode ``shift``. Sign-off finds that
  ``shift`` only moves scan chains and does not search it, so the entry can never match. We
  remove it. The bypass of the reset synchronizers in test mode stays covered by the scan
  shift simulation, which counts every reset event during a shift.
- Synthesis merges ``write_reset_request`` into ``state[0]`` of the lane reset sequence,
  because bit 0 is high in HOLD alone and both registers load the same value. The crossings
  table shows ``u_core.u_lane_rx0.state[0]`` (``clk_core``) clearing
  ``u_write_reset.stage1`` and ``stage2`` (``lane0_clk``), and the same for lane 1. The entry
  now names ``state`` only.
- The top bit of each binary FIFO pointer equals that of its Gray pointer, and synthesis kept
  ``write_gray[4]`` and ``read_gray[4]``. The binary pointers keep only bits 3:0, which never
  leave their domain. The entry now names the Gray registers only.

If a later synthesis keeps the other register of such a pair, its crossings show up as
unlisted and the check fails, so nothing can pass unseen. To confirm that the narrowed reset
entry carries real crossings, we removed it from a copy of the configuration, and the check
failed::

   fail unlisted/func: 4 crossings with no [[crossing]] entry: u_core.u_lane_rx0.state[0]
        (clk_core) to u_core.u_lane_rx0.u_write_reset.stage2 (lane0_clk), ...

With the corrected entries the check reads::

   reset/u_core.u_lane_rx*.state             4 crossings
   synchroniser/u_core.u_lane_rx*.write_gray 20 crossings
   unlisted/func                             0 crossings with no [[crossing]] entry

Depth data port nets
--------------------

The ports ``depth_data[7:0]`` sit on nets that keep the pad names
(``u_pad_depth_data_0.pad`` and so on), because Yosys names the bus after the pad wrapper
outputs. OpenROAD 26Q2 writes each of these ports as an ``assign`` from its pad net, both in
the flow's own netlist and in the one that sign-off exports, for example::

   assign depth_data[0] = \u_pad_depth_data_0.pad ;

The ports are therefore connected. The gate simulation reaches the depth pads through the scan
muxes, and equiv proves all eight outputs. No renaming of the port nets is needed for these
checks, so the route stage is left as it is.

Not checked
-----------

- Crossings in mode ``shift``, which sign-off does not search.
- Equiv and rtl in the test modes, which they do not compare.
- Gray coding, pulse widths and data stability at the crossings, which are left to the
  testbench.
