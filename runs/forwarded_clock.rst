Forwarded depth clock before the tree
=====================================

The first placement of the whole chip (commit 941a114) ended at WNS -3.759 ns and TNS
-31.57 ns, all of it on the nine depth outputs. Every path inside the core met 8.695 ns.

Cause
-----

``depth_clk`` is a generated clock on its own port, made by a toggle register and sent out
through the same 30 mA pad as the data. With ``clk_core`` ideal, OpenSTA gives the generated
clock no source latency, so the data side paid the pad into 8 pF and the clock side paid
nothing::

   4.081   13.272 ^ u_pad_depth_valid.u_cell/pad (sg13g2_IOPadOut30mA)
   0.000    8.695   clock network delay (ideal)
  -3.337   slack (VIOLATED)

Propagating ``depth_clk`` alone does not help, because its latency is only traced from a
propagated master. The launch path of the clock itself is visible as an unconstrained path
through the pad input::

   0.66    0.66 ^ u_core.u_depth_tx.depth_clk$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   4.39    5.05 ^ u_pad_depth_clk.u_cell/pad (sg13g2_IOPadOut30mA)

Fix
---

Until the clock tree is built, the flow sets that arrival as the source latency of
``depth_clk`` (``model_forwarded_clock`` in the common flow script, called in repair and in
every placement report). The committed SDC is unchanged, and sign-off, which times with
propagated clocks, never sees the estimate. The min search through that pad crashes OpenSTA
(signal 11 in ``Genclks::copyGenClkSrcPaths``), so the max arrival stands for both.

Result
------

Commit 307ea5e, ``make repair detail``, 8 threads, slow corner, placement parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS before (ns)
     - WNS after (ns)
     - TNS after (ns)
     - Depth port slack after (ns)
   * - global placement
     - -3.787
     - +0.527
     - 0
     - not reported
   * - repair
     - -3.631
     - +0.564
     - 0
     - not reported
   * - detailed placement
     - -3.759
     - +0.352
     - 0
     - +1.083 to +1.108

The worst paths after detailed placement are the same as before: the 32-bit status counters
in ``frame_ctrl`` (+0.352 ns) and the vote window compare. The placed chip meets the
placement gate of the plan (WNS no worse than -0.43 ns) with the margin above.

Not checked: the hold side of the depth window before the tree (the min search crashes), and
the depth window with the real tree, which the clock tree stage must report.
