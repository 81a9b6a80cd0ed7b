Phecda-DSP implementation plan
==============================

Phecda-DSP is one flat chip, level ``phecda``, top module ``phecda_chip``. The
top holds the 65 pad cells and ``phecda_core``. The pad-level behaviour is in
the interface specification. This note gives the units, their internal
interfaces, the clocking, the floorplan and the sizes behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Count
     - Clock
     - Job
   * - ``phecda_chip``
     - 1
     - all
     - pad cells and the core
   * - ``phecda_core``
     - 1
     - all
     - clock muxes, reset generation, unit instances, port muxes
   * - ``lane_rx``
     - 2
     - lane, core
     - DDR capture, 16-entry asynchronous FIFO, lane reset sequence
   * - ``gate_bin``
     - 2
     - core
     - state read, window test, bin, INC request
   * - ``state_port``
     - 1
     - core
     - both state macros, init sweep, arbitration
   * - ``hist_xbar``
     - 1
     - core
     - four port request registers, per-bank arbiters, return path; holds the
       eight ``hist_bank``
   * - ``hist_bank``
     - 8
     - core
     - SRAM, read-modify-write pipeline, forwarding, init sweep
   * - ``peak_engine``
     - E = 2
     - core
     - RDCLR reads, peak bin, 3-bin centroid
   * - ``vote_update``
     - 1
     - core
     - raster reorder, line buffers, vote, new state
   * - ``depth_tx``
     - 1
     - core
     - depth stream and forwarded clock
   * - ``ring_regs``
     - 1
     - ring, core
     - ring packets, registers, configuration and status handshakes
   * - ``frame_ctrl``
     - 1
     - core
     - init, exposure, drain, pass, done; status counters

Wrappers: ``sram_512x64`` (ties ``A_BIST_*`` low and ``A_DLY`` high, holds
``A_MEN`` low while ``scan_en`` is high), ``clock_gate`` (``sg13g2_slgcp_1``
with ``scan_en`` on its test enable), ``sync_2ff``, ``reset_sync`` (asynchronous
assertion, synchronous release, ``rst_n`` straight through in test mode),
``clock_mux`` (``clk_core`` in test mode), and the pad wrappers ``pad_in``,
``pad_out`` and the supply pads.

Internal interfaces
-------------------

All signals below are in the ``clk_core`` domain unless noted. Every core unit
has ``clk``, ``rst_n`` (the core reset, asynchronous assertion, synchronous
release) and ``scan_en`` for its clock gate.

Crossbar ports
~~~~~~~~~~~~~~

``hist_xbar`` has four ports. Port 0 and 1 belong to ``gate_bin`` 0 and 1
during the exposure and to engines 0 and 1 during the pass. With E = 2,
ports 2 and 3 have no requester and are tied off. They stay in the crossbar
so that E = 4 remains a one-line change.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``req_valid[i]``
     - in
     - a request is offered
   * - ``req_ready[i]``
     - out
     - the port takes the offered request in this cycle; a register output
   * - ``req_op[i]``
     - in
     - 0 INC, 1 RDCLR
   * - ``req_bank[i][2:0]``, ``req_word[i][8:0]``, ``req_byte[i][2:0]``
     - in
     - target
   * - ``rsp_valid[i]``, ``rsp_data[i][63:0]``
     - out
     - RDCLR data, in the order the port's requests were accepted
   * - ``busy``
     - out
     - a request is held in a port, in transport or in a bank pipeline
   * - ``init_start``, ``init_busy``
     - in, out
     - every bank writes zero to its 512 words

A request taken into the port request register in cycle 0 is registered by the
bank in cycle 1 when the bank's arbiter grants it (arbitration and transport in
one cycle), reads the SRAM in cycle 2, is in the DOUT register in cycle 3 and
in the bank response register in cycle 4, passes the return register at the
crossbar centre in cycle 5, and is in the port response register in cycle 6.
The arbiter for each bank sits at the crossbar centre and is round-robin over
the four ports.

Bank pipeline: a request accepted in cycle t reads in t+1, its new word is
registered in t+3 and written in t+4. A bank that accepted a request in cycle
t-3 accepts none in cycle t, because its write would meet the new read. The
new word forwards from the two writes still in flight (those accepted in t-1
and t-2), newest first. INC writes one byte under the SRAM bit mask, RDCLR
writes zero.

State port
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requester
     - Signals
     - Service
   * - ``gate_bin`` i
     - ``gate_rd_valid[i]``, ``gate_rd_pixel[i][9:0]``, ``gate_rd_grant[i]``,
       ``gate_rd_data[63:0]``
     - exposure only; data 3 cycles after the grant
   * - ``vote_update``
     - ``vote_rd_valid``, ``vote_rd_pixel[9:0]``, ``vote_rd_data[63:0]``,
       ``vote_wr_valid``, ``vote_wr_pixel[9:0]``, ``vote_wr_data[63:0]``
     - pass only, never stalled; read data 3 cycles after the request
   * - ``depth_tx``
     - ``depth_rd_valid``, ``depth_rd_pixel[9:0]``, ``depth_rd_grant``,
       ``depth_rd_data[63:0]``
     - lowest priority; data 3 cycles after the grant
   * - init
     - ``init_start``, ``init_busy``
     - writes the default state to all 1,024 words

An assertion in ``state_port`` checks that the vote never reads and writes one
macro in one cycle.

Engines and vote
~~~~~~~~~~~~~~~~

``frame_ctrl`` pulses ``pass_start`` after the drain. Engine ``e`` then drives
crossbar port ``e`` with RDCLR requests and sends one result per pixel to
``vote_update``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``res_valid``
     - a pixel's result
   * - ``res_pixel[9:0]``
     - pixel
   * - ``res_peak[1:0]``
     - peak valid, per window
   * - ``res_pos0[10:0]``, ``res_pos1[10:0]``
     - peak position in 1/128 bins, ``128 * k + 64 + q``

``vote_update`` reorders the results into raster order, reads each pixel's old
state as it arrives, computes the candidates, votes, writes the new state 43
pixels behind (33 for the neighbours plus an even pipeline of ten) and pulses ``pass_done`` after the last write. It takes the
active configuration (``tolerance[19:0]``, ``vote_threshold[3:0]``,
``finest_zoom[3:0]``) from ``frame_ctrl``; the engines take ``peak_threshold[7:0]``.

Lanes and ring
~~~~~~~~~~~~~~

