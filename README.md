# Phecda-DSP

Phecda-DSP is a 1,024-pixel SPAD direct time-of-flight histogram and peak-tracking processor in
IHP SG13G2. It takes photon events from a stacked 32x32 sensor on two 50 MHz double-data-rate
lanes, histograms every pixel's photons in two tracking windows of 16 bins, finds each window's
peak and centroid after the frame, lets the eight neighbours vote, and sets the next frame's
windows. Two 24-bit depth hypotheses per pixel leave on a byte-wide port with a forwarded clock.
It is one flat chip (level `phecda`, top `phecda_chip`) on a 115 MHz core clock, with ten 512x64
SRAM macros and a 65-pad ring.

![Routed chip](runs/route.png)

The chip is not signed off. It runs from RTL to a sealed and filled GDS with one command
(`make signoff`), and sign-off has run in full on it. On the flow of commit 539f4b8 (run record Full sign-off run)
every group passed except these open items: hold in shift mode on one ring input path, slew on
12 SRAM data pins behind one ECO repeater, DRC rule NW.b1 between the back-to-back SRAM pairs,
and the routing limit, which counts the bond pads on TopMetal2. Each stands in `signoff/pending`
with its figure and, except the routing limit, with the flow change made for it since. The RTL
is frozen (doc/plan.rst, RTL freeze).

## Targets

Figures name the run that made them. "Placed" figures use placement parasitics and ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 0.869 events per core cycle, no loss | 0.8695, 0 lost | full sign-off run, flow of 539f4b8 |
| Update pass | at most 2,300 cycles after frame end | 2,138 cycles (E = 2) | as above |
| Setup, 115 MHz, 5% OCV, func | no negative slack | +0.106 / +0.773 / +0.948 ns at slow / typ / fast | run record Full sign-off run, flow of 539f4b8 |
| Hold, func | no negative slack | +0.194 / +0.088 / +0.021 ns | as above |
| Shift, 25 MHz | no negative slack | setup +0.590 ns at worst; hold -0.058 ns typ, -0.169 ns fast on one ring_in path | as above |
| Depth port window | 1.5 ns of `depth_clk` at the pads | met at every corner (+0.435 ns setup, +0.495 ns hold at the slow corner) | as above, and the flow's corner reports after the ECO |
| Lane inputs | 3.0 ns setup and hold at the pad, both edges | met at every corner; lane port skew 0.63 ns | as above |
| Clock pin slew | 150 ps at the typical corner | 62 ps at the register and SRAM pins; 8 repeater inputs of the tree up to 277 ps (own check) | as above |
| Routing | no overflow, no DRC, Metal1 to Metal5 | 0 overflow, 0 router violations, no wire above Metal5; DRC open on NW.b1 (780 markers between SRAM pairs, fixed in the floorplan since) | as above |
| LVS | clean | clean | as above |
| Bank round trip | at most 6 cycles, equal for every port and bank; positive slack | 6 cycles for all 4 ports x 8 banks in a block simulation that is not part of the repository; every bank stage has positive setup and hold slack at every corner (own check) | as above |
| Static IR drop | 3% per rail | 0.64% (7.7 mV) | as above |
| Current density | within the technology LEF's DC limits | 43.5% of the limit at worst (VDD, Metal1 rail) | as above (own check) |
| Power, sustained workload | none given | 69.4 mW at the typical corner | as above |
| Size | about 31,000 cells (ceiling 62,000) | 33,303 cells synthesized, 51,312 placed and routed with tie, clock, repair and hold cells | as above |
| Utilization | 53% | 55.25% placed, 58.1% routed | as above |
| Core | at least 1.73 mm wide | 1,965.60 x 2,336.04 um, die 2,676 x 3,048 um, fixed at RTL freeze | doc/plan.rst, RTL freeze |
| Coverage | 90% of lines and branches | 99.2% lines, 97.5% branches | as above, and in CI |
| Mutants | 26 of 30, 14 of 20 control | passed (26 of 30, 14 of 20, exactly at the bars) | as above |

## Test

    make ci

