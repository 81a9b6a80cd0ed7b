Phecda-DSP board timing at 125 MHz
==================================

This sheet gives the slack at the pads of every interface in each mode and corner for
the 125 MHz grade, at which ``clk_core`` runs at 8.0 ns in the functional
mode. It is generated from one sign-off run by ``make docs`` and is not edited by hand.
The command was::

   python3 doc/gen/board_timing.py --signoff build/signoff/phecda_125 --grade 125 --commit b95d0af --work build/docs/board_timing/125 --threads 8 --out doc/board_timing_125.rst

- Sign-off run: ``build/signoff/phecda_125``
- Flow of commit b95d0af

The figures are read by OpenSTA from the run's own database, parasitics and SDC
(``layout/final.odb``, ``parasitics/CORNER.spef`` and ``timing/MODE/CORNER/effective.sdc``),
with one corner loaded per session, propagated clocks, on-chip variation and the
recovery, removal and clock gating checks enabled, as sign-off times them. Sign-off's
own tables keep only the worst path of each endpoint, so the script lists every path
from an input port and to an output port. Where an endpoint's worst path in
sign-off's table starts at the same port, the two slacks must agree within 1 ps, and
the script fails otherwise.

Budgets are those of the interface specification (Pads, Sensor lanes, Depth port,
Ring) and of the implementation plan (Timing budgets). The input and output delays
shown are compared with the run's SDC, and the script fails on a difference. Slack
is in ns and includes 0.26 ns of setup and 0.05 ns of hold uncertainty and the 5%
derate on cells and nets.

Drive and load
--------------

Every input is driven through a library buffer and every output carries a fixed
load, standing in for the module board. The values below are read from the run's SDC.

.. list-table::
   :header-rows: 1

   * - Mode
     - Input driver
     - Output load
   * - func
     - ``sg13g2_buf_4``
     - 8 pF
   * - shift
     - ``sg13g2_buf_4``
     - 8 pF
   * - capture
     - ``sg13g2_buf_4``
     - 8 pF

Functional mode
---------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock, edge
     - Budget at the pads
     - Constraint
     - Check
     - slow
     - typ
     - fast
     - Worst at
   * - Lane 0 data, rising edge
     - ``lane0_clk``, rising
     - stable 3.0 ns before to 3.0 ns after the edge
     - input delay min 3, max 7 ns
     - setup
     - +2.583
     - +2.666
     - +2.728
     - ``lane0_data[1]``
   * - 
     - 
     - 
     - 
     - hold
     - +1.916
     - +2.283
     - +2.495
     - ``lane0_data[7]``
   * - Lane 0 data, falling edge
     - ``lane0_clk``, falling
     - stable 3.0 ns before to 3.0 ns after the edge
     - input delay min 3, max 7 ns
     - setup
     - +2.807
     - +2.795
     - +2.781
     - ``lane0_data[3]``
   * - 
     - 
     - 
     - 
     - hold
     - +1.812
     - +2.226
     - +2.482
     - ``lane0_data[7]``
   * - Lane 1 data, rising edge
     - ``lane1_clk``, rising
     - stable 3.0 ns before to 3.0 ns after the edge
     - input delay min 3, max 7 ns
     - setup
     - +2.474
     - +2.593
     - +2.672
     - ``lane1_data[7]``
   * - 
     - 
     - 
     - 
     - hold
     - +2.116
     - +2.408
     - +2.580
     - ``lane1_data[1]``
   * - Lane 1 data, falling edge
     - ``lane1_clk``, falling
     - stable 3.0 ns before to 3.0 ns after the edge
     - input delay min 3, max 7 ns
     - setup
     - +2.843
     - +2.817
     - +2.798
     - ``lane1_data[0]``
   * - 
     - 
     - 
     - 
     - hold
     - +1.761
     - +2.195
     - +2.460
     - ``lane1_data[6]``
   * - Depth port, data and valid
     - ``depth_clk``, rising
     - within 1.5 ns of depth_clk, 8 pF
     - output delay min 1.5, max -1.5 ns
     - setup
     - +0.065
     - +0.571
     - +0.847
     - ``depth_data[7]``
   * - 
     - 
     - 
     - 
     - hold
     - +0.341
     - +0.546
     - +0.695
     - ``depth_data[6]``
   * - Ring input
     - ``ring_clk``, rising
     - 40 ns input delay of 100 ns
     - input delay min 0, max 40 ns
     - setup
     - +55.622
     - +57.368
     - +58.333
     - ``ring_in``
   * - 
     - 
     - 
     - 
     - hold
     - +1.024
     - +0.548
     - +0.287
     - ``ring_in``
   * - Ring output
     - ``ring_clk``, rising
     - 50 ns output delay of 100 ns
     - output delay min 0, max 50 ns
     - setup
     - +42.723
     - +45.380
     - +46.696
     - ``ring_out``
   * - 
     - 
     - 
     - 
     - hold
     - +5.905
     - +3.464
     - +2.304
     - ``ring_out``
   * - frame_start
     - ``clk_core``, rising
     - asynchronous, each level at least 3 core cycles
     - set_max_delay 8.0 ns to its synchronizer
     - setup
     - +6.575
     - +7.111
     - +7.418
     - ``frame_start``
   * - 
     - 
     - 
     - 
     - hold
     - cut, synchronized on chip
     - cut, synchronized on chip
     - cut, synchronized on chip
     - 
   * - frame_done
     - none
     - level, no clock relation
     - set_max_delay 8.0 ns to the pad
     - setup
     - +2.732
     - +4.780
     - +5.772
     - ``frame_done``
   * - 
     - 
     - 
     - 
     - hold
     - cut, read as a level
     - cut, read as a level
     - cut, read as a level
     - 
   * - rst_n
     - each domain's clock, rising
     - asynchronous assertion, at least 200 ns low
     - set_max_delay 8.0 ns to its synchronizers
     - recovery, max delay
     - +6.099
     - +6.843
     - +7.275
     - ``rst_n``
   * - 
     - 
     - 
     - 
     - hold
     - cut, synchronized on chip
     - cut, synchronized on chip
     - cut, synchronized on chip
     - 