``lane_rx`` gives ``gate_bin`` a first-word-fall-through event:
``event_valid``, ``event_pixel[9:0]``, ``event_timestamp[12:0]`` and takes
``event_pop``. It also gives ``dropped[31:0]`` (its full-FIFO drops, core
domain) and ``lane_clear``, the core-domain clear for its gating unit. It takes
the raw ring-domain reset bit and runs the reset sequence of the interface
specification.

``ring_regs`` gives the core-domain copies ``cfg_exposure[23:0]``,
``cfg_tolerance[19:0]``, ``cfg_peak_threshold[7:0]``,
``cfg_vote_threshold[3:0]``, ``cfg_finest_zoom[3:0]``,
``cfg_lane_enable[1:0]`` and ``cfg_valid``, the synchronized
``core_reset_sync``, and the ring-domain bits ``ring_lane_reset[1:0]``, each
lane's reset bit ORed with the core reset bit in a ring-domain flop so that no
gate sits in front of the lane's synchronizer. It takes the status words ``status_accepted``,
``status_dropped``, ``status_outside``, ``status_gated``,
``status_pass_cycles`` (32 bits each) and ``status_flags[3:0]`` (``status_flags[5:0]`` from release 1.2 on).

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk_core``
     - ``clk_core`` pad, north
     - 8.0 ns (``func`` at 125 MHz), 8.695 ns (``func`` at 115 MHz),
       40 ns (``shift``, ``capture``)
     - all core logic and the ten SRAMs, and in test mode the lane and ring
       domains
   * - ``lane0_clk``, ``lane1_clk``
     - lane pads, west
     - 20 ns, data on both edges
     - DDR capture and the FIFO write half of one lane
   * - ``ring_clk``
     - ``ring_clk`` pad, north
     - 100 ns
     - ring side of ``ring_regs``
   * - ``depth_clk``
     - toggle register on ``clk_core``, generated on the ``depth_clk`` port
     - 16.0 ns at 125 MHz, 17.39 ns at 115 MHz
     - nothing on chip, forwarded with ``depth_data``

``clk_core`` enters through the gap between the two top-row macros and runs to
a root at the centre of the logic column, with a branch into each pin channel.
We plan the SRAM clock pins 0.4 to 1.0 ns ahead of their DOUT registers. The
read takes 6.52 ns of the 8.0 ns period at the slow corner (of 8.695 ns at
115 MHz), and the lead is gained in full by the DOUT register. The same lead
covers most of the macro input hold of up to 1.05 ns at the slow corner,
which a register clocked together with the macro could not meet without
delay cells. The address and data inputs have nearly 3 ns to spare at 8.0 ns
and give up the lead easily.

Each lane clock pad sits in the middle of its twelve data pads. Its tree is
local to the lane receiver, and its insertion delay to the capture flops is
matched to the data path from the pads, so the window at the pads is kept at
the flops. The FIFO write half shares this tree.

The ring registers sit near the north pads on a small tree of their own.
``ring_in`` has no hold margin at the pad (minimum input delay 0 ns), so the
first ring flop is placed next to its pad and the tree is kept short.

``depth_clk`` is driven by a toggle register on ``clk_core``. The depth data
and valid registers change only on the core edge on which the toggle rises.
The toggle and the output registers sit together at the east mouth of the pin
channel level with the depth pads, on one leaf of the ``clk_core`` tree, and
drive identical output pads placed side by side. The SDC creates
``depth_clk`` as a generated clock on its port and compares data and clock on
the same core edge.

In test mode the clock muxes (``clock_mux``) feed ``clk_core`` to the lane and
ring domains, so shift and capture run on one clock. Each chain starts at the
falling-edge capture flop of its own scan input pad, and every other
falling-edge flop that follows a rising-edge one sits behind a lockup latch.
During shift a NOR gate holds the D pin of each rising-edge lane capture flop
low (see Shift below), and ``rst_n`` is held high by the tester.

Timing budgets
--------------

Every budget below includes the clock uncertainty (0.26 ns setup, 0.05 ns
hold) and the 5% derate on cells and nets. Library figures are from the slow
corner unless noted. Every register is a scan flop (``sg13g2_sdfrbpq_1``,
or ``sg13g2_sdfrbpq_2`` where upsized), whose D setup is about 0.33 ns at the
slow corner. Budgets that depend on the core period are worked at the 8.0 ns
of the 125 MHz grade, with the figure at 8.695 ns in parentheses where it
differs. The others hold at both grades.

**SRAM read.** The DOUT register sits at the macro pins with no logic in
front of it.

- Clock to DOUT is 6.52 ns, or 6.85 ns with the 5% derate.
- Adding 0.26 ns of uncertainty and 0.33 ns of setup gives 7.44 ns.
- This leaves 0.56 ns of the period (1.26 ns) for the DOUT wire, the derate
  on the clock paths and the skew. The SRAM line and its registers' branch
  part at the bank's clock gate or at the root, and the derate on the 1 to
  2 ns of tree below that point takes about 0.15 ns. At 8.0 ns the
  remaining 0.41 ns is too little for the skew of a tree whose spread limit
  is 0.6 ns.
- The SRAM clock pin therefore leads the mean of its DOUT registers by 0.4
  to 1.0 ns, planned at 0.55 ns. At 0.55 ns the margin is about 0.96 ns
  (1.66 ns) less the DOUT wire. The 125 MHz trial measured 0.98 ns on the
  worst read with leads of 0.54 to 0.68 ns (run record 125 MHz trial).

**Crossbar cycle.** Arbitration at the crossbar centre and transport to the
farthest bank request register take one cycle.

- The period less uncertainty, 0.33 ns of setup and 0.5 ns of clock to Q
  leaves 6.91 ns (7.61 ns).
- The launch and capture clocks part at the root, and the derate on the
  2 ns of tree below it on each side takes about 0.2 ns. The derate on the
  data path then leaves 6.39 ns of nominal delay (7.05 ns).
- We plan 3.7 ns for arbitration and 2.3 mm of buffered wire, which leaves
  about 2.7 ns (3.4 ns) for detours and repair. In the 125 MHz trial, after
  placement and the clock tree, the request registers of the farthest banks
  kept 1.27 ns of slack.

