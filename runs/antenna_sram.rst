SRAM inputs and the stricter antenna deck
==========================================

The kit's antenna deck made stricter (``make antenna-strict``) gave 10 markers on release
2.0.1's GDS (run R21, commit be4bb44), where releases 2.0 and 1.2 had none. This record traces
them to an SRAM input whose own metal OpenROAD's checker leaves out, gives the change to the
antenna margin that covers it, and the runs that judged the change.

Cause
-----

The 10 markers are the Ant.b rules of Metal3 to TopMetal2 on the two gate shapes of one
transistor inside bank 7's SRAM, at (1933.3, 1091.1) um, all with the same terms::

   [#m1_ratio] float: 0.906148867314
   [#m2_ratio] float: 76.9897933781
   [#m3_ratio] float: 125.053024645
   [#sum_m1_m3] float: 202.948966891
   [#has_diode] float: 0

The routed wire above the gate runs on Metal2 from the SRAM's pin at (1934.8, 1132.4) um up to
y = 1148.3 um, on Metal3 for 125.3 um east to x = 2060.2 um, and on Metal4 up to the Metal3
that reaches the driver. In R21's ``10_final.def`` that is the net ``net16207``, from the
buffer ``place16208`` (``X``) to bank 7's ``A_ADDR[4]``. While Metal3 is etched, the gate's
branch holds no diffusion: the driver joins it only through Metal4.

The release 2.0.1 record first put this gate behind ``A_BIST_ADDR[5]``, on the tie net
``tie_low_640``, and run R23 placed diodes beside the tie cells into the SRAMs on that reading.
The pins of ``tie_low_640`` lie beside ``A_ADDR[4]`` on the SRAM's edge, but its wire is a
Metal3 trunk of 38.6 um with the tie on Metal2, and ``A_ADDR[4]`` is not on it.

The SRAM LEF gives ``A_ADDR[4]`` its gate and the metal inside the macro::

   PIN A_ADDR[4]
     ANTENNAPARTIALMETALAREA 12.1979 LAYER Metal2 ;
     ANTENNAMODEL OXIDE1 ;
       ANTENNAGATEAREA 0.20085 LAYER Metal2 ;
       ANTENNAMAXAREACAR 61.63754 LAYER Metal2 ;

``ANTENNAMAXAREACAR`` is the macro's own cumulative ratio at the pin: 12.1979 / 0.20085 =
60.73 of Metal2, and 0.91 of Metal1, the deck's ``m1_ratio``. ``check_antennas -net net16207
-verbose`` on R21's ``9_fix.odb`` gives the pin::

   Layer: Metal2
     Partial area ratio:   15.92
     Cumulative area ratio:   15.92
     Required ratio:  200.00 (Cumulative area)
   Layer: Metal3
     Partial area ratio:  125.05
     Cumulative area ratio:  140.97
     Required ratio:  200.00 (Cumulative area)

The checker's Metal3 term is the deck's, and its Metal2 term is the routed Metal2 alone. The
deck's cumulative 202.95 is the checker's 140.97 plus 61.98, the macro's 61.64 and 0.34 of the
pin's own Metal2 shape. The checker ignores the LEF's ``ANTENNAMAXAREACAR`` and
``ANTENNAPARTIALMETALAREA``, so a route into an SRAM input may reach 200 of routed metal where
the gate can take about 138. Sign-off's antenna check passed the pin too.

Among the SRAM's inputs ``ANTENNAMAXAREACAR`` runs up to 70.25 (``A_ADDR[5]``); the standard
cells give it only on reset and data pins, up to 2.76.

Fix
---

``set_antenna_margin`` (``flow/antenna_margin.tcl``) lowered the cumulative limits by the
largest ratio of a standard cell's own Metal1 pin to its gate area (3.9). It now also reads
``ANTENNAMAXAREACAR`` from the SRAM LEF for every pin of the block's macros that has a gate
area, and the margin is the largest of all those terms. In this design that is ``A_ADDR[5]``,
70.25 rounded up to 70.3, so the limit during antenna repair is 129.7 on every metal, after
detailed routing (``flow/detail_route.tcl``) and in each ECO round (``flow/eco.tcl``). A macro
pin with a gate area and no ``ANTENNAMAXAREACAR`` stops the flow (FLW-143), and so does a
block whose macros have no gate area (FLW-144). Each was seen to fail once, on copies of the
SRAM LEF without those lines::

   [ERROR FLW-0143] The macro pin RM_IHPSG13_1P_512x64_c2_bm_bist/A_DIN[32] has a gate area and no ANTENNAMAXAREACAR in /tmp/sram_nocar.lef.
   [ERROR FLW-0144] No macro pin of the block has an antenna gate area in /tmp/sram_nogate.lef.

One limit serves every net, since the checker has no limit of its own for a pin. On R21's
``9_fix.odb`` the lowered limit marks 140 nets (173 pins), 9 of them SRAM inputs,
``A_ADDR[4]`` of bank 7 among them; at the old margin it marks none. The other 131 are nets into
standard cells between 129.7 and 196.1, which need no diode for the deck and get one. A margin
for the SRAM pins alone would need a repair of our own, and was not written.

Run R25: the change on R21's stages
-----------------------------------

R21's stages ``1_synth`` to ``8_grt`` were copied into a new build folder and ``make finish
THREADS=8`` ran at commit d92aeb0, so that ``9_route`` and everything after it ran with the
new margin (keys are by content, so the copied stages stood).

- ``9_route``: ``repair_antennas`` at the lowered limit inserted 404 diodes after the first
  detailed route (R21: 50), and 13 nets were still marked after the second.
- ``9_eco``: one round. Its antenna passes added 49 and 1 diodes and ended with 0 violations
  at the lowered limit. Setup +0.155 ns and hold +0.033 ns on the ECO's own extraction (R21:
  +0.145 and +0.032), no electrical or clock slew miss.
- ``10_final.def`` holds 699 ``sg13g2_antennanp`` (R21: 299). ``net16207`` now has the diode
  ``ANTENNA_613``, joined to the pin's branch on Metal3 12 um from the pin, and its wire keeps
  below Metal4.
- ``make antenna-strict`` on its ``11_final.gds``: 0 markers (2,025 s).