runs what CI runs (`.ci/run` calls it): `signoff lock`; `signoff run signoff/phecda.toml --only
lock,design,bench,mutants,coverage`; the flow through global placement with its checks (unconstrained
endpoints, constraints that match nothing, macro legality, supply connections, and the floorplan
check against the plan); `signoff run --early` on the placed database; and the four-state reset check. It ends with a line
`ci: N passed, N failed`. On commit bebd4fe, from a clean clone with an empty HOME and 4
threads, it passed all five steps in 23 minutes, beside two flow runs.

`make signoff` rebuilds the chip to the sealed and filled GDS (`build/flow/11_final.gds`), runs
`signoff run signoff/phecda.toml` in full (both modes, every corner, every group) and then the
project's own checks (`make own-checks`, `checks/`) on the database and parasitics that sign-off
judged. Like sign-off, it passes while every miss stands in `signoff/pending`, where an own check
has the key `own:NAME`. The own checks are the scan shift simulation through every chain, the
four-state reset check, utilization of the placed scan netlist, the routing layers of the
router's own wires, clock-tree slew, insertion and skew at every corner and mode, per-bank slack
of the SRAM round trip, capture-mode timing, current density of rails, straps, rings and supply
pads against the technology LEF, and the update-pass count of the sustained bench run
(doc/verification.rst, Own sign-off checks). A whole run takes about two hours on 8 threads,
most of it in the DRC deck.

Flow stages, each saved as a database under `build/flow` and keyed on the content of its inputs:
`make synth`, `floorplan`, `pdn`, `place` (with scan stitching), `repair`, `detail`, `cts`,
`shift-hold` (hold repair with the shift constraints), `grt`, `route`, `eco` (extraction as
sign-off does it, repair with three corners and a new detailed route), `gds` and `finish` (seal
ring and fill). Other targets: `make scan` (scan shift simulation), `make xcheck`, `make picture`,
`make units` (per-unit cell counts), `make cases` (regenerates the bench cases from the reference
model), `make model` (the Murphi protocol models, outside CI).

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
| `model/` | bit-exact frame model, case generator, Murphi protocol models |
| `tests/cases/` | generated bench cases (regenerate with `make cases`) |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, plan, protocol model note, verification, review table |
| `runs/` | run table, run records and layout pictures |

## Status

Closed:

- Specification, protocol model check, reference model, RTL and testbench; the bench passes all
  nine runs, with coverage and mutants above their bars, in CI.
- RTL freeze at commit a31071a, with the die and core outline fixed from 53% utilization.
- The flow from RTL to a sealed, filled GDS (`make signoff`), with scan chains, clock trees,
  routing, a routed ECO and the seal ring and fill, and sign-off in full on its result.
- In the functional mode setup, hold, removal, the depth window and lane port skew are met at
  every corner; power, IR drop, LVS, the function and logic groups and the own checks of
  scan shift, four-state reset, utilization, routing layers, bank slack, current density and
  update pass all pass.

Open (each stands in `signoff/pending` with its figure):

- Shift-mode hold on one ring input path, slew on 12 SRAM data pins, and DRC rule NW.b1,
  each with a flow change made since that the next full run must confirm.
- The routing limit of the locked limits counts the 45 bond pads, which are TopMetal2 pins on
  any chip with a pad ring. No router wire lies above Metal5 (own check route_layers). The
  limit misstates the requirement and stays open.
- Capture-mode timing: the locked limits give the capture mode (test mode with scan enable low)
  no clock period and no port budgets, so sign-off cannot time it. The own check
  (`checks/capture_timing.tcl`) stands in and fails hold on the tester inputs and removal from
  `rst_n`, whose capture constraints let the tester change them at the clock edge.
- Eight repeater inputs of the `clk_core` tree at up to 277 ps of slew at the typical corner
  (own check clock_tree); no register or SRAM clock pin is over 150 ps.

Known weaknesses:

- Mutant scores sit exactly at the bars (26 of 30 and 14 of 20); sign-off lists the survivors.
- The four-state check cannot see an X that only steers an `if`.
- 7,572 tie cells, one for each flop without a reset.
- Before the tree the depth_clk latency estimate uses the max arrival for both min and max,
  because OpenSTA 26Q2 crashes on the min search (signal 11 in Genclks::copyGenClkSrcPaths).
- A net that the ECO creates is sized on wire load models, since placement estimates next to
  the extracted parasitics stop the repair (EST-0104).
- The stricter antenna deck of the kit has not been run to its end on a finished GDS.