**SRAM hold.** The worst input hold of the macro is 1.05 ns at the slow
corner and 0.41 ns at the fast corner, and 0.05 ns of uncertainty comes on
top. A register clocked together with the macro has only its clock to Q
(about 0.3 ns slow, 0.12 ns fast) against it, so it falls short by 0.8 ns
at the slow corner and by 0.46 - 0.12 = 0.34 ns at the fast corner. The
planned lead of 0.55 ns covers most of it, and at the fast corner the lead
shrinks with the tree to about 0.28 ns. The rest, up to 0.25 ns slow and
0.06 ns fast, comes from the wire and logic in front of the pin, and any
remaining miss is repaired with delay cells.

**Lane window.** Each data pin is stable from 3.0 ns before to 3.0 ns after
each lane clock edge at the pad, so the input delay is 3.0 ns minimum and
7.0 ns maximum against both edges of the 10 ns half period.

- Setup allows the data path from pad to flop to be at most
  3.0 - 0.26 - 0.33 = 2.41 ns longer than the clock path.
- Hold allows the clock path to be at most 3.0 - 0.05 = 2.95 ns longer than
  the data path, less the flop hold time.
- The local lane tree keeps the two within a few hundred picoseconds. The
  extra 100 um of wire at the end pads adds well under 0.1 ns.

**Depth window.** Every depth output must change within 1.5 ns of
``depth_clk`` at the pads, with 8 pF on each pad.

- Data may lag the clock by at most 1.5 - 0.26 = 1.24 ns and lead it by at
  most 1.5 - 0.05 = 1.45 ns.
- Both paths start at the same ``clk_core`` edge and run through a flop and
  an output pad. The pad takes about 4 ns into 8 pF at the slow corner by its
  Liberty table, so the 5% derate on the two unshared paths uses about 0.5 ns
  of the 1.24 ns. This is why the toggle and the output registers share one
  leaf buffer and have short, equal wires to their pads.

**Ring.** ``ring_in`` has a 40 ns input delay and ``ring_out`` a 50 ns output
delay on the 100 ns period.

- The input path has 100 - 40 - 0.26 - 0.33 = 59.4 ns, and the output path
  (tree, clock to Q and pad) has 100 - 50 - 0.26 = 49.7 ns. Neither binds.
- The minimum delays are 0 ns, so the pad and wire in front of the first ring
  flop must cover the ring tree insertion delay plus hold.

**Shift.** Scan inputs and outputs are at 20 ns of the 40 ns period. This
gives 19.4 ns for a scan input path and 19.7 ns for a scan output path. The
minimum input delay is 0 ns, while ``clk_core`` reaches the lane registers
about 4 ns after its pad at the slow corner, through the core tree and the
lane clock mux.

- A falling-edge head samples scan-in half a period after the tester drives
  it, so hold at the chain heads needs no delay cells, and the head adds no
  shift cycle.
- The rising-edge lane capture flops share their pads with the heads. Their D
  pins would need about 4 ns of delay for hold in shift, which the 2.4 ns
  lane setup margin cannot give, so the flow holds them low in shift with a
  NOR gate on ``scan_en``. With ``scan_en`` low the gate passes the lane data,
  which the ``[[inserted]]`` entry of the sign-off configuration states.
- The tester holds ``rst_n`` high through a shift, so reset recovery and
  removal in test mode are timed only in the capture cycle.
- The remaining shift hold paths, between clock domains and from
  ``ring_in`` and ``frame_start``, get delay cells in a flow stage that times
  the shift constraints.

**Capture.** The capture cycle runs at the tester's 40 ns period with
``test_mode`` high and ``scan_en`` low, so every flop takes its functional
input and the lane and ring domains run on ``clk_core``.

- The tester changes its inputs 10 to 20 ns after a clock edge and strobes
  the outputs within 20 ns, so the input delay is 10 ns minimum and 20 ns
  maximum and the output delay 0 ns minimum and 20 ns maximum, at the pins.
- The tester holds ``rst_n`` high through capture as through shift. In test
  mode it reaches every flop's reset directly, and a release late in the
  tester's input window would fall on the edge of the falling-edge lane
  capture flops (recovery -1.98 ns at the slow corner when it was timed as a
  tester input). Reset is timed in the functional mode.
- Paths between the functional clock domains become single-cycle paths at
  40 ns, five times the functional period at 125 MHz (4.6 times at
  115 MHz).

Floorplan
---------

The west pad row sets the die height. It holds 26 lane pads and two I/O supply
pairs, 30 pads of 80 um, with a 2 um spacer beside each supply pad.

- The row is 30 x 80 + 4 x 2 = 2,408 um long. At each end it starts behind
  the 180 um corner, which lies inside 70 um of bond pad and 70 um of seal
  ring, so the die is 2,408 + 2 x 320 = 3,048 um high.
- The core ring and its clearance take 35 um between pads and core at each
  end, which leaves 3,048 - 2 x 355 = 2,338 um, or 618 rows of 3.78 um
  (2,336 um).
- Core width comes from 53% utilization, (standard cells + SRAMs) / core
  area. The ten macros are 10 x 150,102 um2 = 1.50 mm2 and the cells about
  0.95 mm2, so the core is 2.45 / 0.53 / 2.336 = 1.98 mm wide and the die
  about 2.69 x 3.05 mm. The utilization is measured on the placed scan
  netlist and the width is fixed at RTL freeze.

The macros are 784.48 x 191.34 um and block Metal1 to Metal4, with their
Metal2 pins on the south edge when unrotated (R0) and on the north edge when
mirrored (MX).

- A top row and a bottom row of two macros each span the core with pins
  facing inward. The two top-row macros and the gap of at least 130 um
  between them need 2 x 784.48 + 130 = 1,699 um, so with edge clearance the
  core must be at least 1.73 mm wide. The floorplan check fails below that.
- An east column holds the other six macros in three back-to-back pairs,
  785 um wide. Down the east edge the macros take 8 x 191.34 = 1,531 um of
  the 2,336 um core height, which leaves four pin channels of about
  200 um. Each channel is shared by two facing macros and is open to the
  west.
- We name the channels A to D from the top. The state macros face channel
  B, since B and C are equally near the die centre and the upper one is
  taken.
- West of the east column a logic column of 1.98 - 0.785 = 1.2 mm holds the
  lane receivers along the west edge next to their pads, gating and vote near
  the state channel, and the crossbar and engines at the centre height. Each
  bank sits in its own channel under its pins, with its response register at
  the channel mouth. The farthest bank pin is about 2.3 mm from the crossbar
  centre.
- The gap between the top-row macros carries the north pad signals and
  ``clk_core``.

