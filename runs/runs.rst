Runs
====

Each row is one run of the flow on the whole chip. Runs that stop at placement are timed at
the slow corner with ideal clocks, and their WNS and TNS cover every path group, the depth port
included (see First placement of the whole chip, Worst paths). Runs that reach the clock tree,
routing and sign-off give slack with propagated clocks and one corner loaded at a time, hold at
the slow and fast corners, and the overflow and DRC count of their routed database. Area is the
standard-cell area without the 1,501,024 um2 of SRAM: for placed runs that of the placed scan
netlist with its tie cells, and from the clock tree on it includes the clock, hold and antenna
cells and leaves out the fillers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, E
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - area-mapped netlist
     - b9a2ceb, 4
     - global placement
     - -3.460
     - -44.21
     - not run
     - not run
     - not run
     - 1,140,436
     - ABC mapping and its delay target
   * - delay-mapped netlist
     - b9a2ceb, 4
     - global placement
     - -3.788
     - -31.48
     - not run
     - not run
     - not run
     - 1,123,975
     - ABC mapping and its delay target
   * - two engines, port registers placed by the placer
     - 6e97ee2, 2
     - detailed placement
     - -3.939
     - -31.00
     - not run
     - not run
     - not run
     - 1,013,914
     - First synthesis of the whole RTL
   * - wrong inputs to the floorplan check
     - 6e97ee2, 2
     - global placement
     - check failed
     -
     -
     -
     -
     -
     - Floorplan check on wrong inputs
   * - port registers on the core edge
     - 941a114, 2
     - detailed placement
     - -3.759
     - -31.57
     - not run
     - not run
     - not run
     - 1,015,463
     - First placement of the whole chip
   * - forwarded clock modelled before the tree
     - 307ea5e, 2
     - detailed placement
     - +0.352
     - 0
     - not run
     - not run
     - not run
     - 1,016,345
     - Forwarded depth clock before the tree
   * - scan chains stitched after global placement
     - a3bf594, 2
     - global placement
     - +0.482
     - 0
     - not run
     - not run
     - not run
     - 1,020,339
     - Scan chains and the shift simulation
   * - clock tree, repair buffers left in the clock nets
     - a3bf594, 2
     - clock tree, stopped
     - -
     - -
     - not run
     - not run
     - not run
     - not measured
     - Clock tree on the placed chip
   * - clock tree under every gate, propagated clocks
     - a3bf594, 2
     - clock tree
     - -1.755
     - -51.38
     - +0.072 slow
     - not run
     - not run
     - not measured
     - Clock tree on the placed chip
   * - vote gate moved, depth port out of repair
     - a3bf594, 2
     - clock tree
     - +0.139
     - 0
     - +0.084 slow, +0.039 fast
     - not run
     - not run
     - not measured
     - Clock tree on the placed chip
   * - clock pad buffer, clock wires of 250 um
     - a3bf594, 2
     - clock tree
     - +0.213
     - 0
     - -0.076 slow, -0.034 fast
     - not run
     - not run
     - 1,129,491
     - Clock tree on the placed chip
   * - global route of the vote gate run, no repair
     - a3bf594, 2
     - global route
     - -0.316
     - -1.08
     - -0.142 slow
     - 0
     - not run
     - not measured
     - Global route of the chip
   * - global route, hold repair on route parasitics
     - a3bf594, 2
     - global route, stopped
     - -
     - -
     - -
     - 0
     - not run
     - -
     - Global route of the chip
   * - global route, hold repaired on placement estimates
     - a3bf594, 2
     - global route
     - +0.347
     - 0
     - -0.174 slow, -0.161 fast
     - 0
     - not run
     - 1,137,415
     - Global route of the chip
   * - detailed route
     - a3bf594, 2
     - detailed route, GDS
     - not read
     - not read
     - not read
     - 0
     - 0, with 17 antenna nets
     - 1,137,415
     - First detailed route and GDS
   * - stitched chip, clock tree
     - 7a80d5d, 2
     - clock tree
     - +0.159
     - 0
     - -0.372 slow, -0.029 fast
     - not run
     - not run
     - not read
     - First detailed route and GDS
   * - stitched chip, global route
     - 7a80d5d, 2
     - global route
     - +0.229
     - 0
     - -0.138 slow, -0.171 fast
     - 0
     - not run
     - not read
     - First detailed route and GDS
   * - stitched chip, detailed route
     - 7a80d5d, 2
     - detailed route, GDS without seal ring or fill
     - not read
     - not read
     - not read
     - 0
     - 0, no antenna violation
     - not read
     - First detailed route and GDS
   * - sign-off, timing and layout groups
     - 7a80d5d, 2
     - routed, extracted by sign-off
     - -0.191 func, slow
     - -0.191
     - -0.321 slow, -0.144 fast, -3.731 shift
     - 0
     - 0
     - 1,152,900
     - First sign-off run on the routed chip
   * - shift stage, pad drivers, routed ECO (build/flow2)
     - 6f0685d, 2
     - ECO, sign-off timing, layout and logic groups
     - -0.211 depth port, -0.164 core, slow
     - -0.51
     - +0.152 slow, +0.003 fast, -3.079 shift
     - 0
     - 0
     - 1,162,453
     - Closing timing on the routed chip
   * - full sign-off run
     - 539f4b8, 2
     - sealed and filled GDS, every group
     - +0.106 func, slow
     - 0
     - +0.194 slow, +0.021 fast, -0.169 shift
     - 0
     - 780 (NW.b1)
     - 1,167,205
     - Full sign-off run
   * - second full sign-off run (build/flow2)
     - 314e42a, 2
     - sealed and filled GDS, every group
     - +0.234 func, slow
     - 0
     - -0.0008 slow, +0.008 fast, -0.108 shift
     - 0
     - 0
     - 1,173,255
     - Full sign-off run
   * - run A: gates at their registers, straight clock repeaters, two ECO rounds
     - 9ceece2, 2
     - ECO, sign-off timing groups
     - +0.337 func, slow
     - 0
     - +0.179 slow, +0.078 fast, +0.026 shift and capture
     - 0
     - not run
     - not read
     - Closure by class
   * - run B: clock repeaters round the SRAMs, lane trees left as built
     - f334941, 2
     - ECO, sign-off timing groups
     - +0.129 depth port, slow
     - 0
     - -0.012 fast, every mode (one scan link)
     - 0
     - not run
     - not read
     - Closure by class
   * - run C: ECO to 0.15 ns of hold, three rounds
     - 20ac71a, 2
     - sealed and filled GDS, every group
     - +0.048 depth port, slow
     - 0
     - +0.372 slow, +0.094 fast, +0.055 shift and capture
     - 0
     - 47,642 (minimum area)
     - 1,202,862
     - Sign-off run of commit 20ac71a
   * - r3: ECO database written before extraction (clean clone, empty build)
     - ff2f12c, 2
     - sealed and filled GDS, every group
     - +0.150 func, slow
     - 0
     - +0.375 slow, +0.106 fast, +0.057 shift and capture
     - 0
     - 0
     - 1,202,466
     - Closure by class (Minimum area)
   * - run D: driver upsizing in the ECO, routing fix stage
     - e9fc057, 2
     - sealed and filled GDS, every group, own checks
     - +0.137 func, slow
     - 0
     - +0.388 slow, +0.121 fast, +0.059 shift and capture
     - 0
     - 0
     - 1,202,140
     - Sign-off run of commit e9fc057
   * - r5: flow of e9fc057 (clean clone, empty build)
     - 4564d1d, 2
     - sealed and filled GDS, every group, own checks
     - +0.112 depth port, slow
     - 0
     - +0.380 slow, +0.132 fast, +0.058 shift and capture
     - 0
     - 0
     - 1,202,882
     - Closure by class (Clean run r5)
   * - closing run: ECO sizes drivers within 12% of their limits (clean clone, empty build)
     - 5733d4f, 2
     - sealed and filled GDS, every group, own checks
     - +0.057 func, slow
     - 0
     - +0.327 slow, +0.059 fast, +0.056 shift and capture
     - 0
     - 0
     - 1,201,514
     - Closing sign-off run
   * - T: sg13g2_buf_4 cluster buffers on the closing run's placement
     - c884063, 2
     - clock tree
     - +0.187 func, slow
     - 0
     - +0.056 slow, +0.046 fast
     - not run
     - not run
     - 1,125,819
     - Release 1.1 sign-off run (Cells and area)
   * - P: two tree stages on one placement, before the fix
     - 5733d4f, 2
     - clock tree, twice
     - the two databases differ from the tree buffer moves on
     -
     -
     - not run
     - not run
     -
     - Repeatable build from the clock tree on
   * - F: two builds after the fix
     - d43abf9, 2
     - detailed route, twice
     - the two builds equal at every stage
     -
     -
     - 0
     - 0
     -
     - Repeatable build from the clock tree on
   * - shared tie cells, ECO of 5733d4f (4 threads)
     - dd8d974, 2
     - ECO
     - +0.058 func, slow
     - 0
     - +0.291 slow, +0.061 fast
     - 0
     - 0
     - 1,151,464
     - Release 1.1 sign-off run (Cells and area)
   * - E and F: incremental ECO on the closing run's route (6 threads), sign-off timing
     - 1b0bed7, 2
     - ECO, routing fix, sign-off timing
     - +0.130 depth port, slow (run F)
     - 0
     - +0.122 slow, +0.038 fast in every mode (run F)
     - 0
     - 0
     - 1,185,309
     - Incremental ECO in every mode
   * - Metal1 pin margin on the closing run's route, strict antenna deck
     - d8e7fa1, 2
     - antenna repair, GDS without seal ring
     - not timed
     -
     -
     - 0
     - 0 strict antenna markers (8 before)
     -
     - Strict antenna deck and the cells' own pins
   * - I and G: shared ties, repeatable tree, sg13g2_buf_4 clusters; incremental ECO
     - f66e3d2 and 2a75680, 2
     - routing fix
     - +0.380 func, slow (ECO's timing, depth port not timed)
     - 0
     - +0.145 slow, +0.048 fast in every mode (ECO's timing)
     - 0
     - 0
     - 1,077,939
     - Incremental ECO in every mode (run G)
   * - N: near-load repeaters and domains balanced again, on run I's placement
     - a96a489, 2
     - clock tree
     - +0.106 func, slow
     - 0
     - +0.049 slow, +0.042 fast
     - not run
     - not run
     - 1,068,201
     - Incremental ECO in every mode (Where the hold buffers went)
   * - the kit's extra DRC rules on the closing run's GDS
     - d7b7350, 2
     - DRC with the extra rules
     -
     -
     -
     -
     - 0
     -
     - Release 1.1 sign-off run (Strict antenna deck and extra DRC rules)
   * - R1a and R2a: release candidate, two clean builds
     - 7c4862c, 2
     - GDS without fillers, seal ring stage stopped
     - +0.370 func, slow (ECO's timing)
     - 0
     - +0.050 fast in every mode (ECO's timing)
     - 0
     - 0
     -
     - Release 1.1 sign-off run (No filler cells after the ECO)
   * - R1: release run (R2: the same flow again, equal at every stage)
     - 6b09fd7, 2
     - sealed and filled GDS, every group, own checks
     - +0.370 func, slow (port skew in shift and capture missed, 1.461 ns)
     - 0
     - +0.142 slow, +0.050 fast in every mode
     - 0
     - 0
     - 1,077,764
     - Release 1.1 sign-off run
   * - the kit's extra DRC rules on run R1's GDS
     - 6b09fd7, 2
     - DRC with the extra rules
     -
     -
     -
     -
     - 0
     -
     - Release 1.1 sign-off run (Strict antenna deck and extra DRC rules)
   * - lane tap check with a wrong stage delay (0.5 ns), on release 1.1's placement
     - fa80d9a, 2
     - clock tree, check failed (FLW-73)
     -
     -
     -
     - not run
     - not run
     -
     - Release 1.1.1 sign-off run (Lane clock mux taps)
   * - S1: release 1.1.1 run (S2: the same flow again, equal at every stage)
     - dfb2b57, 2
     - sealed and filled GDS, every group, own checks
     - +0.370 func, slow
     - 0
     - +0.198 slow, +0.046 fast in every mode
     - 0
     - 0
     - 1,078,612
     - Release 1.1.1 sign-off run
   * - the kit's extra DRC rules on run S1's GDS
     - dfb2b57, 2
     - DRC with the extra rules
     -
     -
     -
     -
     - 0
     -
     - Release 1.1.1 sign-off run (Release checks)
   * - release 1.2 ECO, development run: new loads on buffered nets with eight loads
     - 8cd92e1, 2
     - ECO repair stopped (RSZ-3006)
     - +0.370 func, slow
     - 0
     - +0.046 fast
     - not run
     - not run
     -
     - Release 1.2 ECO run (Timing and repair)
   * - release 1.2 ECO, development run: a loop through ``ring_out``'s placement buffer
     - before 3862d36, 2
     - sealed and filled GDS, every group; structure, equiv and rtl failed
     - +0.370 func, slow
     - 0
     - +0.046 fast in every mode
     - 0
     - 0
     - 1,079,185
     - Release 1.2 ECO run (Placement, clocks and scan)
   * - E1: release 1.2 ECO run on the rebuilt release 1.1.1 base
     - 3862d36, 2
     - sealed and filled GDS, every group, own checks
     - +0.370 func, slow
     - 0
     - +0.198 slow, +0.046 fast in every mode
     - 0
     - 0
     - 1,079,185
     - Release 1.2 ECO run
   * - 125 MHz trial: placement at 8.0 ns and the designed tree
     - b312a5e and da8dd58, 2
     - clock tree, worst paths by class
     - -0.095 depth port, +0.120 elsewhere (slow, placement parasitics)
     - -0.095
     - not run
     - not run
     - not run
     - 981,429 at detailed placement
     - 125 MHz trial
   * - R1: closure of the designed tree at 125 MHz, no spare cells
     - da8dd58, 2
     - sealed and filled GDS; sign-off of slack, clocks and electrical at ``phecda_125``
     - -0.097 depth port, +0.267 elsewhere
     - -0.097
     - +0.051 fast
     - 0
     - 0
     -
     - Closure at 125 MHz
   * - R2: spare cells, the depth port region, lane and ring clock repair
     - 94da2b6, 2
     - stopped in detailed routing
     - -0.153 depth port at global route
     - -0.153
     - +0.008 fast at global route
     - 0
     - not run
     -
     - Closure at 125 MHz
   * - R3: R2 with the ECO's split buffers
     - ad0eba3, 2
     - stopped in setup repair
     - not run
     - not run
     - not run
     - not run
     - not run
     -
     - Closure at 125 MHz
   * - R4: gates spread beside the root, far sinks, a second depth_clk delay cell
     - 4b80cef, 2
     - sealed and filled GDS; ``phecda`` sign-off in full (OPEN, routing ``tool:`` row)
     - +0.066 func, slow (depth window)
     - 0
     - +0.047 fast in every mode
     - 0
     - 0
     - 1,079,662
     - Closure at 125 MHz
   * - R7: ring clock mux at its pad, both levels side by side
     - 9f04e2b, 2
     - ``phecda`` sign-off (OPEN); ``phecda_125`` slack 51 of 51, then ended for memory; own checks
     - +0.063 func, slow (depth window)
     - 0
     - +0.042 fast in every mode
     - 0
     - 0
     - 1,080,107
     - Closure at 125 MHz
   * - R8, R9, R10: second builds for the stage digests
     - 9f04e2b and bbfa1d5, 2
     - R8 apart from R7 at ``7_cts``; R9 and R10 equal through ``9_route``
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     -
     - Closure at 125 MHz
   * - R11: the clock-pin slew fixes of bd594ee, both levels side by side
     - 60653c8, 2
     - sealed and filled GDS; ``phecda`` 25 groups passed, then stopped; ``phecda_125`` ended
       by the kernel for memory; two SRAM line pins over 150 ps at typical
     - +0.063 func, slow (depth window, flow's extraction)
     - 0
     - +0.051 fast (flow's extraction)
     - 0
     - 0
     - not recorded (no sign-off report)
     - Closure at 125 MHz
   * - R12: second build of R11
     - 60653c8, 2
     - equal to R11 at every stage, GDS included
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     -
     - Closure at 125 MHz
   * - R13: release run, SRAM lines end beside their keep-out
     - b95d0af, 2
     - sign-off in full at both levels (OPEN, routing ``tool:`` row alone); 40 own checks
       passed
     - +0.065 func, slow (depth window), both levels
     - 0
     - +0.048 fast in every mode
     - 0
     - 0
     - 1,083,696
     - Release 2.0 run
   * - R14: second build of R13
     - b95d0af, 2
     - equal to R13 at every stage, GDS included
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     -
     - Release 2.0 run
   * - tree for clock-pin slew at slow, development: 35dbe14 on R13's placement
     - 35dbe14 and fba571c, 2
     - global route, three builds
     - +0.057 func, slow (depth window)
     - 0
     - +0.041 fast
     - 0
     - not run
     -
     - Clock-pin slew at the slow corner (Development)
   * - R15: the rebuilt trees
     - fba571c, 2
     - sealed and filled GDS; one tree pin over 150 ps at slow after routing (153.3 ps);
       sign-off stopped for run R17
     - +0.067 func, slow (depth window, flow's extraction)
     - 0
     - +0.044 fast (flow's extraction)
     - 0
     - not run
     - 1,089,812
     - Clock-pin slew at the slow corner (Development)
   * - R16: second build of R15
     - fba571c, 2
     - equal to R15 at every stage from ``1_synth`` to ``9_fix``, ``10_final`` DEF and netlist
       equal
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     -
     - Clock-pin slew at the slow corner (Development)
   * - ECO of 01617d3 on R15's routed database
     - 01617d3, 2
     - ECO; one clock net buffered, no tree pin over 140 ps at slow off the pad nets
     - +0.067 func, slow (depth window, flow's extraction)
     - 0
     - +0.044 fast (flow's extraction)
     - 0
     - not run
     - 1,089,857
     - Clock-pin slew at the slow corner (Development)
   * - R17: the rebuilt trees with the ECO's clock buffering
     - 01617d3, 2
     - sign-off in full at both levels (OPEN, routing ``tool:`` row alone); 38 own checks
       passed, power over its bound at both grades
     - +0.067 func, slow (depth window), both levels
     - 0
     - +0.044 fast in every mode
     - 0
     - 0
     - 1,089,857
     - Clock-pin slew at the slow corner
   * - R18: second build of R17
     - 01617d3, 2
     - equal to R17 at every stage, GDS included
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     -
     - Clock-pin slew at the slow corner
   * - cheaper trees for power, development: on R13's placement
     - 257e9e5 and f9fc3f0, 2
     - global route, three builds; the tree's buffers 17 % under R17's on a timer
       estimate with default activity
     - +0.057 func, slow (depth window)
     - 0
     - +0.034 fast
     - 0
     - not run
     -
     - Clock-pin slew at the slow corner (Power)
   * - R19: the cheaper tree in full
     - f9fc3f0, 2
     - sealed GDS; the ECO stacked three buffers on one region (registers 2.918 to 3.559 ns
       at slow), so sign-off was stopped; its power group alone: 60.88 mW at 115 MHz,
       63.55 mW at 125 MHz
     - +0.066 func, slow (flow's extraction)
     - 0
     - +0.050 fast (flow's extraction)
     - 0
     - not run
     -
     - Clock-pin slew at the slow corner (Run R19)
   * - R20: the split clock buffering on R19's route
     - be4bb44, 2
     - ECO stage alone on R19's ``9_route``; one round, no clock pin over 140 ps
     - +0.066 func, slow (flow's extraction)
     - 0
     - +0.032 fast (flow's extraction)
     - 0
     - not run
     -
     - Clock-pin slew at the slow corner (Run R19)
   * - R21: release 2.0.1
     - be4bb44, 2
     - sign-off in full at both levels (OPEN, routing ``tool:`` row alone); 40 own checks
       passed; stricter antenna deck 10 markers on one SRAM gate
     - +0.066 func, slow (depth window), both levels
     - 0
     - +0.032 fast in every mode
     - 0
     - 0
     - 1,077,861
     - Release 2.0.1 run
   * - R22: second build of R21
     - be4bb44, 2
     - equal to R21 at every stage, GDS included
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     -
     - Release 2.0.1 run
   * - R23: diodes on the SRAM tie nets, on R21's route
     - be4bb44 and an uncommitted ECO step, 2
     - ECO stage to GDS; 222 diodes, the stricter antenna deck unchanged (10 markers)
     - +0.066 func, slow (flow's extraction)
     - 0
     - +0.030 fast (ECO's extraction)
     - 0
     - not run
     -
     - Release 2.0.1 run (Stricter antenna deck and extra rules)
   * - R24: routing's ``tool:`` row tried again, on R21's database
     - be4bb44, 2
     - ``signoff run signoff/phecda.toml --only routing`` (signoff 1.6d): the same 45 bond pad
       pins above Metal5, routing open on its ``tool:`` row
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     -
     - Release 2.0.2 run (Run)
   * - R25: the antenna margin with the SRAM's own metal, on R21's stages to ``8_grt``
     - d92aeb0, 2
     - ``9_route`` to GDS; 699 diodes (R21: 299), the stricter antenna deck 0 markers
     - +0.066 func, slow (flow's extraction)
     - 0
     - +0.033 fast (ECO's extraction)
     - 0
     - not run
     -
     - SRAM inputs and the stricter antenna deck
   * - R26: release 2.0.2
     - d92aeb0, 2
     - sign-off in full at both levels (OPEN, routing ``tool:`` row alone); 40 own checks
       passed; stricter antenna deck 0 markers
     - +0.066 func, slow (depth window), both levels
     - 0
     - +0.033 fast in every mode
     - 0
     - 0
     - 1,080,444
     - Release 2.0.2 run
   * - R27: second build of R26
     - d92aeb0, 2
     - equal to R26 at every stage, GDS included
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     -
     - Release 2.0.2 run
   * - R28 trial 1: metal-only ECO, tie nets pruned
     - uncommitted scripts before 18ce6ca, 2
     - scratch routing stopped: 32 shorts and spacing violations against the tie nets' Metal2
       over the spares' pins
     - not judged
     - not judged
     - not judged
     - 0
     - 32
     -
     - Release 2.1 ECO run
   * - R28 trial 2: spares nearest each cell's target
     - uncommitted scripts before 18ce6ca, 2
     - routed clean after 3 rounds; antenna check after the routing fix: 1 net at 150.4
       against 129.7 (``eco_status_hold_n``, 350 um of Metal3)
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     -
     - Release 2.1 ECO run
   * - R28: release 2.1 ECO on R26's databases
     - 18ce6ca, 2
     - ECO through sign-off at both levels (frozen, rtl and gatesim run again), 39 own checks
       of 40 (utilization on R26's database); wires outside the change equal to R26's; masks
       Metal1 to Metal5, Via1 to Via4 and fill; stricter antenna deck 0 markers
     - +0.066 func, slow (depth window), both levels, as R26
     - 0
     - +0.033 fast in every mode, as R26
     - 0
     - 0
     - 1,080,444
     - Release 2.1 ECO run
   * - R29: release 2.1 release-candidate run
     - 5256d8e, 2
     - ``make eco-signoff`` from an empty build folder: base equal to R26 at every stage, ECO
       equal to R28 (hand-off DEF and GDS); ``phecda_eco`` OPEN, 29 passed, routing's
       ``tool:`` row open, and the same at ``phecda_125_eco``; 40 own checks passed
     - +0.066 func, slow (depth window), as R26
     - 0
     - +0.033 fast in every mode, as R26
     - 0
     - 0
     - 1,080,444
     - Release 2.1 release-candidate run
   * - R30: second ECO run of R29
     - 5256d8e, 2
     - ECO stages on a copy of R29's base: equal to R29 at every stage, GDS equal by
       ``strmcmp``
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     -
     - Release 2.1 release-candidate run
   * - R31 trial 1: release 2.1 with the configuration fix
     - 44c7dae, 2
     - ECO apply stopped (FLW-0152): ``control[0]``'s loads counted twice, seven taken as the
       limit of eight
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     -
     - Release 2.1 run
   * - R31: release 2.1 run
     - de80bac, 2
     - ``make eco-signoff`` from an empty build folder: base equal to R26 at every stage; ECO
       with 12 spares; ``phecda_eco`` and ``phecda_125_eco`` OPEN, 29 passed, routing's
       ``tool:`` row open; 40 own checks passed; wires outside the change equal to R26's;
       masks Metal1 to Metal5, Via1 to Via4 and fill; stricter antenna deck 0 markers
     - +0.066 func, slow (depth window), both levels, as R26
     - 0
     - +0.033 fast in every mode, as R26
     - 0
     - 0
     - 1,080,444
     - Release 2.1 run
   * - R32: release 2.1.1 run
     - b2b4a19, 2
     - ``make eco-signoff`` from an empty build folder: base equal to R26 at every stage,
       release 2.1's ECO as in R31, then the core ring's outer TopMetal2 segments narrowed to
       9 um (space 5.00 um); ``phecda_eco`` and ``phecda_125_eco`` OPEN, 29 passed, routing's
       ``tool:`` row open; ``[frozen]`` against release 2.1's database, 1 net rerouted (VDD);
       own check ``kit_rules`` passes (fails on release 2.1's GDS with 2 places)
     - +0.066 func, slow (depth window), both levels, as R31
     - 0
     - +0.033 fast in every mode, as R31
     - 0
     - 0
     - 1,080,444
     - Release 2.1.1 run

The floorplan, its derivation and the pad and SRAM arrangement are in Floorplan as built.
