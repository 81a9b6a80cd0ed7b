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
     - E = 4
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
during the exposure and to engines 0 and 1 during the pass. Ports 2 and 3
belong to engines 2 and 3.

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
state as it arrives, computes the candidates, votes, writes the new state 33
pixels behind and pulses ``pass_done`` after the last write. It takes the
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
``core_reset_sync``, and the ring-domain bits ``ring_core_reset`` and
``ring_lane_reset[1:0]``. It takes the status words ``status_accepted``,
``status_dropped``, ``status_outside``, ``status_gated``,
``status_pass_cycles`` (32 bits each) and ``status_flags[3:0]``.
