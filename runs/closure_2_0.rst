Closure at 125 MHz
==================

Eleven runs took the new tree toward routing before the release run (record Release 2.0 run). Each was a clean clone
with ``build/`` linked to an empty folder, at ``THREADS=8``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - End
   * - R1
     - da8dd58 (the committed tree, no spare cells)
     - ``make finish``, then ``signoff run signoff/phecda_125.toml --only
       slack,clocks,electrical`` on its database with the constraints of 2942ecb
     - flow complete in 70 minutes, sign-off FAIL on two items
   * - R2
     - 94da2b6 (spare cells, depth port region, lane and ring clock repair)
     - ``make signoff``
     - stopped in detailed routing, once its tree and global-route reports showed the
       faults below
   * - R3
     - ad0eba3 (R2 and the ECO's split buffers)
     - ``make signoff``
     - stopped in setup repair, for the same faults
   * - R4
     - 4b80cef (R3, gates beside the root spread, far sinks of the lane and ring trees, a
       second depth_clk delay cell)
     - ``make signoff`` (the two levels one after the other)
     - ``phecda``: SIGNOFF OPEN, 27 passed, routing open on its ``tool:`` row;
       ``phecda_125`` stopped in its placement check, to leave the cores to run R7
   * - R5
     - 4b80cef
     - ``make finish``, a second build for the stage digests
     - stopped once run R4 had shown the ring clock mux fault below
   * - R7
     - 9f04e2b (R4, the ring clock mux beside its pad, both levels side by side)
     - ``make signoff SIGNOFF_JOBS=6``
     - ``phecda``: SIGNOFF OPEN, 27 passed; ``phecda_125`` killed by the kernel for memory
       after slack, electrical, corners and equivalence had passed; own checks: the clock
       slew at the typical corner failed
   * - R8
     - 9f04e2b
     - ``make finish``, a second build for the stage digests
     - equal to R7 up to ``6_detail``, different from ``7_cts`` on
   * - R9, R10
     - bbfa1d5 (R7, the tree stage's order by name)
     - ``make signoff`` and ``make finish``
     - equal from ``1_synth`` to ``9_route``; stopped when the session ended
   * - R11
     - 60653c8 (bd594ee's clock-pin slew fixes, the lane inverter an ``inv_8``)
     - ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record``
     - two SRAM line repeaters over 150 ps at typical; ``phecda_125`` sign-off killed by the
       kernel for memory after 9 groups had passed; ``phecda`` stopped in its DRC group with 25
       groups passed (slack, clocks, electrical and power among them) and routing open on its
       ``tool:`` row, to leave the memory to run R13
   * - R12
     - 60653c8
     - ``make finish``, a second build for the stage digests
     - equal to R11 at every stage, GDS included

Run R1
------

The tree stage balanced 9,852 ``clk_core`` registers to 2.81 to 3.10 ns at the slow corner
with placement parasitics, and global routing put them at 2.91 to 3.21 ns. The ECO of the
routed chip started from a setup miss of 0.426 ns in ``func`` at the slow corner and hold
misses of 0.054 ns in ``shift`` and ``capture`` at the fast corner, and repaired both in its
first round::

   ECO before: func_slow     setup  -0.426 ns, hold   0.085 ns
   ECO before: shift_fast    setup   0.267 ns, hold  -0.054 ns
   ECO round 1 routed: func_slow     setup   0.113 ns, hold   0.154 ns
   ECO round 1 routed: shift_fast    setup   0.267 ns, hold   0.047 ns
   ECO round 4: setup 0.112 ns, hold 0.051 ns, electrical misses 4, antenna violations 0

It then ran all four rounds on four slew misses that it could not mend, which cost 35
minutes. Sign-off at ``phecda_125`` on the finished database gave::

   FAIL  electrical   25 of 28 items passed
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.u_xbar.return_data[22]$_DFF_P_/D 2.691 ns (at most 2.507), _27087_/Y 2.689 ns (at most 2.507)
   FAIL  slack        50 of 51 items passed
           fail output_setup/func/slow_1p08V_125C: -0.097177 ns (at least 0), u_core.u_depth_tx.depth_data[7]$_DFFE_PN0N_/Q to depth_data[7]
   PASS  clocks       24 of 24 items passed

Every other slack item passed, with setup at least +0.267 ns and hold at least +0.051 ns in
every mode and corner. The own clock check on sign-off's database and parasitics passed::

   PASS clock_arrival func slow: latest register 3.242 ns, spread 0.407 ns, SRAM mean leads 0.597 to 0.780 ns

Causes and fixes
----------------

- The two slew misses were ``sg13g2_nand4_1`` drivers on long crossbar return wires. The
  ECO only resized drivers, and a ``nand4`` has no larger size. It now puts a ``buf_4``
  beside such a driver to take its loads (ad0eba3).
- The depth window is not repaired by the flow, since a session with several corners
  times ``depth_clk`` with another corner's latency. The window is set by the pad paths:
  ``depth_data[7]`` drives 95 fF from its register with 0.6 ns of slew, then a scan mux
  and the pad driver, against the forwarded clock's delay cell and pad, with 5% derate on
  about 5 ns of each. Run R1 missed setup by 0.10 ns at the slow corner. Run R2, with the
  ten depth port registers on two leaves of one subtree (94da2b6), still missed by 0.13 ns
  at its tree stage, with 0.53 ns of hold to spare. A second delay cell in front of the
  ``depth_clk`` pad driver now moves the clock about 0.25 ns later at slow (4b80cef).
- In run R2's tree the ring_out register, placed by its pad, sat on a ring tree cluster
  1,400 um away, with 0.55 ns of clock slew at the typical corner. The tree builder's own
  clock-net repair did not mend it, and a sink more than 300 um from its driver now gets a
  line of its own (4b80cef).
- In run R2 the twelve gates of the wide domains, their heads and the root's hub buffers
  stood on one point, and legalization spread them far enough that a bank gate drove its
  head with 0.42 ns of slew at slow. The gates now stand 120 um from the root toward their
  registers (4b80cef).

Runs R2 and R3 were stopped to leave the cores to the release run, since both carried the
last three faults.

Run R4
------

The flow took 46 minutes beside other runs. The tree stage balanced 10,082 ``clk_core``
registers, the 230 spare flops among them, to 2.59 to 2.84 ns at the slow corner with
placement parasitics, and the ECO needed one round::

   ECO before: func_slow     setup   0.460 ns, hold   0.176 ns
   ECO before: shift_fast    setup   0.167 ns, hold  -0.033 ns
   ECO round 1: setup 0.167 ns, hold 0.047 ns, electrical misses 0, antenna violations 0

Sign-off at ``phecda`` passed every check but routing's ``tool:`` row::

   SIGNOFF OPEN phecda (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_events_per_cycle=0.8695 bench_lost_events=0 bench_update_cycles=2138 synth_cells=33018 cell_area_um2=1.0797e+06 wire_length_um=3.568e+06 power_mw=61.829 setup_slack_ns=0.065806 hold_slack_ns=0.04732

.. list-table::
   :header-rows: 1

   * - Figure at ``phecda``
     - Release 1.2 (run E1)
     - Run R4
   * - Cells placed and routed, cell area
     - 43,855, 1,079,185 um2
     - 44,577, 1,079,662 um2 (115 spare clusters)
   * - Power, typical (clock network)
     - 62.71 mW (19.21 mW)
     - 61.83 mW (17.16 mW)
   * - ``clk_core`` mean arrival at slow, sign-off's figure
     - 3.77 ns
     - 2.64 ns
   * - Setup, ``func``, slow / typ / fast
     - +0.370 / +0.752 / +0.938 ns
     - +0.066 / +0.571 / +0.848 ns
   * - Hold, ``func``, slow / typ / fast
     - +0.198 / +0.110 / +0.046 ns
     - +0.207 / +0.115 / +0.047 ns
   * - Setup / hold, ``shift`` and ``capture``, fast
     - +0.649 / +0.046 ns
     - +0.167 / +0.047 ns
   * - Wire length, vias
     - 3,510,727 um, 365,684
     - 3,567,986 um, 373,310

The worst setup path at ``phecda`` is the depth window at the slow corner, which does not
follow the core period. At global route the tree stage's own report showed the ring clock
mux 1,040 um from its pad, whose input cell drove that wire with 0.32 ns of slew at the
typical corner, over the 150 ps that the own clock check holds every pin of the trees to.
The mux now moves beside its pad (55b1ade), and run R5, the second build of R4's commit, was
stopped for it.

Runs R7 and R8
--------------

Run R7 signed off at ``phecda`` as run R4 did (61.79 mW with 17.12 mW of clock network,
setup +0.063 ns at the slow corner on the depth window, hold +0.042 ns at fast), and its
125 MHz sign-off passed every slack item (51 of 51) before the kernel ended it for memory,
with run R4's sign-off, two flows and the extra DRC rules beside it. On sign-off's
parasitics the own clock check met every tree target at the slow corner at both grades::

   clock_arrival    115MHz/slow-func  PASS func slow: latest register 2.892 ns, spread 0.284 ns, SRAM mean leads 0.519 to 0.629 ns

It failed the 150 ps clock-pin slew at the typical corner, on 28 pins in ``func``::

   275.1       150.0  u_pad_ring_clk.u_cell/p2c
   223.4       150.0  u_core.u_xbar.g_bank[6].u_bank.u_sram.u_macro/A_CLK
   222.4       150.0  u_core.u_ring_clock_mux.u_cell/A0
   209.0       150.0  clkhead_bank6_1423/A
   208.5       150.0  u_core.u_xbar.g_bank[6].u_bank.u_clock_gate.u_cell/GCLK

- The tree builder moves each clock mux to the root of the tree that it builds below it,
  so the ring mux went back 1,040 um from its pad after the tree stage had moved it there.
  A mux that ends more than 300 um from its pad now goes back beside it, with lines to the
  tree builder's first buffers.
- Each bank gate (``sg13g2_slgcp_1``) drove its head and the head of its SRAM line, with
  155 to 209 ps of slew at its output. The gate now drives its head alone, and the SRAM
  line starts at the head.
- An SRAM clock pin took the last 650 um stage of its line. SRAM and gate lines now end
  with a repeater beside the pin.

The stricter antenna deck (``make antenna-strict``) found 20 markers on run R7's GDS: four
places, each on Metal3 to TopMetal2, at x = 1933.3 um and y = 1091 to 1094 um and 2541 to
2545 um, which is where two SRAM clock pins sit, midway along their macros. Those pins took
the last 650 um of their lines straight from a repeater, and the line now ends with a
repeater beside the pin (bd594ee). Release 1.2's GDS had none. The kit's own antenna check in
sign-off passed.

The two builds R7 and R8 of one commit were equal up to ``6_detail`` and differed from the
tree stage on::

   6_detail: same
   7_cts: differs

The tree stage grouped sinks at equal places in the order of their database handles, which
follow memory addresses, so the two builds placed some tree buffers apart and padded one
line by another stage in the third round. Items at equal places are now ordered by name
(bbfa1d5). The two builds of that commit, run R9 (``make signoff``) and run R10 (``make
finish``, both at ``THREADS=8`` in clean clones), were equal at every stage that both had
reached when this record was written::

   make stage-digests DIGEST_STAGES="2_floorplan 3_pdn 4_place 5_repair 6_detail 7_cts 7_shift 8_grt 9_route"
   make compare-builds FIRST=<R9>/build/flow SECOND=<R10>/build/flow
   1_synth: same
   6_detail: same
   7_cts: same
   7_shift: same
   8_grt: same
   9_route: same

The ECO and the stages after it were not yet compared.

Runs R11 and R12
----------------

The two builds R11 and R12 of commit 60653c8 were equal at every stage::

   make stage-digests
   make compare-builds FIRST=<R11>/build/flow SECOND=<R12>/build/flow
   1_synth: same   2_floorplan: same   3_pdn: same   4_place: same   5_repair: same
   6_detail: same  7_cts: same         7_shift: same 8_grt: same     9_route: same
   9_eco: same     9_fix: same

``10_final.def`` and ``10_final.v`` had the same SHA-256 in both, and ``strmcmp`` found
the two sealed and filled GDS files equal (exit 0).

Its tree stage met the slew that run R7 had missed at typical on placement parasitics
(worst 133 ps at a spare flop). After routing, the own clock check, run by hand on R11's
ECO database with the flow's typical extraction, found two pins over 150 ps::

   clock_tree func typ (typ_1p20V_25C), slews in ps, arrivals in ns
   clk_core          15068  10082   192.7  2507.4    1.840    1.968    2.090   0.250  clkline_bank5_1378/A
   192.7       150.0  clkline_bank5_1378/A
   155.2       150.0  clkline_bank6_1430/A
   FAIL clock_tree func typ: 2 clock pins over their slew limit

Both are on SRAM lines. A line was laid to the SRAM clock pin itself, which lies inside the
macro's keep-out, so no way to it was clear and the line took the straight path across the
macro. Its repeaters that fell on the macro were then moved to the nearest free place: bank
5's second and third repeaters stood 801 um apart along the axes (``clkline_bank5_1377`` at
1503.8, 952.6 um and ``clkline_bank5_1378`` at 1922.4, 570.8 um), and bank 6's stage went
round its macro. A line now ends at the nearest point off the keep-out beside the pin, and
takes one stage more until no stage, measured where its repeaters will stand, is longer
than ``CLOCK_LINE_STAGE`` (b95d0af). On run R13's routed database before the ECO, the same
probe found no clock pin over 140 ps at typical (``clkhead_bank5_1374/A``), and its longest
line stage was 714 um, a padding buffer's move in legalisation.

The kernel ended R11's 125 MHz sign-off for memory while R13's flow and sign-off started
beside it, and R11's 115 MHz sign-off was stopped so that R13's would finish. R11's stricter
antenna deck and the kit's extra DRC rules on its GDS were stopped as well, since R13 is the
release candidate. Two sign-off runs, the extra DRC rules and two flows together need more
than the machine's 48 GB.

