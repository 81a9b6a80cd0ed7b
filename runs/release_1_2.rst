Release 1.2 ECO run
===================

Release 1.2 adds the per-lane overflow flags (``STATUS`` bits 5:4) and the ``REVISION``
register (0x05) to release 1.1.1 as a functional ECO on its routed database (plan, Release 1.2
change). The frozen flow rebuilds the base, the RTL and bench patches of ``eco/`` are applied
to a copy of the tree, the copy is synthesized by the frozen script, and the ECO scripts move
the difference into the routed base. Every other cell keeps its place.

Run
---

Run E1 is ``make eco-signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a clean clone of
commit 3862d36 with ``build/`` linked to an empty folder and an empty environment apart from
``PATH``, ``PDK_ROOT`` and ``FLOW_HOME``. It rebuilt the base to ``10_final.def`` and wrote its
stage digests, laid the patched tree, synthesized it, took the difference, ran the ECO stages
and the GDS with seal ring and fill, and then sign-off in full and the 16 own checks on the
ECO's database.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - base, synthesis to ``10_final.def`` and digests
     - 36 min (detailed route 11.1, base ECO 10.5)
   * - patched synthesis and netlist difference
     - 0.6 min
   * - ECO apply, repair, routing fix, GDS, seal ring and fill
     - 6.1 min (apply 3.2, repair 1.5)
   * - sign-off, ``SIGNOFF_JOBS=8``, beside a CI run at ``THREADS=4``
     - 55 min, most of it in the DRC deck
   * - own checks
     - 7 min

The last step of ``eco-signoff``, the reports of every mode and corner, stopped on the new
flops' clock check, which looked the flops up by the netlist's plain names while the database
keeps escaped brackets (``FAIL: build/eco/flow/9_eco.cells.txt names no flop``), and then on
a variable of the same name that overwrote the arrival table (``FAIL: no clock arrival at
u_core.u_frame_ctrl.lane_overflow[0]$_DFF_PN0_/CLK``). Both are fixed in commits 4f111ae and
167de65, which change only that check and the pictures. ``make eco-reports`` and ``make
eco-clock-check`` then ran in the same clone on the same databases. The sign-off verdict, the
own checks and every figure below come from run E1 itself.

::

   PASS  structure    7 of 7 items passed, 20 s
   PASS  frozen       4 of 4 items passed, 138 s
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed, 2623 s
   PASS  mutants      2 of 2 items passed, 2743 s
   PASS  drc          3 of 3 items passed, 3268 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF OPEN phecda_eco (not signed off): 28 passed; open: routing; not applicable: lock, rebuilt, levels, faults, record
   own-checks: 16 passed, 0 failed

Routing is open on its ``tool:`` row alone, as in release 1.1.1: the check counts the 45
TopMetal2 bond pad pins as nets above Metal5, and the own check ``route_layers`` stands in.
``lock`` is not applicable in a clone without a locked copy beside it. ``record`` is not
applicable in a run that writes ``runs/signoff.csv``.

The frozen table keeps placement, pins, pin order and outline against release 1.1.1's
``9_fix.odb``::

   placement pass 0 changes
   cells_added pass 21 (at most 100)
   cells_removed pass 0 (at most 0)
   cells_moved pass 0 (at most 0)
   nets_rerouted pass 88 (at most 500)

``equiv`` proved all 11,052 registers of the ECO's database against the patched netlist, and
``rtl`` all 11,084 of the patched RTL, with every clock and reset.

Base
----

