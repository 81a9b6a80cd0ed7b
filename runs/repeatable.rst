Repeatable build from the clock tree on
=======================================

Two builds of one commit at ``THREADS=8`` gave the same databases through detailed placement
and different ones from the clock tree on. A block owner must be able to rebuild the handed-off
database, so every stage has to repeat exactly at a fixed thread count. We found the cause in
``flow/cts.tcl``, fixed it there, and added ``make stage-digests`` and ``make compare-builds``
to compare two build folders stage by stage.

Runs
----

Every run is at ``THREADS=8``. Pair P ran the flow of commit 5733d4f, and pair F that of
commit d43abf9, which holds the fix.

- Run pair P (before the fix): ``make detail`` in two empty build folders seeded with the
  closing run's ``1_synth.v``, then ``flow/cts.tcl`` twice on the resulting ``6_detail.odb``,
  in a scratch copy that writes a DEF after each step of the script.
- Run pair F (after the fix): ``make cts``, ``make grt`` and ``make route`` in both folders,
  each stage from the same input database. Detailed routing took 1,107 s and 1,022 s, and
  both routes ended with 0 violations.

Both folders of pair P rebuilt ``2_floorplan.odb`` to ``6_detail.odb`` byte for byte equal to
each other and to the closing run.

First differing step
--------------------

.. list-table::
   :header-rows: 1

   * - Step of ``flow/cts.tcl``
     - DEF lines that differ (pair P)
   * - clock net clean-up to clock wire repeater swap (ten steps)
     - 0
   * - tree buffer moves and legalization
     - 12
   * - long clock wire passes
     - 599
   * - setup repair
     - 602
   * - hold repair
     - 4,245
   * - final legalization
     - 4,306

The first step that differs is the move of tree buffers back to their loads. The two runs
moved a different number of buffers, and then placed a different number of repeaters::

   run 1: Tree buffers moved back to their loads: 48
   run 2: Tree buffers moved back to their loads: 49
   run 1: Long clock wires, pass 1: 132 repeaters   (211 in 9 passes)
   run 2: Long clock wires, pass 1: 131 repeaters   (207 in 9 passes)
   run 1: [INFO RSZ-0032] Inserted 790 hold buffers.
   run 2: [INFO RSZ-0032] Inserted 757 hold buffers.

The first difference in the DEF is a bank 1 tree buffer, which one run left at (1503.84,
2131.92) um and the other moved to (1775.52, 2324.70) um::

   - clkbuf_1_0_1_u_core.u_xbar.g_bank\[1\].u_bank.gated_clk sg13g2_buf_16 + ... PLACED ( 1503840 2131920 ) N ;
   - clkbuf_1_0_1_u_core.u_xbar.g_bank\[1\].u_bank.gated_clk sg13g2_buf_16 + ... PLACED ( 1775520 2324700 ) FS ;

Cause
-----

Both steps walk the nets returned by ``clock_nets_below``, which ended in ``lsort -unique
$nets``. The list holds SWIG handles, and the sort orders them by the text of the handle, which
is the memory address of the ``dbNet`` with its bytes reversed. The addresses change from run to
run. The same 2,095 nets came back in a different order in each run::

   run 1: _0036c30cde550000_p_odb__dbNet net21291
   run 1: _0037c30cde550000_p_odb__dbNet net21293
   run 2: _0043228e05560000_p_odb__dbNet u_core.u_xbar.g_bank\[1\].u_bank.gated_clk
   run 2: _0056218e05560000_p_odb__dbNet u_core.u_xbar.g_bank\[0\].u_bank.gated_clk

The order matters. A buffer's move depends on where its driver stands, and the driver may
already have moved. The repeater names (``clkrep_N``) are numbered in that order too.

Fix
---

``clock_nets_below`` now returns the nets in the order of its walk from the ``clk_core`` pad,
and drops a net that it has seen by its database id. The walk follows the connection order of
the database, which repeats. The result differs from the closing run's clock tree (522 DEF
lines after the tree stage), since that run had one arbitrary order of its own.

After the fix
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Pair P, before the fix
     - Pair F, after the fix
   * - ``1_synth`` to ``6_detail``
     - same
     - same
   * - ``7_cts``
     - differs
     - same
   * - ``7_shift``
     - not run
     - same
   * - ``8_grt`` (and its SPEF)
     - not run
     - same
   * - ``9_route``
     - not run
     - same
   * - ``9_eco``, ``9_fix``, ``10_final``
     - not run
     - not run

The digests are those of ``make stage-digests``, which writes each stage's database as DEF and
Verilog and records their SHA-256 in ``digests.txt`` of the build folder. ``make compare-builds
FIRST=... SECOND=...`` stops at the first stage whose line differs and names it. On the
databases of pair P it reported ``7_cts: differs`` and failed, and on those of pair F it passed
on every stage from ``1_synth`` to ``9_route``.

Not checked
-----------

- The ECO, the routing fix and the GDS stages were not run twice. One ECO run on the
  ``9_route.odb`` of pair F was stopped in its second round after 40 minutes. A reading of
  ``flow/eco.tcl`` found no iteration over handles (its dictionaries are keyed by names).
- The repeat holds only at ``THREADS=8``. Other thread counts were not tried.
- A stage key holds the path of its input file, so a build folder seeded by copying another
  one reruns every stage from the floorplan on. That is how pair P came to rebuild them.
