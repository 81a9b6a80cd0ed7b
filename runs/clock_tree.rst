Clock tree on the placed chip
=============================

The clock tree stage (``make cts``, ``flow/cts.tcl``) reads the detailed placement of commit
307ea5e and builds the trees for ``clk_core``, both lane clocks and ``ring_clk`` with
``clock_tree_synthesis``. Clusters hold at most 8 sinks, because the Liberty fanout limit of 8
binds clock nets too, and buffers are at most 100 um apart. Before the tree is built, the
script takes the repair buffers off the ideal clock nets and disconnects the ten SRAM clock
pins. After it, the script moves clock gates and SRAM clock pins to chosen points of the
tree, repairs setup and hold at the slow and fast corners in one session, and legalizes.
Timing is then read in three sessions with one corner each (``flow/report_corner.tcl``).

All runs use 8 threads and placement parasitics. Slack is at the slow corner unless noted,
and skew is the range of clock arrivals over the registers of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Hold WNS slow / fast (ns)
     - ``clk_core`` arrivals (ns)
     - Clock slew, typical (ns)
     - Hold buffers
   * - 1, repair buffers left in the clock nets
     - stopped
     -
     -
     -
     -
   * - 2, tree under every gate
     - -1.755
     - +0.072 / not read
     - 3.02 to 4.31
     - not read
     - 396
   * - 3, vote gate moved, depth port out of repair
     - +0.139
     - +0.084 / +0.039
     - 3.12 to 4.09
     - 0.998
     - 195
   * - 4, pad buffer and clock wires of 250 um
     - +0.213
     - -0.076 / -0.034
     - 3.21 to 4.90
     - 0.189
     - 382

Run 4 is the database that global routing reads.

Repair buffers on the clock nets
--------------------------------

Setup repair before the tree had split the ideal clock nets, at the pad and behind the clock
gates, with 62 buffers. The tree builder then refused every gated domain::

   [WARNING CTS-0105] Net "u_core.u_vote.gated_clk" already has clock buffer rebuffer18886. Skipping...
   [WARNING CTS-0105] Net "u_core.u_xbar.g_bank\[1\].u_bank.gated_clk" already has clock buffer split19018. Skipping...

The script now walks the clock nets from the four clock pads through buffers, inverters, the
clock muxes and the gates, and removes every buffer it meets before the tree is built.

Depth port with several corners
-------------------------------

With the slow and fast views in one session, the depth outputs missed by 3.45 ns (setup,
slow) and 3.92 ns (hold, fast). The path report shows why. The data side is timed at the slow
corner, while the source path of the generated ``depth_clk`` carries fast corner delays. The
first line below is from the data path of ``depth_data[7]``, the other two from the clock side
of the same check::

   2    0.244    0.398    0.297    8.992 ^ clk_core (in)
   2    0.196    0.136    0.091    8.786 ^ clk_core (in)
   2    8.000    1.020    1.717   12.255 ^ u_pad_depth_clk.u_cell/pad (sg13g2_IOPadOut30mA)

Repair spent buffers on this false miss. The depth outputs are now left out of repair in the
multi-corner session only (a ``set_false_path`` that is never written to the constraints), and
the window is read in the one-corner sessions. There it meets at every corner.

Late vote domain
----------------

The tree builder balances the clock gates as sinks, not the trees below them. In run 2 the
vote unit domain (3,381 registers) arrived 0.75 ns after the ungated registers (mean 4.08 ns
against 3.31 ns at the slow corner). Hold repair closed the resulting short paths from
``frame_ctrl`` with delay cells that sit on the vote window compare, which then missed setup::

   2    0.008    0.080    0.684    7.340 v hold19182/X (sg13g2_dlygate4sd3_1)
   2    0.008    0.083    0.703    8.305 v hold19183/X (sg13g2_dlygate4sd3_1)
  -1.755   slack (VIOLATED)

After the tree, the script now compares the mean arrival under each gate with that of the
ungated registers. A gate that is off by more than 0.25 ns is moved to the tree net whose
driver arrival cancels the offset, within 400 um. The vote gate moved to the net right after
the register tree root, and banks 1 and 7 moved by a few tenths. Hold buffers fell from 396 to
195 and setup closed.

Slew at the clock roots and leaves
----------------------------------

