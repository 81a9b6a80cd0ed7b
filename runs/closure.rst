Closure by class
================

The second full sign-off run (flow of commit 314e42a, record Full sign-off run) ended
``SIGNOFF FAIL`` with one miss or more in the clock structure, hold, antenna and routing
classes, and the own checks ``clock_tree``, ``bank_slack`` and ``capture_timing`` failing.
We took the classes one at a time, found each cause in the reports and the layout, and fixed
it in the flow. The RTL did not change, apart from an assertion that synthesis leaves out
(the netlist is byte-identical).

These runs are recorded here:

- intermediate run A in ``build/flow3`` on the flow of commit 9ceece2, judged with
  ``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,crossings,antenna``
  on its ECO database (``build/so-r3``), and the own ``clock_tree`` check on its parasitics;
- intermediate run B in ``build/flow3`` on the flow of commit f334941, judged with
  ``signoff run --only corners,parasitics,slack,clocks,electrical,antenna`` (``build/so-r4``);
- run C, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone with
  ``build/`` linked to an empty folder. It was started at commit f334941 and stopped in the
  sign-off step once run B showed its result, and resumed at commit 20ac71a, which changed
  only the ECO stage, so that the stages up to detailed routing were kept (record Sign-off run
  of commit 20ac71a);
- clean run r3 at commit ff2f12c and run D at commit e9fc057, below (Minimum area and
  Run D);
- clean run r5 at commit 4564d1d and the closing run at commit 5733d4f, each a ``make
  signoff`` in a clean clone with ``build/`` linked to an empty folder (Clean run r5 and
  Closing run).

Clock structure
---------------

The tool's lines in the second full run::

   fail port_skew/shift/slow_1p08V_125C/clk_core: 1.9141 ns (at most 1.2),
        u_core.u_xbar.g_bank[2].u_bank.rsp_data[44]$_DFF_P_/CLK at 5.456, mean 3.542
   clock_tree func typ: 13 clock pins over their slew limit, worst
        clkbuf_0_u_core.u_xbar.g_bank[2].u_bank.gated_clk/A at 1092.6 ps

**Cause.** The placer pulls a clock gate toward the logic of its enable as much as toward its
registers. At detailed placement the bank 2 gate stood 241 um from the centre of its 214
registers and across its SRAM from them, and the engine, depth and vote gates were 410 to
694 um away. The tree builder then put the root buffer of the gated tree at the registers,
so the gate's ``sg13g2_slgcp_1`` drove a 435 um wire (1.84 ns of slew at the slow corner,
1.09 ns at the typical one). The other pins over 150 ps were repeaters and tree buffers on
wires of 450 to 800 um: the tree builder places buffers over the SRAMs, legalization moved
them up to 450 um, and ``repair_clock_nets`` buffers only the root net.

**Fix** (``flow/cts.tcl``).

- Each clock gate is moved to the centre of its registers before the tree is built
  (14 gates, 42 to 694 um).
- After the tree, legalization runs first, so that wires are measured on legal places. A
  tree buffer that legalization left on the far side of an SRAM pair from its driver and
  most of its loads moves back to their median (48 buffers). One vote buffer had made the
  tree cross the state and bank 2 pair twice, 440 um each way.
- Every net of the ``clk_core`` tree whose loads lie more than 200 um from the driver gets a
  buf_16 repeater 180 um along the wire's way, until none is left (10 passes, 211
  repeaters). Where the straight line crosses an SRAM, the way goes round it by the
  shortest detour that stays in the core, since the router cannot cross an SRAM on Metal4.
  The lane and ring trees are left as built.

Run A had the gate placement and straight-line repeaters but neither the
legalization order nor the detours. It met the shift port skew, and the own check still saw
9 pins over 150 ps (worst 231 ps on the vote buffer behind the double crossing). Its
repeaters on the lane trees also put six lane port registers 4 to 6 ps over their 0.6 ns
window::

   fail port_skew/func/slow_1p08V_125C/lane0_clk: 0.606 ns (at most 0.6),
        u_core.u_lane_rx0.fall_bits[6]$_DFF_NN0_/CLK at 2.19, mean 1.584; 6 of 24 port registers over

Run B, with every fix above, passed all 24 clock items, with 65 ps of clock pin slew at the
typical corner. Its flow reports gave 102 ps at the typical corner as the worst slew of any
clock tree pin.

Hold
----

The tool's lines in the second full run::

   fail hold/func/slow_1p08V_125C: -0.000759 ns, u_core.u_xbar.g_bank[2].u_bank.request_word[1]$_DFF_P_/Q
        to u_core.u_xbar.g_bank[2].u_bank.u_sram.u_macro/A_ADDR[1]
   fail hold/shift/fast_1p32V_m40C: -0.10844 ns, ring_in to u_core.u_ring.ring_out$_DFF_PN0_/D

