Strict antenna deck and the cells' own pins
============================================

The kit's antenna deck made stricter (``make antenna-strict``) found 8 markers on the closing
run's GDS, all on the gate shapes of ``_27149_`` (``sg13g2_a22oi_1``), pin B1, net
``u_core.u_xbar.bank_rsp_data[205]``, at a cumulative ratio of 200.004 against 200. The
router's own check passed the same pin. We traced the gap to the Metal1 of the cell's own pin,
which the deck counts and OpenROAD does not, and now lower OpenROAD's cumulative limit by that
amount while antennas are repaired after detailed routing.

Cause
-----

The deck's rule Ant.b adds the metal layers only. Each step of its cumulative sum adds one
metal ratio to the last (``sum_m1_m4`` is ``sum_m1_m3`` plus ``m4_ratio``), and the cuts are
summed apart for Ant.d. The marker on ``_27149_`` carries its terms::

   [#m1_ratio] float: 0.720740281224
   [#m2_ratio] float: 0.603391232423
   [#m3_ratio] float: 1.4429280397
   [#m4_ratio] float: 197.23655914
   [#sum_m1_m4] float: 200.003618693
   [#v1_ratio] float: 0.14929693962

The four metal terms add up to 200.0036 exactly. With the cuts (0.75 in all) the sum would be
200.75, so the cuts are not in it. ``check_antennas -verbose`` on the closing run's routed
database gives the same pin::

   Layer: Metal2   Partial area ratio:    0.60
   Layer: Metal3   Partial area ratio:    1.44
   Layer: Metal4   Partial area ratio:  197.24
                   Cumulative area ratio:  199.28
                   Required ratio:  200.00 (Cumulative area)

Metal2 to Metal4 agree with the deck to the second decimal, so the gate area (0.2418 um2 in the
cell LEF) is the same in both. The router's check has no Metal1 term. OpenROAD's checker
measures routed wires and uses the pins' shapes only to join them to the gates, while the deck
counts every Metal1 shape in the GDS. The pin B1 of ``sg13g2_a22oi_1`` is two overlapping
Metal1 rectangles with a union of 0.1743 um2, and 0.1743 / 0.2418 is the deck's 0.7207.

Two other ideas did not hold:

- ``repair_antennas -ratio_margin`` acts only on the partial ratios. The technology LEF gives
  the metals a cumulative limit alone (``ANTENNACUMAREARATIO 200``, and the report shows
  ``Required ratio: 0.00 (Gate area)`` on every metal), so the margin reaches only the cuts'
  limit of 20. A margin of 30 on the routed database found 0 violations. A margin of 99 found
  9,987, which can only be cuts, since the metals' cumulative check alone finds none.
- ``setAntennaCumRoutingPlusCut`` leaves the figures unchanged. This checker keeps the metal
  and cut sums apart whatever the flag says, and the deck does not add the cuts either.

Fix
---

``flow/antenna_margin.tcl`` holds ``set_antenna_margin``. With ``on`` it finds, among the
block's cell masters, the largest ratio of a gate pin's Metal1 area (the union of its LEF
shapes) to its gate area, rounds it up to 0.1, and lowers the cumulative limit of every metal
layer by that much. With ``off`` it puts back the technology LEF's limits, which the database
must keep. The largest ratio in this design is 3.87, for ``sg13g2_dlygate4sd3_1`` pin A (0.422
um2 over 0.109 um2), so the limit becomes 196.1. Each limit is read back after it is set. An
empty result (a cell LEF without gate areas) or another state is an error (FLW-96, FLW-97).

``flow/detail_route.tcl`` turns the margin on around its antenna repair and the report that
follows it. The ECO's antenna passes (``flow/eco.tcl``) do not use it yet. Since the ECO
routes every net again, the margin has no effect on the final database until they do.

Run on the closing database
---------------------------

We applied the step to a copy of the closing run's ``9_fix.odb`` in a session of our own on 3
threads: the margin on, ``remove_fillers``, ``global_route -start_incremental``,
``repair_antennas sg13g2_antennanp``, the wires of the changed nets destroyed,
``global_route -end_incremental``, the fillers placed again, ``check_placement`` and
``detailed_route`` with the stage's options. That session used the proc of commit fe63a11. The
check figures were repeated with the proc of commit d8e7fa1, with the same margin and nets.

With the margin the check marks four pins, the one that the deck marked and three that the
deck passed:

.. list-table::
   :header-rows: 1

   * - Net
     - Pin
     - Layer
     - Router's cumulative ratio
     - Own pin ratio
   * - ``u_core.u_xbar.bank_rsp_data[205]``
     - ``_27149_/B1`` (``sg13g2_a22oi_1``)
     - Metal4
     - 199.28
     - 0.72
   * - ``net19179``
     - ``fanout19179/A`` (``sg13g2_buf_1``)
     - Metal3
     - 197.96
     - 0.72
   * - ``in_lane1_clk``
     - ``u_core.u_lane1_clock_mux.u_cell/A0`` (``sg13g2_mux2_2``)
     - Metal3
     - 196.86
     - 0.76
   * - ``u_core.u_vote.line[68]``
     - ``u_core.u_vote.line[110]$_DFF_P_/D`` (``sg13g2_sdfrbpq_1``)
     - Metal3
     - 196.35
     - 0.95

``repair_antennas`` placed one diode on each of the four nets and removed their wires. The
router started from 24 violations and ended at 0 after its second iteration. Against the DEF
of the closing run, only those four nets and the fillers around the diodes differ. No cell
moved, and every other net's wiring is the same.

We streamed ``10_final.gds`` from the changed database with the Makefile's rules and ran
``make antenna-strict`` on it. As a control, the same target ran on the closing run's own
``10_final.gds``, and it gave the 8 markers of the sealed and filled GDS at the same ratio of
200.0036.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing run
     - With the margin
   * - ``check_antennas``, limit 200
     - 0
     - 0
   * - ``check_antennas``, limit 196.1
     - 4 nets
     - 0
   * - Diodes added
     - 
     - 4
   * - Router's last iteration
     - 
     - 0 violations
   * - ``drt::check_drc`` on the whole die
     - 
     - 0 markers
   * - Strict deck on ``10_final.gds``
     - 8 markers (928 s)
     - 0 markers (1,024 s)

Not checked
-----------

- ``make route`` was not run with the changed stage. The step above was run on the closing
  database in a session of its own.
- Timing was not extracted or read after the change. Each diode adds about 1.1 fF (the slow
  Liberty's pin A), one of them on the lane 1 clock ahead of its mux.
- The strict deck ran on ``10_final.gds``, without seal ring and fill. Sign-off was not run on
  the changed database.
- The margin assumes that a pin's LEF shapes are all of its Metal1. That was compared with the
  deck for ``sg13g2_a22oi_1`` pin B1 only. Pad and SRAM pins are left out of it.
- The route-fix stage adds metal patches after the last antenna check, and no antenna check
  follows them.
