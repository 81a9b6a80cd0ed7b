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