Port paths checked against sign-off's table: 153 at slow, 153 at typ, 155 at fast.

Scan shift
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock, edge
     - Budget at the pads
     - Constraint
     - Check
     - slow
     - typ
     - fast
     - Worst at
   * - Scan inputs
     - ``clk_core``, rising
     - change 0 to 20 ns after the clk_core edge, 40 ns period
     - input delay min 0, max 20 ns
     - setup
     - +0.705
     - +0.381
     - +0.183
     - ``lane0_data[3]``
   * - 
     - 
     - 
     - 
     - hold
     - +17.749
     - +18.523
     - +18.993
     - ``lane1_data[1]``
   * - Other tester inputs
     - ``clk_core``, rising
     - change 0 to 20 ns after the clk_core edge, 40 ns period
     - input delay min 0, max 20 ns
     - setup
     - +0.702
     - +0.381
     - +0.185
     - ``lane0_data[11]``
   * - 
     - 
     - 
     - 
     - hold
     - +17.740
     - +18.517
     - +18.989
     - ``lane1_data[6]``
   * - Scan outputs
     - ``clk_core``, rising
     - strobed 20 ns after the clk_core edge
     - output delay min 0, max 20 ns
     - setup
     - +10.708
     - +14.126
     - +15.869
     - ``depth_data[7]``
   * - 
     - 
     - 
     - 
     - hold
     - +7.251
     - +4.284
     - +2.850
     - ``depth_data[0]``
   * - Other tester outputs
     - ``clk_core``, rising
     - strobed 20 ns after the clk_core edge
     - output delay min 0, max 20 ns
     - setup
     - +11.234
     - +14.402
     - +15.993
     - ``depth_clk``
   * - 
     - 
     - 
     - 
     - hold
     - +6.636
     - +3.926
     - +2.630
     - ``ring_out``

Port paths checked against sign-off's table: 88 at slow, 88 at typ, 88 at fast.

Scan capture
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock, edge
     - Budget at the pads
     - Constraint
     - Check
     - slow
     - typ
     - fast
     - Worst at
   * - Tester inputs
     - ``clk_core``, rising
     - change 10 to 20 ns after the clk_core edge, 40 ns period
     - input delay min 10, max 20 ns
     - setup
     - +0.702
     - +0.381
     - +0.183
     - ``lane0_data[3]``
   * - 
     - 
     - 
     - 
     - hold
     - +7.493
     - +8.372
     - +8.852
     - ``frame_start``
   * - Tester outputs
     - ``clk_core``, rising
     - strobed within 20 ns of the clk_core edge
     - output delay min 0, max 20 ns
     - setup
     - +10.600
     - +14.066
     - +15.835
     - ``depth_data[7]``
   * - 
     - 
     - 
     - 
     - hold
     - +6.636
     - +3.927
     - +2.630
     - ``ring_out``

Port paths checked against sign-off's table: 145 at slow, 145 at typ, 145 at fast.

Notes
-----

- The depth port's data and clock leave on the same ``clk_core`` edge, so its setup
  and hold are the 1.5 ns window around the rising edge of ``depth_clk`` at the pads.
  The receiver samples on the falling edge, half a ``depth_clk`` period later.
- ``frame_start`` and ``rst_n`` are synchronized on chip, so only their delay to the
  synchronizers is bounded, and ``frame_done`` is a level that the host reads without
  a clock. Their hold is cut in the SDC.
- In scan shift and capture ``rst_n`` is held high by the tester and is not timed.
- The lane and ring clock pads reach nothing in test mode, where ``clk_core`` clocks
  every domain.