The power grid has a TopMetal1 and TopMetal2 core ring on the core supply
pins of the pads, TopMetal1 vertical and TopMetal2 horizontal straps, and
Metal1 rails. Metal5 stripes over each macro cross its Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins. Static drop must stay within 3% per rail
(36 mV at 1.2 V), and supply pads, ring and straps within the DC current
density of the technology LEF.

Sizes
-----

The plan's estimate was about 10,700 flops and 33,000 cells at E = 4. The first
synthesis of the whole RTL (run record First synthesis of the whole RTL) counts
each unit. Scan replaces every flop one for one, so the flop counts hold for the
scan netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, E = 4
     - Cells, E = 2
     - Flops, E = 2
   * - ``lane_rx`` x2
     - 3,509
     - 3,497
     - 1,044
   * - ``gate_bin`` x2
     - 2,868
     - 2,860
     - 904
   * - ``state_port``
     - 717
     - 717
     - 237
   * - ``hist_xbar`` and eight ``hist_bank``
     - 9,399
     - 9,640
     - 2,734
   * - ``peak_engine``
     - 7,479
     - 4,187
     - 1,259
   * - ``vote_update``
     - 10,172
     - 10,250
     - 4,199
   * - ``depth_tx``
     - 638
     - 637
     - 176
   * - ``ring_regs``
     - 1,598
     - 1,614
     - 585
   * - ``frame_ctrl``
     - 1,435
     - 1,442
     - 336
   * - total
     - 37,866
     - 34,895
     - 11,476

E is set to the value that comes nearest 31,000 cells among those whose
measured update pass takes at most 2,185 cycles (5% inside 2,300). The
sustained bench run measures 1,116 cycles at E = 4 and 2,138 at E = 2, so both
qualify and E = 2 is taken. The flat netlist at E = 2 has 33,418 cells, so the
planned size is corrected to about 33,400 cells and 11,000 flops. The vote is
the largest departure from the estimate (10,250 cells against 6,500), because
its 64 tolerance comparators of 20 bits and its two line buffers are larger
than planned.

With two engines the pass takes about 2,140 cycles, so the minimum frame
period of the interface specification rises to 14,448 core cycles
(125.6 us). The crossbar keeps its four ports, and ports 2 and 3 are tied off.

RTL freeze
----------

The RTL is frozen at commit a31071a, the last change to ``rtl/``. The full
flow to a sealed GDS and the whole sign-off run called for no further RTL
change. Every fix that the first runs on the routed chip asked for lies in
the flow or the constraints (see the run table). From here on an RTL change
needs a reason from a report, a review finding or a failing test.

The outline is fixed with the RTL.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - core height
     - west pad row, as in Floorplan above
     - 2,336.04 um (618 rows)
   * - core width
     - cells of the scan netlist (about 932,600 um2) and SRAMs (1,501,024 um2)
       at 53% of the core, up to whole sites of 0.48 um
     - 1,965.60 um
   * - die
     - core + 2 x 355 um, up to the 2 um pad grid
     - 2,676 x 3,048 um

``CORE_WIDTH`` in ``flow/config.mk`` now holds the core width, so a later
netlist keeps the outline. After global placement the utilization reads
54.9% (1,018,811 um2 of cells, tie cells and placement buffers included,
and 1,501,024 um2 of SRAMs over 4,591,720 um2 of core), inside the 50 to 56%
band of the floorplan check. With the tie cells shared by location (at most 8
loads on one tie) the placed utilization of release 1.1 reads 53.65%
(962,543 um2 of cells).

Release 1.2 change
------------------

Release 1.2 adds the per-lane overflow flags (``STATUS`` bits 5:4) and the
``REVISION`` register (0x05) of the interface specification to the frozen
design of release 1.1.1. It is made as an ECO on the routed database of that
release, so the RTL change is kept to the registers that the new fields need.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Clock and reset
   * - ``lane_rx``
     - new output ``drop_taken``, high in each core cycle in which
       ``drop_step`` is nonzero, which is the cycle before ``dropped`` steps
     - core clock, combinational from ``drop_step``
   * - ``frame_ctrl``
     - new register ``lane_overflow[1:0]``, ORed with ``lane_drop_taken`` every
       cycle; ``status_flags`` grows to 6 bits with it on top
     - ``clk_core``, core reset (the reset of ``stream_overrun`` and
       ``start_ignored``)
   * - ``ring_regs``
     - ``status_bundle`` grows to 166 bits and ``flags_copy`` to 6;
       ``STATUS`` reads ``flags_copy``; address 0x05 reads the constant 1
     - bundle on the ``clk_core`` status handshake, copy on the ``ring_clk``
       side, as the other flags

The flags take the drop from the same register that steps the lane's
``dropped`` count, so they see exactly the drops that ``DROPPED`` counts,
and the core reset that clears ``DROPPED`` clears them. A lane reset holds
the lane's drop accumulator in its HOLD and RELEASE states, where
``drop_step`` is zero, so the reset itself sets no flag.

The flags cross into the ring clock inside the existing status bundle, so
they need no synchronizer of their own. The bundle is loaded only while the
handshake's request is low and is held from the request until the
acknowledge returns. The two new bundle bits and the two new copy bits are
covered by the crossing entry of the bundle, which names the whole register.

The six new flops are scan flops in existing chains. Each is clocked from a
leaf of its own domain's clock tree, as its neighbours in the RTL are:
``lane_overflow`` and the two bundle bits from the ungated ``clk_core``
tree, and the two copy bits from the ``ring_clk`` tree behind the ring's
clock mux, which ``clk_core`` drives in test mode. No unit of the change has
a clock gate. Shift and capture treat the new flops like their neighbours,
and in capture they take their functional inputs.

The ECO adds these six flops, the logic in front of them and the changes in
the ring's read data path, which ``REVISION`` and the wider ``STATUS`` feed.
It adds no cell where the base logic already computes a signal that the
patched netlist needs, and it removes no base cell.

Release 2.0 change
------------------

Release 2.0 is release 1.2's function, register map, pinout, outline, pad ring
and macros, laid out again in every layer and closed at 125 MHz. One database
is signed off twice: at level ``phecda`` with ``clk_core`` at 8.695 ns and at
level ``phecda_125`` with 8.0 ns. The RTL is release 1.2's with its patch
folded in, and no change to it has been needed so far.

Speed grades
~~~~~~~~~~~~

