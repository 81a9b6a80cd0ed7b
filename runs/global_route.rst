Global route of the chip
========================

The global route stage (``make grt``, ``flow/global_route.tcl``) reads the clock tree database
of run 4 in Clock tree on the placed chip. Signals and clocks use Metal2 to Metal5, on the
tracks laid at the floorplan (0.48 um across, 0.42 um up). The layer adjustments are those the
placer used: 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5. The stage routes
once, repairs setup on the route parasitics and hold on placement estimates, legalizes, routes
again in full, and repairs antennas with ``sg13g2_antennanp`` diodes. It writes one SPEF for
each corner, and timing is read with one corner loaded at a time.

Congestion
----------

Both routes end without overflow, after six extra rounds each. The final report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          394743        108865           27.58%             0 /  0 /  0
   Metal3          714324        151675           21.23%             0 /  0 /  0
   Metal4          971512         99435           10.24%             0 /  0 /  0
   Metal5         1218355         45415            3.73%             0 /  0 /  0
   Total          3298934        405390           12.29%             0 /  0 /  0

The wire length is 3.79 m. Each route takes about 30 s. With no overflow and Metal5 at 4 %
no congestion picture was made.

Repair on route parasitics
--------------------------

Setup read -0.787 ns on the first routes, against +0.213 ns after the tree, on the 32-bit
status counters of ``frame_ctrl``. One setup repair (20 buffers, 13 resized cells) brought it to
+0.004 ns in the repair session.

Hold repair is where the stage went wrong three times:

- Inside ``global_route -start_incremental``, and again with route parasitics alone, hold
  repair legalized the whole chip after every pass. Each pass took about 2.5 minutes, and
  both runs were stopped after four to six minutes with the first pass unfinished.
- With placement estimates and a hold margin raised by the 0.23 ns that the SRAM input hold
  lost between placement and route parasitics, 8,822 endpoints fell under the margin, and
  that run was stopped as well.
- The run that was kept repairs hold on placement estimates with the common 50 ps margin,
  and raises the margin only at the SRAMs, by a hold uncertainty of 0.28 ns on their clock
  pins in that session. It inserted 310 hold buffers.

The second route then triggered about 1,000 ``EST-0026`` warnings (missing route to pin) from
the timing estimates inside the router. None appears after the final route.

Antennas
--------

.. list-table::
   :header-rows: 1

   * - Round
     - Violations
     - Jumpers
     - Diodes
   * - 1
     - 137, then 88
     - 69 on 50 nets
     - 464
   * - 2
     - 6, then 4
     - 3 on 3 nets
     - 11
   * - 3
     - 0
     -
     -

``check_antennas`` is clean at the end. The route of run 3 of the clock tree, without repair,
had found only 2 violations, so most of these are likely to have come with the repair and the
second route. That was not traced further.

Timing after global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Typical
   * - Setup WNS / TNS (ns)
     - +0.347 / 0
     - +0.883 / 0
     - +0.762 / 0
   * - Hold WNS / TNS (ns)
     - -0.174 / -0.952
     - -0.161 / -1.187
     - -0.172 / -1.009
   * - ``clk_core`` insertion, min / mean / max (ns)
     - 3.25 / 3.77 / 5.46
     - 1.49 / 1.71 / 2.39
     - 2.12 / 2.45 / 3.51
   * - SRAM input hold (ns)
     - +0.083
     - -0.069
     - +0.017
   * - SRAM read (ns)
     - +1.359
     - +5.791
     - +4.187
   * - Depth window, setup / hold (ns)
     - +0.486 / +0.311
     - +0.883 / +0.703
     - +0.762 / +0.521
   * - Worst clock pin slew (ns)
     - 0.741
     - 0.454
     - 0.557

The hold misses are register to register inside banks 1 and 2 (``write_valid`` to
``held_valid`` at -0.174 ns, ``request_word`` to ``access_word`` at -0.149 ns). Their capture
clocks pass ``wire19156``, a clock wire buffer with 0.558 ns of delay, whose input also has the
worst clock slew. The stage took 115 s and 1.3 GB, after the three stopped runs.

The earlier route of run 3 of the clock tree, without repair, read -0.316 ns of setup and
-0.142 ns of hold at the SRAM inputs (slow corner), also without overflow.

Not met or not checked
----------------------

- Hold misses by up to 0.174 ns at every corner, and the SRAM input hold by 0.069 ns at the
  fast corner. Detailed routing was started on this database, so these are left to a repair
  after routing.
- Clock pin slew is 0.557 ns at the typical corner, against 150 ps. Whether the diodes on
  clock nets add to it was not checked.
- The ``clk_core`` arrivals now spread over 2.2 ns at the slow corner, mostly through the
  clock wire buffers of the banks.
