Phecda-DSP pad list
===================

This list is generated from the routed database by ``make docs`` and is not edited by
hand. The functions in each mode come from ``doc/gen/pad_functions.tsv``, which restates
the interface specification (Pads) and the implementation plan (Clocking). Everything
else is read from the database. The command was::

   openroad -python -no_splash -exit doc/gen/pad_list.py --odb build/eco/flow/9_fix.odb --commit de80bac --functions doc/gen/pad_functions.tsv --out doc/pad_list.rst

- Database: ``build/eco/flow/9_fix.odb``, flow of commit de80bac
- Die: 2,676 x 3,048 um, origin at the lower left corner

Coordinates are the centre of each 70 x 70 um bond pad. Pads are numbered along each
side from south to north on the west and east sides and from west to east on the north
and south sides. Directions are seen from the chip. Every signal pad drives or receives
at the level of its pad supply.

West side (30 pads)
-------------------

.. list-table::
   :header-rows: 1

   * - No.
     - Pad
     - x (um)
     - y (um)
     - Cell
     - Dir
     - Supply
     - func
     - shift
     - capture
   * - 1
     - ``IOVSS``
     - 105.0
     - 360.0
     - ``sg13g2_IOPadIOVss``
     - supply
     - IOVSS
     - pad ground
     - pad ground
     - pad ground
   * - 2
     - ``IOVDD``
     - 105.0
     - 442.0
     - ``sg13g2_IOPadIOVdd``
     - supply
     - IOVDD
     - pad supply, 3.3 V
     - pad supply, 3.3 V
     - pad supply, 3.3 V
   * - 3
     - ``lane1_data[0]``
     - 105.0
     - 524.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 1 event bit 12 at the rising edge, bit 0 at the falling edge
     - scan input, chain 4
     - tester input to the lane capture registers
   * - 4
     - ``lane1_data[1]``
     - 105.0
     - 604.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 1 event bit 13 at the rising edge, bit 1 at the falling edge
     - scan input, chain 5
     - tester input to the lane capture registers
   * - 5
     - ``lane1_data[2]``
     - 105.0
     - 684.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 1 event bit 14 at the rising edge, bit 2 at the falling edge
     - scan input, chain 6
     - tester input to the lane capture registers
   * - 6
     - ``lane1_data[3]``
     - 105.0
     - 764.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 1 event bit 15 at the rising edge, bit 3 at the falling edge
     - scan input, chain 7
     - tester input to the lane capture registers
   * - 7
     - ``lane1_data[4]``
     - 105.0
     - 844.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 1 event bit 16 at the rising edge, bit 4 at the falling edge
     - unused, driven to a fixed level
     - tester input to the lane capture registers
   * - 8
     - ``lane1_data[5]``
     - 105.0
     - 924.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 1 event bit 17 at the rising edge, bit 5 at the falling edge
     - unused, driven to a fixed level
     - tester input to the lane capture registers
   * - 9
     - ``lane1_clk``
     - 105.0
     - 1004.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 1 clock, 50 MHz, forwarded with its data
     - unused, driven to a fixed level
     - unused, driven to a fixed level
   * - 10
     - ``lane1_data[6]``
     - 105.0
     - 1084.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 1 event bit 18 at the rising edge, bit 6 at the falling edge
     - unused, driven to a fixed level
     - tester input to the lane capture registers
   * - 11
     - ``lane1_data[7]``
     - 105.0
     - 1164.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 1 event bit 19 at the rising edge, bit 7 at the falling edge
     - unused, driven to a fixed level
     - tester input to the lane capture registers
   * - 12
     - ``lane1_data[8]``
     - 105.0
     - 1244.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 1 event bit 20 at the rising edge, bit 8 at the falling edge
     - unused, driven to a fixed level
     - tester input to the lane capture registers
   * - 13
     - ``lane1_data[9]``
     - 105.0
     - 1324.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 1 event bit 21 at the rising edge, bit 9 at the falling edge
     - unused, driven to a fixed level
     - tester input to the lane capture registers
   * - 14
     - ``lane1_data[10]``
     - 105.0
     - 1404.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 1 event bit 22 at the rising edge, bit 10 at the falling edge
     - unused, driven to a fixed level
     - tester input to the lane capture registers
   * - 15
     - ``lane1_data[11]``
     - 105.0
     - 1484.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 1 event bit 23 at the rising edge, bit 11 at the falling edge
     - unused, driven to a fixed level
     - tester input to the lane capture registers
   * - 16
     - ``lane0_data[0]``
     - 105.0
     - 1564.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 0 event bit 12 at the rising edge, bit 0 at the falling edge
     - scan input, chain 0
     - tester input to the lane capture registers
   * - 17
     - ``lane0_data[1]``
     - 105.0
     - 1644.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 0 event bit 13 at the rising edge, bit 1 at the falling edge
     - scan input, chain 1
     - tester input to the lane capture registers
   * - 18
     - ``lane0_data[2]``
     - 105.0
     - 1724.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 0 event bit 14 at the rising edge, bit 2 at the falling edge
     - scan input, chain 2
     - tester input to the lane capture registers
   * - 19
     - ``lane0_data[3]``
     - 105.0
     - 1804.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 0 event bit 15 at the rising edge, bit 3 at the falling edge
     - scan input, chain 3
     - tester input to the lane capture registers
   * - 20
     - ``lane0_data[4]``
     - 105.0
     - 1884.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 0 event bit 16 at the rising edge, bit 4 at the falling edge
     - unused, driven to a fixed level
     - tester input to the lane capture registers
   * - 21
     - ``lane0_data[5]``
     - 105.0
     - 1964.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 0 event bit 17 at the rising edge, bit 5 at the falling edge
     - unused, driven to a fixed level
     - tester input to the lane capture registers
   * - 22
     - ``lane0_clk``
     - 105.0
     - 2044.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 0 clock, 50 MHz, forwarded with its data
     - unused, driven to a fixed level
     - unused, driven to a fixed level
   * - 23
     - ``lane0_data[6]``
     - 105.0
     - 2124.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 0 event bit 18 at the rising edge, bit 6 at the falling edge
     - unused, driven to a fixed level
     - tester input to the lane capture registers
   * - 24
     - ``lane0_data[7]``
     - 105.0
     - 2204.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 0 event bit 19 at the rising edge, bit 7 at the falling edge
     - unused, driven to a fixed level
     - tester input to the lane capture registers
   * - 25
     - ``lane0_data[8]``
     - 105.0
     - 2284.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 0 event bit 20 at the rising edge, bit 8 at the falling edge
     - unused, driven to a fixed level
     - tester input to the lane capture registers
   * - 26
     - ``lane0_data[9]``
     - 105.0
     - 2364.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 0 event bit 21 at the rising edge, bit 9 at the falling edge
     - unused, driven to a fixed level
     - tester input to the lane capture registers
   * - 27
     - ``lane0_data[10]``
     - 105.0
     - 2444.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 0 event bit 22 at the rising edge, bit 10 at the falling edge
     - unused, driven to a fixed level
     - tester input to the lane capture registers
   * - 28
     - ``lane0_data[11]``
     - 105.0
     - 2524.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - lane 0 event bit 23 at the rising edge, bit 11 at the falling edge
     - unused, driven to a fixed level
     - tester input to the lane capture registers
   * - 29
     - ``IOVDD``
     - 105.0
     - 2606.0
     - ``sg13g2_IOPadIOVdd``
     - supply
     - IOVDD
     - pad supply, 3.3 V
     - pad supply, 3.3 V
     - pad supply, 3.3 V
   * - 30
     - ``IOVSS``
     - 105.0
     - 2688.0
     - ``sg13g2_IOPadIOVss``
     - supply
     - IOVSS
     - pad ground
     - pad ground
     - pad ground

