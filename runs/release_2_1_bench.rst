Release 2.1 bench patch
=======================

Release 2.1 makes the status reads around a core reset defined and makes ``REVISION`` read 2
(interface specification, Status reads around a core reset, as release 2.1 has it; design
review, finding E2). The RTL change in ``eco/rtl.patch`` adds one ``ring_clk`` flag, and the six
status registers read 0 while it is low, from the ring cycle after the write that sets
``CONTROL.core_reset`` until the first snapshot after the clear has been acknowledged.

``eco/tb.patch`` teaches the bench both changes. The reference model holds neither
``REVISION`` nor the status registers, so it does not change. The bench keeps its twelve runs,
and the new reads sit in the reset runs.

Checks
------

- ``REVISION`` reads 2 in the ring run and in every register readback after a reset.
- A watched core reset reads ``ACCEPTED``, ``DROPPED``, ``OUTSIDE``, ``GATED``,
  ``PASS_CYCLES`` and ``STATUS`` before the set write and, in a held reset, again while
  ``core_reset`` is set. One of them follows the clear write within four ring cycles, so its
  data field starts 1.5 to 1.9 us after the clear, and all six are read again from 6 to 32 us
  after it.
- While ``core_reset`` is set every read must be exactly 0. After the clear a read within
  2 us may be 0, and any other read must be a snapshot of the core since the reset.
- With no frame and no flood since the reset, such a snapshot has ``ACCEPTED``, ``DROPPED``,
  ``GATED`` and ``PASS_CYCLES`` at 0 and ``STATUS`` with ``ready`` alone. ``OUTSIDE`` lies
  between the events that a snapshot at most 2 us old must hold and the events that the lanes
  can have taken since the reset. ``ready`` reads 0 before the 512-cycle init sweep can end
  and 1 from 3 us after that.
- ``STATUS.ready`` reads 1 before the set write, so a stale ``STATUS`` can never pass as 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Reset
     - Kind
     - First read after it
   * - ``resets``
     - ``core_reset`` between frames
     - held
     - ``ACCEPTED``
   * - ``resets``
     - all ring resets
     - back to back
     - ``STATUS``
   * - ``resets``
     - all ring resets, ended by ``rst_n``
     - held
     - ``OUTSIDE``
   * - ``resets``
     - ``core_reset`` in an exposure
     - back to back
     - ``PASS_CYCLES``
   * - ``reset_phases``
     - trials 2, 3, 6, 7, 10, 11, 14 and 15
     - held in trials 2 and 10
     - each register in turn, 0 to 4 ring cycles after the clear
   * - ``flag_resets``
     - all ring resets with both lane flags set
     - held
     - ``DROPPED``

Runs
----

Every run used a copy of the tree with ``eco/rtl.patch`` and then ``eco/tb.patch`` applied by
``patch -p1``, and ``signoff run`` with an output folder of its own::

   signoff run signoff/phecda.toml --only lock,design,bench
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        18 of 18 items passed, 731 s
   figures: bench_events_per_cycle=0.8695 bench_lost_events=0 bench_update_cycles=2138

   signoff run signoff/phecda.toml --only coverage,mutants
   PASS  coverage     3 of 3 items passed, 1534 s
   PASS  mutants      2 of 2 items passed, 1819 s

   signoff run signoff/phecda_125.toml --only design,bench
   PASS  bench        18 of 18 items passed, 680 s
   figures: bench_events_per_cycle=0.8 bench_lost_events=0 bench_update_cycles=2138

``lock`` was not applicable in that copy, which has no locked files beside it. In a copy
placed beside them it fails on exactly the three patched files, as it must for a patched
tree::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 3 of 116 locked files are missing or changed: rtl/ring_regs.sv, tb/phecda_tb.sv, tb/phecda_tb_pkg.sv

Coverage reaches 99.461% of lines (1,108 of 1,114) and 97.773% of branches (439 of 449). The
flag's lines and both arms of each gated read are covered. Mutants catch 27 of 30 over all
modules and 15 of 20 in control logic. The survivors are the eight listed in Phecda-DSP
verification, Mutants, and no mutant was drawn in the new logic.

Release 2.0.2 RTL
-----------------

The patched bench on release 2.0.2's ``rtl/`` fails four runs and passes the other eight::

   FAIL  bench        14 of 18 items passed, 710 s
   fail run/test=resets,seed=3: BENCH FAIL at 253819.170 ns: core_reset: ACCEPTED reads 00000c6e while core_reset is set, expected 0 (00000c6e before the set write)
   fail run/test=reset_phases,seed=7: BENCH FAIL at 150169.497 ns: trial 2: OUTSIDE reads 00001c93 while core_reset is set, expected 0 (0000136e before the set write)
   fail run/test=ring,seed=11: BENCH FAIL at 38115.555 ns: ring packet 8 returned bit 13 (data) as 1, expected 0 (sent 0000000042bb, returned so far 00000060a2bb)
   fail run/test=flag_resets,seed=17: BENCH FAIL at 649159.130 ns: all ring resets with both flags set: ACCEPTED reads 000008ef while core_reset is set, expected 0 (000008ef before the set write)

The ring run's packet 8 is a read of ``REVISION`` (0x05), which returns 1. Run again with
``+max_failures=1000``, the four runs list every failure. Four of the five held resets read
the snapshot from before the reset while ``core_reset`` was set, as in this line of
``flag_resets``::

   all ring resets with both flags set: STATUS reads 0000003c while core_reset is set, expected 0 (0000003c before the set write)