The frozen flow rebuilt release 1.1.1's database from an empty folder, and
``make stage-digests`` wrote each stage as DEF and Verilog. Every stage equals run S1 of
release 1.1.1 (record Release 1.1.1 sign-off run)::

   1_synth c84a524d54d97bd9b29cb8690216b0b7ab650aabf2e1fa4ceb7ffdc94e51936c
   2_floorplan 98e838f74bd68a1e84c3053b8dafb0319951ea5ce5fb0479fb513ab1bbdabcd1 a73b6e32ce6db7a3c9c78d05463e05c1975f062f85cb99fd1cf3c257d91ac727
   3_pdn 0e4bfe6f094628c5974454455519d41b8eae8456e85f085b1f29eb96e225686c a73b6e32ce6db7a3c9c78d05463e05c1975f062f85cb99fd1cf3c257d91ac727
   4_place c748792858fbb014cf4d685c49518de5ecf66e7fc08721acc767d779b84322f8 03b7c16b0e7969bdce1afc4153d3a74884d8561c6b240b5c92c70d3c28b339e7
   5_repair 8c92698ac2236f4372c6e50f575b49984a7edde9d9432e7ea63de18245926d7e bbf68ad3c80289d71696e74086804f0f808e304ea32994b6eeea198630842091
   6_detail 48df5df56c8d6ae75521a3d2deac98f0c4b682527f34f0daea0ec9c47f6ad7cc bbf68ad3c80289d71696e74086804f0f808e304ea32994b6eeea198630842091
   7_cts c78fe0acf525ea629cf5df3bfc894eb4978125a6ea8eb747170a26410d4f4c4b 6c6caa68e15f50e7084af4c74d8242e557393a9400b3f9af17ee3a90ef371a76
   7_shift a3ee7419b92f9d1780f1b2441b32205ee8f27c2c1fd765711a425cb643ae4ace f627a8f6afaec9f6cbfa743b19eedd327ac5c09d4bc396fc0412c5a3a54e6026
   8_grt 39a4a14e485893936b0fdf6ef9e7b30a57011b30cdb77a5f12542d18e3e5840d 3b98a32cacca3cb65db09342cdba5d3793ffd39742508982a7cff19f94c921d0
   9_route 3ea7ef29f4eb7d35453fcc8a89d1e12f3bd08a24e4c721958509ec452937918f 1f4dd8855e877013cd9c6d8e0818ec8ed2ef504e91c78aadc63a6870a399e10a
   9_eco 0e145bbcc0f2844a4cb008b6969f1df15221a9edf45c77090251c9f0695e7363 1561841fe7acef50639b0a72eed6a53fa3c58626bbd5bde93fa275970b1d6c48
   9_fix 0e145bbcc0f2844a4cb008b6969f1df15221a9edf45c77090251c9f0695e7363 1561841fe7acef50639b0a72eed6a53fa3c58626bbd5bde93fa275970b1d6c48

``make compare-builds`` against run S1's folder reads ``same`` for every stage from
``1_synth`` to ``9_fix``, and ``10_final.def`` has the SHA-256 ``0e145bbcc0f2844a4cb008b6969f1df15221a9edf45c77090251c9f0695e7363``,
run S1's.

Netlist difference
------------------