**Cause.** The bank 2 SRAM clock hung on the late gated tree of the clock structure class
(1.37 ns behind the register mean at the slow corner), and the ECO's single round repaired
on parasitics that its own full reroute then changed. Only the shift stage times shift,
before routing, and the routes and the ECO took 0.22 ns from ``ring_in`` at the fast corner.

**Fix.**

- The clock structure fix above puts every bank SRAM clock ahead of its registers again.
- The shift stage repairs ``ring_in`` and ``frame_start`` with 0.6 ns of extra margin (a
  lower minimum input delay in that session). Their functional budgets (40 ns, and the 8 ns
  crossing bound) leave room for the delay cells. The lane inputs keep 0.25 ns, because their
  setup window is 2.6 ns.
- The ECO repeats its round (repair, legalization, full reroute, antenna passes, extraction)
  on its own extraction until setup is met, hold has enough margin and no slew,
  capacitance or fanout miss is left.

Run B then missed hold on one endpoint, a scan link, by 12 ps in every mode::

   fail hold/func/fast_1p32V_m40C: -0.012144 ns (at least 0), u_core.u_xbar.g_bank[2].u_bank.rsp_data[28]$_DFF_P_/Q
        to u_core.u_vote.line[1527]$_DFF_P_/SCD; 1 of 23306 endpoints miss, by 0.01214 ns in all