The fifth, the chip reset over the ring resets, read zeros there, from a capture of the
bundle that the reset had cleared. No back-to-back reset failed. The first snapshot after the
clear reaches the ring registers a few ring cycles after the clear write, while the data field
of the next read starts 15 ring cycles after its packet.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.0.2 RTL
     - Release 2.1 RTL
   * - ``resets``
     - fail, 4 stale reads while set, 4 ``REVISION`` reads
     - pass
   * - ``reset_phases``
     - fail, 6 stale reads while set (trials 2 and 10), 8 ``REVISION`` reads
     - pass
   * - ``ring``
     - fail, 23 ``REVISION`` reads
     - pass
   * - ``flag_resets``
     - fail, 5 stale reads while set
     - pass
   * - eight other runs
     - pass
     - pass

Each new check was also seen to fail on a fault made by hand in a copy of the RTL, and these
copies are not kept:

.. list-table::
   :header-rows: 1

   * - Fault
     - First new check that fails
   * - the flag never rises after a reset
     - ``OUTSIDE reads 0 16.50 us after the reset, below the 1307 events of a snapshot since
       it``, then ``ready has not reached the ring registers``
   * - ``PASS_CYCLES`` kept through a core reset
     - ``PASS_CYCLES reads 0000084a 26.70 us after the reset with no frame or flood since``
   * - ``OUTSIDE`` kept through a core reset
     - ``OUTSIDE reads 20068 16.70 us after the reset, but at most 1839 events count since it``
   * - ``ready`` out of reset at 1
     - ``STATUS reads 00000004 1.90 us after the reset, before the init sweep can end``
   * - ``start_ignored`` out of reset at 1
     - ``STATUS reads 00000006 31.70 us after the reset, where a snapshot since it holds ready
       alone``

Run length
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before
     - Simulated after
   * - ``resets``
     - 1,339 us
     - 1,662 us
   * - ``reset_phases``
     - 1,369 us
     - 1,951 us
   * - ``flag_resets``
     - 657 us
     - 747 us

The other nine runs are unchanged apart from ``ring``, which reads ``REVISION`` twice more
(1,819 to 1,829 us). Built side by side with the same options, the three reset runs take 24%
to 28% more CPU time. Sign-off's simulation time of all twelve runs was 16.7 s (16.5 s at
125 MHz) on a machine running other jobs, against 11.0 s for release 2.0.2's bench, and every
run stays under 3 s. The watchdog of the reset runs is 3,000 us.

Lane enables across a core reset
--------------------------------

``reset_phases`` ends with seven core resets whose set write also disables lane 0
(Phecda-DSP verification, Release 2.1 bench). We ran it at 8.695 ns and 8.0 ns, built once
with release 2.1's ``ring_regs.sv`` before its configuration request was held low during
``core_reset`` and once with ``eco/rtl.patch`` as it is now. Without that change attempt 6
fails at both periods with seed 7, and at 8.695 ns with seeds 1 and 2 as well, while attempts
0 to 5 pass::

   lane enables swapped with core_reset, attempt 6: ACCEPTED 0 DROPPED 0 OUTSIDE 21 GATED 0, sent binned 0 outside 0 ignored 163 uncertain 0
   BENCH FAIL at 2302569.497 ns: lane enables swapped with core_reset, attempt 6: OUTSIDE 21 outside [0, 0]

The shared counter check also reports the same 21 events as counted twice. A scratch copy of
the bench that watched the request inside the design, which is not kept, showed attempt 6 as
the one whose set write acts on the ``ring_clk`` edge on which the request rises, and
attempts 1 to 6 meeting each of the six cycles of the handshake once at both periods. With
the change all seven attempts read 0 and the run passes at both periods. Sign-off of the
ECO's patched tree (``make eco-tree ECO_DIR=build/tb34eco``, then ``signoff run
signoff/phecda_eco.toml -D eco_dir=build/tb34eco --only design,bench,mutants``) passed::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 2142 s
   PASS  mutants      2 of 2 items passed, 2601 s

Mutants catch 27 of 30 and 15 of 20 in control logic, as before, and none was drawn in the
changed lines of ``ring_regs.sv``. CPU times below come from the two builds run side by side
on a loaded machine.

.. list-table::
   :header-rows: 1

   * - ``reset_phases``
     - Before
     - After
   * - simulated at 8.695 ns
     - 1,951 us
     - 2,313 us
   * - simulated at 8.0 ns
     - 1,922 us
     - 2,284 us
   * - CPU time at 8.695 ns
     - 4.2 s
     - 5.6 s
   * - CPU time at 8.0 ns
     - 4.4 s
     - 5.8 s

Sign-off's simulation time of all twelve runs was 25.3 s with a load average near 9. Only
lane 0 is judged. A lane enabled by the set write is not held to count from the moment it
leaves reset, because the bench lets events of the first microsecond after a clear fall
either way, so a shorter loss would not be seen. The 8.0 ns runs, coverage and gate-level
simulation were not run through sign-off with this bench.

Not checked
-----------

- ``GATED`` reads 0 before every watched reset, since no directed run gates an event, so a
  stale ``GATED`` cannot be told from 0.
- No read falls between the clear write and the first snapshot after it, so the zeros there
  are not seen. Every read after the clear found a snapshot since the reset or 0.
- A torn snapshot cannot be made on purpose. The bench holds each register to the state since
  the reset, one read at a time.
- Gate-level simulation and the ECO's own sign-off configuration were not run on this patch.