Each grade has a file of its own that sets the core period and the crossing
bound, and the functional constraints take both from it. ``depth_clk`` is
generated from ``clk_core`` and follows the period, as does the bound on
``frame_done``. Every crossing keeps the 8.0 ns bound at both grades, since
one layout serves both. Shift and capture run at 40 ns in either grade and
have no grade file.

.. list-table::
   :header-rows: 1

   * - Value
     - ``phecda``
     - ``phecda_125``
   * - ``clk_core`` in ``func``
     - 8.695 ns
     - 8.0 ns
   * - ``depth_clk``
     - 17.39 ns
     - 16.0 ns
   * - crossing bound
     - 8.0 ns
     - 8.0 ns
   * - ``frame_done`` bound
     - 8.695 ns
     - 8.0 ns

The flow closes to the 125 MHz files. Synthesis maps to 6.3 ns, which is the
8.0 ns period less the setup uncertainty, the 5% late derate and about 1 ns
of wire and flop overhead.

The bench's case files hold count windows worked out at 8.695 ns, so every
existing run names that period ahead of the one that sign-off appends. A
sustained case made by the model at 8.0 ns is the 125 MHz level's workload
for its rate figures and its power.

Clock tree
~~~~~~~~~~

The ``clk_core`` tree is built to a plan instead of by the tree builder. Its
parts are repeated lines of ``sg13g2_buf_16`` and subtrees of fanout 8.

- The spine runs from a head buffer just inside the core below the pad,
  down through the gap of the top SRAM row, to the root.
- The root stands at the middle of the extent of the clock gates and the
  ungated registers, which keeps the longest line from it short. The far
  ends of the top and bottom pin channels lie about 2 mm of wire away.
- A domain wider than 700 um is cut into regions on a 600 um grid. Each
  region has a subtree of fanout 8 (leaves ``sg13g2_buf_4``, then
  ``sg13g2_buf_8`` and ``sg13g2_buf_16``) whose top buffer ends a line. The
  ten depth port registers (``depth_clk``, ``depth_valid``, ``depth_data``)
  are a region of their own, so that data and forwarded clock leave two
  leaves of one subtree together.
- The ungated registers and the two compact gated domains take lines from
  the root's fan-out. The clock gates of the wide domains (the vote unit,
  the banks, engine 0, ``gate_bin1`` and ``depth_tx``) stand beside the
  root, so their lines start there. Their enable nets, which now cross up to
  2 mm, are repaired for slew once the gates have moved.
- Lines are balanced by padding stages at their heads, one ``buf_16`` beside
  another, until the register means below them meet. Each wide domain is
  balanced first, then every line from the root, in up to four rounds. The
  stage stops if the registers still spread over more than 0.45 ns.
- The lane and ring clock muxes take their test input from the spine head.
  Their lines are padded until the lane port registers and the ring
  registers meet the ``clk_core`` register mean in test mode.

The lane and ring trees below the muxes are left to the tree builder, as
in release 1.2, since they carry their own clocks in ``func``. Clock nets
are routed on Metal4 and Metal5 and estimated on those layers before
routing, so that the balance holds after routing.

The budget below follows the longest branch, a register of the vote unit,
through each stage as the tree stage of run R1 measured it at the slow
corner with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Part
     - Delay (ns)
     - Arrival at its end (ns)
   * - ``clk_core`` port and pad cell
     - 0.44
     - 0.44
   * - spine head, two repeaters and the root (1.2 mm)
     - 0.64
     - 1.08
   * - clock gate beside the root
     - 0.32
     - 1.40
   * - gate head
     - 0.20
     - 1.60
   * - line to the farthest region (head and two 650 um repeaters in release 2.0)
     - 0.50
     - 2.10
   * - region top buffer, eight loads over the region
     - 0.19
     - 2.29
   * - subtree below the top (``buf_8``, ``buf_4``)
     - 0.36
     - 2.65
   * - padding to the latest branch, routing and extraction
     - up to 0.85
     -
   * - register arrival limit
     -
     - 3.5

An ungated region has no gate and no head, so it reaches its registers
about 0.5 ns earlier and is padded to the gated domains. The spread limit of
0.6 ns covers one padding step (about 0.12 ns), the spread inside a subtree
and what routing moves.

SRAM clock lead
~~~~~~~~~~~~~~~

At 8.0 ns the SRAM read (6.52 ns at slow, with 5% derate, 0.26 ns
uncertainty and the 0.33 ns setup of the DOUT scan flop) needs the SRAM
clock ahead of its DOUT registers. Each bank SRAM takes a line from the head
of its gate, beside the lines to the bank's regions, and the two state SRAMs
take lines from the root itself. Every SRAM line ends with a repeater beside
the pin, at the nearest point off the SRAM's keep-out, and is laid to that
point so that its way round the macros is clear. The tree stage makes no
stage of a line longer than 650 um (480 um after release 2.0) along the
axes where it places the repeaters; legalization moved padding buffers far
enough that the longest stage of run R13 was 714 um. The SRAM clock therefore runs ahead of the registers by the subtree
below each region top before balancing. The balance pads an SRAM line, or
the registers of its domain, until the SRAM pin leads the mean of its DOUT
registers by 0.55 ns. That is near the low end of the 0.4 to 1.0 ns
allowed, because the lead takes from the SRAM's input hold what it gives to
the read. At the fast corner the same stages give a lead of about 0.25 ns,
against an input hold of 0.41 ns there, and the wire and logic in front of
the SRAM pins and the flow's hold repair cover the rest. The own clock check
holds the lead of every SRAM at the slow corner and reports it at the others.

Spare cells
~~~~~~~~~~~

A later change should be possible in metal alone, so the chip carries spare
cells from its first build. They stand in clusters at the centres of equal
grid cells of at most 180 um over the core. The corners of such a cell lie
127 um from its centre, which leaves 23 um of the 150 um reach for the
cluster's own size and for clusters moved off the SRAMs and their halos. A
grid point that falls on an SRAM goes to the nearest free spot, and is
dropped where a cluster already stands within half a pitch.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells a cluster
     - Inputs
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - D tied low, ``RESET_B`` tied high, clock on the ungated ``clk_core``
   * - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - tied low
   * - ``sg13g2_nor4_1``
     - 1
     - tied low

