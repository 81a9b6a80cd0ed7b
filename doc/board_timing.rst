Phecda-DSP board timing
=======================

This sheet gives the slack at the pads of every interface in each mode and corner. It
is generated from one sign-off run by ``make docs`` and is not edited by hand. The
command was::

   python3 doc/gen/board_timing.py --signoff build/signoff/phecda_eco --commit 3862d36 --work build/docs/board_timing --threads 4 --out doc/board_timing.rst

- Sign-off run: ``build/signoff/phecda_eco``
- Flow of commit 3862d36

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
     - +2.590
     - +2.656
     - +2.712
     - ``lane0_data[3]``
   * - 
     - 
     - 
     - 
     - hold
     - +1.657
     - +2.137
     - +2.405
     - ``lane0_data[9]``
   * - Lane 0 data, falling edge
     - ``lane0_clk``, falling
     - stable 3.0 ns before to 3.0 ns after the edge
     - input delay min 3, max 7 ns
     - setup
     - +2.930
     - +2.870
     - +2.828
     - ``lane0_data[3]``
   * - 
     - 
     - 
     - 
     - hold
     - +1.401
     - +1.973
     - +2.318
     - ``lane0_data[7]``
   * - Lane 1 data, rising edge
     - ``lane1_clk``, rising
     - stable 3.0 ns before to 3.0 ns after the edge
     - input delay min 3, max 7 ns
     - setup
     - +2.472
     - +2.581
     - +2.657
     - ``lane1_data[6]``
   * - 
     - 
     - 
     - 
     - hold
     - +1.693
     - +2.153
     - +2.413
     - ``lane1_data[3]``
   * - Lane 1 data, falling edge
     - ``lane1_clk``, falling
     - stable 3.0 ns before to 3.0 ns after the edge
     - input delay min 3, max 7 ns
     - setup
     - +2.977
     - +2.897
     - +2.853
     - ``lane1_data[9]``
   * - 
     - 
     - 
     - 
     - hold
     - +1.495
     - +2.035
     - +2.352
     - ``lane1_data[5]``
   * - Depth port, data and valid
     - ``depth_clk``, rising
     - within 1.5 ns of depth_clk, 8 pF
     - output delay min 1.5, max -1.5 ns
     - setup
     - +0.400
     - +0.752
     - +0.938
     - ``depth_data[7]``
   * - 
     - 
     - 
     - 
     - hold
     - +0.503
     - +0.663
     - +0.780
     - ``depth_data[3]``
   * - Ring input
     - ``ring_clk``, rising
     - 40 ns input delay of 100 ns
     - input delay min 0, max 40 ns
     - setup
     - +52.864
     - +55.620
     - +57.067
     - ``ring_in``
   * - 
     - 
     - 
     - 
     - hold
     - +3.613
     - +2.184
     - +1.404
     - ``ring_in``
   * - Ring output
     - ``ring_clk``, rising
     - 50 ns output delay of 100 ns
     - output delay min 0, max 50 ns
     - setup
     - +42.047
     - +44.992
     - +46.461
     - ``ring_out``
   * - 
     - 
     - 
     - 
     - hold
     - +6.534
     - +3.824
     - +2.521
     - ``ring_out``
   * - frame_start
     - ``clk_core``, rising
     - asynchronous, each level at least 3 core cycles
     - set_max_delay 8.0 ns to its synchronizer
     - setup
     - +0.370
     - +3.230
     - +4.795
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
     - +3.630
     - +5.591
     - +6.525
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
     - +6.197
     - +6.901
     - +7.311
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

Port paths checked against sign-off's table: 152 at slow, 152 at typ, 152 at fast.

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
     - +1.814
     - +1.085
     - +0.653
     - ``lane0_data[3]``
   * - 
     - 
     - 
     - 
     - hold
     - +16.510
     - +17.747
     - +18.475
     - ``lane1_data[3]``
   * - Other tester inputs
     - ``clk_core``, rising
     - change 0 to 20 ns after the clk_core edge, 40 ns period
     - input delay min 0, max 20 ns
     - setup
     - +1.779
     - +1.067
     - +0.649
     - ``lane1_data[9]``
   * - 
     - 
     - 
     - 
     - hold
     - +1.493
     - +0.848
     - +0.482
     - ``ring_in``
   * - Scan outputs
     - ``clk_core``, rising
     - strobed 20 ns after the clk_core edge
     - output delay min 0, max 20 ns
     - setup
     - +9.338
     - +13.297
     - +15.294
     - ``depth_data[2]``
   * - 
     - 
     - 
     - 
     - hold
     - +8.237
     - +4.924
     - +3.290
     - ``depth_data[6]``
   * - Other tester outputs
     - ``clk_core``, rising
     - strobed 20 ns after the clk_core edge
     - output delay min 0, max 20 ns
     - setup
     - +9.927
     - +13.656
     - +15.540
     - ``ring_out``
   * - 
     - 
     - 
     - 
     - hold
     - +7.828
     - +4.667
     - +3.131
     - ``frame_done``

Port paths checked against sign-off's table: 97 at slow, 97 at typ, 97 at fast.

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
     - +1.779
     - +1.067
     - +0.649
     - ``lane1_data[9]``
   * - 
     - 
     - 
     - 
     - hold
     - +6.678
     - +7.885
     - +8.537
     - ``lane0_data[9]``
   * - Tester outputs
     - ``clk_core``, rising
     - strobed within 20 ns of the clk_core edge
     - output delay min 0, max 20 ns
     - setup
     - +9.927
     - +13.656
     - +15.540
     - ``ring_out``
   * - 
     - 
     - 
     - 
     - hold
     - +7.828
     - +4.667
     - +3.131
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