North side (15 pads)
--------------------

.. list-table::
   :header-rows: 1

   * - No.
     - Pad
     - x (um)
     - y (um)
     - Cell
     - Dir
     - Supply
     - func
     - shift
     - capture
   * - 1
     - ``VDD``
     - 686.0
     - 2943.0
     - ``sg13g2_IOPadVdd``
     - supply
     - VDD
     - core supply, 1.2 V
     - core supply, 1.2 V
     - core supply, 1.2 V
   * - 2
     - ``VSS``
     - 768.0
     - 2943.0
     - ``sg13g2_IOPadVss``
     - supply
     - VSS
     - core ground
     - core ground
     - core ground
   * - 3
     - ``test_mode``
     - 1018.0
     - 2943.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - tied low
     - high
     - high
   * - 4
     - ``scan_en``
     - 1098.0
     - 2943.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - tied low
     - high
     - low
   * - 5
     - ``rst_n``
     - 1178.0
     - 2943.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - chip reset, active low, asynchronous
     - held high
     - tester input, clears every register directly
   * - 6
     - ``frame_start``
     - 1258.0
     - 2943.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - frame request on a rising edge, asynchronous
     - unused, driven to a fixed level
     - tester input to the frame start synchronizer
   * - 7
     - ``clk_core``
     - 1338.0
     - 2943.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - core clock, 115 or 125 MHz by grade
     - test clock, 25 MHz, to every domain
     - test clock, 25 MHz, to every domain
   * - 8
     - ``frame_done``
     - 1418.0
     - 2943.0
     - ``sg13g2_IOPadOut30mA``
     - output
     - IOVDD
     - high from the end of the update pass to the next accepted frame start
     - follows its register in the chain, masked
     - tester output
   * - 9
     - ``ring_clk``
     - 1498.0
     - 2943.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - ring clock, 10 MHz
     - unused, driven to a fixed level
     - unused, driven to a fixed level
   * - 10
     - ``ring_in``
     - 1578.0
     - 2943.0
     - ``sg13g2_IOPadIn``
     - input
     - IOVDD
     - ring serial input, sampled on the rising ring clock edge
     - unused, driven to a fixed level
     - tester input to the ring registers
   * - 11
     - ``ring_out``
     - 1658.0
     - 2943.0
     - ``sg13g2_IOPadOut30mA``
     - output
     - IOVDD
     - ring serial output, launched on the rising ring clock edge
     - follows its register in the chain, masked
     - tester output
   * - 12
     - ``IOVDD``
     - 1826.0
     - 2943.0
     - ``sg13g2_IOPadIOVdd``
     - supply
     - IOVDD
     - pad supply, 3.3 V
     - pad supply, 3.3 V
     - pad supply, 3.3 V
   * - 13
     - ``IOVSS``
     - 1908.0
     - 2943.0
     - ``sg13g2_IOPadIOVss``
     - supply
     - IOVSS
     - pad ground
     - pad ground
     - pad ground
   * - 14
     - ``VDD``
     - 1990.0
     - 2943.0
     - ``sg13g2_IOPadVdd``
     - supply
     - VDD
     - core supply, 1.2 V
     - core supply, 1.2 V
     - core supply, 1.2 V
   * - 15
     - ``VSS``
     - 2072.0
     - 2943.0
     - ``sg13g2_IOPadVss``
     - supply
     - VSS
     - core ground
     - core ground
     - core ground