Each cluster fills two rows, with a locked filler at both ends of each row,
whose sites are kept for the diodes of a later change, and one free site
after each flop. Tie cells are shared with their neighbours as for the
reset-less registers. The spare gates are held from every repair once
connected. The spare flops stay free, because the tree builder moves their
clock pins. They are sinks of the ungated ``clk_core`` regions and members
of the scan chains like any register, so a spare flop holds state only
through scan. The floorplan check fails where a placed standard-cell site
lies more than 150 um in a straight line from a spare flop or from a spare
gate. The list of
spare cells (name, kind, place and, for a flop, its clock leaf) is written
from the signed-off database as a hand-off view.

Input hold in shift
~~~~~~~~~~~~~~~~~~~

Release 1.2 put ten delay cells (6 ns at slow) on ``frame_start`` and six on
``ring_in``. They were asked for by hold in ``shift``, where the tester's
input delay of 0 ns counts from the pad edge while the registers see the
clock about 4 ns later. Both inputs reach only functional D pins, and
``scan_en`` deselects every one of them in shift, so those checks stand for
no capture. The test protocol now holds both low through shift, as it holds
``rst_n`` high, and the shift constraints hold them there by case analysis.
Cutting their hold alone is not enough, since sign-off keeps the hold check
of every clocked port. The scan shift simulation drives both with random
values on every shift cycle and checks every chain bit, which would fail if
any flop took its D pin in shift. The lane inputs keep their hold checks,
since their scan inputs lead the chains.

Clock-pin slew at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After release 2.0 the clock trees are built to hold every pin to the 150 ps
clock-pin limit at the slow corner as well as at typical. Release 2.0 met it
at typical only, and its routed layout (run R13) had 119 tree pins over
150 ps at slow in ``func``. They fell into four groups, each with its own
fix.

.. list-table::
   :header-rows: 1

   * - Pins over 150 ps at slow (R13)
     - Cause
     - Fix
   * - clock gate outputs and gate heads, up to 222 ps
     - the gate's ``sg13g2_slgcp_1`` drove a ``buf_16`` head (16 fF), which
       legalization left up to 82 um away in the crowd of padding stages at
       the root
     - each gate drives a ``buf_4`` (3.5 fF) on the nearest free site, and
       that drives the head; gate and ``buf_4`` are held while the tree's
       buffers are placed round them
   * - spare-flop leaves, up to 190 ps
     - ``buf_4`` leaves over groups that joined spare flops 180 um apart
       with logic flops, up to 440 um across
     - leaf groups are split to at most 150 um in width plus height, and a
       lane or ring leaf wider than 150 um becomes a ``buf_8``
   * - line repeaters, up to 161 ps
     - ``buf_16`` stages of 500 to 730 um, partly on the lower metals
     - a repeater every 480 um at most
   * - lane mux outputs, up to 165 ps
     - the ``sg13g2_mux2_2`` drove the lane tree root and the falling-edge
       ``inv_8`` (37 fF), with the slow edge of a pad 264 um away at its input
     - each lane and ring mux drives a ``buf_8`` beside it and stands within
       100 um of its pad

The clock pads' input cells set a floor that no tree can change. The
kit's ``sg13g2_IOPadIn`` has a fall transition of 208 ps at slow at its
least tabulated load (24 fF), and its output nets read 187 to 210 ps at
slow after global route. The own clock check therefore holds the pins of
those four nets to their Liberty limits at slow and lists them in a row of
their own, and holds every other tree pin to 150 ps at every corner. This
is an open point of the release.

A ``buf_4`` also stands ahead of the ``clk_core`` spine head, so that the
pad drives less than the 24 fF of its table's first point. The fixes add
about 0.2 ns to the ``clk_core`` insertion, which the padding absorbs. After
global route at slow, the registers arrived at 2.985 to 3.218 ns, against
2.808 to 3.078 ns in R13, and the worst tree pin off the pad nets read
116 ps.

Routing can still lengthen a line stage's wire past what the tree stage
planned, and one 475 um stage read 153 ps at slow after routing. Shorter
stages everywhere would cost insertion that the 3.5 ns limit does not have,
so the ECO stage buffers such a net once its routed wire is known. A clock
net with a pin over 140 ps at slow (10 ps under the limit, for the spread
between the ECO's extraction and sign-off's) gets buffers of its driver's
size and is routed again. A single load gets one buffer halfway along the
wire. Several loads are split in two along their longer side, with a buffer
at each half's centre, because a subtree's driver already stands at the
centre of its loads and one buffer there would drive the same wire.

Run R17 met the limit at every tree pin and passed sign-off, but its clock
network took 2.1 mW more than release 2.0's at 125 MHz, which puts the
workload power over its bounds at both grades. Its padding stages, one
``buf_16`` behind each line head, were about a fifth of the tree's power.
A padding stage is now a ``buf_4`` ahead of the head. The balance counts
it as 0.16 ns, although it takes 0.11 to 0.13 ns at slow, because that
damps the rounds, and the lines are therefore padded a little short. The
``buf_8`` groups, which R17 also split to 400 um, are no longer split by
span. On a timer estimate at global route (typical corner, the tool's
default switching activity, not the workload) the tree's buffers then took a
sixth less than R17's tree at the same stage, with the registers at 2.865
to 3.204 ns at slow. On the workload, run R19 of this tree put the clock
network at 17.18 mW at 125 MHz, against 21.37 mW for R17 and 19.27 mW for
release 2.0. Release 2.0.1 (run R21) is built from this tree, with the
ECO's split buffering.

Antenna margin for the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's antenna deck counts the metal inside an SRAM between an input pin
and its gate, and OpenROAD's checker does not: it ignores the
``ANTENNAMAXAREACAR`` that the SRAM LEF gives each input (up to 70.25, pin
``A_ADDR[5]``). Release 2.0.1's GDS had one SRAM input, bank 7's
``A_ADDR[4]``, at 202.9 in the stricter deck, while the checker read the
same route at 140.97. After release 2.0.1 the antenna margin, by which the
cumulative limits are lowered while antennas are repaired, is the largest of
the cells' Metal1 pin ratios (3.9) and the macro pins' own ratios (70.3),
so the repair holds every net to 129.7 of routed metal. The checker has no
limit for a single pin, so the lower limit holds every net, and nets into
standard cells get diodes that the deck does not ask for. The RTL,
constraints, floorplan, placement and clock trees are release 2.0.1's; the
layout differs from detailed routing on. Release 2.0.2 (run R26) is built
with this margin.

Release 2.1 change
------------------

