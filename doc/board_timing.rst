Phecda-DSP board timing at 115 MHz
==================================

This sheet gives the slack at the pads of every interface in each mode and corner for
the 115 MHz grade, at which ``clk_core`` runs at 8.695 ns in the functional
mode. It is generated from one sign-off run by ``make docs`` and is not edited by hand.
The command was::

   python3 doc/gen/board_timing.py --signoff build/signoff/phecda_eco --grade 115 --commit de80bac --work build/docs/board_timing/115 --threads 2 --out doc/board_timing.rst

- Sign-off run: ``build/signoff/phecda_eco``
- Flow of commit de80bac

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
     - +2.593
     - +2.667
     - +2.729
     - ``lane0_data[1]``
   * - 
     - 
     - 
     - 
     - hold
     - +1.981
     - +2.332
     - +2.530
     - ``lane0_data[3]``
   * - Lane 0 data, falling edge
     - ``lane0_clk``, falling
     - stable 3.0 ns before to 3.0 ns after the edge
     - input delay min 3, max 7 ns
     - setup
     - +2.796
     - +2.788
     - +2.780
     - ``lane0_data[11]``
   * - 
     - 
     - 
     - 
     - hold
     - +1.821
     - +2.232
     - +2.484
     - ``lane0_data[5]``
   * - Lane 1 data, rising edge
     - ``lane1_clk``, rising
     - stable 3.0 ns before to 3.0 ns after the edge
     - input delay min 3, max 7 ns
     - setup
     - +2.470
     - +2.594
     - +2.681
     - ``lane1_data[8]``
   * - 
     - 
     - 
     - 
     - hold
     - +2.044
     - +2.362
     - +2.543
     - ``lane1_data[5]``
   * - Lane 1 data, falling edge
     - ``lane1_clk``, falling
     - stable 3.0 ns before to 3.0 ns after the edge
     - input delay min 3, max 7 ns
     - setup
     - +2.781
     - +2.779
     - +2.774
     - ``lane1_data[0]``
   * - 
     - 
     - 
     - 
     - hold
     - +1.824
     - +2.235
     - +2.486
     - ``lane1_data[10]``
   * - Depth port, data and valid
     - ``depth_clk``, rising
     - within 1.5 ns of depth_clk, 8 pF
     - output delay min 1.5, max -1.5 ns
     - setup
     - +0.066
     - +0.571
     - +0.848
     - ``depth_data[7]``
   * - 
     - 
     - 
     - 
     - hold
     - +0.340
     - +0.546
     - +0.695
     - ``depth_data[6]``
   * - Ring input
     - ``ring_clk``, rising
     - 40 ns input delay of 100 ns
     - input delay min 0, max 40 ns
     - setup
     - +55.604
     - +57.381
     - +58.320
     - ``ring_in``
   * - 
     - 
     - 
     - 
     - hold
     - +0.862
     - +0.452
     - +0.226
     - ``ring_in``
   * - Ring output
     - ``ring_clk``, rising
     - 50 ns output delay of 100 ns
     - output delay min 0, max 50 ns
     - setup
     - +42.627
     - +45.321
     - +46.656
     - ``ring_out``
   * - 
     - 
     - 
     - 
     - hold
     - +5.982
     - +3.513
     - +2.338
     - ``ring_out``
   * - frame_start
     - ``clk_core``, rising
     - asynchronous, each level at least 3 core cycles
     - set_max_delay 8.0 ns to its synchronizer
     - setup
     - +6.561
     - +7.104
     - +7.415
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
     - set_max_delay 8.695 ns to the pad
     - setup
     - +3.437
     - +5.481
     - +6.469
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
     - +6.115
     - +6.853
     - +7.280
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

Port paths checked against sign-off's table: 154 at slow, 155 at typ, 157 at fast.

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
     - +0.764
     - +0.413
     - +0.203
     - ``lane0_data[3]``
   * - 
     - 
     - 
     - 
     - hold
     - +17.562
     - +18.410
     - +18.920
     - ``lane1_data[3]``
   * - Other tester inputs
     - ``clk_core``, rising
     - change 0 to 20 ns after the clk_core edge, 40 ns period
     - input delay min 0, max 20 ns
     - setup
     - +0.758
     - +0.411
     - +0.202
     - ``lane0_data[11]``
   * - 
     - 
     - 
     - 
     - hold
     - +17.553
     - +18.404
     - +18.916
     - ``lane1_data[10]``
   * - Scan outputs
     - ``clk_core``, rising
     - strobed 20 ns after the clk_core edge
     - output delay min 0, max 20 ns
     - setup
     - +10.575
     - +14.071
     - +15.838
     - ``depth_data[7]``
   * - 
     - 
     - 
     - 
     - hold
     - +7.383
     - +4.357
     - +2.895
     - ``depth_data[6]``
   * - Other tester outputs
     - ``clk_core``, rising
     - strobed 20 ns after the clk_core edge
     - output delay min 0, max 20 ns
     - setup
     - +11.182
     - +14.412
     - +16.026
     - ``depth_clk``
   * - 
     - 
     - 
     - 
     - hold
     - +6.837
     - +4.040
     - +2.686
     - ``frame_done``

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
     - +0.758
     - +0.411
     - +0.202
     - ``lane0_data[11]``
   * - 
     - 
     - 
     - 
     - hold
     - +7.505
     - +8.401
     - +8.883
     - ``frame_start``
   * - Tester outputs
     - ``clk_core``, rising
     - strobed within 20 ns of the clk_core edge
     - output delay min 0, max 20 ns
     - setup
     - +10.549
     - +14.077
     - +15.869
     - ``depth_data[7]``
   * - 
     - 
     - 
     - 
     - hold
     - +6.837
     - +4.040
     - +2.686
     - ``frame_done``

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