``eco/netlist_diff.py`` reads both synthesized netlists and the Liberty views into one
and-inverter graph, cut at the outputs of flops, clock gates, pads and SRAMs, which keep their
names in both. ABC's SAT sweeping merges the nets that it proves equal, and every compare point
that it did not merge (a register's input pin or an output port) gets a SAT call of its own,
so each difference comes with a counterexample. The difference of ``ring_out`` is one of these:
it shows only for address 5 at the first data bit of a read packet, which random vectors
would not reach.

From ``build/eco/patch/report.txt`` of run E1::

   base     build/flow/1_synth.v: 33333 cells, 11127 cut cells
   patched  build/eco/synth/1_synth.v: 33048 cells, 11133 cut cells
   compare points: 36053 in both, 36050 proven equal, 3 different, 18 new, 0 only in base
     different u_core.u_ring.data_shift[3]$_DFFE_PN0P_/D: SAT, counterexample over 50 cut points
     different u_core.u_ring.data_shift[4]$_DFFE_PN0P_/D: SAT, counterexample over 50 cut points
     different u_core.u_ring.ring_out$_DFF_PN0_/D: SAT, counterexample over 50 cut points
   proof: 36071 compare points over 11764 cut points, ABC &cec
     Networks are equivalent.  Time =     0.51 sec
   base cells left without load: 0
   PROOF PASSED

.. list-table::
   :header-rows: 1

   * - Register
     - Change
     - New logic
   * - ``lane_overflow[1:0]`` (frame control)
     - new
     - per lane, an or4 of ``drop_step[3:0]`` and an or2 with the flag's own output
   * - ``status_bundle[165:164]``, ``flags_copy[5:4]`` (ring registers)
     - new
     - a hold multiplexer each, on the base nets that select the other bits' loads
   * - ``data_shift[3]``, ``data_shift[4]``
     - D changed
     - old D ORed with ``flags_copy[4]`` or ``[5]`` and the ``STATUS`` read term (and2, two a21o)
   * - ``ring_out``
     - D changed
     - old D ORed with the ``REVISION`` read term (inv, and3, a21o)

Six cut points were proved by SAT, among them the two reset nets and the multiplexer selects.
No base cell is left without a load, since each old D net still feeds its OR gate.

The patched netlist is not a small edit of the base: ABC mapped it with 285 fewer cells, and
spread the new read terms through the whole read multiplexer. A plain copy of the new D cones
took 54 cells. Where the new next state only adds ones to the old one (the read data path,
where ``REVISION`` and the two flags fill bits that read 0 before), the patch builds it as the
old D net ORed with a product of base nets, and SAT proves both directions of that containment
before it is used. That took the read path from 38 cells to 6.

The patch is applied to the base netlist as text and proved equal to the patched netlist
with ABC's ``&cec`` over every compare point before anything touches the layout. The proof was
seen to fail once: the same patch against a copy of the patched netlist with one NAND of the
ring's address decode changed to a NOR::

   output 11737 is u_core.u_ring.data_shift[16]$_DFFE_PN0P_/D
   Networks are NOT EQUIVALENT.  Time =     0.05 sec
   PROOF FAILED

Placement, clocks and scan
--------------------------

The rows of the base are full, since fillers take every free site. Each new cell takes the
place of a run of touching fillers whose widths add up to its own exactly, nearest to the mean
of the pins that it joins, so no other cell moves and no new filler is needed. Fillers have no
signal pins, so sign-off's ``frozen`` check leaves them out, and the configuration needs no
``except`` entry.

A new flop takes its clock from a leaf net of the tree that clocks its sibling register in
the base (same root, same number of inversions), among the leaves with fewer than eight loads,
the Liberty fanout limit, and is placed among that leaf's sinks. Each new flop goes into the
scan chain link nearest to it whose two flops share its clock root, never after a
synchronizer's first stage, and takes that link's scan enable.

From ``eco_apply.log`` of run E1 (place, master, origin in um)::

   eco_cell_1 (sg13g2_or4_1) at 652.80 1549.80 um, 5.8 um from its target, 1 fillers
   eco_cell_3 (sg13g2_or4_1) at 685.44 1553.58 um, 1.8 um from its target, 1 fillers
   eco_cell_2 (sg13g2_or2_1) at 661.44 1636.74 um, 6.4 um from its target, 2 fillers
   eco_cell_4 (sg13g2_or2_1) at 675.84 1625.40 um, 24.3 um from its target, 2 fillers
   eco_cell_5 (sg13g2_mux2_1) at 698.88 1765.26 um, 8.3 um from its target, 2 fillers
   eco_cell_6 (sg13g2_mux2_1) at 682.08 1772.82 um, 16.6 um from its target, 2 fillers
   eco_cell_7 (sg13g2_mux2_1) at 685.92 1738.80 um, 15.9 um from its target, 2 fillers
   eco_cell_8 (sg13g2_mux2_1) at 720.48 1731.24 um, 25.2 um from its target, 2 fillers
   eco_cell_9 (sg13g2_and2_1) at 765.12 1742.58 um, 24.3 um from its target, 2 fillers
   eco_cell_10 (sg13g2_a21o_1) at 738.24 1716.12 um, 21.4 um from its target, 3 fillers
   eco_cell_11 (sg13g2_a21o_1) at 737.76 1750.14 um, 27.0 um from its target, 3 fillers
   eco_cell_12 (sg13g2_inv_1) at 828.96 1814.40 um, 18.9 um from its target, 2 fillers
   eco_cell_13 (sg13g2_and3_1) at 832.80 1874.88 um, 18.7 um from its target, 3 fillers
   eco_cell_14 (sg13g2_a21o_1) at 996.48 2060.10 um, 13.2 um from its target, 3 fillers
   eco_clone_0 (sg13g2_nor2_1) at 833.76 1878.66 um, 4.0 um from its target, 1 fillers
   u_core.u_frame_ctrl.lane_overflow\[0\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) at 668.16 1648.08 um, 32.5 um from its target, 6 fillers
   u_core.u_frame_ctrl.lane_overflow\[1\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) at 645.60 1617.84 um, 31.1 um from its target, 6 fillers
   u_core.u_ring.flags_copy\[4\]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) at 659.04 1685.88 um, 70.6 um from its target, 6 fillers
   u_core.u_ring.flags_copy\[5\]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) at 695.52 1682.10 um, 95.8 um from its target, 6 fillers
   u_core.u_ring.status_bundle\[164\]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) at 797.76 1670.76 um, 37.1 um from its target, 6 fillers
   u_core.u_ring.status_bundle\[165\]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) at 734.88 1655.64 um, 74.1 um from its target, 6 fillers