Release 2.1 makes the status reads around a core reset defined (review finding
E2), keeps a configuration written with ``CONTROL.core_reset`` from being
undone after the reset (finding N7), and sets ``REVISION`` to 2. It is a
metal-only ECO on the routed database
of release 2.0.2: the change uses only the spare cells and the tie cells'
outputs, and only Metal1 to Metal5 and Via1 to Via4 change, with their fill.

Function
~~~~~~~~

A new ring-domain register, ``status_valid``, tells whether the status copies
hold a snapshot taken since the last reset of the core. The ring registers
read 0 for ``ACCEPTED``, ``DROPPED``, ``OUTSIDE``, ``GATED``, ``PASS_CYCLES``
and ``STATUS`` while it is low.

.. code-block:: systemverilog

   status_valid <= !control[0] && (status_valid || status_ack);   // ring_clk, ring reset

- The write that sets ``core_reset`` clears it on the next ring edge, before
  any later packet can reach its data field.
- A core reset lasts at least one packet (45 ring cycles). The core drops its
  status request within a few core cycles of the reset, so the ring side's
  ``status_ack`` has fallen long before ``core_reset`` is cleared.
- After the clear, the next acknowledge belongs to the first snapshot that the
  core takes after the reset, and ``status_valid`` rises one ring cycle after
  that snapshot is in the copies. The core leaves reset four core cycles
  after the clear (two in each of its two synchronizers) and raises its
  request on the fifth, and the handshake takes about four ring cycles, so
  the copies are valid again within about 0.5 us, well inside the 2 us
  bound.
- A read takes its whole word on one ring edge (``BIT_DATA_FIRST``), so a read
  returns either zeros or one complete snapshot.
- ``rst_n`` clears ``status_valid`` with the copies, so the reads after a chip
  reset are zeros until the first snapshot, as before.

``status_valid`` is set and cleared from ``control[0]`` and ``status_ack``,
both ``ring_clk`` registers, so the change adds no crossing. Its reset is the
ring domain's reset, which ``rst_n`` drives directly in test mode.

The ring side of the configuration handshake takes its bundle on the edge on
which it raises ``cfg_request``. In release 2.0.2, when that edge is also the
one on which a write sets ``core_reset``, the bundle holds the registers from
before the write. ``control[0]`` reaches the core through a synchronizer as
deep as the request's, so the core is reset before it acknowledges, and the
request stays pending with the old bundle through the whole core reset. After
the clear the core loads that bundle first, and the current one follows about
0.6 us later. A lane enable changed in that write is undone for that time,
while the lanes already run.

The ring side now raises no request while ``control[0]`` is set, and
withdraws a pending one, keeping its bundle.

.. code-block:: systemverilog

   if (control[0])                            cfg_request <= 0;
   else if (!cfg_request && !cfg_ack_sync)    cfg_request <= 1, cfg_bundle <= registers;
   else if (cfg_request && cfg_ack_sync)      cfg_request <= 0;

- A core reset lasts at least one packet, and the core is in reset from a few
  core cycles after ``control[0]`` rises until a few after it falls, so no
  bundle taken before the write that set the bit reaches the core after the
  reset. The first request after the clear carries the registers as they are
  then. It rises on the ring edge on which the lanes' reset bits fall, so the
  core loads it three core cycles after that edge, before a lane can deliver
  an event (the lane's write half leaves reset two lane cycles after its own
  synchronizer has seen the clear).
- A new request rises only with ``cfg_ack_sync`` low, so a request that the
  core acknowledged just before its reset still ends as a four-phase cycle.
  The bundle changes only when a request rises, so ``cfg_bundle_held`` stands.
- The status crossing, whose core side is the one that a core reset clears,
  is covered by ``status_valid`` above. The lane FIFOs hold their write halves
  in reset until the read side has seen the reset (lane reset sequence), so
  no other crossing carries data across a core reset.

The new request term reads only ``control[0]`` and ``cfg_ack_sync``, both
``ring_clk`` registers, so it adds no crossing either.

Gates
~~~~~

The synthesized read decode reaches ``address[5]`` through two gates only,
the ``nor2`` and ``nor3`` that form ``address[5:4] == 0`` for the decode
terms. Every status address has ``address[3]`` set and every writable address
has it clear, so driving those two gates with
``address[5] | (!status_valid & address[3])`` turns a status read into a read
of an unused address (0x28 to 0x2F, which read 0) and leaves every write and
every other read as it was.