Its ECO had repaired to 0.08 ns in both rounds, and the second round's full reroute took
0.09 ns from that path (+0.075 ns after the first round, -0.012 ns after the second, in the
ECO's own extraction). The second round ran only because the ECO counted an antenna diode as
a fanout load, which sign-off does not.

**Margins.** Hold is repaired to 0.05 ns after the tree and at global route (with 0.28 ns of
extra uncertainty at the SRAM clock pins there, which lost 0.23 ns between placement
estimates and route parasitics). The ECO repairs to 0.15 ns, because one full reroute moves a
path's hold by up to 0.09 ns, and repeats its round while hold is under 0.05 ns in its own
extraction, three rounds at most. That extraction uses sign-off's cut resistances and corner
scaling and agreed with sign-off within a picosecond on the worst hold path of run B
(-0.012 ns both). Shift and capture are not repaired after the shift stage. In run A their
worst hold was +0.026 ns (fast corner), and in run B the same scan link as in the functional
mode.

Electrical
----------

The first full run had 12 SRAM data pins over their slew limit behind one ECO repeater and one
net over its capacitance, because the ECO sized the nets it created on wire load models. The
second full run already passed. The ECO now repeats its round on its own extraction, so a net
that one round creates is sized on extracted parasitics in the next. Runs A and B passed
every electrical item. Their ECOs counted one miss in every round, a buffer with 9 loads
against a fanout limit of 8, one of them an antenna diode, which sign-off counts as
capacitance only. The ECO's count now leaves diodes out as sign-off does.

Antenna
-------

One net at a ratio of 314 was left by the second route of the ECO in the second full run.
Each ECO round now repeats repair and routing until no violation is left (run A: 20, 2, 0 in
the first round and 9, 0 in the second). Sign-off's antenna check passed on runs A and B.

DRC
---

The first full run had 780 NW.b1 markers between the back-to-back SRAM pairs. The pairs have
stood one row further apart since commit bebd4fe, and the second full run's DRC found none.
Run C's DRC found no NW.b1 marker either, but 47,642 others, nearly all minimum area on
Metal2 to Metal4, which its three-round ECO left (record Sign-off run of commit 20ac71a, and
Minimum area below).

Minimum area
------------

Run C (flow of 20ac71a) failed sign-off's routing check with 19,215 markers
(Min_Area 17,509 on Metal2, 1,396 on Metal3 and 305 on Metal4, Metal_Spacing 4 and NS_Metal 1
on Metal2) and its DRC with 47,642 (M2.d 41,826, M3.d 4,488, M4.d 1,324, M2.a 2, M2.b 2),
while the router ended each of its passes with 0 violations. The markers were single via
pads: for instance a Via2 and Via1 stack of ``net20933`` at (370.08, 579.60) um, whose Metal2
pad of 0.21 x 0.29 um lay under the 0.144 um2 of rule M2.d.

The router writes a minimum-area patch into a net's wire as a rectangle (``RECT`` in the DEF).
We counted them in DEFs written from the databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Patches in the DEF
   * - detailed route of the second full run's flow (``9_route.odb``)
     - 85,080
   * - its one-round ECO database, written before any extraction of its routes
     - 85,213
   * - run B's ECO database (two rounds), and run C's sign-off export
     - 49
   * - each of the first two, read and passed through ``extract_parasitics`` before
       ``write_def``
     - 49

Extraction orders each net's wire again and drops the patches from it. Since commit 20ac71a
the ECO extracted the result of each round and wrote its database after that extraction.
The earlier one-round ECO had written its database before the corner reports extracted it
elsewhere, and a database rerouted in a fresh session without extraction had 1 marker; both
had been read as clues to the repair and filler steps. Sign-off's routing check now also
says so in a note: "no wire has a patch: extract_parasitics drops them, so write the database
and the DEF before it".

The router's checker (``drt::check_drc``) on the whole die, 50 s on 8 threads, gave 30,816
markers on run C's database and 0 on the one-round ECO database. The fix
(commit ff2f12c):

- each ECO round writes its database and antenna report after routing and before its
  extraction, and the stage's ``9_eco.odb`` is the last round's database;
- each round ends its routing with ``drt::check_drc`` over the whole die, writes the markers
  to ``9_eco.round<N>.routing.rpt`` and prints the count by rule and layer; a marker left after
  the last round gives a warning (FLW-83) in the stage log.

On run C's detailed route (``build/flow``, the same ``9_route.odb``), the fixed ECO
took the same three rounds with the same slacks in its own extraction (setup 0.063, -0.023,
0.142 ns; hold -0.019, 0.133, 0.094 ns), and its routing check gave 1 marker after round 1
(Metal_Spacing on Metal2, ``u_core.u_vote.line[65]`` at (1005.9, 2357.2) um, where a Via1 and
a Via2 of the same net stand 0.42 um apart at an off-track pin) and 0 after rounds 2 and 3.
Its ``9_eco.odb`` holds 86,190 patches.

A clean run of the fix followed: ``make signoff THREADS=8 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record`` in a clean clone at commit ff2f12c with ``build/`` linked to an empty
folder (``/var/cache/phecda-clean-r3``, called clean run r3 below). Its verdict was
``SIGNOFF FAIL``, 27 checks passed:

- DRC passed with 0 markers, and sign-off's routing check passed every rule item: the
  minimum-area class is closed. Routing stayed open on the ``tool:`` row of the routing limit
  alone.
- Electrical failed on one pin in each mode at the slow corner::

     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _28276_/X 305.6 fF (at most 300)

  An ``sg13g2_a21o_1`` at (1875.4, 2358.7) um drove ``u_core.u_vote.confidence[0]`` to two
  loads 480 to 510 um below it. The ECO's own count had shown it after each of its three
  rounds (0.31 pF against 0.30 in its extraction), and ``repair_design``, which times the nets
  that it creates on wire load models (EST-0027), left it each time.
- The ECO's routing check gave 1 marker after rounds 1 and 3, the same
  ``u_core.u_vote.line[65]`` Metal_Spacing as above, and sign-off's routing check, which reads
  the nets from a DEF, did not mark it.
- Timing: setup +0.150 / +0.608 / +0.856 ns func at slow / typ / fast, hold +0.375 / +0.243 /
  +0.106 ns; shift and capture setup +0.722 ns and hold +0.057 ns at worst (fast).

Two fixes followed (commit e9fc057):

- After ``repair_design``, the ECO swaps each driver that still misses a capacitance or slew
  limit on the extracted parasitics for the next drive strength of its own function, which
  legalization then places with the other changed cells. On the database and parasitics of
  r3's last round it swapped ``_28276_`` to ``sg13g2_a21o_2`` (600 fF limit) and left no pin
  over a limit apart from the output pads' board pins.
- A stage after the ECO (``make route-fix``, ``flow/route_fix.tcl``) runs the router's checker
  on the whole die, and fills each same-net Metal_Spacing mark with a patch of the net's own
  metal: the bounding box of that net's shapes that touch the mark, at most 2 um on a side, as
  the router writes its own minimum-area patches. ``flow/route_check.tcl`` then checks the
  written database again in a session of its own, since the checker keeps the design it read
  first. On r3's ECO database the stage found the one mark, patched ``u_core.u_vote.line[65]``
  with a 0.21 x 0.71 um Metal2 rectangle at (1005.79, 2356.895) um, and the second session
  found 0 marks. Sign-off reads ``9_fix.odb``. Given run D's unpatched
  ``9_eco.odb`` in place of ``9_fix.odb``, ``flow/route_check.tcl`` reported the mark and its
  warning (FLW-94).

Run D
-----

Run D (record Sign-off run of commit e9fc057) ran the ECO, the routing fix, the GDS, sign-off
and the own checks at commit e9fc057 on r3's detailed route. Its ECO swapped ``_28276_`` to
``sg13g2_a21o_2`` in its first round and stopped after two; the routing fix patched the one
mark. Sign-off read ``SIGNOFF OPEN``: 28 checks passed, and routing was open on its ``tool:``
row alone. DRC found 0 markers and every own check passed.

Clean run r5
------------

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` in a clean clone at commit
4564d1d (the flow of e9fc057) with ``build/`` linked to an empty folder
(``/var/cache/phecda-clean-r5``). Its stages through detailed placement were byte-identical to r3's;
from the clock tree on the databases differ, as between every two runs from empty folders
here. The ECO took its three rounds (its own extraction)::

   ECO round 1: setup 0.064 ns, hold 0.095 ns, electrical misses 1
   ECO round 2: setup 0.152 ns, hold -0.009 ns, electrical misses 0
   ECO round 3: setup 0.189 ns, hold 0.132 ns, electrical misses 1

Sign-off read ``SIGNOFF FAIL``, 27 checks passed, failed electrical, routing open on its
``tool:`` row::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place18605/X 305.2 fF (at most 300)

(the same in ``shift`` and ``capture``). DRC found 0 markers (3,813 s), LVS was clean, and
every timing item passed: setup +0.189 ns func at slow (+0.112 ns at the depth port), hold
+0.380 / +0.246 / +0.132 ns func at slow / typ / fast, shift hold +0.058 ns at fast.

Cause. ``place18605`` is a ``sg13g2_buf_1`` (300 fF limit) that drives ``port_word[5]`` of
the crossbar. On round 2's extraction it drove 286 fF. ``repair_design`` with a 20%
capacitance margin left it, and the driver swap of e9fc057 took only drivers already over
their limit. Round 3's reroute gave the net 305 fF, 6.6% more, and the ECO had no round left.
Round 2's hold miss had a cause of the same kind: the reroute also routes the clock nets
again, and a scan link from bank 2's ``rsp_data[28]`` into ``u_vote.line[1527]``, repaired to
0.150 ns in the round, read -0.009 ns after it by the capture clock's arrival.

Fix (commit 5733d4f):

- After ``repair_design``, the ECO swaps each standard-cell driver whose capacitance or slew on
  the extracted parasitics lies within ``ECO_ELECTRICAL_MARGIN`` (12%) of its limit for the
  next drive strength of its own function. On r5's last round it chose ``place18605``,
  ``place18617`` and ``fanout21006`` (each a ``sg13g2_buf_1`` at 264 fF or more) and named
  ``_27165_``, a ``sg13g2_a22oi_1`` with no larger size. It reads the electrical report's
  2,000 worst pins a check (11 s a call, against 189 s for the whole list) and stops with
  FLW-84 when the last listed pin still lies inside the margin; with a list of 5 it stopped so.
- A fourth ECO round where the third leaves hold under its floor of 0.05 ns or any miss.

Closing run
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` in a clean clone at commit
5733d4f with ``build/`` linked to an empty folder (``/var/cache/phecda-clean-r6``; record
Closing sign-off run). Its ECO swapped nine drivers within the margin in its first round
(``place18605`` among them, and ``_28276_`` again) and stopped after that round::

   ECO round 1: setup 0.057 ns, hold 0.059 ns, electrical misses 0

The routing fix patched the one mark of the round. Sign-off read ``SIGNOFF OPEN``: 28 checks
passed, and routing was open on its ``tool:`` row alone. Electrical passed 28 of 28 items, DRC
found 0 markers, LVS was clean, and the own checks passed 16 of 16.

The margins left at sign-off are thin in two places:

- setup +0.057 ns func at slow (``active_tolerance[1]`` to ``u_vote.upper[22]``); the ECO
  repairs setup to 0.25 ns and stops once a round's own extraction shows no negative slack,
  no electrical miss and hold of 0.05 ns or more. Its own extraction read 0.057 ns too;
- hold +0.056 ns in ``shift`` and ``capture`` at fast, on ``u_lane_rx0.read_gray[1]`` into
  its synchronizer. The ECO times ``func`` only; shift hold is repaired once, before routing
  (``flow/shift_hold.tcl``, 0.05 ns on placement estimates), and this path read 0.055 to
  0.059 ns at sign-off in each of runs C, r3, D, r5 and this one. Hold in ``func`` is
  +0.059 ns at fast: the ECO repairs it to 0.15 ns and repeats a round below 0.05 ns, since
  one reroute moved it by 0.16 ns (r5).

Capture mode
------------

The locked limits now give ``clk_core`` a 40 ns period in ``capture`` and tester budgets at the
pins. Sign-off times it from ``constraints/capture.sdc``, and the own check
``capture_timing`` was removed. Timed with ``rst_n`` as a tester input, recovery failed on
the 24 falling-edge lane capture registers (``build/so-capture``, database of the second full
run)::

   fail recovery/capture/slow_1p08V_125C: -1.9773 ns (at least 0), rst_n to
        u_core.u_lane_rx0.fall_bits[11]$_DFF_NN0_/RESET_B; 24 of 3610 endpoints miss

The release may come 20 ns after the rising edge, on the falling edge that those registers
use. The test protocol holds ``rst_n`` high through capture as through shift, which the
interface specification (Test mode) now states, and the capture constraints hold it by case
analysis. Run A then met capture setup (+0.738 ns worst, fast corner) and hold (+0.026 ns).

Routing limit
-------------

The locked limit puts the top signal layer at Metal5 and sign-off counts the port pins, so it
lists the 45 bond pads (TopMetal2 pins) as nets above Metal5. The pending row now starts with
``tool:``. The own check ``route_layers`` stands in. It was extended to read the special wires
of signal nets and to require each port pin above Metal5 to lie on a bond pad whose pad cell
is on the port's net. On the ECO database of the second full run's flow it passed (51,777
nets, 45 port pins on their bond pads), and with ``CHECK_TOP_LAYER=Metal4`` it failed
(1,717 nets above Metal4).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Second full run (314e42a)
     - Run A (9ceece2)
     - Run B (f334941)
     - Run C (20ac71a)
     - r3 (ff2f12c)
     - Run D (e9fc057)
     - r5 (4564d1d)
     - Closing run (5733d4f)
   * - Clock structure
     - shift port skew 1.914 ns; 13 tree pins over 150 ps, worst 1,093 ps
     - shift port skew met; lane port skew 0.606 ns against 0.6; 9 pins over, worst 231 ps
     - 24 of 24 clock items pass
     - 24 of 24 clock items pass; clock pin slew 65 ps at typical
     - 24 of 24 clock items pass
     - 24 of 24 clock items pass; clock pin slew 66.6 ps at typical
     - 24 of 24 clock items pass; clock pin slew 66.3 ps at typical
     - 24 of 24 clock items pass; clock pin slew 67.2 ps at typical
   * - Hold
     - -0.0008 ns func slow; -0.108 ns shift fast
     - +0.078 ns func; +0.026 ns shift and capture, fast
     - -0.012 ns, one scan link, every mode, fast
     - +0.094 ns func, +0.055 ns shift and capture, fast
     - +0.106 ns func, +0.057 ns shift and capture, fast
     - +0.121 ns func, +0.059 ns shift and capture, fast
     - +0.132 ns func, +0.058 ns shift and capture, fast
     - +0.059 ns func, +0.056 ns shift and capture, fast
   * - Setup, func, slow
     - +0.234 ns
     - +0.337 ns
     - +0.129 ns (depth port)
     - +0.048 ns (depth port)
     - +0.150 ns
     - +0.137 ns (+0.163 ns at the depth port)
     - +0.189 ns (+0.112 ns at the depth port)
     - +0.057 ns (+0.169 ns at the depth port)
   * - Electrical
     - pass
     - pass
     - pass
     - pass
     - 1 pin, 305.6 fF against 300 (``_28276_/X``), slow, every mode
     - pass
     - 1 pin, 305.2 fF against 300 (``place18605/X``), slow, every mode
     - pass
   * - Antenna
     - 1 net, ratio 314
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Routing rules
     - not recorded here
     - not run
     - not run
     - 19,215 LEF rule markers (17,509 Min_Area on Metal2)
     - 0
     - 0
     - 0
     - 0
   * - DRC
     - 0
     - not run
     - not run
     - 47,642 markers, almost all minimum area on Metal2 to Metal4 (record Sign-off run of commit 20ac71a)
     - 0
     - 0
     - 0
     - 0
   * - Capture
     - not timed by sign-off
     - setup +0.738 ns, hold +0.026 ns
     - setup +0.730 ns, hold -0.012 ns
     - setup +0.730 ns, hold +0.055 ns
     - setup +0.722 ns, hold +0.057 ns
     - setup +0.722 ns, hold +0.059 ns
     - setup +0.728 ns, hold +0.058 ns
     - setup +0.732 ns, hold +0.056 ns

Not run
-------

Runs A and B were not taken through DRC, LVS, power, IR drop or the function and logic
groups.
