Floorplan as built
==================

The die is pad-limited in height by the west row and sized in width by utilization. Ten SRAMs
line the top, the bottom and the east side of the core, and the logic fills a column west of
them. The figures below are from the run on commit 941a114 (E = 2). ``flow/floorplan.tcl``
derives every size from the kit's LEF views and the netlist, so a new netlist gives a new width
and the same height.

Die and core
------------

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - west row
     - 30 pads of 80 um and four 2 um spacers beside the supply pads
     - 2,408 um
   * - pad ring depth
     - 70 um seal ring, 70 um bond pad, 180 um pad
     - 320 um
   * - die height
     - 2 x 320 um + 2,408 um
     - 3,048 um
   * - pad to core
     - ring offset 4 um, two 10 um rings, 4 um gap, 7 um to the pads
     - 35 um
   * - core height
     - 3,048 um - 2 x 355 um = 2,338 um, down to whole rows of 3.78 um
     - 2,336.04 um (618 rows)
   * - core width
     - (772,965 + 160,219 + 1,501,024 um2) / (0.53 x 2,336.04 um), up to whole sites
     - 1,966.56 um
   * - die width
     - core + 2 x 355 um, up to the 2 um pad grid
     - 2,678 um

The core width takes the synthesized cell area plus the area that scan replacement adds
(each flop grows by the difference to its scan twin, 14.5 um2 for ``sg13g2_dfrbpq_1``). The
floorplan check fails below 1,730 um, the narrowest core that holds the two top-row SRAMs and
the 130 um gap between them.

Utilization is measured by ``flow/measure_utilization.tcl`` as standard cells plus SRAMs over
the core. After global placement it reads 54.8 %, against the 53 % target, because the floorplan
adds about 9,000 tie cells (one for each reset-less flop and each tied SRAM pin) and the
timing-driven placer adds buffers. The check accepts 50 % to 56 %. A reading outside that band
means the netlist has changed size since the width was derived, or the width was overridden.

SRAMs
-----

An unrotated SRAM (R0) has its pins on the south edge and a mirrored one (MX) on the north. The
top and bottom rows face inward. The east column holds three back-to-back pairs, upper MX and
lower R0, which leaves four pin channels (A to D from the top), each shared by two facing SRAMs
and open to the west. Every SRAM sits on the site and row grid. One on the east or top edge is
then flush with the core to within 0.32 um or 1.44 um, less than a site or a row. Back-to-back
SRAMs stood 1.44 um apart for the same reason, which broke the N-well spacing rule NW.b1
(1.8 um) between the two macros' wells, so each pair now steps by one more row and stands
5.22 um apart.

.. list-table::
   :header-rows: 1

   * - Slot
     - Orient
     - Lower left (um)
     - Instance
   * - top left
     - R0
     - 355.68, 2498.58
     - bank 0
   * - top right
     - R0
     - 1537.44, 2498.58
     - bank 1
   * - column pair 1, upper
     - MX
     - 1537.44, 2109.24
     - bank 2
   * - column pair 1, lower
     - R0
     - 1537.44, 1916.46
     - state 0
   * - column pair 2, upper
     - MX
     - 1537.44, 1523.34
     - state 1
   * - column pair 2, lower
     - R0
     - 1537.44, 1330.56
     - bank 3
   * - column pair 3, upper
     - MX
     - 1537.44, 941.22
     - bank 7
   * - column pair 3, lower
     - R0
     - 1537.44, 748.44
     - bank 6
   * - bottom left
     - MX
     - 355.68, 355.32
     - bank 4
   * - bottom right
     - MX
     - 1537.44, 355.32
     - bank 5

The channels are 199.89 um between SRAM edges, and the top-row gap is 397.28 um. Every SRAM
has a 20 um halo, made by cutting the rows, in which no cell is placed.

The state pair faces the channel nearest the die centre. Channels B and C are equally near by
symmetry, and we take the upper one (B), centred at y = 1,815.57 um. The depth pads and the
depth output registers sit level with it.

Banks are interleaved by pixel, so every bank carries the same increment traffic and none is
favoured by position. In the pass, engine e reads the banks b with b mod E = e, and for E = 2
and E = 4 banks b and b+4 always share an engine. We therefore place each such pair at mirror
positions about the core's horizontal centre line (0 and 4 in the west corners, 1 and 5 in the
east corners, 2 and 6 facing channels A and D), and 3 and 7 face each other across channel C.
An engine then sees the same transport length from its banks in every cycle. The farthest pin,
at the east end of channel A or D, is about 2.25 mm of Manhattan wire from the centre of the
logic column.

Pads
----

.. list-table::
   :header-rows: 1

   * - Side
     - Order (west to east, or south to north)
     - Placed at
   * - west
     - IOVSS, IOVDD, ``lane1_data[0]`` to ``[5]``, ``lane1_clk``, ``lane1_data[6]`` to
       ``[11]``, ``lane0_data[0]`` to ``[5]``, ``lane0_clk``, ``lane0_data[6]`` to ``[11]``,
       IOVDD, IOVSS
     - abutting, corner to corner
   * - north
     - VDD, VSS
     - centred at 20 % of the row
   * - north
     - ``test_mode``, ``scan_en``, ``rst_n``, ``frame_start``, ``clk_core``, ``frame_done``,
       ``ring_clk``, ``ring_in``, ``ring_out``
     - centred on the top-row gap
   * - north
     - IOVDD, IOVSS, VDD, VSS
     - centred at 80 %
   * - east
     - VDD, VSS
     - centred at 15 %
   * - east
     - ``depth_data[0]`` to ``[3]``, ``depth_clk``, ``depth_data[4]`` to ``[7]``,
       ``depth_valid``
     - centred on channel B
   * - east
     - IOVDD, IOVSS
     - centred at 85 %
   * - south
     - VDD and VSS, IOVDD and IOVSS, VDD and VSS
     - centred at 25 %, 50 % and 75 %

Pads sit on a 2 um grid so that every gap takes whole fillers. A 2 um spacer separates each
supply pad from any pad it would abut, because some of the kit's supply pads break its rules
when abutted. The fill uses the 50, 20, 10 and 2 um fillers only. The 1 um filler alone breaks
the latch-up rule LU.d, and the 5 um one would leave the largest-first fill an odd micron. Each
pad has a 70 um bond pad outside it, as in the platform's pad ring.

The registers that take a lane input (both edge registers of each bit) or drive a depth or
north output are placed before global placement on the core edge level with their pad and held
there through repair (``flow/port_registers.tcl``). The outermost lane bits lie beside the
corner SRAMs, so their registers take the nearest row outside the SRAM halo. The depth
registers share the east mouth of channel B.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width and pitch
   * - core ring, on the core supply pads
     - TopMetal1, TopMetal2
     - 10 um, 4 um apart, 4 um outside the core
   * - straps, north-south
     - TopMetal1
     - 5 um at 75.6 um
   * - straps, east-west
     - TopMetal2
     - 5 um at 75.6 um
   * - SRAM stripes, across the Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` columns
     - Metal5
     - 2 um at 20 um
   * - rails
     - Metal1
     - 0.44 um on every row

Metal1 rails meet the TopMetal1 straps in via stacks, and the SRAM stripes reach up to the same
straps. ``check_power_grid`` passes on VDD and VSS after the grid stage and again after detailed
placement, with every cell on a row. The strap widths were not derived from a drop analysis.
Static IR drop and the current density in the ring and the pad connections are still to be
checked against the 3 % limit.

Signals route on Metal2 to Metal5. Metal1 carries only cell pins and rails, and nothing above
Metal5 carries a signal.