``REVISION`` changes two bits of the word that the read loads at
``BIT_DATA_FIRST``: bit 0, which goes straight to ``ring_out``, and bit 1,
which ``data_shift[0]`` takes. Both are overridden on that one edge for
address 5, from decode nets that the base already has (``_11654_`` is
``!read_target``, ``_11655_`` is ``bit_index == 13``, ``_11661_`` and
``_11675_`` together decode address 5, and ``_05090_`` is ``!in_packet``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Function
   * - ``status_valid``
     - spare flop
     - the register above, on ``ring_clk``
   * - ``eco_status_hold``, ``eco_status_next``
     - ``nor2`` (2)
     - its next state
   * - ``eco_status_stale``
     - ``inv``
     - ``!status_valid``
   * - ``eco_address_mask``, ``eco_address_high``
     - ``a21oi`` and ``inv``
     - ``address[5] | (!status_valid & address[3])`` to the two decode gates
   * - ``eco_revision_read``
     - ``nor4``
     - ``in_packet & read_target`` at address 5
   * - ``eco_revision_first``
     - ``a21oi``
     - low on the ``BIT_DATA_FIRST`` edge of such a read
   * - ``eco_revision_bit0``, ``eco_revision_bit1``
     - ``mux2`` (2)
     - bit 0 forced to 0 ahead of ``ring_out``'s buffer, bit 1 forced to 1
       at ``data_shift[0]``
   * - ``eco_cfg_idle``
     - ``nor2``
     - ``!(control[0] | cfg_ack_sync)``
   * - ``eco_cfg_hold``
     - ``inv``
     - its complement, to the inverter ahead of ``cfg_request`` and to the
       ``nor2`` whose output is the bundle's load enable, in place of
       ``cfg_ack_sync``

That is twelve spare cells: one flop, three ``nor2``, three ``inv``, two
``a21oi``, one ``nor4`` and two ``mux2``. The synthesized base drives
``cfg_request`` from an inverter of ``cfg_ack_sync`` (``_40133_``) and the
bundle's enable from ``!(cfg_request | cfg_ack_sync)`` (``_36447_``), so
moving both of those inputs to ``control[0] | cfg_ack_sync`` gives the new
terms. The two ``mux2`` inputs that must be 0 keep
their low ties. The patch is written on the names of the synthesized base
netlist (``eco/metal_patch.json``), and the netlist difference proof shows
the base netlist with the patch equal to the patched RTL's netlist at every
register and output before the layout is touched.

Spares and nets
~~~~~~~~~~~~~~~

The mapping step (``eco/spare_apply.tcl``) first takes the free spare of
each kind nearest to the pins that the cell joins, and then moves each cell in
a few passes to the free spare with the least wire to those pins and to its
neighbours' spares, which keeps every new net short. A spare counts as free
only while every input but its clock, scan and reset pins sits on a tie, so a
later change never takes a spare that this one used. The step writes the
mapping, and the spare list of 2.1 marks each used spare with its function.

The flop and its clock leaf are chosen together: a ``ring_clk`` leaf with at
most seven loads (clock-tree dummy loads counted), for the least wire from
the flop to its logic and to the leaf's nearest sink. The flop's reset is the
nearest copy of the ring domain's reset below the fanout limit. The flop
leaves its ``clk_core`` chain, whose link closes over it, and joins the
nearest chain link between two ``ring_clk`` flops, after any delay cells of
that link. That makes three changed scan links: the closed one and the two
new ones. The scan order and chain table are written anew for the shift
simulation.

Every net whose pins change is routed again: the nets that gain a pin, the
new nets, and the tie nets that lose the spares' inputs, whose wires run over
those pins. The ``ring_clk`` leaf that takes the flop is routed whole, on the
clock layers of the base flow, so its six other sinks see a slightly
different arrival (a few ps, on a 100 ns clock). The ``clk_core`` leaf that
loses the flop keeps its wires, less the branch that led to that flop. Its
other sinks lose that branch's load, about 2 ps of arrival.

Bank 2's DOUT register of bit 0 saw its SRAM clock only 0.396 ns ahead in
release 2.0.2, under the 0.4 ns target. The ECO moves its clock pin by metal
to a leaf of the same bank clock gate 72 um away, which arrives 36 ps later
at slow and has six loads (``eco/clock_moves.txt``). That leaf is routed
again and the old one is pruned, so both belong to the change, and the bank's
setup, hold and leads are read again at every corner.

Routing
~~~~~~~

The detailed router rips up neighbours and clock trunks when it works on a
routed database, whatever their status, so the touched nets are routed in a
scratch session instead. Its DEF holds every other net as a special net with
the same shapes (each segment as the rectangle that the regular wire covers,
each via as a via), and the router sees them as fixed metal. The routed nets
are then encoded back into the ECO database.

Where the router cannot clear a touched net of a held neighbour, that
neighbour is routed too in a next round. Clock nets, port nets and the nets
of SRAM and pad pins are never released, because the depth window, the SRAM
leads and hold have the least margin there. The record lists every released
net.

The ECO runs no resizer and no diode step. In the scratch session the global
routes of the touched nets take jumpers to a higher layer wherever a net
would break the antenna rule at the base flow's margin, and a net still over
the limit after detailed routing ends the round with an error. The routing
fix of the frozen flow runs on the result, and the last antenna check runs
after it.

Checks
~~~~~~

- Netlist difference proof: the patch against the patched RTL's netlist.
- Wire comparison: every net's wires in the ECO database against the base's.
  Only the nets of the change may differ.
- Timing of every mode at every corner, the typical corner and the depth
  outputs included, on the ECO's own extraction, against the base's.
- Shift hold on the three changed chain links, and the scan shift
  simulation through every chain of the ECO netlist.
- Mask list: the 2.0.2 and 2.1 GDS compared layer by layer.
- Sign-off at both levels with ``[frozen]`` against the rebuilt 2.0.2
  database.

Release 2.1.1 change
--------------------

Release 2.1.1 is release 2.1's chip with the core ring's TopMetal2 segments
spaced to the kit's recommended rule TM2.bR: TopMetal2 lines at least 5.0 um
apart where one of them is wider than 5.0 um and they run side by side for
more than 50.0 um. Function, RTL, register map (``REVISION`` still reads 2),
cells, their places and every signal wire are release 2.1's.

The ring's north and south segments lie on TopMetal2, VDD outside and VSS
inside, each 10 um wide. The base flow draws them 4 um apart over the whole
core width (1,993.6 um), so release 2.1 breaks TM2.bR once on each side, at
(1338.00, 339.32) and (1338.00, 2707.36). Its east and west segments lie on
TopMetal1, which has no such rule.

Change
~~~~~~

``eco/ring_space.py`` (``make eco-ring``) works on release 2.1's routed
database:

- Each outer VDD segment gives way on its inner edge, from 10 to 9 um: south
  327.32 to 336.32 um, north 2,710.36 to 2,719.36 um. The space to the VSS
  segment is 5.0 um. The VSS segments, the TopMetal1 ring and every strap stay.
- The 27 TopVia2 arrays on each narrowed segment (25 under the TopMetal1
  straps and 2 at the corners) are remade with the four rows of cuts that fit
  in 9 um, on the same via rule, cut size and pitch (5 x 9 um, 4 x 2 cuts;
  10 x 9 um, 4 x 5 cuts). Each corner array keeps 20 of its 25 cuts and
  each strap array 8 of its 10.
- Nothing else changes: no cell, no signal wire, no other special wire.

The outer segments carry VDD from the north and south supply pads to the
TopMetal1 straps. They lose 10% of their section on those sides, and the
static drop and the current density are judged again on the new database
(own check current_density, sign-off's IR item).

Checks
~~~~~~

- Own check ``kit_rules``: the kit's deck, TopMetal2 table with recommended
  rules on, and TM2.bR measured as its text says on the merged TopMetal2 of
  the whole chip. With KLayout 0.30.8 the deck's TM2.bR finds no marker on
  release 2.1's GDS, so the measurement is what fails there (two places, 4.00
  um each); both find nothing on release 2.1.1's GDS.
- ``make eco-ring-masks``: the mask list against release 2.1's GDS, which
  allows TopMetal1, TopMetal2 and TopVia2, since the remade via cells carry
  their TopMetal1 enclosures, and the merged TopMetal1 drawing and its fill
  held equal on the whole chip.
- Sign-off at both levels with ``[frozen]`` against release 2.1's database:
  cells, places, pins and outline, and Metal1 to Metal5, Via1 to Via4 and
  TopVia1 kept.