East side (14 pads)
-------------------

.. list-table::
   :header-rows: 1

   * - No.
     - Pad
     - x (um)
     - y (um)
     - Cell
     - Dir
     - Supply
     - func
     - shift
     - capture
   * - 1
     - ``VDD``
     - 2571.0
     - 640.0
     - ``sg13g2_IOPadVdd``
     - supply
     - VDD
     - core supply, 1.2 V
     - core supply, 1.2 V
     - core supply, 1.2 V
   * - 2
     - ``VSS``
     - 2571.0
     - 722.0
     - ``sg13g2_IOPadVss``
     - supply
     - VSS
     - core ground
     - core ground
     - core ground
   * - 3
     - ``depth_data[0]``
     - 2571.0
     - 1456.0
     - ``sg13g2_IOPadOut30mA``
     - output
     - IOVDD
     - depth byte, bit 0
     - scan output, chain 0
     - tester output
   * - 4
     - ``depth_data[1]``
     - 2571.0
     - 1536.0
     - ``sg13g2_IOPadOut30mA``
     - output
     - IOVDD
     - depth byte, bit 1
     - scan output, chain 1
     - tester output
   * - 5
     - ``depth_data[2]``
     - 2571.0
     - 1616.0
     - ``sg13g2_IOPadOut30mA``
     - output
     - IOVDD
     - depth byte, bit 2
     - scan output, chain 2
     - tester output
   * - 6
     - ``depth_data[3]``
     - 2571.0
     - 1696.0
     - ``sg13g2_IOPadOut30mA``
     - output
     - IOVDD
     - depth byte, bit 3
     - scan output, chain 3
     - tester output
   * - 7
     - ``depth_clk``
     - 2571.0
     - 1776.0
     - ``sg13g2_IOPadOut30mA``
     - output
     - IOVDD
     - depth clock, clk_core / 2, forwarded with the data
     - follows its register in the chain, masked
     - tester output
   * - 8
     - ``depth_data[4]``
     - 2571.0
     - 1856.0
     - ``sg13g2_IOPadOut30mA``
     - output
     - IOVDD
     - depth byte, bit 4
     - scan output, chain 4
     - tester output
   * - 9
     - ``depth_data[5]``
     - 2571.0
     - 1936.0
     - ``sg13g2_IOPadOut30mA``
     - output
     - IOVDD
     - depth byte, bit 5
     - scan output, chain 5
     - tester output
   * - 10
     - ``depth_data[6]``
     - 2571.0
     - 2016.0
     - ``sg13g2_IOPadOut30mA``
     - output
     - IOVDD
     - depth byte, bit 6
     - scan output, chain 6
     - tester output
   * - 11
     - ``depth_data[7]``
     - 2571.0
     - 2096.0
     - ``sg13g2_IOPadOut30mA``
     - output
     - IOVDD
     - depth byte, bit 7
     - scan output, chain 7
     - tester output
   * - 12
     - ``depth_valid``
     - 2571.0
     - 2176.0
     - ``sg13g2_IOPadOut30mA``
     - output
     - IOVDD
     - a depth byte is on depth_data
     - follows its register in the chain, masked
     - tester output
   * - 13
     - ``IOVDD``
     - 2571.0
     - 2326.0
     - ``sg13g2_IOPadIOVdd``
     - supply
     - IOVDD
     - pad supply, 3.3 V
     - pad supply, 3.3 V
     - pad supply, 3.3 V
   * - 14
     - ``IOVSS``
     - 2571.0
     - 2408.0
     - ``sg13g2_IOPadIOVss``
     - supply
     - IOVSS
     - pad ground
     - pad ground
     - pad ground