In run 3 the input pad drove both tree roots over a long wire, which gave 0.998 ns of slew at
``clkbuf_0_in_clk_core/A`` at the typical corner. With global route parasitics, leaf nets up to
550 um long gave 0.544 ns at vote registers. Run 4 places a ``sg13g2_buf_16`` just inside the
core below the ``clk_core`` pad and buffers clock wires every 250 um (``repair_clock_nets``,
204 buffers in 101 nets). The worst clock pin slew at the typical corner fell to 0.189 ns,
still over the limit of 150 ps. The added wire buffers spread the ``clk_core`` arrivals again
(up to 4.90 ns in bank 2), and repair needed 382 hold buffers.

SRAM clock advance
------------------

Each SRAM clock pin is joined to the tree net of its own domain whose driver arrival lies
closest to the register mean less 0.8 ns, within 800 um of the pin. The pin sits in the middle
of the macro edge, so the tree nets of a bank are far from it. Lead is the mean register
arrival less the SRAM clock arrival, from run 4.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead, slow (ns)
     - Lead, fast (ns)
   * - state port, macros 0 and 1
     - 0.754, 0.748
     - 0.358, 0.353
   * - bank 0, 1, 2
     - 0.116, 0.220, 0.177
     - 0.096, 0.094, 0.103
   * - bank 3, 4
     - 0.515, 0.285
     - 0.249, 0.161
   * - bank 5, 6, 7
     - -0.126, -0.111, 0.050
     - -0.035, -0.025, 0.013

Only the state port macros and bank 3 reach the planned 0.5 to 1 ns. In run 3, without wire
buffering, seven macros had 0.72 to 0.97 ns, and the wire buffers inserted on the long taps
took most of it back. The worst SRAM read slack (clock to DOUT register) is +1.613 ns at the
slow corner in run 4, against +1.057 ns in run 3, because the worst read path of run 3 was in a
bank with no lead. SRAM input hold is met by delay cells rather than by the lead.

Results of run 4
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Typical
   * - Setup WNS / TNS (ns)
     - +0.213 / 0
     - +0.890 / 0
     - +0.768 / 0
   * - Hold WNS (ns)
     - -0.076
     - -0.034
     - -0.041
   * - ``clk_core`` insertion, min / mean / max (ns)
     - 3.21 / 3.68 / 4.90
     - 1.51 / 1.71 / 2.23
     - 2.12 / 2.42 / 3.20
   * - ``lane0_clk`` insertion, min / mean / max (ns)
     - 1.67 / 1.79 / 2.60
     - 0.72 / 0.78 / 1.15
     - 1.08 / 1.16 / 1.68
   * - ``lane1_clk`` insertion, min / mean / max (ns)
     - 1.32 / 1.52 / 2.65
     - 0.59 / 0.67 / 1.18
     - 0.86 / 0.99 / 1.72
   * - ``ring_clk`` insertion, min / mean / max (ns)
     - 2.18 / 2.32 / 2.97
     - 0.97 / 1.04 / 1.33
     - 1.41 / 1.51 / 1.93
   * - SRAM input hold (ns)
     - -0.076
     - -0.016
     - -0.041
   * - SRAM read (ns)
     - +1.613
     - +5.973
     - +4.391
   * - Depth window, setup / hold (ns)
     - +0.502 / +0.320
     - +0.890 / +0.704
     - +0.768 / +0.526
   * - Worst clock pin slew (ns)
     - 0.282
     - 0.139
     - 0.189

The stage took 121 s (1.1 GB) and each corner report about 10 s. The hold misses appear after
legalization, which moved the new hold buffers by up to 80 um. The multi-corner session
reported hold met with its 50 ps margin just before.

Not met or not checked
----------------------

- Clock pin slew at the typical corner is 0.189 ns against 150 ps.
- The falling-edge lane capture registers sit behind an inverter and arrive about 0.9 ns
  after the rising-edge ones (``lane0_clk`` 1.67 to 2.60 ns). Port register skew against the
  sign-off bound was not checked.
- ``report_clock_skew`` also counts clock gate checks, and its figure was not used.
- The scan chains are not stitched in this database, so the shift mode was not timed.
- The constraints are read again after the tree with ``clock_tree_built`` set, as the
  sign-off flow expects, but the functional constraints do not use ``at_mean_arrival`` yet,
  so nothing changes.
