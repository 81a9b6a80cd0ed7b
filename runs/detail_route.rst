First detailed route and GDS
============================

The detailed route stage (``make route``, ``flow/detail_route.tcl``) reads the global route
database, fills every free site with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` (154,246 cells, no
decap cells), and runs ``detailed_route`` on 8 threads with signals and clocks on Metal2 to
Metal5. The final stage (``make gds``, ``flow/final.tcl``) writes the DEF and the netlist, and
KLayout streams the GDS with the kit's cell, pad, bond pad and SRAM layouts.

Router convergence
------------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
   * - 0
     - 11,265
   * - 1
     - 2,436
   * - 2
     - 2,087
   * - 3
     - 39
   * - 4 (guide tiles)
     - 0

The route took 5 min 55 s (42 min of CPU time, 3.3 GB at the peak) and ended with no
violation. Wire length is 2.95 m, of which 0.83 m on Metal2, 1.09 m on Metal3, 0.71 m on
Metal4 and 0.32 m on Metal5, with 294,490 vias. Nothing is routed on Metal1 or the top metals.

Antennas after routing
----------------------

``check_antennas`` on the routed database finds what global routing had passed::

   [INFO ANT-0002] Found 17 net violations.
   [INFO ANT-0001] Found 22 pin violations.

The nets are ordinary data nets (for example ``u_core.u_state_port.dout\[72\]`` and several
repair nets). A second run added ``repair_antennas`` and a second ``detailed_route`` after the
first route. It stopped before routing again, because the fillers left no room for the
diodes::

   [INFO GRT-0012] Found 17 antenna violations.
   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   Error: detail_route.tcl, 21 DPL-0036

The script now removes the fillers before the antenna repair and places them again after it.
That version has not been run, because detailed routing was not started again after this
failure. The routed database in the build folder is the one from the first run, with the 17
antenna violations.

GDS
---

``make gds`` on the first routed database wrote ``10_final.gds`` (101 MB) in 7 s. The merge
log lists only the SRAM bit-cell kit cells that are empty by design. The stream holds 83 via
cells and over two million shapes each on Via1 and Via2 (the via layers that were counted),
so the vias survived the stream-out.

Not met or not checked
----------------------

- 17 nets and 22 pins break the antenna rules in the routed database.
- Timing after detailed routing was not extracted or read. The hold misses of up to 0.174 ns
  and the clock slew of 0.557 ns at the typical corner from global route stand until then.
- The GDS has no seal ring and no metal fill, and no DRC or LVS was run on it.
- ``signoff`` was not run on any of these databases.

Stitched chip through GDS
-------------------------

Commit 7a80d5d rebuilt the chip from synthesis with the scan chains stitched in the place
stage, the clear of the reset synchronizers blocked in test mode, and the antenna step that
removes the fillers first (``make gds``, 8 threads, about 20 minutes from the clock tree to
the GDS). Slack is read with one corner loaded at a time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Clock pin slew, typical (ns)
     - Depth window setup / hold, slow (ns)
     - Time
   * - detailed placement
     - +0.560
     - not repaired
     - ideal
     - estimate only
     - 54 s
   * - clock tree
     - +0.159
     - -0.372 / -0.029
     - 0.279 at slow
     - +0.683 / -0.372
     - 151 s
   * - global route
     - +0.229
     - -0.138 / -0.171
     - 0.629
     - +0.278 / +0.043
     - 180 s
   * - detailed route
     - not read
     - not read
     - not read
     - not read
     - 735 s

Global routing had no overflow on any layer (14% of the resources used). The detailed route
converged from 14,586 violations to 0, with 3.37 m of wire and 356,470 vias, and the antenna
step then left none::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

``make gds`` wrote the GDS in 8 s. It has no seal ring and no metal fill yet, and neither DRC,
LVS nor sign-off has been run on it. Still open after this run: hold at both corners (about
-0.17 ns at global route), the clock pin slew (0.63 ns at the typical corner against the
150 ps limit), and timing on extracted parasitics of the routed layout.
