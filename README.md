# Phecda-DSP

Phecda-DSP is a 1,024-pixel SPAD direct time-of-flight histogram and peak-tracking processor in
IHP SG13G2. It takes photon events from a stacked 32x32 sensor on two 50 MHz double-data-rate
lanes, histograms every pixel's photons in two tracking windows of 16 bins, finds each window's
peak and centroid after the frame, lets the eight neighbours vote, and sets the next frame's
windows. Two 24-bit depth hypotheses per pixel leave on a byte-wide port with a forwarded clock.
It is one flat chip (level `phecda`, top `phecda_chip`) on a 115 MHz core clock, with ten 512x64
SRAM macros and a 65-pad ring.

![Routed chip](runs/route.png)

The closing run (record Closing sign-off run, `make signoff` in a clean clone at commit
5733d4f, with `build/` linked to an empty folder) ended `SIGNOFF OPEN`: 28 checks passed, and
the one open item is the routing limit's `tool:` row, for which the own check `route_layers`
stands in. Timing is met in the functional, shift and capture modes at every corner; the
routing rules, DRC, LVS, antenna, electrical, power, IR drop, function and logic groups pass;
all 16 own checks pass. Only `SIGNOFF PASS` is signed off, so the chip is not signed off in
that sense, and `signoff run --release` fails on that row. The RTL is frozen
(Phecda-DSP implementation plan, RTL freeze).

## Targets

