Seal ring, fill and the deck group
==================================

The finishing stage (``make finish``) turns ``10_final.gds`` into ``11_final.gds``. It places
the kit's seal ring PCell at the die size (2,676 x 3,048 um) and fills Activ, GatPoly, Metal1 to
Metal5, TopMetal1 and TopMetal2. The ring reaches 45 um in from the die edge, so it keeps
25 um of the 70 um band clear of the bond pads. Fill stays 5 um inside the ring, keeps the
spacing of each layer to drawn metal, and never covers a pad, bond pad or (on Metal1 to Metal4)
an SRAM. The front-end fill stays out of every placed cell. Metal1 fill may lie over the row
fillers, between their rails. The stage takes about a minute (62 s on three threads, 81 s on
two).

We judged the result with ``signoff run build/gdsfinish/phecda.toml --only drc,lvs --out
build/signoff-decks -j 3``. The configuration is a copy of ``signoff/phecda.toml`` with ``gds``
set to the finished GDS. The routed database had been replaced by a new flow run before the
deck run started, so ``odb`` was also set to the copy of ``9_route.odb`` that the GDS was
streamed from. LVS took 29 minutes and DRC 72 minutes, the kit's extra rules and density
included.

Fill
----

The first fill passed the global density of every layer but left two kinds of 800 um window in
the logic column under the 25% minimum::

   M1Fil.h  window (400,800)-(1200,1600)    ratio 22.961%
   M3Fil.h  window (800,1600)-(1600,2400)   ratio 24.307%

KLayout's ``fill_region`` returns the polygons in which no footprint fits as a separate
region, which the script had dropped. The smaller shapes therefore never reached the gaps
between wires. Metal1 was also kept out of every standard cell. We now keep both regions, let
Metal1 fill lie over the row fillers, and cut the free space on the row edges so that each
row finds its own grid. The windows named above then read 48% on Metal1 and 33% on Metal3.

A first version also took the holes of the outermost ring polygon as the fill area, which put
fill on the ring itself (``AFil.c1``, ``GFil.d``, ``M1Fil.c`` to ``TM2Fil.c``, about 4,200
markers, all within 50 um of the die edge). The fill area is now the space inside the
innermost ring.

.. list-table:: Global density, drawn and after fill
   :header-rows: 1

   * - Layer
     - Limits
     - Before
     - After
   * - Activ
     - 35 to 55%
     - 32.3%
     - 38.0%
   * - GatPoly
     - at least 15%
     - 13.8%
     - 16.2%
   * - Metal1
     - 35 to 60%
     - 28.9%
     - 50.1%
   * - Metal2
     - 35 to 60%
     - 15.8%
     - 37.8%
   * - Metal3
     - 35 to 60%
     - 32.1%
     - 54.0%
   * - Metal4
     - 35 to 60%
     - 32.0%
     - 51.4%
   * - Metal5
     - 35 to 60%
     - 25.9%
     - 53.7%
   * - TopMetal1
     - 25 to 70%
     - 29.7%
     - 45.8%
   * - TopMetal2
     - 25 to 70%
     - 24.7%
     - 40.8%

No 800 um window broke its limit in the final run.

Deck results
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - LVS
     - every pin and port on its net
     - the only failing item is the pending row ``phecda:lvs``, which must now be removed
   * - DRC ``metal1_filler_Offgrid``
     - 75,316
     - Metal1 fill off the 5 nm grid, fixed after the run
   * - DRC ``NW.b1``
     - 780
     - 1.44 um of PWell between the back-to-back SRAM pairs
   * - DRC ``Pad.fR_*``
     - 842, not counted
     - the kit's bond pad against its I/O cell
   * - Density
     - clean
     -

The off-grid Metal1 fill came from the row cuts. They were 2 nm wide, so the polygons they cut
had corners off the grid, and the fill that takes its grid from each polygon followed them.
The cuts are now 10 nm wide, and the stage stops if any fill lands off the grid. That check
failed on the old cuts. The GDS with this fix passed the kit's off-grid rules on their own. We
did not run the whole deck group on it again.

The ``NW.b1`` markers lie along the full width of the macro column (x 1,536 to 2,320 um), at
y = 940.5, 1,522.6 and 2,108.5 um. Each pair of back-to-back SRAMs is placed 1.215 um apart,
and the wells at the two macro edges leave 1.44 um of PWell, against 1.8 um. Sign-off sees
the macros as black boxes, so the two wells count as different nets. This belongs to the macro
placement. Moving the upper macro of each pair up by at least 0.36 um would clear it.

Every supply pad in the ring has a 2 um I/O filler toward each neighbouring pad. The two west
I/O ground pads touch the corner cells directly. No marker appeared at any of these places.
Note that sign-off reads the pads as black boxes, so this is not a check of the pad interiors.

Not run
-------

- The deck group on the GDS with the grid fix. Only the kit's off-grid rules were run on it.
- The stricter antenna deck. It was started on the final GDS but had not finished when this
  record was written.
