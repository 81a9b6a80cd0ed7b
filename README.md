# Phecda-DSP

Phecda-DSP is a 1,024-pixel SPAD direct time-of-flight histogram and peak-tracking processor in
IHP SG13G2. It takes photon events from a stacked 32x32 sensor on two 50 MHz double-data-rate
lanes, histograms every pixel's photons in two tracking windows of 16 bins, finds each window's
peak and centroid after the frame, lets the eight neighbours vote, and sets the next frame's
windows. Two 24-bit depth hypotheses per pixel leave on a byte-wide port with a forwarded clock.
It is one flat chip (level `phecda`, top `phecda_chip`) on a 115 MHz core clock, with ten 512x64
SRAM macros and a 65-pad ring.

![Routed chip](runs/route.png)

The chip is not signed off. It is synthesized with scan, floorplanned inside its pad ring,
placed, given clock trees and routed with no router or antenna violation, and a first GDS is
written (commit 7a80d5d). Hold, one setup path, slew on the scan enable tree, seal ring, fill, DRC, LVS and the full sign-off run
are still open.

## Targets

Figures name the run that made them. "Placed" figures use placement parasitics and ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 0.869 events per core cycle, no loss | 0.8695, 0 lost | `make ci` bench, commit 7a80d5d |
| Update pass | at most 2,300 cycles after frame end | 2,138 cycles (E = 2) | `make ci` bench, commit 7a80d5d |
| Setup, 115 MHz, slow corner, 5% OCV | no negative slack | placed WNS +0.352 ns, TNS 0 | run record Forwarded depth clock before the tree, commit 307ea5e |
| Placed timing gate | WNS no worse than -0.43 ns | +0.352 ns | as above |
| Depth port window | 1.5 ns of `depth_clk` at the pads | placed +1.08 ns with the launch delay as clock latency | as above |
| Lane inputs | 3.0 ns setup and hold at the pad | placed setup slack +1.29 ns; hold not run | run record First placement of the whole chip, commit 941a114 |
| Hold, slow and fast corners | no negative slack | routed: -0.32 ns slow, -0.14 ns fast; shift mode -3.7 ns | run record First sign-off run on the routed chip, commit 7a80d5d |
| Setup, routed | no negative slack | -0.19 ns on one bank response path (+0.229 ns at global route) | as above |
| Clock pin slew | 150 ps at the typical corner | 77 ps (sign-off, routed) | run record First sign-off run on the routed chip, commit 7a80d5d |
| Routing | no overflow, no DRC | 0 overflow, 0 router violations, 0 antenna violations | as above |
| Bank round trip | at most 6 cycles, equal for every port and bank | 6 cycles for all 4 ports x 8 banks in a block simulation that is not part of the repository; not yet measured in the chip bench | |
| Static IR drop | 3% per rail | 0.61% (7.3 mV) | run record First sign-off run on the routed chip, commit 7a80d5d |
| Power, sustained workload | none given | 69.4 mW at the typical corner | as above |
| Size | about 31,000 cells (ceiling 62,000) | 33,418 cells synthesized, 44,383 placed with tie cells and repair buffers | run records First synthesis of the whole RTL, and Forwarded depth clock before the tree |
| Utilization | 53% | 54.8% | run record Forwarded depth clock before the tree |
| Core width | at least 1.73 mm | 1.967 mm (die 2.678 x 3.048 mm) | run record Floorplan as built |
| Coverage | 90% of lines and branches | 99.2% lines, 97.5% branches | `make ci` coverage, commit 7a80d5d |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 14 of 20 | `make ci` mutants, commit 7a80d5d |

## Test

    make ci

runs what CI runs (`.ci/run` calls it): `signoff lock`; `signoff run signoff/phecda.toml --only
lock,design,bench,mutants,coverage`; the flow through global placement with its checks (unconstrained
endpoints, constraints that match nothing, macro legality, supply connections, and the floorplan
check against the plan); `signoff run --early` on the placed database; and the four-state reset check. It ends with a line
`ci: N passed, N failed`. On commit 7a80d5d, from a clean clone with an empty HOME and 5
threads, it passed all five steps in 18 minutes.

Other targets: `make flow` (through detailed placement), `make cts`, `make grt`, `make route`,
`make gds`, `make scan` (scan shift simulation), `make xcheck`, `make picture`, `make units` (per-unit
cell counts), `make cases` (regenerates the bench cases from the reference model), `make model`
(the Murphi protocol models, outside CI).

## Tools

The project needs these installed tools: `signoff` (the project's sign-off, configured in
`signoff/phecda.toml`), Yosys with read_slang, OpenROAD, Verilator, Python 3 with NumPy, the IHP
SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow scripts' ihp-sg13g2 platform in `$FLOW_HOME`
(read in place for its technology LEF and Liberty copies). `make model` also needs Debian's
`rumur`. `make picture` uses ImageMagick's `convert`.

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
  nine runs, with coverage and mutants above their bars.
- Constraints for `func` and `shift`, with `--early` passing lock, sdc, constrained and
  exceptions on the placed database.
- Floorplan, pad ring, SRAM placement, power grid, placement and repair of the whole chip,
  meeting the placed timing gate (WNS +0.352 ns at commit 307ea5e).
- The four-state reset check (`make xcheck`) passes and runs in CI.

Open (each stands in `signoff/pending`):

- On the routed chip: one setup miss of 0.19 ns, hold at both corners and in shift mode, lane
  port-register skew, slew on the scan enable tree, and 45 port nets seen on TopMetal2 at the
  pads. Seal ring, metal fill, DRC, LVS and the function and logic groups on the final netlist
  are not run yet.
- Capture-mode timing: the locked limits give the capture mode (test mode with scan enable low)
  no clock period and no port budgets, so sign-off cannot time it. Its SDC is written
  (`constraints/capture.sdc`) but not yet run.
- The bank round trip and per-bank slack are not yet measured in the chip-level run.
- Scan: eight chains are stitched in the place stage and `make scan` simulates a flush
  pattern through them; shift-mode timing is not yet read.