The 21 cells took the place of 67 fillers, all in a window of about 390 x 550 um west of the
core's middle, where the frame control and ring registers lie (``runs/eco_cells.png``). The
ring read path's last gate (``eco_cell_14``) sits by ``ring_out``'s placement buffer. The
flops lie up to 96 um from their first target, the mean of their clock leaf's sinks, because
a flop needs six touching fillers.

.. list-table::
   :header-rows: 1

   * - New flop
     - Clock leaf (root)
     - Arrival, slow corner (domain range)
     - Scan chain, between
   * - ``lane_overflow[0]``
     - ``clknet_leaf_131_in_clk_core_regs`` (``clk_core`` pad)
     - 4.059 ns (3.569 to 4.856)
     - 7, ``status_dropped[4]`` and ``status_dropped[9]``
   * - ``lane_overflow[1]``
     - ``clknet_leaf_131_in_clk_core_regs``
     - 4.060 ns
     - 7, ``dropped_sum[6]`` and ``dropped_baseline[6]``
   * - ``flags_copy[4]``
     - ``clknet_leaf_0_u_core.ring_clock`` (ring clock mux)
     - 2.346 ns (2.000 to 2.821)
     - 7, ``dropped_copy[9]`` and ``dropped_copy[5]``
   * - ``flags_copy[5]``
     - ``clknet_leaf_0_u_core.ring_clock``
     - 2.347 ns
     - 7, ``dropped_copy[4]`` and ``dropped_copy[9]``
   * - ``status_bundle[164]``
     - ``clknet_leaf_117_in_clk_core_regs`` (``clk_core`` pad)
     - 4.087 ns (3.569 to 4.856)
     - 7, ``status_bundle[160]`` and ``status_bundle[161]``
   * - ``status_bundle[165]``
     - ``clknet_leaf_117_in_clk_core_regs``
     - 4.086 ns
     - 7, ``status_bundle[7]`` and ``status_bundle[105]``

``make eco-clock-check`` puts every new flop inside its domain's arrivals at the slow, typical
and fast corners. It was seen to fail on a bad input, the cell list looked up by plain names
(above), but not on a flop outside its domain. The scan chain nearest to all six flops is
chain 7, which grows from 1,379 to 1,385 flops (1,384 shift cycles) and is now the longest of
the eight. The scan shift simulation passed through every chain with the ECO's chain table
(``eco_apply.scan.txt``).

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Flops in 1.1.1
     - 1,378
     - 1,381
     - 1,381
     - 1,381
     - 1,376
     - 1,381
     - 1,381
     - 1,379
   * - Flops in 1.2
     - 1,378
     - 1,381
     - 1,381
     - 1,381
     - 1,376
     - 1,381
     - 1,381
     - 1,385