Every figure below comes from the closing run (record Closing sign-off run): `make signoff
THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record` in a clean clone at commit 5733d4f, from an
empty build folder. Figures
marked "own check" come from the project's checks in `checks/` on the same database and
parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 0.869 events per core cycle, no loss | 0.8695, 0 lost | closing run |
| Update pass | at most 2,300 cycles after frame end | 2,138 cycles (E = 2) | closing run, and own check update_pass |
| Setup, 115 MHz, 5% OCV, func | no negative slack | +0.057 / +0.620 / +0.863 ns at slow / typ / fast (depth port +0.169 ns at slow) | closing run |
| Hold, func | no negative slack | +0.327 / +0.181 / +0.059 ns | closing run |
| Shift and capture, 25 MHz | no negative slack | setup +0.732 ns, hold +0.056 ns at worst (fast) | closing run |
| Depth port window | 1.5 ns of `depth_clk` at the pads | met at every corner | closing run |
| Lane inputs | 3.0 ns setup and hold at the pad, both edges | met at every corner; every port register within its skew window | closing run |
| Clock pin slew | 150 ps at the typical corner | 67.2 ps at the register and SRAM pins; 127.2 ps at worst over every pin of the trees (own check clock_tree) | closing run |
| Routing | no overflow, no DRC, Metal1 to Metal5 | 0 overflow, 0 LEF rule markers, 0 DRC markers; no router wire above Metal5 (own check route_layers); sign-off's top-layer item open as a `tool:` row | closing run |
| LVS | clean | clean | closing run |
| Bank round trip | at most 6 cycles, equal for every port and bank; positive slack | 6 cycles for all 4 ports x 8 banks (own check round_trip); every bank stage has positive setup and hold slack at every corner (own check bank_slack) | closing run |
| Static IR drop | 3% per rail | 0.59% (7.0 mV) on VDD, 0.51% (6.1 mV) on VSS | closing run |
| Current density | within the technology LEF's DC limits | 45.2% of the limit at worst (VDD, Metal1 rail) | closing run (own check current_density) |
| Power, sustained workload | none given | 70.9 mW at the typical corner | closing run |
| Size | about 31,000 cells (ceiling 62,000) | 33,303 cells synthesized, 53,019 placed and routed with tie, clock, repair and hold cells | closing run |
| Utilization | 53% | 58.9% routed | closing run |
| Core | at least 1.73 mm wide | 1,965.60 x 2,336.04 um, die 2,676 x 3,048 um (8,156,448 um2, the goal's bound), fixed at RTL freeze | closing run |
| Coverage | 90% of lines and branches | 99.5% lines, 97.7% branches | closing run, and in CI |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 15 of 20 | closing run, and in CI |

## Test

    make ci

runs what CI runs (`.ci/run` calls it): `signoff lock`; `signoff run signoff/phecda.toml --only
lock,design,bench,mutants,coverage`; the bank round-trip bench; the flow through global
placement with its checks (unconstrained endpoints, constraints that match nothing, macro
legality, supply connections, and the floorplan check against the plan); `signoff run --early`
on the placed database; and the four-state reset check. It ends with a line `ci: N passed, N
failed`. CI from a clean clone with an empty HOME and 8 threads: see the release section for
the commit and figures of the last such run.

## Sign-off

`make signoff` rebuilds the chip to the sealed and filled GDS (`build/flow/11_final.gds`), runs
`signoff run signoff/phecda.toml` in full (modes `func`, `shift` and `capture`, every corner,
every group) and then the project's own checks (`make own-checks`, `checks/`) on the database
and parasitics that sign-off judged. Like sign-off, it passes while every miss stands in
`signoff/pending`, where an own check has the key `own:NAME`. The own checks are the scan shift
simulation through every chain, the four-state reset check, the bank round-trip bench with its
table of cycles per port and bank, utilization of the placed scan netlist, the routing layers,
clock-tree slew, insertion and skew at every corner in `func` and `shift`, per-bank slack of the
SRAM round trip, current density of rails, straps, rings and supply pads against the technology
LEF, and the update-pass count of the sustained bench run (Phecda-DSP verification, Own
sign-off checks). In the clean clone of commit ff2f12c a whole run took a little over three
hours: 1.5 hours of flow (50 minutes of it the ECO), 1.3 hours of sign-off with
`SIGNOFF_JOBS=14` (sign-off's cores, set apart from the flow's `THREADS`), most of it in the
DRC deck, and 20 minutes of own checks.

The own check `route_layers` stands in for sign-off's routing limit. The locked limits put the
top signal layer at Metal5, and sign-off counts the port pins, so it lists the 45 bond pads,
which are TopMetal2 pins on any chip with a pad ring. That row of `signoff/pending` starts with
`tool:`. The own check reads every router wire and special wire of a signal net and fails on any
above Metal5, and it requires each port pin above Metal5 to lie on a bond pad whose pad cell is
on the port's net.

Flow stages, each saved as a database under `build/flow` and keyed on the content of its inputs:
`make synth`, `floorplan`, `pdn`, `place` (with scan stitching), `repair`, `detail`, `cts` (clock
gates placed at their registers, the tree, repeaters on long clock wires), `shift-hold` (hold
repair with the shift constraints), `grt`, `route`, `eco` (extraction as sign-off does it,
repair with three corners, driver upsizing, a new detailed route and the router's checker on
the whole die, repeated on its own extraction; each round's database is written before that
extraction, which drops the router's minimum-area patches), `route-fix` (same-net marks of the
router's checker filled with the net's own metal, and checked again in a session of its own),
`gds` and `finish` (seal ring and fill). Other targets: `make round-trip` (the bank round-trip
bench), `make scan` (scan shift simulation), `make xcheck`, `make picture`, `make units`
(per-unit cell counts), `make cases` (regenerates the bench cases from the reference model),
`make antenna-strict` (the kit's antenna deck made stricter, run once on a finished GDS), `make
docs` (the generated sheets in `doc/`), `make views` (below) and `make model` (the Murphi
protocol models, outside CI).

## Hand-off

    make views B=build/flow SIGNOFF_OUT=build/signoff/phecda

writes the views for chip integration into `build/views` from a finished sign-off run and the
flow folder that it judged. It builds nothing of the flow and stops if an input is missing or
differs from the file that sign-off hashed, so `make signoff` runs first. Every call rewrites
all views, and each is read back by the tool that uses it. The last line of each read-back is
PASS or FAIL, and `build/views/readback/summary.txt` lists them.

| View | File under `build/views` | Made from |
|---|---|---|
| GDS with seal ring and fill | `gds/phecda_chip.gds` | copy of `$(B)/11_final.gds`, the GDS that sign-off judged |
| LEF abstract | `lef/phecda_chip.lef` | `write_abstract_lef` on sign-off's database, with the bond pads as pins and every routing layer blocked over the die |
| Liberty, `func` | `lib/phecda_chip_<corner>.lib` | `write_timing_model`, one OpenROAD session per corner with that corner's Liberty and SPEF |
| Netlist | `netlist/phecda_chip.v`, `.pg.v` | `write_verilog` without and with supplies |
| LVS netlist | `netlist/phecda_chip.lvs.v` | `write_verilog -include_pwr_gnd` of every instance, as LVS compared |
| SPEF | `spef/phecda_chip_<corner>.spef` | copy of sign-off's extraction |
| SDC | `sdc/<mode>.sdc`, `sdc/as_read/<mode>/<corner>.sdc` | the committed constraints, and the constraints as sign-off read them |

The timing models are written from a copy of `constraints/func.sdc` without `set_driving_cell`,
and with `depth_clk` timed from `clk_core` rather than as a generated clock on its own port,
because a model whose arcs start at its own output port is dropped by OpenSTA on reading.

The board and integration documents in `doc/` are the pad list (generated from the routed
database), the board timing sheet and the round-trip and update-pass sheet (generated from the
sign-off run and its own checks by `make docs`), and the integration notes.

## Release 1.0.1

Release 1.0.1 hands off the closing run's chip (record Closing sign-off run). Its commit is
the one whose message starts with "Release 1.0.1" (`git log --grep '^Release 1.0.1'`). The
flow, RTL, constraints and sign-off configuration of the release are those of commit 5733d4f,
which that run built from an empty build folder and judged; the release commit changes only
documents and records. Release 1.0 (commit a3633ed) had handed off run D, whose stages
through detailed routing came from an earlier clean run (record Sign-off run of commit
e9fc057); a run from an empty folder with that flow, clean run r5, then failed electrical on
one pin, which the ECO of 5733d4f fixes (record Closure by class, Clean run r5).

- Sign-off: `SIGNOFF OPEN`, 28 checks passed, routing open on its `tool:` row alone, own checks
  16 of 16 passed.
- `signoff run signoff/phecda.toml -D flow_dir=build/flow --release` on the same database and
  commit: `SIGNOFF FAIL`, 29 passed, failed: routing, because at a release the open `tool:` row
  fails. It is the only row in `signoff/pending`: `phecda:routing:top_layer`, 45 nets above
  Metal5, each the 70 x 70 um TopMetal2 pin of a signal port on its bond pad (`clk_core` at
  1338.000 2943.000 um and 44 more); the own check `route_layers` stands in.
- `make views B=build/flow SIGNOFF_OUT=build/signoff/phecda` in the closing run's clone: 11
  read-backs, 0 failed, at commit 5733d4f and again at the release commit 724788b.
- CI (`.ci/run`) from a clean clone with an empty HOME and 8 threads: 6 steps passed, 0
  failed, in 15 minutes, on commit 2111968 and again on the release commit 724788b.

Hand-off items, all rebuilt from committed files:

| Item | Rebuilt by |
|---|---|
| Sealed and filled GDS, LEF abstract, Liberty at three corners, netlists, SPEF, SDC | `make signoff`, then `make views B=build/flow SIGNOFF_OUT=build/signoff/phecda` (into `build/views`; 11 read-backs, 0 failed in the closing run's clone) |
| Pad list, board timing sheet, round-trip and update-pass sheet | `make docs RUN_COMMIT=<flow commit> ROUND_TRIP=build/checks/round_trip/table.txt` after `make signoff` (committed in `doc/`, from the closing run) |
| Integration notes, interface specification, implementation plan | committed in `doc/` |
| Layout picture | `make picture PICTURE_ODB=build/signoff/phecda/layout/final.odb PICTURE_PNG=runs/route.png` |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off, configured in
`signoff/phecda.toml`), Yosys with read_slang, OpenROAD, Verilator, Python 3 with NumPy, the IHP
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
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the hand-off views |
| `checks/` | the project's own sign-off checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, plan, integration notes, pad list, timing sheets, verification, review table |
| `runs/` | run table, run records and layout pictures |

## Status

Closed:

- Specification, protocol model check, reference model, RTL and testbench. The bench passes all
  nine runs, with coverage and mutants above their bars, in CI. The bank round trip has its
  own bench and an RTL assertion.
- RTL freeze at commit a31071a, with the die and core outline fixed from 53% utilization.
- The flow from RTL to a sealed, filled GDS (`make signoff`), with scan chains, clock trees,
  routing, a routed ECO, a routing fix stage and the seal ring and fill, and sign-off in full
  on its result, run once from an empty build folder at commit 5733d4f (the closing run).
- Timing in every mode at every corner, capture included, clock structure (gates at their
  registers, repeaters on long clock wires), electrical limits, routing rules and DRC (the
  minimum-area markers came from writing the ECO's database after extraction; record Closure
  by class, Minimum area), antennas, LVS, power, IR drop, and the own checks, all in the
  closing run (record Closing sign-off run).
- Hand-off views, the generated board documents and the integration notes, from the closing
  run.

Open:

- The routing limit of the locked limits counts the 45 bond pads, which are TopMetal2 pins on
  any chip with a pad ring. It stands in `signoff/pending` as a `tool:` row, seen again with
  signoff 1.6d, and the own check `route_layers` stands in. So the verdict is `SIGNOFF OPEN`
  and not `SIGNOFF PASS`, and `signoff run --release` fails on that row.

Known weaknesses:

- The kit's antenna deck made stricter (`make antenna-strict`, run once on the closing run's
  GDS) finds 8 markers on two gate shapes of one cell (`_27149_`, a `sg13g2_a22oi_1`), at a
  cumulative ratio of 200.004 against 200, with no diode. Sign-off's antenna check passes.
- Two runs from empty build folders have not given byte-identical databases here from the
  clock tree on (r5 and the closing run differ there), so a repeat of `make signoff` may land
  on slightly different figures.
- Setup at the slow corner is met by +0.057 ns and shift hold at the fast corner by +0.056 ns
  in the closing run: the ECO stops at its first round with no miss and hold of 0.05 ns or
  more, and the shift path (lane 0 read pointer into its synchronizer) has read 0.055 to
  0.059 ns in each of the last five runs.
- The router's checker marks one same-net Metal2 spacing at (1005.9, 2357.2) um in every
  routing of this placement, where a Via1 and a Via2 stand 0.42 um apart at an off-track pin.
  Sign-off's routing check does not mark it; the routing fix stage fills it with a 0.21 x
  0.71 um patch of the net's own metal.
- Mutant scores stand one above each bar (27 of 30 and 15 of 20). The eight survivors change
  nothing that the specification states at the pads in functional mode, and are listed with
  their reasons in Phecda-DSP verification (Mutants).
- The four-state check cannot see an X that only steers an `if`.
- 7,572 tie cells, one for each flop without a reset.
- Before the tree the depth_clk latency estimate uses the max arrival for both min and max,
  because OpenSTA 26Q2 crashes on the min search (signal 11 in Genclks::copyGenClkSrcPaths).
- Every ECO round routes every signal net again, the clock nets too, because the router does
  not keep the wires already in the database, and one reroute moved a path's hold by 0.16 ns
  (r5). The ECO repairs to 0.15 ns of hold for that reason, at the cost of about 1,000 delay
  cells, and repeats a round below 0.05 ns, four rounds at most.
- Shift and capture hold are repaired only in the shift stage, before routing; the ECO times
  the functional mode.
- Wires of the `clk_core` tree that cross an SRAM are buffered along a detour round it, and the
  detour is an estimate of the router's path.
- `repair_design` in the ECO times the nets that it creates on wire load models (EST-0027),
  and left a net at 286 fF against 300 on the extracted parasitics despite its 20% margin.
  The ECO's driver upsizing takes each driver within 12% of its limit up a size; a reroute
  moved a net's capacitance by 6.6% (r5), so a larger move could still leave a miss that only
  a further round would see.