South side (6 pads)
-------------------

.. list-table::
   :header-rows: 1

   * - No.
     - Pad
     - x (um)
     - y (um)
     - Cell
     - Dir
     - Supply
     - func
     - shift
     - capture
   * - 1
     - ``VDD``
     - 788.0
     - 105.0
     - ``sg13g2_IOPadVdd``
     - supply
     - VDD
     - core supply, 1.2 V
     - core supply, 1.2 V
     - core supply, 1.2 V
   * - 2
     - ``VSS``
     - 870.0
     - 105.0
     - ``sg13g2_IOPadVss``
     - supply
     - VSS
     - core ground
     - core ground
     - core ground
   * - 3
     - ``IOVDD``
     - 1298.0
     - 105.0
     - ``sg13g2_IOPadIOVdd``
     - supply
     - IOVDD
     - pad supply, 3.3 V
     - pad supply, 3.3 V
     - pad supply, 3.3 V
   * - 4
     - ``IOVSS``
     - 1380.0
     - 105.0
     - ``sg13g2_IOPadIOVss``
     - supply
     - IOVSS
     - pad ground
     - pad ground
     - pad ground
   * - 5
     - ``VDD``
     - 1806.0
     - 105.0
     - ``sg13g2_IOPadVdd``
     - supply
     - VDD
     - core supply, 1.2 V
     - core supply, 1.2 V
     - core supply, 1.2 V
   * - 6
     - ``VSS``
     - 1888.0
     - 105.0
     - ``sg13g2_IOPadVss``
     - supply
     - VSS
     - core ground
     - core ground
     - core ground