Where every buffered copy of a base net already had eight loads, the driver was cloned beside
the new pin (one ``sg13g2_nor2_1``, for the read path's address term).

A development run of the ECO, before commit 3862d36, closed a loop: ``ring_out``'s D pin sits behind a placement buffer, and the
new OR gate took the old D net from that buffer's own output, the nearest copy of the net.
Sign-off's ``structure``, ``equiv`` and ``rtl`` checks failed on it::

   fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (eco_cell_14, place15591)
   fail registers: 1 of 11052 registers' next states differ from the synthesised netlist: u_core.u_ring.ring_out

The rewires now come before the new cells' inputs are joined, so that nets behind a moved pin
no longer count as copies of the old net, and the repair stage stops on any combinational
loop (FLW-135). That check reads 4 loops on the first run's database and none on the base.

Timing and repair
-----------------

The repair stage times ``func``, ``shift`` and ``capture`` at the slow, typical and fast
corners in one session on the ECO's own extraction, with every base cell held by
``set_dont_touch``, and repairs only where a scene lies below the ECO margins of 0.02 ns or an
electrical limit is missed. The depth outputs are timed one corner at a time afterwards.

The repair stage's first extraction met every margin with no electrical miss, so it repaired
nothing and routed nothing more::

   ECO round 1: func_slow     setup   0.370 ns, hold   0.198 ns
   ECO round 1: func_fast     setup   2.657 ns, hold   0.046 ns
   ECO round 1: shift_fast    setup   0.649 ns, hold   0.046 ns
   ECO round 1: setup 0.370 ns, hold 0.046 ns, electrical misses 0

Worst setup and hold path of each mode and corner, release 1.1.1's database against the ECO's,
each extracted as the ECO extracts and timed with one corner loaded (``make eco-reports``)::

   mode     corner check   base ns   eco ns   change  worst path after the ECO
   func     slow   setup     0.370    0.370   +0.000  frame_start -> u_core.u_frame_ctrl.u_frame_start_sync.stage1$_DFF_PN0_
   func     slow   hold      0.198    0.198   +0.000  u_core.u_frame_ctrl.active_peak_threshold[0]$_DFFE_PN0P_ -> u_core.u_gate_bin0.read_timestamp[20]$_DFF_P_
   func     typ    setup     0.752    0.752   +0.000  u_core.u_depth_tx.depth_data[7]$_DFFE_PN0N_ -> depth_data[7]
   func     typ    hold      0.110    0.110   +0.000  u_core.u_lane_rx0.event_pixel[9]$_DFFE_PP_ -> u_core.u_gate_bin0.head_pixel[9]$_DFFE_PP_
   func     fast   setup     0.938    0.938   +0.000  u_core.u_depth_tx.depth_data[7]$_DFFE_PN0N_ -> depth_data[7]
   func     fast   hold      0.046    0.046   +0.000  u_core.u_xbar.port_word[10]$_DFFE_PP_ -> u_core.u_xbar.g_bank[1].u_bank.request_word[1]$_DFF_P_
   shift    slow   setup     1.779    1.779   +0.000  lane1_data[8] -> u_core.u_lane_rx1.fall_bits[8]$_DFF_NN0_
   shift    slow   hold      0.148    0.149   +0.001  u_core.u_ring.status_bundle[125]$_DFFE_PN0P_ -> u_core.u_ring.gated_copy[29]$_DFFE_PN0P_
   shift    typ    setup     1.067    1.067   +0.000  lane1_data[8] -> u_core.u_lane_rx1.fall_bits[8]$_DFF_NN0_
   shift    typ    hold      0.082    0.082   +0.000  u_core.u_ring.status_bundle[125]$_DFFE_PN0P_ -> u_core.u_ring.gated_copy[29]$_DFFE_PN0P_
   shift    fast   setup     0.649    0.649   +0.000  lane1_data[9] -> u_core.u_lane_rx1.fall_bits[9]$_DFF_NN0_
   shift    fast   hold      0.046    0.046   +0.000  u_core.u_xbar.port_word[10]$_DFFE_PP_ -> u_core.u_xbar.g_bank[1].u_bank.request_word[1]$_DFF_P_
   capture  slow   setup     1.779    1.779   +0.000  lane1_data[8] -> u_core.u_lane_rx1.fall_bits[8]$_DFF_NN0_
   capture  slow   hold      0.148    0.149   +0.001  u_core.u_ring.status_bundle[125]$_DFFE_PN0P_ -> u_core.u_ring.gated_copy[29]$_DFFE_PN0P_
   capture  typ    setup     1.067    1.067   +0.000  lane1_data[8] -> u_core.u_lane_rx1.fall_bits[8]$_DFF_NN0_
   capture  typ    hold      0.082    0.082   +0.000  u_core.u_ring.status_bundle[125]$_DFFE_PN0P_ -> u_core.u_ring.gated_copy[29]$_DFFE_PN0P_
   capture  fast   setup     0.649    0.649   +0.000  lane1_data[9] -> u_core.u_lane_rx1.fall_bits[9]$_DFF_NN0_
   capture  fast   hold      0.046    0.046   +0.000  u_core.u_xbar.port_word[10]$_DFFE_PP_ -> u_core.u_xbar.g_bank[1].u_bank.request_word[1]$_DFF_P_

The worst paths are the base's own, and no slack moved by more than 0.001 ns. The depth
outputs, timed by sign-off one corner at a time, keep +0.400 ns of setup at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1.1 (run S1)
     - 1.2 (run E1)
   * - Cells placed and routed
     - 43,834
     - 43,855
   * - Cell area
     - 1,078,612 um2
     - 1,079,185 um2
   * - Power, sustained workload, typical
     - 62.68 mW (19.20 mW clock)
     - 62.71 mW (19.21 mW clock)
   * - Wire length, vias
     - 3,506,239 um, 365,386
     - 3,510,727 um, 365,684
   * - Static IR drop, VDD
     - 0.483%
     - 0.484%

An earlier development run had put new loads on buffered nets that already had eight, the
Liberty fanout limit, and left four of them at 9 and 10 loads. Its repair stopped with
RSZ-3006, since a base load pin held by ``set_dont_touch`` takes no buffer. The new pins now
take a copy of the net with a free load, or a clone of its driver.

Release checks
--------------

All in run E1's clone, on its databases:

- ``signoff run signoff/phecda_eco.toml -D flow_dir=build/flow -D eco_dir=build/eco --release``::

     PASS  record       19 of 19 items passed, 0 s
     SIGNOFF FAIL phecda_eco (not signed off): 29 passed; failed: routing; not applicable: lock, rebuilt, levels, faults

  Routing fails on its ``tool:`` row, which a release does not accept.
- ``make views B=build/eco/flow SIGNOFF_OUT=build/signoff/phecda_eco``: ``views: 11
  read-backs, 0 failed``.
- ``make docs`` from the ECO's sign-off run and own checks: the board timing sheet moves only
  ``ring_in`` setup at the slow corner (+52.864 ns against +53.091), through the new gate in
  front of ``ring_out``, and every other figure by at most 0.003 ns.
- ``make antenna-strict STRICT_GDS=build/eco/flow/11_final.gds``: ``antenna-strict: 0
  markers`` in 29 minutes.
- CI (``.ci/run``) from a clean clone of b808897 with an empty HOME and ``THREADS=4``, beside
  the sign-off of run E1: ``ci: 7 passed, 0 failed`` in 35 minutes; and from a clean clone of
  the release commit 92605be with an empty HOME and ``THREADS=8``: ``ci: 7 passed, 0 failed``
  in 26 minutes.

Spare cells for a metal-only change
-----------------------------------

The base has no spare cells, so this ECO changes the base layers. For a change of this size
to be metal-only, a later full-layer release would need spare cells within about 100 um of
each place that the change reached: the frame control flags, the lane receivers' drop path and
the ring registers. The patch used 6 scan flops with reset, 4 two-input multiplexers, 3
a21o, 2 or4, 2 or2, one each of and2, and3, inverter and nor2, and one sg13g2_antennanp where
needed. A spare cluster of 2 sg13g2_sdfrbpq_1, 2 sg13g2_mux2_1, 2 sg13g2_a21oi_1, 2
sg13g2_nand2_1, 2 sg13g2_nor2_1, 1 sg13g2_nor4_1 and 2 sg13g2_inv_1 (about 230 um2) covers
this change's logic with inversions absorbed into the NAND and NOR forms. Clusters on a grid of
about 200 um over the 1,966 x 2,336 um core (10 x 12, 120 clusters, about 1,560 cells and
28,000 um2, 2.6% of the cell area) put one within 100 um of any flop. The spare flops must be
clock-tree sinks and chain members from the start, with their D inputs tied, since a flop
added to a leaf or a chain later changes the tree and the chain. Their inputs are tied through
shared tie cells, and the clusters keep a few fillers free for diodes.

Checks that were not run
------------------------

- The kit's extra DRC rules were not run on the ECO's GDS.
- The clock check of the new flops was not seen to fail on a flop outside its domain.
- A drop in the first core cycles after a core reset cannot be made from the pads, so the
  bench makes the earliest drop after ``rst_n`` and ``CONTROL.core_reset`` in the first
  exposure.
- No mutant was drawn in the new logic. The bench was seen to fail on three faults made by
  hand in copies of the RTL (a flag that is not sticky, the flags swapped, and lane 0 drops
  that also set bit 5), which are not kept.
