# Phecda-DSP

Phecda-DSP is a 1,024-pixel SPAD direct time-of-flight histogram and peak-tracking processor in
IHP SG13G2. It takes photon events from a stacked 32x32 sensor on two 50 MHz double-data-rate
lanes, histograms every pixel's photons in two tracking windows of 16 bins, finds each window's
peak and centroid after the frame, lets the eight neighbours vote, and sets the next frame's
windows. Two 24-bit depth hypotheses per pixel leave on a byte-wide port with a forwarded clock.
It is one flat chip (level `phecda`, top `phecda_chip`) with ten 512x64 SRAM macros and a 65-pad
ring. Since release 2.0 one layout is signed off at two speed grades: level `phecda` with the
core clock at 115 MHz and level `phecda_125` at 125 MHz.

![Routed chip, release 2.1 (run R31, the ECO's database)](runs/release_2_1_route.png)

## Release 2.1.1

Release 2.1.1 is release 2.1's chip with the core ring's TopMetal2 segments 5 um apart, as the
kit's recommended rule TM2.bR asks of TopMetal2 lines beside one wider than 5 um over a run of
more than 50 um. Release 2.1's ring has its north and south segments, two 10 um lines of VDD
(outside) and VSS (inside), 4 um apart over the whole core width, and breaks the rule at
(1338.00, 339.32) and (1338.00, 2707.36) (`phecda:drc:rule/TM2.bR`). Sign-off's DRC runs the
kit's deck with this rule and reports no marker there, so the own check `kit_rules` now judges
it on every release GDS
(implementation plan, Release 2.1.1 change).

- On release 2.1's routed database, each outer VDD segment is narrowed on its inner edge from
  10 to 9 um, and the 27 TopVia2 arrays on it are remade with the four rows of cuts that fit
  (`eco/ring_space.py`, `make eco-ring`, folder `build/eco/ring`).
- Function, RTL, register map, pinout, cells and their places, and every signal wire are
  release 2.1's. `REVISION` still reads 2.
- Only TopMetal2 and TopVia2 change on the masks; TopMetal1 and the fill of both top metals
  are equal to release 2.1's on the whole chip (`make eco-ring-masks`).

![The ring's south-west corner in release 2.1: TopMetal2 (green) VDD outside and VSS inside, 4 um apart; TopMetal1 blue, TopVia2 red (make eco-ring-picture)](runs/release_2_1_ring.png)

![The same corner in release 2.1.1: the outer VDD segment 9 um wide, 5 um from VSS, its via arrays with four rows of cuts](runs/release_2_1_1_ring.png)

Figures of this change, read on the databases that `make eco-signoff THREADS=8` rebuilt at
commit b2b4a19 (base equal to release 2.0.2's at every stage, release 2.1's ECO, then the
ring):

| Item | Release 2.1 | Release 2.1.1 |
|---|---|---|
| TopMetal2 space between the ring's VDD and VSS segments, north and south | 4.00 um over 1,993.6 um | 5.00 um |
| Outer VDD segment on TopMetal2, north and south | 10 um | 9 um |
| TopVia2 cuts of each array on those segments | 25 at a corner, 10 at a strap | 20 and 8 |
| Own check `kit_rules` (deck's TopMetal2 table with recommended rules, and TM2.bR measured) | FAIL: 0 deck markers, 2 measured pairs of 4.00 um at (1338.00, 339.32) and (1338.00, 2707.36) | PASS: 0 deck markers, 0 measured pairs |
| Layers that differ from release 2.1 (`make eco-ring-masks`) | | TopMetal2 (the two 1 um strips) and TopVia2; TopMetal1 and both top fills equal |

The kit's deck with recommended rules on finds no TM2.bR marker on release 2.1's GDS either
(KLayout 0.30.8): its rule is a separation from the wide part of the same layer, which returns
nothing for these two lines. So `kit_rules` also measures the rule as its text says, and that
part is what fails on release 2.1's GDS.

The release run is run R32 (record Release 2.1.1 run): in an empty build folder, `make
eco-base` and `make eco-finish` at b4f9f6d (base equal to release 2.0.2's at every stage,
release 2.1's ECO as in R31), then `make eco-ring` and `make eco-signoff THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record` at commit b2b4a19.

| Target | `phecda_125_eco` (8.0 ns), run R32 | `phecda_eco` (8.695 ns), run R32 |
|---|---|---|
| Sign-off | `SIGNOFF OPEN`, 29 passed, open: routing's `tool:` row | the same |
| `[frozen]` against release 2.1's database | 14 of 14: 0 cells added, removed, resized or moved, 1 net rerouted (VDD); base layers, pins, pin order, outline, Metal1 to Metal5, Via1 to Via4 and TopVia1 unchanged | the same |
| DRC, LVS | 0 markers (842 Pad.fR inside the kit's bond pad and I/O cells noted and not counted); LVS 22 of 22 | the same |
| TM2.bR (own check `kit_rules`) | pass: 0 deck markers, 0 measured pairs | one GDS |
| Own checks | 41 of 41 (see below) | |
| Worst setup, hold | +0.066 ns, +0.033 ns, as release 2.1 | the same |
| Power, sustained workload, typical | 63.488 mW (clock network 17.129 mW), as release 2.1 | 60.830 mW (16.156 mW), as release 2.1 |
| Static IR drop | 0.586 % (release 2.1: 0.583 %) | 0.558 % (0.555 %) |
| Wire length, vias | 3,561,263 um, 375,300, as release 2.1 | the same |

In run R32 `make eco-signoff` first ended with own check `kit_rules` recorded as FAIL,
although its last line read `PASS: 0 markers ...`: the own-check rule takes only `PASS` or
`PASS NAME:` as a verdict. The check's lines were changed to `PASS kit_rules:` and `FAIL
kit_rules:`, the step alone was run again on the same GDS (PASS), and on release 2.1's GDS
(FAIL, 2 markers); the other 40 own checks passed in the run. `eco-wires`, `eco-masks`,
`eco-ring-masks` and `make eco-reports` passed.

`signoff run --release` at both ECO configurations on R32: `SIGNOFF FAIL` on routing's
`tool:` row alone, 30 passed, `record` 19 of 19 (section Release 2.1.1 hand-off).

Not done for release 2.1.1: `make eco-docs` on R32, the kit's extra DRC rules and the stricter antenna
deck on the new GDS, and a second build of the ring stage in another folder. The pad list,
board timing and round-trip sheets in `doc/` are release 2.1's (run R31); the ring change
moves no pad, pin or signal wire.

## Earlier releases

### Release 2.1

Release 2.1 is release 2.0.2's chip with two changes to the ring registers, made as one
metal-only ECO on release 2.0.2's routed database with its spare cells:

- The status reads around a core reset are defined (review finding E2). From the ring write
  that sets `CONTROL.core_reset`, `ACCEPTED`, `DROPPED`, `OUTSIDE`, `GATED`, `PASS_CYCLES` and
  `STATUS` read their reset values until the first snapshot after the reset is in the ring
  registers (interface specification, Status reads around a core reset). `REVISION` reads 2.
- A configuration written together with `CONTROL.core_reset` is in effect as soon as the core
  and the lanes leave reset (review finding N7). Before, the ring side could hold a copy of
  the registers taken before that write through the whole reset, and a lane disabled in the
  write counted its events in `OUTSIDE` for about 0.6 us after it. The ring side now raises
  no configuration request while `core_reset` is set (implementation plan, Release 2.1
  change).

Every cell and its place, the layers below Metal1, the pads, TopVia1 to TopMetal2 and the
grid stay as release 2.0.2 has them. Only Metal1 to Metal5 and Via1 to Via4 change, with
their fill. One spare flop and eleven spare gates carry the change.

![Close view of the change: used spares (flop red, logic yellow) among the base cells, and the routes of the changed nets (Metal2 blue, Metal3 green, Metal4 magenta, Metal5 cyan), run R31](runs/release_2_1_cells.png)

The release run is run R31 (record Release 2.1 run): the base rebuilt from the locked files
in an empty build folder with `make eco-base THREADS=8`, equal to release 2.0.2's release
run (R26) at every stage, and `make eco-signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record` at commit de80bac. Both ECO configurations (`signoff/phecda_eco.toml`
and `signoff/phecda_125_eco.toml`) ended `SIGNOFF OPEN` with 29 checks passed and routing
open on its `tool:` row alone, all 40 own checks passed, and every slack of every mode and
corner equals release 2.0.2's to 1 ps. The release commit changes only documents, records,
`runs/signoff.csv`, the pictures and `signoff/pending`.

#### Targets

| Target | Bound | `phecda_125_eco` (8.0 ns), run R31 | `phecda_eco` (8.695 ns), run R31 |
|---|---|---|---|
| Sign-off | every check passes but routing's `tool:` row | `SIGNOFF OPEN`, 29 passed, open: routing | `SIGNOFF OPEN`, 29 passed, open: routing |
| Frozen base (`[frozen]` against the rebuilt 2.0.2 database) | 0 cells added, removed, resized or moved, at most 500 nets rerouted, base layers, pins, pin order, outline and TopVia1 to TopMetal2 kept | 8 of 8: 0, 0, 0, 0, 41 nets rerouted | the same |
| Own checks | all pass at both grades, scan shift through every chain with the spare flops | 40 of 40 (both grades in one run); chains of 1,405 to 1,410 flops | |
| Worst setup and hold, every mode and corner | at least 0.02 ns, the depth outputs included | setup +0.066 ns (depth window, slow), hold +0.033 ns (fast) | the same figures |
| Round trip | 6 cycles for every port and bank; positive slack at every bank stage and corner | 6 cycles, 32 of 32 pairs; every bank stage positive at every corner (own check bank_slack) | the same |
| Sustained run | 8.0 ns: at least 0.799 events per cycle, 0 lost, at most 2,300 update cycles; 8.695 ns: 0.8695, 0, 2,138 | 0.8000, 0, 2,138 | 0.8695, 0, 2,138 |
| Power, sustained workload, typical | at most 67.0 mW at 125 MHz, 63.9 mW at 115 MHz | 63.49 mW, clock network 17.13 mW | 60.83 mW, clock network 16.16 mW |
| Cell area | at most 1,141,000 um2 with the spare cells | 1,080,444 um2 (2.0.2's cells); utilization 56.22 % placed and routed, 54.73 % of the placed scan netlist | |
| `clk_core` at slow (own check clock_arrival) | latest register at most 3.5 ns, spread at most 0.6 ns, every SRAM clock pin 0.4 to 1.0 ns ahead of each of its DOUT registers | 3.177 ns, 0.401 ns; SRAM leads 0.411 to 0.777 ns over every DOUT register (bank 2's `dout[0]` on its new leaf) | the same tree |
| Clock-pin slew (own check clock_tree) | 150 ps at every tree pin, every corner and mode; the clock pads' output nets 208 ps at slow | pass at every corner and mode; at slow the clock pads' output nets 180.6 to 183.7 ps, every other pin within 150 ps | the same |
| DRC | 0, the stricter antenna deck 0, the kit's extra rules 0 | 0 (both levels); the stricter antenna deck 0 markers; the kit's extra rules 0 markers (842 Pad.fR markers inside the kit's bond pad and I/O cells noted and not counted, as in every release) | |
| Masks | only Metal1 to Metal5, Via1 to Via4 and their fill change | 13 of 57 layers differ, all of them metal, via or metal fill; front end and top layers equal (`make eco-masks`) | |
| Wires outside the change | equal to release 2.0.2's | 43,915 of 43,956 nets equal; the 41 that differ are all nets of the change (`make eco-wires`) | |
| Bench at each level | 12 runs pass, and the change's checks fail on the RTL without it | 12 of 12; coverage 99.46 % lines, 97.78 % branches; mutants 90 % (75 % of control); the status reads failed 4 runs on release 2.0.2's RTL (the first candidate's bench, not run again), the configuration check fails `reset_phases` on the RTL without its fix | the same |

#### Release 2.0.2 and 2.1

| Figure | 2.0.2 (run R26, d92aeb0) | 2.1 (run R31, de80bac) |
|---|---|---|
| Spare cells used | none | 12 of 1,495: 1 flop, 3 `nor2`, 3 `inv`, 2 `a21oi`, 1 `nor4`, 2 `mux2`, in clusters 2_8, 2_7 and 3_8 |
| Cells added, removed, resized, moved | | 0, 0, 0, 0 (`[frozen]`, both levels) |
| Nets rerouted | | 41 differ from R26's (`[frozen]` figure, and `eco/wires.py compare`): 12 new, 1 removed (the flop's old scan output), 17 base nets whose pins changed (2 of them clock leaves that gained a sink), 7 tie nets, 2 of the 3 neighbours that the router released (the third came out as before), 2 clock leaves pruned; every other net's wires are equal to R26's |
| Masks that change | | Metal1 to Metal5, Via1 to Via4 and the metal fill; no front-end or top layer |
| Wire length, vias | 3,558,876 um, 375,163 | 3,561,263 um, 375,300 |
| Setup and hold, every mode and corner, both grades | setup +0.066 ns (depth window, slow), hold +0.033 ns (fast) | equal to R26's to 1 ps at every mode and corner of both levels (`make eco-reports`) |
| Power, sustained workload, typical | 63.49 mW at 125 MHz, 60.84 mW at 115 MHz | 63.49 mW, 60.83 mW |
| Clock network power | 17.13 mW at 125 MHz, 16.16 mW at 115 MHz | 17.13 mW, 16.16 mW |
| `clk_core` register arrival at slow | latest 3.177 ns, spread 0.401 ns | latest 3.177 ns, spread 0.401 ns |
| SRAM clock lead over each DOUT register, slow | 0.396 to 0.777 ns (bank 2 `dout[0]`) | 0.411 to 0.777 ns (bank 2's `dout[0]` on a later leaf) |
| Static IR drop, 115 MHz and 125 MHz workloads | 0.555 %, 0.583 % | 0.555 %, 0.583 % |
| Stricter antenna deck | 0 markers | 0 markers |
| Bench at each level | 12 runs, release 1.2's bench | 12 runs with the new checks, all pass; the status reads failed 4 runs on release 2.0.2's RTL, and `reset_phases` fails on the RTL without the configuration fix |
| `REVISION` | 1 | 2 |

#### Closed and open

Closed in release 2.1: the status reads around a core reset (review finding E2) and the
configuration copy across a core reset (finding N7), each with a bench check that fails on
the RTL without it; the metal-only ECO with `[frozen]` at both levels (0 cells added,
removed, resized or moved), wires outside the change and front-end masks equal to release
2.0.2's; every slack, power and clock figure of release 2.0.2 held; the SRAM lead of bank 2's
DOUT register of bit 0, which release 2.0.2 missed by 4 ps, met by a metal clock move.
`signoff run --release` at each ECO configuration on run R31's database ended `SIGNOFF FAIL`
on the routing `tool:` row alone, which fails at a release, with 30 checks passed, `lock`,
`goals` and `record` (19 of 19) among them.

Open:

- Routing's top-layer item at both levels, a `tool:` row as in every release (signoff 1.6d
  counts the 45 bond pad pins; tried again in run R31); `route_layers` stands in. So neither
  level can reach `SIGNOFF PASS`.
- The clock pads' output nets cannot reach 150 ps at slow with the kit's input pad cell. The
  own check holds them to 208 ps there (worst 183.7 ps).
- Review finding G11 (one bench run at 8.0 ns), and the weaknesses listed under Status.


### Release 2.0.2

Release 2.0.2 is release 2.0.1's chip (function, RTL, register map, pinout, outline, pad ring,
ten SRAMs, spare cells, constraints, both speed grades, placement and clock trees) routed
again with an antenna repair that counts the SRAM's own metal behind its inputs. The kit's
antenna deck counts that metal and OpenROAD's checker does not, so release 2.0.1's GDS had
one SRAM input, bank 7's `A_ADDR[4]`, at a cumulative ratio of 202.9 against 200 in the
stricter deck, which the checker read at 140.97 (record SRAM inputs and the stricter antenna
deck). What changed against release 2.0.1:

- The antenna margin, by which the flow lowers the cumulative limits while it repairs
  antennas after detailed routing and in each ECO round, is now the largest of the cells'
  own Metal1 pin ratios (3.9) and the `ANTENNAMAXAREACAR` of the SRAM's inputs (70.25,
  `A_ADDR[5]`). Every net is held to 129.7 of routed metal, which adds 400 diodes (699 in
  all).
- Stages `1_synth` to `8_grt` are equal to release 2.0.1's; the layout differs from
  detailed routing on (implementation plan, Antenna margin for the SRAM inputs).

The release run is run R26 (record Release 2.0.2 run): `make signoff THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record` in a clean clone of commit d92aeb0 with an empty build
folder. Both levels ended `SIGNOFF OPEN` with 28 checks passed and routing open on its
`tool:` row alone, and all 40 own checks passed. The release commit changes only documents,
records and the open items of `signoff/pending`.

#### Release 2.0.2 targets

| Target | Bound | `phecda_125` (8.0 ns), run R26 | `phecda` (8.695 ns), run R26 |
|---|---|---|---|
| Sign-off | every check passes but routing's `tool:` row | `SIGNOFF OPEN`, 28 passed, open: routing | `SIGNOFF OPEN`, 28 passed, open: routing |
| Own checks | all pass at both grades, scan shift through every chain with the spare flops | 40 of 40 (both grades in one run); chains of 1,405 to 1,410 flops | |
| Worst setup and hold, every mode and corner | at least 0.02 ns, the depth outputs included | setup +0.066 ns (depth window, slow), hold +0.033 ns (fast) | the same figures |
| Round trip | 6 cycles for every port and bank; positive slack at every bank stage and corner | 6 cycles, 32 of 32 pairs; every bank stage positive at every corner (own check bank_slack) | the same |
| Sustained run | 8.0 ns: at least 0.799 events per cycle, 0 lost, at most 2,300 update cycles; 8.695 ns: 0.8695, 0, 2,138 | 0.8000, 0, 2,138 | 0.8695, 0, 2,138 |
| Power, sustained workload, typical | at most 67.0 mW at 125 MHz, 63.9 mW at 115 MHz | 63.49 mW, clock network 17.13 mW | 60.84 mW, clock network 16.16 mW (1.2: 19.21 mW) |
| Cell area | at most 1,141,000 um2 with the spare cells | 1,080,444 um2; utilization 56.22 % placed and routed, 54.73 % of the placed scan netlist | |
| `clk_core` at slow (own check clock_arrival) | latest register at most 3.5 ns, spread at most 0.6 ns, every SRAM clock pin 0.4 to 1.0 ns ahead of each of its DOUT registers | 3.177 ns, 0.401 ns; SRAM leads 0.396 to 0.777 ns: missed by 4 ps, bank 2's DOUT register of bit 0 at 0.396 ns (the check judged each SRAM's mean, 0.423 to 0.711 ns, and passed; judged register by register it fails) | the same tree |
| Clock-pin slew (own check clock_tree) | 150 ps at every tree pin, every corner and mode; the clock pads' output nets 208 ps at slow | slow: 137.4 ps off the pad nets, pad nets 180.6 to 183.7 ps; typical 116.0 ps; fast 82.2 ps | the same |
| DRC | 0, the stricter antenna deck 0, the kit's extra rules 0 | 0 (both levels); the stricter antenna deck 0 markers; the kit's extra rules 0 markers (842 Pad.fR markers inside the kit's bond pad and I/O cells noted and not counted, as in every release) | |
| Repeatable build | two builds at one commit and thread count equal at every stage | runs R26 and R27 at d92aeb0, `THREADS=8`: equal at every stage from `1_synth` to `9_fix`, `10_final` DEF and netlist equal, GDS equal by `strmcmp` | |

#### Release 1.2, 2.0, 2.0.1 and 2.0.2

| Figure | 1.2 (run E1, 3862d36) | 2.0 (run R13, b95d0af) | 2.0.1 (run R21, be4bb44) | 2.0.2 (run R26, d92aeb0) |
|---|---|---|---|---|
| Cells placed and routed | 43,855 | 44,691 | 44,814 | 45,257 |
| Cell area | 1,079,185 um2 | 1,083,696 um2, with the spare cells | 1,077,861 um2, with the spare cells | 1,080,444 um2, with the spare cells |
| Antenna diodes | not counted | not counted | 299 | 699 |
| Spare cells | none | 115 clusters, 1,495 cells (230 flops), and 460 fillers kept free | the same | the same |
| `clk_core` register arrival at slow, sign-off parasitics (own check clock_arrival) | latest 6.162 ns, spread 3.025 ns | latest 3.057 ns, spread 0.323 ns | latest 3.174 ns, spread 0.393 ns | latest 3.177 ns, spread 0.401 ns |
| SRAM clock lead over the DOUT registers at slow (means) | 0.478 to 0.806 ns | 0.507 to 0.721 ns | 0.418 to 0.711 ns | 0.423 to 0.711 ns |
| Clock-pin slew, worst tree pin, typical | 127.2 ps | 141.4 ps (`clkhead_bank5_1374/A`) | 114.8 ps (the `clk_core` pad output) | 116.0 ps (the `lane0_clk` pad output) |
| Clock-pin slew, worst tree pin off the pad nets, slow | not read | 222.3 ps, 119 pins over 150 ps | 136.3 ps (`clk_core_r21_l0_1929/A`) | 137.4 ps (the same pin) |
| Clock network power, 115 MHz workload | 19.21 mW | 18.16 mW (19.27 mW on the 125 MHz workload) | 16.17 mW (17.14 mW on the 125 MHz workload) | 16.16 mW (17.13 mW on the 125 MHz workload) |
| Power, typical, 115 MHz workload | 62.71 mW | 62.83 mW | 60.84 mW | 60.84 mW |
| Power, typical, 125 MHz workload | not run | 65.62 mW | 63.50 mW | 63.49 mW |
| Setup, `func`, slow / typ / fast, at 115 MHz | +0.370 / +0.752 / +0.938 ns | +0.065 / +0.571 / +0.847 ns (the depth window; registers +1.114 ns at slow) | +0.066 / +0.571 / +0.848 ns (the depth window; registers +0.840 ns at slow) | +0.066 / +0.571 / +0.848 ns (the depth window; registers +0.850 ns at slow) |
| Setup, `func`, slow / typ / fast, at 125 MHz | not run | +0.065 / +0.571 / +0.847 ns (the depth window; registers +0.419 ns at slow) | +0.066 / +0.571 / +0.848 ns (the depth window; registers +0.145 ns at slow, bank 2 `init_busy` to its clock gate) | +0.066 / +0.571 / +0.848 ns (the depth window; registers +0.155 ns at slow, the same path) |
| Hold, `func`, slow / typ / fast (2.0 on: both grades) | +0.198 / +0.110 / +0.046 ns | +0.199 / +0.109 / +0.048 ns | +0.144 / +0.083 / +0.032 ns | +0.145 / +0.084 / +0.033 ns |
| Setup, `shift` and `capture`, slow / typ / fast | +1.779 / +1.067 / +0.649 ns | +0.702 / +0.381 / +0.183 ns | +0.761 / +0.412 / +0.203 ns | +0.758 / +0.411 / +0.202 ns |
| Hold, `shift` and `capture`, slow / typ / fast | +0.149 / +0.082 / +0.046 ns | +0.199 / +0.109 / +0.048 ns | +0.144 / +0.083 / +0.032 ns | +0.145 / +0.084 / +0.033 ns |
| Wire length, vias | 3,510,727 um, 365,684 | 3,577,189 um, 374,419 | 3,557,134 um, 373,954 | 3,558,876 um, 375,163 |
| Scan chain lengths | 1,376 to 1,385 | 1,405 to 1,410 | 1,405 to 1,410 | 1,405 to 1,410 |
| Static IR drop, current density | 0.48 %, 36.7 % of the limit | 0.56 % (0.59 % at 125 MHz), 51.2 % of the limit (VSS, Metal1) | 0.56 % (0.58 % at 125 MHz), 52.6 % of the limit (VSS, Metal1) | 0.56 % (0.58 % at 125 MHz), 52.0 % of the limit (VSS, Metal1) |
| Stricter antenna deck | 0 markers | 0 markers | 10 markers | 0 markers |

#### Release 2.0.2, closed and open

Closed in release 2.0.2: the stricter antenna deck (0 markers), and with it every target of
the table above but the routing `tool:` row and the SRAM lead of one DOUT register (bank 2,
0.396 ns against 0.4 ns), which the own check missed while it judged each SRAM's mean. The clock-pin slew, clock arrival, power and
timing of release 2.0.1 hold on the new routes. `signoff run --release` at
each level on run R26's database (in R26's clone, with the locked copy beside it) ended
`SIGNOFF FAIL` on the routing `tool:` row alone, which fails at a release, with 29 checks
passed, `lock` and `record` (19 of 19) among them.

Open:

- Routing's top-layer item at both levels, a `tool:` row as in every release (signoff 1.6d
  counts the 45 bond pad pins; tried again in run R24); `route_layers` stands in. So neither
  level can reach `SIGNOFF PASS`.
- The clock pads' output nets cannot reach 150 ps at slow with the kit's input pad cell. The
  own check holds them to 208 ps there (worst 183.7 ps).
- Bank 2's DOUT register of bit 0 sees its SRAM clock 0.396 ns ahead, 4 ps under the 0.4 ns
  target (own check clock_arrival, judged register by register from release 2.1 on).
- Review finding E2 (a status read around a core reset) and G11 (one bench run at 8.0 ns),
  and the weaknesses listed under Status.

### Release 2.0.1

Release 2.0.1 is release 2.0's chip (function, RTL, register map, pinout, outline, pad ring,
ten SRAMs, spare cells, constraints and both speed grades) laid out again in every layer with
its clock trees rebuilt, so that every tree pin meets the 150 ps clock-pin limit at the slow
corner as well as at typical, and with less clock power than release 2.0. One database is
judged by sign-off at both levels, `phecda` with `clk_core` at 8.695 ns and `phecda_125` at 8.0 ns
(Phecda-DSP implementation plan, Clock-pin slew at the slow corner). What changed against
release 2.0:

- Each clock gate drives a `buf_4` on the nearest free site, which drives the gate's head.
  Release 2.0's `sg13g2_slgcp_1` gates drove `buf_16` heads up to 82 um away, with up to
  222 ps of slew at slow.
- Leaf groups are split to at most 150 um in width plus height, which keeps the spare flops
  out of their neighbours' leaves, and a wider `buf_4` of the lane and ring trees becomes a
  `buf_8`.
- Clock lines take a repeater every 480 um at most (650 um before).
- Each lane and ring clock mux stands within 100 um of its pad and drives a `buf_8` beside
  it, and a `buf_4` stands ahead of the `clk_core` spine.
- Lines are padded by `buf_4` stages ahead of their heads, where release 2.0 put `buf_16`
  stages behind them. The clock network takes 2.1 mW less than release 2.0's at 125 MHz.
- The ECO buffers a clock net whose routed slew at slow is over 140 ps, splitting a net of
  several loads in two.
- The own check `clock_tree` holds every tree pin to 150 ps at every corner. At slow, the
  output nets of the four clock pads are held to 208 ps instead, because the kit's input pad
  cell gives 208 ps of fall transition there at its least tabulated load.

The release run is run R21 (record Release 2.0.1 run): `make signoff THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record` in a clean clone of commit be4bb44 with an empty build
folder. Both levels ended `SIGNOFF OPEN` with 28 checks passed and routing open on its
`tool:` row alone, and all 40 own checks passed. The release commit changes only documents,
records and the open items of `signoff/pending`.

#### Release 2.0.1 targets

| Target | Bound | `phecda_125` (8.0 ns), run R21 | `phecda` (8.695 ns), run R21 |
|---|---|---|---|
| Sign-off | every check passes but routing's `tool:` row | `SIGNOFF OPEN`, 28 passed, open: routing | `SIGNOFF OPEN`, 28 passed, open: routing |
| Own checks | all pass at both grades, scan shift through every chain with the spare flops | 40 of 40 (both grades in one run); chains of 1,405 to 1,410 flops | |
| Worst setup and hold, every mode and corner | at least 0.02 ns, the depth outputs included | setup +0.066 ns (depth window, slow), hold +0.032 ns (fast) | the same figures |
| Round trip | 6 cycles for every port and bank; positive slack at every bank stage and corner | 6 cycles, 32 of 32 pairs; every bank stage positive at every corner (own check bank_slack) | the same |
| Sustained run | 8.0 ns: at least 0.799 events per cycle, 0 lost, at most 2,300 update cycles; 8.695 ns: 0.8695, 0, 2,138 | 0.8000, 0, 2,138 | 0.8695, 0, 2,138 |
| Power, sustained workload, typical | at most 67.0 mW at 125 MHz, 63.9 mW at 115 MHz | 63.50 mW, clock network 17.14 mW | 60.84 mW, clock network 16.17 mW (1.2: 19.21 mW) |
| Cell area | at most 1,141,000 um2 with the spare cells | 1,077,861 um2; utilization 56.16 % placed and routed, 54.73 % of the placed scan netlist | |
| `clk_core` at slow (own check clock_arrival) | latest register at most 3.5 ns, spread at most 0.6 ns, SRAM lead 0.4 to 1.0 ns | 3.174 ns, 0.393 ns, 0.418 to 0.711 ns | the same tree |
| Clock-pin slew (own check clock_tree) | 150 ps at every tree pin, every corner and mode; the clock pads' output nets 208 ps at slow | slow: 136.3 ps off the pad nets, pad nets 180.6 to 183.3 ps; typical 114.8 ps; fast 82.3 ps | the same |
| DRC | 0, the stricter antenna deck 0, the kit's extra rules 0 | 0 (both levels); **the stricter antenna deck 10 markers**, all on one SRAM input gate at a cumulative ratio of 202.9 against 200; the kit's extra rules 0 markers (842 Pad.fR markers inside the kit's bond pad and I/O cells noted and not counted, as in every release) | |
| Repeatable build | two builds at one commit and thread count equal at every stage | runs R21 and R22 at be4bb44, `THREADS=8`: equal at every stage from `1_synth` to `9_fix`, `10_final` DEF and netlist equal, GDS equal by `strmcmp` | |

#### Release 1.2, 2.0 and 2.0.1

| Figure | 1.2 (run E1, 3862d36) | 2.0 (run R13, b95d0af) | 2.0.1 (run R21, be4bb44) |
|---|---|---|---|
| Cells placed and routed | 43,855 | 44,691 | 44,814 |
| Cell area | 1,079,185 um2 | 1,083,696 um2, with the spare cells | 1,077,861 um2, with the spare cells |
| Spare cells | none | 115 clusters, 1,495 cells (230 flops), and 460 fillers kept free | the same |
| `clk_core` register arrival at slow, sign-off parasitics (own check clock_arrival) | latest 6.162 ns, spread 3.025 ns | latest 3.057 ns, spread 0.323 ns | latest 3.174 ns, spread 0.393 ns |
| SRAM clock lead over the DOUT registers at slow (means) | 0.478 to 0.806 ns | 0.507 to 0.721 ns | 0.418 to 0.711 ns |
| Clock-pin slew, worst tree pin, typical | 127.2 ps | 141.4 ps (`clkhead_bank5_1374/A`) | 114.8 ps (the `clk_core` pad output) |
| Clock-pin slew, worst tree pin off the pad nets, slow | not read | 222.3 ps, 119 pins over 150 ps | 136.3 ps (`clk_core_r21_l0_1929/A`) |
| Clock network power, 115 MHz workload | 19.21 mW | 18.16 mW (19.27 mW on the 125 MHz workload) | 16.17 mW (17.14 mW on the 125 MHz workload) |
| Power, typical, 115 MHz workload | 62.71 mW | 62.83 mW | 60.84 mW |
| Power, typical, 125 MHz workload | not run | 65.62 mW | 63.50 mW |
| Setup, `func`, slow / typ / fast, at 115 MHz | +0.370 / +0.752 / +0.938 ns | +0.065 / +0.571 / +0.847 ns (the depth window; registers +1.114 ns at slow) | +0.066 / +0.571 / +0.848 ns (the depth window; registers +0.840 ns at slow) |
| Setup, `func`, slow / typ / fast, at 125 MHz | not run | +0.065 / +0.571 / +0.847 ns (the depth window; registers +0.419 ns at slow) | +0.066 / +0.571 / +0.848 ns (the depth window; registers +0.145 ns at slow, bank 2 `init_busy` to its clock gate) |
| Hold, `func`, slow / typ / fast (2.0 and 2.0.1: both grades) | +0.198 / +0.110 / +0.046 ns | +0.199 / +0.109 / +0.048 ns | +0.144 / +0.083 / +0.032 ns |
| Setup, `shift` and `capture`, slow / typ / fast | +1.779 / +1.067 / +0.649 ns | +0.702 / +0.381 / +0.183 ns | +0.761 / +0.412 / +0.203 ns |
| Hold, `shift` and `capture`, slow / typ / fast | +0.149 / +0.082 / +0.046 ns | +0.199 / +0.109 / +0.048 ns | +0.144 / +0.083 / +0.032 ns |
| Wire length, vias | 3,510,727 um, 365,684 | 3,577,189 um, 374,419 | 3,557,134 um, 373,954 |
| Scan chain lengths | 1,376 to 1,385 | 1,405 to 1,410 | 1,405 to 1,410 |
| Static IR drop, current density | 0.48 %, 36.7 % of the limit | 0.56 % (0.59 % at 125 MHz), 51.2 % of the limit (VSS, Metal1) | 0.56 % (0.58 % at 125 MHz), 52.6 % of the limit (VSS, Metal1) |

#### Release 2.0.1, closed and open

Closed in release 2.0.1: the clock-pin slew at the slow corner, at every tree pin but the
four clock pads' output nets, in every mode (review rows C1 to C6, and P1 to P6 for the
cheaper padding; Phecda-DSP design review); the workload power at both grades with the
cheaper padding; and every target in the table above but the routing `tool:` row and the
stricter antenna deck. `signoff run --release` at each level on run R21's
database (in R21's clone, with the locked copy beside it) ended `SIGNOFF FAIL` on the routing
`tool:` row alone, which fails at a release, with 29 checks passed, `lock` and `record` (19 of
19) among them.

Open:

- The stricter antenna deck found 10 markers on R21's GDS, where release 2.0 had none. They
  all lie on one gate inside bank 7's SRAM, behind pin `A_ADDR[4]` (net `net16207`), at a
  cumulative ratio of 202.9 against 200 at Metal3: 125 um of routed Metal3 before the driver
  joins on Metal4, on top of the SRAM's own 61.6. OpenROAD's check read the route at 140.97,
  since it leaves the SRAM's own metal out, and sign-off's passed it too. This release's
  records first put the gate behind `A_BIST_ADDR[5]` on a tie net, and a diode beside every
  tie cell into an SRAM (run R23, not committed) left the markers as they were. Release 2.0.2
  closes it (record SRAM inputs and the stricter antenna deck).
- The clock pads' output nets cannot reach 150 ps at slow with the kit's input pad cell. The
  own check holds them to 208 ps there (worst 183.3 ps).
- Routing's top-layer item at both levels, a `tool:` row as in every release (signoff 1.6d
  counts the 45 bond pad pins); `route_layers` stands in. So neither level can reach
  `SIGNOFF PASS`.
- Bank 2's DOUT register of bit 0 sees its SRAM clock 0.396 ns ahead, 4 ps under the 0.4 ns
  target (own check clock_arrival, judged register by register from release 2.1 on).
- Review finding E2 (a status read around a core reset) and G11 (one bench run at 8.0 ns),
  and the weaknesses listed under Status.

### Release 2.0

Release 2.0 is release 1.2's chip (function, register map with `REVISION` reading 1, pinout,
outline, pad ring and ten SRAMs) laid out again in every layer and closed at 125 MHz. One
database is signed off at two levels: `phecda` with `clk_core` at 8.695 ns and `phecda_125`
at 8.0 ns (Phecda-DSP implementation plan, Release 2.0 change). What changed:

- The RTL holds release 1.2's patch, and no other RTL change was needed (record 125 MHz trial).
- Constraints by grade: `constraints/grade_115.sdc` and `grade_125.sdc` set the core period
  and the crossing bound, and the functional constraints take both. The flow closes to the
  125 MHz grade. In shift the tester holds `frame_start` and `ring_in` low, which takes the
  4 to 6 ns of hold delay cells of release 1.2 off their functional paths.
- A designed `clk_core` tree: a spine from the pad to a root, buf_16 lines to 600 um regions
  and to the clock gates, fanout-8 subtrees, lines padded until their register means meet,
  SRAM lines for a lead of about 0.55 ns that end beside the SRAM's keep-out, and the lane and
  ring mux test inputs from the spine head. Clock nets are routed on Metal4 and Metal5.
- 115 spare clusters (230 scan flops with D tied low, 1,265 gates, 460 fillers kept free) on
  a 178.7 x 179.7 um grid, every site within 125.3 um of a spare flop and 115.6 um of a spare
  gate, in eight scan chains of 1,405 to 1,410 flops; the spare list is a hand-off view.
- The bench runs its existing cases at 8.695 ns at both levels, and a sustained case made by
  the model at 8.0 ns is the 125 MHz level's workload.

The release run is run R13 (record Release 2.0 run): `make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record` in a clean clone of commit b95d0af with an empty build folder. Both
levels ended `SIGNOFF OPEN` with 27 checks passed and routing open on its `tool:` row alone,
and all 40 own checks passed. The release commit changes only documents and records.

#### Release 2.0 targets

| Target | Bound | `phecda_125` (8.0 ns), run R13 | `phecda` (8.695 ns), run R13 |
|---|---|---|---|
| Sign-off | every check passes but routing's `tool:` row | `SIGNOFF OPEN`, 27 passed, open: routing | `SIGNOFF OPEN`, 27 passed, open: routing |
| Own checks | all pass at both grades, scan shift through every chain with the spare flops | 40 of 40 (both grades in one run); chains of 1,405 to 1,410 flops | |
| Worst setup and hold, every mode and corner | at least 0.02 ns, the depth outputs included | setup +0.065 ns (depth window, slow), hold +0.048 ns (fast) | the same figures |
| Round trip | 6 cycles for every port and bank; positive slack at every bank stage and corner | 6 cycles, 32 of 32 pairs; every bank stage positive at every corner (own check bank_slack) | the same |
| Sustained run | 8.0 ns: at least 0.799 events per cycle, 0 lost, at most 2,300 update cycles; 8.695 ns: 0.8695, 0, 2,138 | 0.8000, 0, 2,138 | 0.8695, 0, 2,138 |
| Power, sustained workload, typical | at most 67.0 mW at 125 MHz, 63.9 mW at 115 MHz | 65.62 mW, clock network 19.27 mW | 62.83 mW, clock network 18.16 mW (1.2: 19.21 mW) |
| Cell area | at most 1,141,000 um2 with the spare cells | 1,083,696 um2; utilization 56.29 % placed and routed, 54.73 % of the placed scan netlist | |
| `clk_core` at slow (own check clock_arrival) | latest register at most 3.5 ns, spread at most 0.6 ns, SRAM lead 0.4 to 1.0 ns | 3.057 ns, 0.323 ns, 0.507 to 0.721 ns | the same tree |
| DRC | 0, the stricter antenna deck 0, the kit's extra rules 0 | 0 (both levels); the stricter antenna deck 0 markers; the kit's extra rules 0 markers (842 Pad.fR markers inside the kit's bond pad and I/O cells noted and not counted, as in every release) | |
| Repeatable build | two builds at one commit and thread count equal at every stage | runs R13 and R14 at b95d0af, `THREADS=8`: equal at every stage from `1_synth` to `9_fix`, `10_final` DEF and netlist equal, GDS equal by `strmcmp` | |

#### Release 1.2 against release 2.0

| Figure | 1.2 (run E1, 3862d36) | 2.0 (run R13, b95d0af) |
|---|---|---|
| Cells placed and routed | 43,855 | 44,691 |
| Cell area | 1,079,185 um2 | 1,083,696 um2, with the spare cells |
| Spare cells | none | 115 clusters, 1,495 cells (230 flops), and 460 fillers kept free |
| `clk_core` register arrival at slow, sign-off parasitics (own check clock_arrival) | latest 6.162 ns, spread 3.025 ns | latest 3.057 ns, spread 0.323 ns |
| SRAM clock lead over the DOUT registers at slow (means) | 0.478 to 0.806 ns | 0.507 to 0.721 ns |
| Clock-pin slew, typical, worst pin of the trees | 127.2 ps | 141.4 ps (`clkhead_bank5_1374/A`) |
| Clock network power, 115 MHz workload | 19.21 mW | 18.16 mW (19.27 mW on the 125 MHz workload) |
| Power, typical, 115 MHz workload | 62.71 mW | 62.83 mW |
| Power, typical, 125 MHz workload | not run | 65.62 mW |
| Setup, `func`, slow / typ / fast, at 115 MHz | +0.370 / +0.752 / +0.938 ns | +0.065 / +0.571 / +0.847 ns (the depth window; registers +1.114 ns at slow) |
| Setup, `func`, slow / typ / fast, at 125 MHz | not run | +0.065 / +0.571 / +0.847 ns (the depth window; registers +0.419 ns at slow) |
| Hold, `func`, slow / typ / fast (2.0: both grades) | +0.198 / +0.110 / +0.046 ns | +0.199 / +0.109 / +0.048 ns |
| Setup, `shift` and `capture`, slow / typ / fast | +1.779 / +1.067 / +0.649 ns | +0.702 / +0.381 / +0.183 ns |
| Hold, `shift` and `capture`, slow / typ / fast | +0.149 / +0.082 / +0.046 ns | +0.199 / +0.109 / +0.048 ns |
| Wire length, vias | 3,510,727 um, 365,684 | 3,577,189 um, 374,419 |
| Scan chain lengths | 1,376 to 1,385 | 1,405 to 1,410 |
| Static IR drop, current density | 0.48 %, 36.7 % of the limit | 0.56 % (0.59 % at 125 MHz), 51.2 % of the limit (VSS, Metal1) |

The worst test-mode setup path in 2.0 is a lane input at fast (`lane0_data[3]` to its
falling-edge register, +0.183 ns), as in 1.2 (`lane1_data[9]`, +0.649 ns). Why it lost
0.47 ns was not traced in this release; every mode stays above the 0.02 ns margin.

#### Release 2.0, closed and open

Closed in release 2.0: the 125 MHz trial and its worst paths; the designed `clk_core` tree
with its budget, arrival, spread, SRAM lead and clock-pin slew at typical; the input hold in
shift; the spare cells, their list and the chains; own checks at both grades; the review rows
S1 to S6 and G1 to G12 (Phecda-DSP design review, Release 2.0 change); and every target in the
table above but the routing `tool:` row. `signoff run --release` at each level on run R13's
database (in R13's clone, with the locked copy beside it) ended `SIGNOFF FAIL` on the routing
`tool:` row alone, which fails at a release, with 29 checks passed, `lock` and `record` (19 of
19) among them.

Open:

- Routing's top-layer item at both levels, a `tool:` row as in every release (signoff 1.6d
  counts the 45 bond pad pins); `route_layers` stands in. So neither level can reach
  `SIGNOFF PASS`.
- Clock-pin slew at the slow corner, read against 150 ps: release 2.0 applies the 150 ps
  limit at typical, as sign-off does, and at slow holds every pin to its Liberty limit. At
  slow 119 tree pins in `func` read over 150 ps (worst 222.3 ps at bank 5's gate head; the
  clock pads and the spare flops' leaves among them). Release 2.0.1 rebuilds the trees for it.
- Review finding E2 (a status read around a core reset) and G11 (one bench run at 8.0 ns),
  as listed under Status.

### Release 1.2

Release 1.2 is release 1.1.1 with two register-map fields, made as a functional ECO on release
1.1.1's routed database. `STATUS` bits 4 and 5 (`lane_overflow[1:0]`) tell which lane dropped
events since the last reset of the core, and `REVISION` (0x05) reads 1, where release 1.1.1
reads 0 (interface specification, Registers and Lane overflow flags). The frozen RTL, scripts
and constraints still build release 1.1.1. The change is an RTL patch and a bench patch in
`eco/`, which make applies to a copy of the tree, and the ECO scripts in `eco/` move the
difference between the two synthesized netlists into the routed base. Every base cell keeps
its place, and 21 cells took the place of fillers beside their logic.

![ECO cells: flops red, logic yellow, base cells grey, fillers dark](runs/eco_cells.png)

Its run (record Release 1.2 ECO run, run E1) is `make eco-signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record` in a clean clone at commit 3862d36 with an empty build folder. It ended
`SIGNOFF OPEN` with 28 checks passed and routing open on its `tool:` row alone, as in 1.1.1, and
all 16 own checks passed on the ECO's database.

| Target | Bound | Measured (run E1) |
|---|---|---|
| Sign-off, `signoff/phecda_eco.toml` | every check passes but the routing `tool:` row | `SIGNOFF OPEN`, 28 passed, routing open on its `tool:` row; `frozen`, `equiv` and `rtl` against the patched RTL pass |
| Own checks on the ECO's database | 16 of 16 | 16 of 16, the scan shift simulation through all eight chains with the new flops |
| Cells added | at most 100 | 21 |
| Cells removed, moved | 0 | 0 and 0 |
| Nets rerouted | at most 500 | 88 |
| Setup and hold, every mode and corner | at least 0.02 ns, and within 0.02 ns of 1.1.1 | setup +0.370 ns, hold +0.046 ns at worst; no scene moved by more than 0.001 ns |
| Power, sustained workload, typical | at most 63.0 mW | 62.71 mW (19.21 mW clock) |
| Bench figures | 0.8695 events per cycle, 0 lost, 2,138 update cycles | 0.8695, 0, 2,138 |
| Bank round trip | 6 cycles for every port and bank | 6 cycles, 32 of 32 pairs |
| Rebuilt base | equal to release 1.1.1's database | every stage from `1_synth` to `9_fix` equal to run S1; `10_final.def` SHA-256 `0e145bbc...`, run S1's |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.46% lines, 97.70% branches; 27 of 30, 15 of 20 |

| Figure | 1.1.1 (run S1, dfb2b57) | 1.2 (run E1, 3862d36) |
|---|---|---|
| Cells placed and routed | 43,834 | 43,855 |
| Cell area | 1,078,612 um2 | 1,079,185 um2 |
| Cells added by kind | | 6 sg13g2_sdfrbpq_1, 4 mux2, 3 a21o, 2 or4, 2 or2, and2, and3, inv, nor2 (a cloned driver) |
| Nets rerouted | | 88 |
| Scan chain lengths | 1,378, 1,381, 1,381, 1,381, 1,376, 1,381, 1,381, 1,379 | chain 7 1,385, the others unchanged |
| Power, typical | 62.68 mW | 62.71 mW |
| Setup, `func`, slow / typ / fast | +0.370 / +0.752 / +0.938 ns | +0.370 / +0.752 / +0.938 ns |
| Hold, `func`, slow / typ / fast | +0.198 / +0.110 / +0.046 ns | +0.198 / +0.110 / +0.046 ns |
| Setup, `shift` and `capture`, slow / typ / fast | +1.779 / +1.067 / +0.649 ns | +1.779 / +1.067 / +0.649 ns |
| Hold, `shift` and `capture`, slow / typ / fast | +0.148 / +0.082 / +0.046 ns | +0.149 / +0.082 / +0.046 ns |
| Wire length, vias | 3,506,239 um, 365,386 | 3,510,727 um, 365,684 |

Closed in release 1.2: the two fields, their specification and integration notes, a review of
the change with four findings (Phecda-DSP design review, Release 1.2 change), the bench patch
with two new runs, the ECO with its own sign-off configuration, and every target above. Open:
the routing limit's `tool:` row, as in 1.1.1, so the chip is not signed off. A status read
from a core reset until 2 us after it is undefined on both releases (review finding E2), and
the fix in the RTL is left to a full-layer release.

`signoff run signoff/phecda_eco.toml --release` on run E1's database ends `SIGNOFF FAIL` on the
routing `tool:` row alone, which fails at a release, with 29 checks passed and the record 19 of
19 (Releases below).

### Release 1.1.1

Release 1.1.1 is a new implementation of the frozen RTL of release 1.0.1: the same synthesized
netlist, placed and routed again with shared tie cells, smaller clock-tree cluster buffers, a
repeatable clock-tree stage, an ECO that routes only the nets that it changed and repairs the
`func`, `shift` and `capture` modes together, and an antenna repair that matches the kit's
stricter deck. It is release 1.1 with one fix in the clock-tree stage: each lane clock mux's
`clk_core` input now has a tap of its own, chosen so that the lane registers meet the
`clk_core` register mean in `shift` and `capture`, where release 1.1 missed the port skew limit.

Its release run (record Release 1.1.1 sign-off run, run S1) is `make signoff THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` in a clean clone at commit dfb2b57 with an empty build
folder. It ended `SIGNOFF OPEN` with 27 checks passed and routing open on its `tool:` row
alone, as in 1.0.1, and all 16 own checks passed. A second build of the same commit at the
same thread count (run S2) gave the same DEF and netlist at every stage.

| Figure | 1.0.1 (closing run, 5733d4f) | 1.1 (release run, 6b09fd7) | 1.1.1 (run S1, dfb2b57) |
|---|---|---|---|
| Cells placed and routed | 53,019 | 43,797 | 43,834 |
| Cell area | 1,201,514 um2 | 1,077,764 um2 | 1,078,612 um2 (-10.2%) |
| Tie cells | 9,010 | 1,234 | 1,234 |
| Delay cells (hold) | 2,836 | 1,384 | 1,412 |
| Power, sustained workload, typical | 70.9 mW (27.1 mW clock) | 62.5 mW (19.0 mW clock) | 62.7 mW (19.2 mW clock) |
| Setup, `func`, slow / typ / fast | +0.057 / +0.620 / +0.863 ns | +0.370 / +0.758 / +0.942 ns | +0.370 / +0.752 / +0.938 ns |
| Hold, `func`, slow / typ / fast | +0.327 / +0.181 / +0.059 ns | +0.142 / +0.079 / +0.050 ns | +0.198 / +0.110 / +0.046 ns |
| Setup, `shift` and `capture`, fast | +0.732 ns | +0.797 ns | +0.649 ns |
| Hold, `shift` / `capture`, fast | +0.0555 / +0.0556 ns | +0.0502 / +0.0502 ns | +0.0457 / +0.0457 ns |
| Wire length, vias | 3,507,456 um, 371,194 | 3,499,833 um, 364,812 | 3,506,239 um, 365,386 |
| Port skew, `shift` and `capture`, slow (limit 1.2 ns) | 0.744 ns | 1.461 ns, missed | 0.925 ns |

Closed in release 1.1.1: every target of the release on the frozen RTL. Cell area and cell
count, power, the repeatable build, shared tie cells, the incremental ECO in every mode with
margins derived from its measured spread, the strict antenna deck, a run of the kit's extra
DRC rules, and the port skew of the lane registers. Open: only the routing limit's `tool:`
row, as in 1.0.1 (Status below), so the chip is not signed off.

### Release 1.1.1 targets

Every figure below comes from the release run (record Release 1.1.1 sign-off run, run S1) at
commit dfb2b57, built from an empty folder. Figures marked "own check" come from the
project's checks in `checks/` on the same database and parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 0.869 events per core cycle, no loss | 0.8695, 0 lost | release run |
| Update pass | at most 2,300 cycles after frame end | 2,138 cycles (E = 2) | release run, and own check update_pass |
| Setup, 115 MHz, 5% OCV, func | no negative slack | +0.370 / +0.752 / +0.938 ns at slow / typ / fast (depth port +0.400 ns at slow) | release run |
| Hold, func | no negative slack | +0.198 / +0.110 / +0.046 ns | release run |
| Shift and capture, 25 MHz | no negative slack | setup +0.649 ns, hold +0.046 ns at worst (fast) | release run |
| ECO margins | worst slack at sign-off at least the ECO's margin of 0.02 ns (record Incremental ECO in every mode) | setup +0.370 ns, hold +0.046 ns over every mode and corner | release run |
| Depth port window | 1.5 ns of `depth_clk` at the pads | met at every corner | release run |
| Lane inputs | 3.0 ns setup and hold at the pad, both edges | met at every corner; every port register within its skew window in `func` | release run |
| Port skew, shift and capture | lane and port registers within 1.2 ns of their mean on `clk_core` | 0.925 / 0.552 / 0.360 ns at slow / typ / fast (`u_core.u_ring.ring_out`); the lane registers within 0.598 ns (1.461 ns in release 1.1) | release run |
| Clock pin slew | 150 ps at the typical corner | 102.6 ps at the register and SRAM pins; 127.2 ps at worst over every pin of the trees (own check clock_tree) | release run |
| Routing | no overflow, no DRC, Metal1 to Metal5 | 0 overflow, 0 LEF rule markers, 0 DRC markers; no router wire above Metal5 (own check route_layers); sign-off's top-layer item open as a `tool:` row | release run |
| Antennas | the kit's rules | sign-off passes; the stricter deck (`make antenna-strict`) finds 0 markers (8 in 1.0.1) | release run |
| LVS | clean | clean | release run |
| Bank round trip | at most 6 cycles, equal for every port and bank; positive slack | 6 cycles for all 4 ports x 8 banks (own check round_trip); every bank stage has positive setup and hold slack at every corner (own check bank_slack) | release run |
| Static IR drop | 3% per rail | 0.48% (5.8 mV) on VDD, 0.46% (5.5 mV) on VSS | release run |
| Current density | within the technology LEF's DC limits | 36.7% of the limit at worst (VSS, Metal1 rail) | release run (own check current_density) |
| Power, sustained workload | not above 70.9 mW (release 1.0.1) | 62.7 mW at the typical corner, 19.2 mW of it in the clock network | release run |
| Size | about 31,000 cells (ceiling 62,000); at most 45,500 placed and routed | 33,303 cells synthesized, 43,834 placed and routed with tie, clock, repair and hold cells | release run |
| Cell area | at most 1,141,000 um2 (5% below release 1.0.1) | 1,078,612 um2 | release run |
| Utilization | 53% | 54.0% placed, 56.2% routed | release run |
| Core | at least 1.73 mm wide | 1,965.60 x 2,336.04 um, die 2,676 x 3,048 um (8,156,448 um2, the goal's bound), fixed at RTL freeze | release run |
| Coverage | 90% of lines and branches | 99.5% lines, 97.7% branches | release run, and in CI |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 15 of 20 | release run, and in CI |
| Repeatable build | two builds at one commit and thread count equal at every stage | equal DEF and netlist at every stage from `1_synth` to `9_fix` (`make compare-builds`) | release run and run S2 |

## Test

    make ci

runs what CI runs (`.ci/run` calls it): `signoff lock`; `signoff run signoff/phecda.toml --only
lock,design,bench,mutants,coverage` (the bench is the same at both levels, since they share
`design.json`); the design and bench checks of the ECO's patched tree at both levels
(`signoff/phecda_eco.toml` and `signoff/phecda_125_eco.toml`); the bank round-trip bench; the flow through global placement with the 125 MHz
constraints and its checks (unconstrained endpoints, constraints that match nothing, macro
legality, supply connections, and the floorplan check against the plan, the spare cells'
reach included); `signoff run --early` on the placed database at both levels; and the
four-state reset check. It ends with a line `ci: N passed, N failed`. CI from a clean clone
with an empty HOME: see the release section for the commit, thread count and figures of the
last such run.

## Sign-off

`make signoff` rebuilds the chip to the sealed and filled GDS (`build/flow/11_final.gds`), runs
`signoff run signoff/phecda.toml` and `signoff run signoff/phecda_125.toml` in full on that one
build (modes `func`, `shift` and `capture`, every corner, every group; `build/signoff/phecda`
and `build/signoff/phecda_125`), and then the project's own checks (`make own-checks`,
`checks/`) on the databases and parasitics that sign-off judged. Like sign-off, it passes
while every miss stands in `signoff/pending`, where an own check has the key `own:NAME`. The
two configurations share `signoff/phecda_common.toml`, and each includes its own locked limits
and the constraints of its grade (`constraints/grade_115.sdc` or `grade_125.sdc` ahead of
`constraints/func.sdc`).

The 41 own checks are the scan shift simulation through every chain, the spare flops
included, with random values on the functional inputs; the four-state reset check; the bank
round-trip bench; utilization of the placed scan netlist; the routing layers; clock-pin slew
(150 ps at every pin of the trees at every corner, 208 ps on the four clock pads' output nets
at slow) and `clk_core` arrival, spread and SRAM clock lead at every corner in `func` at each
grade and in `shift` and `capture`; per-bank slack of the SRAM round trip at each grade; current density
of rails, straps, rings and supply pads; the update-pass count and the workload power of each
level (Phecda-DSP verification, Own sign-off checks and Checks of release 2.0); and, from
release 2.1.1 on, `kit_rules`: the kit's recommended rule TM2.bR on the final GDS, of which
sign-off's DRC reports no marker, although its deck runs the rule (`checks/kit_rules.py`: the deck's TopMetal2 table with
recommended rules on, and the rule measured as written on the merged TopMetal2, since the
deck's own TM2.bR finds nothing between two 10 um lines 4 um apart with KLayout 0.30.8). It
judges `build/flow/11_final.gds` in `make signoff` and release 2.1.1's GDS in `make
eco-signoff`; for its miss in `make signoff` see `phecda:drc:rule/TM2.bR` under Known
weaknesses (section Status).

The own check `route_layers` stands in for sign-off's routing limit. The locked limits put the
top signal layer at Metal5, and sign-off counts the port pins, so it lists the 45 bond pads,
which are TopMetal2 pins on any chip with a pad ring. That row of `signoff/pending` starts with
`tool:` at each level. The own check reads every router wire and special wire of a signal net
and fails on any above Metal5, and it requires each port pin above Metal5 to lie on a bond pad
whose pad cell is on the port's net.

Flow stages, each saved as a database under `build/flow` and keyed on the content of its inputs:
`make synth` (mapped to 6.3 ns), `floorplan`, `pdn`, `place` (with the spare cells, scan
stitching by location and tie cells shared by location), `repair`, `detail`, `cts` (the
designed `clk_core` tree: a spine from the pad to a root, buf_16 lines with a repeater every
480 um at most to 600 um regions and to the clock gates, a `buf_4` beside each gate, fanout-8
subtrees whose leaves span at most 150 um, `buf_4` padding stages ahead of the line heads
until the register means meet, SRAM lines for their lead, and the lane and ring mux test
inputs from the spine head; plan, Release 2.0 change and Clock-pin slew at the slow corner), `shift-hold` (hold repair with the shift constraints), `grt`, `route` (with an
antenna margin for the cells' own Metal1 pins and the SRAM's own metal behind its inputs),
`eco`, `route-fix` (same-net marks of the
router's checker filled with the net's own metal, and checked again in a session of its own),
`gds` and `finish` (seal ring and fill). Clock nets are routed on Metal4 and Metal5. The ECO
times `func`, `shift` and `capture` at the slow and fast corners in one session on its own
extraction, repairs electrical limits, setup and hold, legalizes only the new and resized
cells, and routes only the nets that it changed, keeping every other wire. It also buffers a
clock net whose routed slew at slow is over 140 ps: a single load at the middle of its wire,
and several loads split in two, with a buffer at the centre of each half. A round repeats while any mode lies below
the margin of 0.02 ns or a clock net is over 140 ps, four rounds at most. Each stage repeats
exactly at a fixed `THREADS`: `make stage-digests` writes every stage's database of a build
folder as DEF and Verilog with their SHA-256, and `make compare-builds FIRST=... SECOND=...`
names the first stage where two folders differ.

Other targets: `make round-trip` (the bank round-trip bench), `make scan` (scan shift
simulation), `make xcheck`, `make picture`, `make units` (per-unit cell counts), `make cases`
(regenerates the bench cases from the reference model), `make antenna-strict` (the kit's antenna
deck made stricter, run once on a finished GDS), `make docs` (the generated sheets in `doc/`),
`make views` (below), `make spare-list SPARE_ODB=FILE` (the spare cell list of any database,
read back against it), `flow/path_classes.tcl` (the worst setup path of every class) and
`make model` (the Murphi protocol models, outside CI). The kit's extra DRC rules, which
sign-off leaves out at a release of this size, run with `signoff run
signoff/phecda_extra_drc.toml -D flow_dir=build/flow --only drc --out DIR` on a finished GDS,
outside CI.

### Metal-only ECO

Release 2.1 is made as a metal-only ECO on release 2.0.2's routed database, with the spare
cells that release 2.0 placed for it (implementation plan, Release 2.1 change). `make
eco-signoff` rebuilds the base from the frozen flow and checks its stage digests against
release 2.0.2's release run (`runs/figures/release_2_0_2`), lays a patched copy of the tree in
`build/eco/tree` with `eco/*.patch` (RTL, constraints, bench), synthesizes it with the frozen
script, and runs the ECO stages in `build/eco`, each keyed on the content of its inputs:

- `eco-patch`: `eco/netlist_diff.py` proves the base netlist with the change
  (`eco/metal_patch.json`, written on the base netlist's names so that it maps onto spare
  cells) equal to the patched RTL's netlist at every register and output (ABC `&cec`).
- `eco-apply`: `eco/spare_apply.tcl` maps each cell of the change onto a free spare for the
  least wire, frees its ties, rewires the base pins, moves the spare flop onto a `ring_clk`
  leaf with room and into a chain link between two `ring_clk` flops, applies the clock moves
  of `eco/clock_moves.txt`, and writes the mapping and the lists of nets to route and prune.
- `eco-route`: `eco/metal_route.sh` routes the touched nets in a scratch session whose DEF
  holds every other net as fixed special metal (`eco/wires.py hold`), with antenna jumpers and
  rounds that release a held neighbour the router cannot clear (never a clock, port, SRAM or
  pad net). `eco/wire_splice.py` encodes the routes back into the ECO database. No resizer
  and no diode step runs.
- `eco-fix` and `eco-finish`: the frozen routing fix, the last antenna check on the final
  routes (`eco/antenna_check.tcl`), the hand-off DEF and the GDS with seal ring and fill.
- `eco-wires` compares every net's wires with the base's (`eco/wires.py compare`), and
  `eco-masks` compares the two GDS files layer by layer (`eco/mask_list.py`): only the nets of
  the change may differ, and only Metal1 to Metal5 and Via1 to Via4 with their fill.
- `eco-ring` (release 2.1.1): `eco/ring_space.py` narrows the core ring's outer TopMetal2
  segments on release 2.1's database until they lie 5 um from the inner ones, remakes their
  TopVia2 arrays, and the hand-off DEF, GDS, seal ring and fill follow in `build/eco/ring`.
  `eco-ring-masks` compares that GDS with release 2.1's: the mask list allows TopMetal1,
  TopMetal2 and TopVia2, and `eco/layer_xor.py` holds the merged TopMetal1 and the fill of
  both top metals equal.

It then runs the ECO configuration of each level (`signoff/phecda_eco.toml`,
`signoff/phecda_125_eco.toml`) on release 2.1.1's database, with `[frozen]` against release
2.1's, the own checks on
the ECO's databases, and `make eco-reports`: every mode's and corner's slack at each level
against release 2.0.2's release run, and the moved flop's clock arrival against its domain.
`make eco-views GRADE=125` (or `115`) writes the hand-off views of the ECO's database at
that grade, as `make views` does for the base, into `build/eco/views_GRADE`, with the spare
list that marks each used spare. `make eco-docs RUN_COMMIT=...` regenerates the pad list and
the sheets of both grades from the ECO's sign-off runs, `make eco-spares` writes the spare
list alone, and `make eco-picture` the pictures of the change.

Scripts and patches of earlier ECOs stay in the tree, outside the build and CI, and run from
their own commits. `eco/release_1_2/` holds release 1.2's functional ECO, which placed new
cells on fillers (its RTL and bench patches, since folded into `rtl/` and `tb/`, its apply and
repair scripts, make rules and sign-off configuration); it runs at commit 92605be with `make
eco-signoff THREADS=8`. Release 2.1's first candidate carried the status change alone (runs
R28 to R30); its patches are those of commit 5256d8e, where `make eco-signoff THREADS=8` runs
it.

## Hand-off

    make views B=build/flow SIGNOFF_OUT=build/signoff/phecda_125 GRADE=125

writes the views for chip integration into `build/views` from a finished sign-off run and the
flow folder that it judged. It builds nothing of the flow and stops if an input is missing or
differs from the file that sign-off hashed, so `make signoff` runs first. Every call rewrites
all views, and each is read back by the tool that uses it. The last line of each read-back is
PASS or FAIL, and `build/views/readback/summary.txt` lists them. `GRADE=115` with
`SIGNOFF_OUT=build/signoff/phecda` writes the timing views of the base grade from the same
database.

| View | File under `build/views` | Made from |
|---|---|---|
| GDS with seal ring and fill | `gds/phecda_chip.gds` | copy of `$(B)/11_final.gds`, the GDS that sign-off judged |
| LEF abstract | `lef/phecda_chip.lef` | `write_abstract_lef` on sign-off's database, with the bond pads as pins and every routing layer blocked over the die |
| Liberty, `func` | `lib/phecda_chip_<corner>.lib` | `write_timing_model`, one OpenROAD session per corner with that corner's Liberty and SPEF |
| Netlist | `netlist/phecda_chip.v`, `.pg.v` | `write_verilog` without and with supplies |
| LVS netlist | `netlist/phecda_chip.lvs.v` | `write_verilog -include_pwr_gnd` of every instance, as LVS compared |
| SPEF | `spef/phecda_chip_<corner>.spef` | copy of sign-off's extraction |
| SDC | `sdc/<mode>.sdc`, `sdc/as_read/<mode>/<corner>.sdc` | the committed constraints, the functional one with the grade's values in place, and the constraints as sign-off read them |
| Spare cells | `spares/phecda_chip.spares.txt` | `flow/spare_list.tcl` on sign-off's database: each spare cell's name, kind, place, orientation and, for a flop, its clock leaf |

The timing models are written from the functional constraints without `set_driving_cell`,
and with `depth_clk` timed from `clk_core` rather than as a generated clock on its own port,
because a model whose arcs start at its own output port is dropped by OpenSTA on reading.

The board and integration documents in `doc/` are the pad list (generated from the routed
database), the board timing sheets and the round-trip and update-pass sheets of each grade
(generated from that grade's sign-off run and its own checks by `make docs`), and the
integration notes.

## Releases

Each release builds from its own commit in a clean clone with `build/` empty.

| Release | Commit | Build and sign-off |
|---|---|---|
| 2.1.1 | the commit whose message starts with "Release 2.1.1" | `make eco-signoff THREADS=8` (release 2.0.2's base, release 2.1's ECO, then the ring) |
| 2.1 | b4f9f6d | `make eco-signoff THREADS=8` (release 2.0.2's base, then the ECO) |
| 2.0.2 | 312a66b | `make signoff THREADS=8` |
| 2.0.1 | d68c3be | `make signoff THREADS=8` |
| 2.0 | 8090f33 | `make signoff THREADS=8` |
| 1.2 | 92605be | `make eco-signoff THREADS=8` (release 1.1.1's base, then the ECO) |
| 1.1.1 | 999a538 | `make signoff THREADS=8` |
| 1.1 | 1d27695 | `make signoff THREADS=8` |
| 1.0.1 | 724788b | `make signoff THREADS=8` |

### Release 2.1.1 hand-off

Release 2.1.1 hands off run R32's chip (record Release 2.1.1 run): `build/eco/ring/11_final.gds`
and `build/eco/ring/9_fix.odb` as `make eco-signoff THREADS=8` rebuilds them. Its commit is the
one whose message starts with "Release 2.1.1" (`git log --grep '^Release 2.1.1'`). The ECO
scripts and sign-off configurations are those of commit b2b4a19, which run R32 built and
judged; later commits change documents, records, pictures, the picture and view rules of
`eco/eco.mk`, and the verdict lines of `checks/kit_rules.py`.

- Sign-off of run R32: `SIGNOFF OPEN` at both ECO configurations, 29 checks passed, routing
  open on its `tool:` row alone; own checks 41 of 41 (`kit_rules` run again alone after its
  verdict line was fixed); `make eco-reports` passed.
- CI at commit 2707752 from a clean clone with an empty HOME, `THREADS=4`, beside the sign-off:
  7 passed, 0 failed (63 minutes).
- `make eco-views GRADE=125` and `make eco-views GRADE=115` on R32 (views of
  `build/eco/ring`): 12 read-backs, 0 failed, at each grade; 12 spares in use, 1,943 free.
- `signoff run signoff/phecda_eco.toml -D flow_dir=build/flow -D eco_dir=build/eco --release
  --out build/release/phecda_eco` and the same with `signoff/phecda_125_eco.toml`, on R32's
  databases, side by side at `-j 5` after the release commit: `SIGNOFF FAIL` at each, 30
  passed, failed: routing alone (its `tool:` row, which fails at a release); `lock`, `frozen`,
  `drc`, `lvs`, `goals` (10 of 10) and `record` (19 of 19) passed.
- Not run for this release: `make eco-docs`, the kit's extra DRC rules and the stricter antenna deck on the new
  GDS.


Release 2.1 hands off run R31's chip (record Release 2.1 run). Its commit is b4f9f6d. The ECO scripts, patches
and sign-off configurations are those of commit de80bac, which run R31 built and judged, on
release 2.0.2's base as the locked files rebuild it; the release commit changes only
documents, records, `runs/signoff.csv`, the pictures and `signoff/pending`.

- Sign-off of run R31: `SIGNOFF OPEN` at both ECO configurations, 29 checks passed, routing
  open on its `tool:` row alone; own checks 40 of 40 passed; `make eco-reports` passed.
- `signoff run signoff/phecda_eco.toml -D flow_dir=build/flow -D eco_dir=build/eco --release
  --out build/release/phecda_eco` and the same with `signoff/phecda_125_eco.toml`, on R31's
  databases, both side by side at `-j 5` (about 105 minutes): `SIGNOFF FAIL` at each, 30
  passed, failed: routing alone (its `tool:` row, which fails at a release); `lock` passed
  and `record` 19 of 19.
- `make eco-views GRADE=125` and `make eco-views GRADE=115` on R31: 12 read-backs, 0 failed,
  at each grade, in `build/eco/views_125` and `build/eco/views_115`; the spare list has 1,955
  cells, 230 of them flops, and `spares/phecda_chip.spares_used.txt` marks the 12 in use
  with their function (1,943 free).
- `make eco-docs RUN_COMMIT=de80bac` regenerated the pad list and the board timing and
  round-trip sheets of both grades from R31's ECO sign-off runs and own checks, and `make
  eco-picture` the pictures `runs/release_2_1_route.png` and `runs/release_2_1_cells.png`.
- `make antenna-strict STRICT_GDS=build/eco/flow/11_final.gds` on R31's GDS: 0 markers.
- The kit's extra DRC rules on R31's GDS (`signoff run signoff/phecda_extra_drc.toml -D
  flow_dir=build/eco/flow --only drc`, `-j 3`, 107 minutes beside the release runs): `PASS
  drc`, 0 markers; the 842 Pad.fR markers where the kit's bond pad meets its I/O cell are
  noted and not counted, as in every release.
- CI (`.ci/run`) from a clean clone of de80bac, with an empty environment but `PATH`,
  `PDK_ROOT` and `FLOW_HOME`, an empty HOME and `THREADS=4`, beside R31's sign-off: 7 steps
  passed, 0 failed, in 98 minutes.

### Release 2.0.2 hand-off

Release 2.0.2 handed off run R26's chip (record Release 2.0.2 run), and release 2.1
replaces it. Its commit is 312a66b, whose message starts with "Release 2.0.2". The flow, RTL,
constraints and sign-off configurations are those of commit d92aeb0, which run R26 built and
judged; the release commit changes only documents, records and `signoff/pending`.

- Sign-off of run R26: `SIGNOFF OPEN` at both levels, 28 checks passed, routing open on its
  `tool:` row alone; own checks 40 of 40 passed.
- `signoff run signoff/phecda_125.toml -D flow_dir=build/flow --release --out build/release/phecda_125`
  and the same with `signoff/phecda.toml`, on the same database in R26's clone with the locked
  copy beside it, both levels side by side (59 and 62 minutes): `SIGNOFF FAIL` at each level,
  29 passed, failed: routing alone (its `tool:` row, which fails at a release); `lock` passed
  and `record` 19 of 19.
- `make views B=build/flow SIGNOFF_OUT=build/signoff/phecda_125 GRADE=125` in R26's clone: 12
  read-backs, 0 failed, the spare list among them (1,955 cells, 230 of them flops, one
  `sg13g2_sdfrbpq_2`); with `GRADE=115 SIGNOFF_OUT=build/signoff/phecda
  VIEWS_DIR=build/views_115`: 12 read-backs, 0 failed.
- `make docs RUN_COMMIT=d92aeb0 ROUND_TRIP=build/checks/round_trip/table.txt` regenerated the
  pad list and the board timing and round-trip sheets of both grades, and `make picture
  PICTURE_ODB=build/signoff/phecda_125/layout/final.odb PICTURE_PNG=runs/route.png` the
  layout picture, from run R26.
- `make antenna-strict` on R26's GDS: 0 markers.
- The kit's extra DRC rules on R26's GDS (`signoff run signoff/phecda_extra_drc.toml --only
  drc`, `-j 3`, 71 minutes): `PASS drc`, 0 markers from the extra rules, front end, wells and
  density; the 842 Pad.fR markers where the kit's bond pad meets its I/O cell are noted and
  not counted, as in every release.
- CI (`.ci/run`) from a clean clone of the release commit 312a66b, with an empty environment
  but `PATH`, `PDK_ROOT` and `FLOW_HOME`, an empty HOME and `THREADS=8`: 6 steps passed, 0
  failed, in 31 minutes.

### Release 2.0.1 hand-off

Release 2.0.1 handed off run R21's chip (record Release 2.0.1 run), and release 2.0.2
replaces it. Its commit is d68c3be, whose message starts with "Release 2.0.1". The flow, RTL,
constraints and sign-off configurations are those of commit be4bb44, which run R21 built and
judged; the release commit changes only documents, records and `signoff/pending`.

- Sign-off of run R21: `SIGNOFF OPEN` at both levels, 28 checks passed, routing open on its
  `tool:` row alone; own checks 40 of 40 passed.
- `signoff run signoff/phecda_125.toml -D flow_dir=build/flow --release --out build/release/phecda_125`
  and the same with `signoff/phecda.toml`, on the same database in R21's clone with the locked
  copy beside it: `SIGNOFF FAIL` at each level, 29 passed, failed: routing alone (its `tool:`
  row, which fails at a release); `lock` passed and `record` 19 of 19.
- `make views B=build/flow SIGNOFF_OUT=build/signoff/phecda_125 GRADE=125` in R21's clone: 12
  read-backs, 0 failed, the spare list among them (1,955 cells, 230 of them flops, one
  `sg13g2_sdfrbpq_2`); with `GRADE=115 SIGNOFF_OUT=build/signoff/phecda
  VIEWS_DIR=build/views_115`: 12 read-backs, 0 failed.
- `make docs RUN_COMMIT=be4bb44 ROUND_TRIP=build/checks/round_trip/table.txt` regenerated the
  pad list and the board timing and round-trip sheets of both grades, and `make picture
  PICTURE_ODB=build/signoff/phecda_125/layout/final.odb PICTURE_PNG=runs/route.png` the
  layout picture, from run R21.
- `make antenna-strict` on R22's GDS, equal to R21's by `strmcmp`: 10 markers on one gate
  inside bank 7's SRAM (listed as open above).
- The kit's extra DRC rules on R22's GDS (`signoff run signoff/phecda_extra_drc.toml --only
  drc`, `-j 3`, 54 minutes): `PASS drc`, 0 markers from the extra rules, front end, wells and
  density; the 842 Pad.fR markers where the kit's bond pad meets its I/O cell are noted and
  not counted, as in every release.
- CI (`.ci/run`) from a clean clone of be4bb44, whose files differ from the release commit's
  only in documents, records and `signoff/pending`, with an empty environment but `PATH`,
  `PDK_ROOT` and `FLOW_HOME`, an empty HOME and `THREADS=8`: 6 steps passed, 0 failed, in 27
  minutes; and the same from a clean clone of the release commit d68c3be: 6 passed, 0 failed,
  in 27 minutes.

### Release 2.0 hand-off

Release 2.0 handed off run R13's chip (record Release 2.0 run), and release 2.0.1 replaces
it. Its commit is 8090f33, whose message starts with "Release 2.0:". The flow, RTL,
constraints and sign-off configurations are those of commit b95d0af, which run R13 built and
judged; the release commit changes only documents and records.

- Sign-off of run R13: `SIGNOFF OPEN` at both levels, 27 checks passed, routing open on its
  `tool:` row alone; own checks 40 of 40 passed.
- `signoff run signoff/phecda_125.toml -D flow_dir=build/flow --release` and the same with
  `signoff/phecda.toml`, on the same database: `SIGNOFF FAIL` at each level, 29 passed,
  failed: routing alone (its `tool:` row, which fails at a release); `lock` passed and
  `record` 19 of 19.
- `make views B=build/flow SIGNOFF_OUT=build/signoff/phecda_125 GRADE=125` in R13's clone: 12
  read-backs, 0 failed, the spare list among them; with `GRADE=115
  SIGNOFF_OUT=build/signoff/phecda VIEWS_DIR=build/views_115`: 12 read-backs, 0 failed.
- `make docs RUN_COMMIT=b95d0af ROUND_TRIP=build/checks/round_trip/table.txt` regenerated the
  pad list and the board timing and round-trip sheets of both grades, and `make picture` the
  layout picture, from run R13.
- `make antenna-strict` on R13's GDS: 0 markers.
- The kit's extra DRC rules on R13's GDS (`signoff run signoff/phecda_extra_drc.toml --only
  drc`, `-j 4`, 53 minutes): `PASS drc`, 0 markers from the extra rules (`sg13g2_maximal`,
  six decks), front end, wells and density; the 842 Pad.fR markers where the kit's bond pad
  meets its I/O cell are noted and not counted, as in every release. Sign-off 1.6d's own DRC
  group ran the same six extra-rule decks in R13's record run.
- CI (`.ci/run`) from a clean clone of c648a31, whose files differ from the release commit's
  only in documents and records, with an empty environment but `PATH`, `PDK_ROOT` and
  `FLOW_HOME`, an empty HOME and `THREADS=8`: 6 steps passed, 0 failed, in 25 minutes; and
  the same from a clean clone of the release commit 8090f33: 6 passed, 0 failed, in 25
  minutes.

### Release 1.2 hand-off

Release 1.2 hands off run E1's chip (record Release 1.2 ECO run). Its commit is 92605be, whose
message starts with "Release 1.2:" (`git log --grep '^Release 1.2:'`). The RTL and bench patches,
ECO scripts, constraints and sign-off configuration are those of commit 3862d36, which run E1
built from an empty folder and judged. Later commits change only documents, records, the
close-view picture and the new flops' clock check, which ran again on run E1's databases after
a fix to its name lookup. Release 1.1.1 builds as before with `make signoff`.

- Sign-off (`make eco-signoff`): `SIGNOFF OPEN`, 28 checks passed, routing open on its `tool:`
  row alone; own checks 16 of 16 passed on the ECO's database.
- `signoff run signoff/phecda_eco.toml -D flow_dir=build/flow -D eco_dir=build/eco --release`
  on the same databases: `SIGNOFF FAIL`, 29 passed, failed: routing alone (its `tool:` row,
  which fails at a release); record 19 of 19.
- `make views B=build/eco/flow SIGNOFF_OUT=build/signoff/phecda_eco` in run E1's clone: 11
  read-backs, 0 failed.
- `make docs RUN_COMMIT=3862d36 SIGNOFF_OUT=build/signoff/phecda_eco CHECKS_DIR=build/eco/checks
  ROUND_TRIP=build/eco/checks/round_trip/table.txt PAD_ODB=build/eco/flow/9_fix.odb` regenerated
  the pad list, the board timing sheet and the round-trip sheet, and `make eco-picture` the
  layout pictures, from run E1.
- `make eco-reports` and `make eco-clock-check` on run E1's databases: no scene moved by more
  than 0.001 ns, and the 6 new flops lie inside their domains' clock arrivals at every corner.
- `make antenna-strict STRICT_GDS=build/eco/flow/11_final.gds` on run E1's GDS: 0 markers.
- CI (`.ci/run`) from a clean clone of b808897 with an empty HOME and `THREADS=4`, beside run
  E1's sign-off: 7 steps passed, 0 failed, in 35 minutes; and from a clean clone of the release
  commit 92605be with an empty HOME and `THREADS=8`: 7 passed, 0 failed, in 26 minutes.

### Release 1.1.1 hand-off

Release 1.1.1 hands off run S1's chip (record Release 1.1.1 sign-off run). Its commit is the
one whose message starts with "Release 1.1.1" (`git log --grep '^Release 1.1.1'`). The flow,
RTL, constraints and sign-off configuration of the release are those of commit dfb2b57, which
run S1 built from an empty folder and judged; the release commit changes only documents and
records.

- Sign-off: `SIGNOFF OPEN`, 27 checks passed, routing open on its `tool:` row alone; own checks
  16 of 16 passed.
- `signoff run signoff/phecda.toml -D flow_dir=build/flow --release` on the same database:
  `SIGNOFF FAIL`, 28 passed, failed: routing alone (its `tool:` row, which fails at a release);
  record 19 of 19.
- `make views B=build/flow SIGNOFF_OUT=build/signoff/phecda` in run S1's clone: 11 read-backs,
  0 failed.
- `make docs RUN_COMMIT=dfb2b57 ROUND_TRIP=build/checks/round_trip/table.txt` regenerated the
  pad list, the board timing sheet and the round-trip sheet, and `make picture` the layout
  picture, from run S1.
- `make antenna-strict` on run S1's GDS: 0 markers.
- The kit's extra DRC rules on run S1's GDS (`signoff run signoff/phecda_extra_drc.toml --only
  drc`): 0 markers from the extra rules; the 842 Pad.fR markers where the kit's bond pad meets
  its I/O cell are noted and not counted, as in 1.0.1 and 1.1.
- CI (`.ci/run`) from a clean clone of dfb2b57 with an empty HOME and `THREADS=4`: 6 steps
  passed, 0 failed, in 22 minutes beside the release checks; and from a clean clone of the
  release commit 999a538 with an empty HOME and `THREADS=8`: 6 passed, 0 failed, in 15 minutes.

### Release 1.1 hand-off

Release 1.1 handed off the release run's chip (record Release 1.1 sign-off run), which
failed the port skew of the lane registers in `shift` and `capture`, and release 1.1.1
replaces it. Its commit is 1d27695, whose message starts with "Release 1.1:" (`git log
--grep '^Release 1.1:'`). The flow,
RTL, constraints and sign-off configuration of the release are those of commit 6b09fd7, which
the release run built and judged; the release commit changes only documents and records. The
release run's clone had built every stage up to the ECO from an empty folder at commit
7c4862c, whose scripts for those stages are the same, and its run at 6b09fd7 kept them by
their content keys and rebuilt the ECO and every stage after it. A second clone did the same
(run R2), and the two agreed at every stage.

- Sign-off: `SIGNOFF FAIL`, 26 checks passed, clocks failed on the two port skew items, routing
  open on its `tool:` row; own checks 16 of 16 passed. A run of the clock group alone with the
  port skew items in `signoff/pending` reads `open: clocks`.
- `signoff run signoff/phecda.toml -D flow_dir=build/flow --release` on the same database:
  `SIGNOFF FAIL`, 27 passed, failed: routing (its `tool:` row, which fails at a release) and
  clocks (the two port skew items); record 19 of 19.
- `make views B=build/flow SIGNOFF_OUT=build/signoff/phecda` in the release run's clone: 11
  read-backs, 0 failed.
- `make docs RUN_COMMIT=6b09fd7 ROUND_TRIP=build/checks/round_trip/table.txt` regenerated the
  pad list, the board timing sheet and the round-trip sheet, and `make picture` the layout
  picture, from the release run.
- `make antenna-strict` on the release GDS: 0 markers (8 in 1.0.1).
- The kit's extra DRC rules on the release GDS (`signoff run signoff/phecda_extra_drc.toml
  --only drc`): 0 markers from the extra rules; the 842 Pad.fR markers where the kit's bond pad
  meets its I/O cell are noted and not counted, as in 1.0.1.
- CI (`.ci/run`) from a clean clone of 6b09fd7 with an empty HOME and `THREADS=4`: 6 steps
  passed, 0 failed, in about 30 minutes beside the release run; and from a clean clone of the
  release commit 1d27695 with an empty HOME and `THREADS=8`: 6 passed, 0 failed, in 23 minutes.

### Release 1.0.1 hand-off

Release 1.0.1 (commit 724788b) handed off the closing run of commit 5733d4f (record Closing
sign-off run): `SIGNOFF OPEN` with 28 checks passed and routing open on its `tool:` row alone,
and `signoff run --release` failing on that row. A release check of it in a clean clone of
2959bd3 gave the same verdict with slightly different figures, since the clock-tree stage of
that flow was not repeatable (record Repeatable build from the clock tree on).

Hand-off items, all rebuilt from committed files:

| Item | Rebuilt by |
|---|---|
| Sealed and filled GDS, LEF abstract, Liberty at three corners, netlists, SPEF, SDC | `make signoff`, then `make views B=build/flow SIGNOFF_OUT=build/signoff/phecda` (into `build/views`) |
| Pad list, board timing sheet, round-trip and update-pass sheet | `make docs RUN_COMMIT=<flow commit> ROUND_TRIP=build/checks/round_trip/table.txt` after `make signoff` (committed in `doc/`, from the release run) |
| Integration notes, interface specification, implementation plan | committed in `doc/` |
| Layout picture | `make picture PICTURE_ODB=build/signoff/phecda/layout/final.odb PICTURE_PNG=runs/route.png` |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off, configured in
`signoff/phecda.toml` and `signoff/phecda_125.toml`), Yosys with read_slang, OpenROAD, Verilator, Python 3 with NumPy, the IHP
SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow scripts' ihp-sg13g2 platform in `$FLOW_HOME`
(read in place for its technology LEF and Liberty copies), and KLayout with the kit's PCell
library for the seal ring and fill. `make model` also needs Debian's `rumur`. `make picture` uses
ImageMagick's `convert`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | chip-level testbench |
| `tests/round_trip/` | bank round-trip bench of the crossbar and banks |
| `model/` | bit-exact frame model, case generator, Murphi protocol models |
| `tests/cases/` | generated bench cases (regenerate with `make cases`) |
| `constraints/` | SDC by mode, and a file for each speed grade |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the hand-off views |
| `eco/` | functional ECO flow: netlist difference and ECO scripts |
| `checks/` | the project's own sign-off checks |
| `signoff/` | sign-off configurations of both levels, locked limits, open items |
| `doc/` | specification, plan, integration notes, pad list, timing sheets, verification, review table |
| `runs/` | run table, run records and layout pictures |

## Status

Closed:

- Specification, protocol model check, reference model, RTL and testbench. The bench passes all
  twelve runs at both levels, with coverage and mutants above their bars, in CI. The bank
  round trip has its own bench and an RTL assertion.
- RTL freeze at commit a31071a, with the die and core outline fixed from 53% utilization.
- The flow from RTL to a sealed, filled GDS (`make signoff`), with spare cells, scan chains,
  shared tie cells, the designed `clk_core` tree, routing, an incremental ECO in every mode, a
  routing fix stage and the seal ring and fill, and sign-off in full at both levels.
- Releases 1.1.1 and 1.2 (Earlier releases, below).
- Release 2.0 (Earlier releases, record Release 2.0 run): run R13 at both levels, every own
  check, the views of both grades with the spare list, the documents of each grade, the
  stricter antenna deck, and the review rows S1 to S6 and G1 to G12.
- Release 2.0.1 (Earlier releases, record Release 2.0.1 run): run R21 at both levels, every
  own check, the clock-pin slew at the slow corner off the clock pads' nets, the workload
  power with the cheaper padding, the views and documents of both grades, the kit's extra DRC
  rules, the repeatable build, and the review rows C1 to C6 and P1 to P6.
- Release 2.0.2 (Earlier releases, record Release 2.0.2 run): run R26 at both
  levels, every own check, the stricter antenna deck at 0 markers with the SRAM's own metal
  in the antenna margin, the views and documents of both grades, the kit's extra DRC rules
  and the repeatable build.
- Release 2.1 (Earlier releases, record Release 2.1 run): the metal-only ECO of
  review findings E2 and N7 on release 2.0.2's routed database, run R31 at both ECO
  configurations, every own check, the views and documents of both grades, the stricter
  antenna deck and the kit's extra DRC rules.
- Release 2.1.1 (section Release 2.1.1, record Release 2.1.1 run): the core ring's TopMetal2
  segments 5 um apart (kit rule TM2.bR, `phecda:drc:rule/TM2.bR`), run R32 at both ECO
  configurations with `[frozen]` against release 2.1's database, all 41 own checks with the
  new `kit_rules`.

Open:

- The routing limit of the locked limits counts the 45 bond pads, which are TopMetal2 pins on
  any chip with a pad ring. It stands in `signoff/pending` as a `tool:` row at both levels,
  seen again with signoff 1.6d in every run of releases 2.0 to 2.1 and tried again in
  run R31, and the own check `route_layers` stands in. So the verdict cannot be `SIGNOFF PASS`, and `signoff run --release` fails on that
  row.
- The clock pads' output nets are held to 208 ps at slow, not 150 ps, since the kit's input
  pad cell cannot drive them faster.
- Release 2.1.1 has had no regenerated sheets, and
  neither the kit's extra DRC rules nor the stricter antenna deck on its GDS (section Release
  2.1.1).

Known weaknesses:

- `phecda:drc:rule/TM2.bR`: the layout that `make signoff` builds (release 2.0.2's; every
  release up to 2.1 has the same ring) has its core ring's TopMetal2 segments 4.00 um apart,
  against 5.0 um, at (1338.00, 339.32) and (1338.00, 2707.36), so `make signoff` fails its
  own check `kit_rules`. Release 2.1.1 meets the rule at 5.00 um. The kit's deck runs TM2.bR
  (sign-off's DRC included) but, with KLayout 0.30.8, reports no marker there; `kit_rules`
  measures the rule itself. Of the deck's other recommended rules only those of the TopMetal2
  table are run by `kit_rules`.

- On every release up to 2.0.2, a status read from the write that sets `CONTROL.core_reset`
  until 2 us after the write that clears it is undefined (review finding E2), and a lane
  enable changed in the write that sets `core_reset` can be undone for about 0.6 us after the
  reset (finding N7). Release 2.1 corrects both (Earlier releases, Release 2.1).
- The bench's check of finding N7 judges lane 0 disabled by the write that sets
  `core_reset`. A lane enabled by that write is not held to count from the moment it leaves
  reset, because the bench lets events of the first microsecond after a clear fall either
  way. The six attempts meet the six ring cycles of the handshake only while it restarts at
  each core reset and repeats every six ring cycles, which the bench cannot see from the
  pads.
- Only one bench run is at 8.0 ns (review finding G11).
- The flow never repairs the depth window, which a session of several corners misreads. Two
  delay cells of fixed size centre it, so a placement that lengthens a depth data path can
  still miss it, as runs R1 and R2 did by 0.10 and 0.13 ns at the slow corner.
- The balance counts a `buf_4` padding stage as 0.16 ns, although it takes 0.11 to 0.13 ns
  at slow, so the lines are padded short, and its rounds need not reach zero (review finding
  P3). Bank 2's SRAM lead is 0.423 ns in release 2.0.2 (0.418 ns in 2.0.1), 0.023 ns over
  its bound, and one of its DOUT registers sees 0.396 ns there (0.411 ns in release 2.1,
  whose ECO moves that register to a later leaf).
- The `buf_8` groups are not split by span. The widest read 137.4 ps at slow in release
  2.0.2 (review finding P1), and the ECO buffers any that routing takes over 140 ps.
- The tree is balanced on placement parasitics. Routing moved the spread of run R1 from 0.29
  to 0.41 ns at the slow corner, and that of run R13 from 0.23 ns to 0.32 ns, within the 0.6 ns
  limit.
- One of the 230 spare flops was sized up to `sg13g2_sdfrbpq_2` by the flow's repair, since the
  spare flops are left free for it; the spare list gives each flop's master as built.
- The lane and ring trees below the clock muxes are still the tree builder's, with far sinks
  given lines of their own afterwards.
- The ECO's repair holds every base cell: a miss that needs a base cell resized or a buffer in
  front of a base pin stops the stage (RSZ-3006) instead of being repaired.
- The ECO leaves the depth outputs out of its `func` scenes and times the slow and fast
  corners only; sign-off's typical corner is not among its scenes.
- The antenna margin (70.3 since release 2.0.2, the SRAM's largest own ratio; 3.9 before, a
  cell's Metal1 pin) is one figure for every net, since OpenROAD's checker has no limit for a
  single pin. Nets into standard cells between 129.7 and 196.1 get diodes that the kit's deck
  does not ask for: release 2.0.2 has 699 diodes, release 2.0.1 had 299. Pad pins are not
  covered by the margin, and the routing fix stage adds metal after the last antenna check.
- A lane drop in the first core cycles after a core reset cannot be made from the pads, so the
  bench makes the earliest one in the first exposure.
- The test protocol holds `rst_n` high in shift and capture and asserts it only with
  `test_mode` low. The direct path from `rst_n` to every flop's reset in test mode is timed in
  no mode, since both test modes hold it by case analysis; functional reset timing goes
  through the synchronizers (interface specification, Test mode).
- The first ring start bit after `rst_n` rises must reach the chip no earlier than the
  fourth rising edge of `ring_clk` after the release, since the ring node misses an earlier
  one and then stays misaligned for later packets (interface specification, Resets). This
  holds for every release.
