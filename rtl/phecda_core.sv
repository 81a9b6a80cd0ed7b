// Core of Phecda-DSP: lanes, gating, histogram banks, pass engines, depth output and ring.
module phecda_core (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        lane0_clk,
  input  logic [11:0] lane0_data,
  input  logic        lane1_clk,
  input  logic [11:0] lane1_data,
  input  logic        frame_start,
  output logic        frame_done,
  input  logic        ring_clk,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic        depth_clk,
  output logic        depth_valid,
  output logic [7:0]  depth_data
);

  localparam int Engines = 2;
  localparam int Ports   = 4;

  // CLOCKS AND RESETS
  logic lane0_clock;
  logic lane1_clock;
  logic ring_clock;
  logic core_rst_n;
  logic core_reset_sync;
  logic [1:0] ring_lane_reset;

  clock_mux u_lane0_clock_mux (
    .functional_clk (lane0_clk),
    .test_clk       (clk_core),
    .test_mode      (test_mode),
    .clk_out        (lane0_clock)
  );

  clock_mux u_lane1_clock_mux (
    .functional_clk (lane1_clk),
    .test_clk       (clk_core),
    .test_mode      (test_mode),
    .clk_out        (lane1_clock)
  );

  clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .test_clk       (clk_core),
    .test_mode      (test_mode),
    .clk_out        (ring_clock)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .clear     (core_reset_sync),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // RING AND CONFIGURATION
  logic [23:0] cfg_exposure;
  logic [19:0] cfg_tolerance;
  logic [7:0]  cfg_peak_threshold;
  logic [3:0]  cfg_vote_threshold;
  logic [3:0]  cfg_finest_zoom;
  logic [1:0]  cfg_lane_enable;
  logic        cfg_valid;

  logic [31:0] status_accepted;
  logic [31:0] status_dropped;
  logic [31:0] status_outside;
  logic [31:0] status_gated;
  logic [31:0] status_pass_cycles;
  logic [5:0]  status_flags;

  ring_regs u_ring (
    .ring_clk           (ring_clock),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .clk                (clk_core),
    .core_rst_n         (core_rst_n),
    .ring_lane_reset    (ring_lane_reset),
    .core_reset_sync    (core_reset_sync),
    .cfg_exposure       (cfg_exposure),
    .cfg_tolerance      (cfg_tolerance),
    .cfg_peak_threshold (cfg_peak_threshold),
    .cfg_vote_threshold (cfg_vote_threshold),
    .cfg_finest_zoom    (cfg_finest_zoom),
    .cfg_lane_enable    (cfg_lane_enable),
    .cfg_valid          (cfg_valid),
    .status_accepted    (status_accepted),
    .status_dropped     (status_dropped),
    .status_outside     (status_outside),
    .status_gated       (status_gated),
    .status_pass_cycles (status_pass_cycles),
    .status_flags       (status_flags)
  );

  // LANES
  logic [1:0]       lane_clear;
  logic [1:0]       event_valid;
  logic [1:0][9:0]  event_pixel;
  logic [1:0][12:0] event_timestamp;
  logic [1:0]       event_pop;
  logic [31:0]      lane0_dropped;
  logic [31:0]      lane1_dropped;
  logic [1:0]       lane_drop_taken;

  // A core reset also resets both lanes

  lane_rx u_lane_rx0 (
    .lane_clk        (lane0_clock),
    .lane_data       (lane0_data),
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .ring_lane_reset (ring_lane_reset[0]),
    .lane_clear      (lane_clear[0]),
    .event_valid     (event_valid[0]),
    .event_pixel     (event_pixel[0]),
    .event_timestamp (event_timestamp[0]),
    .event_pop       (event_pop[0]),
    .dropped         (lane0_dropped),
    .drop_taken      (lane_drop_taken[0])
  );

  lane_rx u_lane_rx1 (
    .lane_clk        (lane1_clock),
    .lane_data       (lane1_data),
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .ring_lane_reset (ring_lane_reset[1]),
    .lane_clear      (lane_clear[1]),
    .event_valid     (event_valid[1]),
    .event_pixel     (event_pixel[1]),
    .event_timestamp (event_timestamp[1]),
    .event_pop       (event_pop[1]),
    .dropped         (lane1_dropped),
    .drop_taken      (lane_drop_taken[1])
  );

  // FRAME CONTROL
  logic [19:0] active_tolerance;
  logic [7:0]  active_peak_threshold;
  logic [3:0]  active_vote_threshold;
  logic [3:0]  active_finest_zoom;
  logic        init_start;
  logic        xbar_init_busy;
  logic        state_init_busy;
  logic        exposure_active;
  logic [1:0]  gate_busy;
  logic        xbar_busy;
  logic        pass_active;       // engines own crossbar ports 0 and 1
  logic        pass_start;
  logic        pass_done;
  logic        stream_start;
  logic        stream_busy;
  logic [1:0]  count_accepted;
  logic [1:0]  count_outside;
  logic [1:0]  count_gated;

  frame_ctrl u_frame_ctrl (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .frame_start           (frame_start),
    .frame_done            (frame_done),
    .cfg_valid             (cfg_valid),
    .cfg_exposure          (cfg_exposure),
    .cfg_tolerance         (cfg_tolerance),
    .cfg_peak_threshold    (cfg_peak_threshold),
    .cfg_vote_threshold    (cfg_vote_threshold),
    .cfg_finest_zoom       (cfg_finest_zoom),
    .active_tolerance      (active_tolerance),
    .active_peak_threshold (active_peak_threshold),
    .active_vote_threshold (active_vote_threshold),
    .active_finest_zoom    (active_finest_zoom),
    .init_start            (init_start),
    .xbar_init_busy        (xbar_init_busy),
    .state_init_busy       (state_init_busy),
    .exposure_active       (exposure_active),
    .gate_busy             (gate_busy),
    .xbar_busy             (xbar_busy),
    .pass_active           (pass_active),
    .pass_start            (pass_start),
    .pass_done             (pass_done),
    .stream_start          (stream_start),
    .stream_busy           (stream_busy),
    .count_accepted        (count_accepted),
    .count_outside         (count_outside),
    .count_gated           (count_gated),
    .lane0_dropped         (lane0_dropped),
    .lane1_dropped         (lane1_dropped),
    .lane_drop_taken       (lane_drop_taken),
    .status_accepted       (status_accepted),
    .status_dropped        (status_dropped),
    .status_outside        (status_outside),
    .status_gated          (status_gated),
    .status_pass_cycles    (status_pass_cycles),
    .status_flags          (status_flags)
  );

  // STATE MEMORY
  logic [1:0]       gate_rd_valid;
  logic [1:0][9:0]  gate_rd_pixel;
  logic [1:0]       gate_rd_grant;
  logic [1:0][33:0] gate_rd_data;
  logic             vote_rd_valid;
  logic [9:0]       vote_rd_pixel;
  logic [63:0]      vote_rd_data;
  logic             vote_wr_valid;
  logic [9:0]       vote_wr_pixel;
  logic [63:0]      vote_wr_data;
  logic             depth_rd_valid;
  logic [9:0]       depth_rd_pixel;
  logic             depth_rd_grant;
  logic [47:0]      depth_rd_data;

  state_port u_state_port (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_start     (init_start),
    .init_busy      (state_init_busy),
    .pass_active    (pass_active),
    .gate_rd_valid  (gate_rd_valid),
    .gate_rd_pixel  (gate_rd_pixel),
    .gate_rd_grant  (gate_rd_grant),
    .gate_rd_data   (gate_rd_data),
    .vote_rd_valid  (vote_rd_valid),
    .vote_rd_pixel  (vote_rd_pixel),
    .vote_rd_data   (vote_rd_data),
    .vote_wr_valid  (vote_wr_valid),
    .vote_wr_pixel  (vote_wr_pixel),
    .vote_wr_data   (vote_wr_data),
    .depth_rd_valid (depth_rd_valid),
    .depth_rd_pixel (depth_rd_pixel),
    .depth_rd_grant (depth_rd_grant),
    .depth_rd_data  (depth_rd_data)
  );

  // GATING
  logic [1:0]      gate_req_valid;
  logic [1:0]      gate_req_ready;
  logic [1:0]      gate_req_op;
  logic [1:0][2:0] gate_req_bank;
  logic [1:0][8:0] gate_req_word;
  logic [1:0][2:0] gate_req_byte;

  gate_bin u_gate_bin0 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_clear      (lane_clear[0]),
    .lane_enable     (cfg_lane_enable[0]),
    .exposure_active (exposure_active),
    .event_valid     (event_valid[0]),
    .event_pixel     (event_pixel[0]),
    .event_timestamp (event_timestamp[0]),
    .event_pop       (event_pop[0]),
    .rd_valid        (gate_rd_valid[0]),
    .rd_pixel        (gate_rd_pixel[0]),
    .rd_grant        (gate_rd_grant[0]),
    .rd_data         (gate_rd_data[0]),
    .req_valid       (gate_req_valid[0]),
    .req_ready       (gate_req_ready[0]),
    .req_op          (gate_req_op[0]),
    .req_bank        (gate_req_bank[0]),
    .req_word        (gate_req_word[0]),
    .req_byte        (gate_req_byte[0]),
    .count_accepted  (count_accepted[0]),
    .count_outside   (count_outside[0]),
    .count_gated     (count_gated[0]),
    .busy            (gate_busy[0])
  );

  gate_bin u_gate_bin1 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_clear      (lane_clear[1]),
    .lane_enable     (cfg_lane_enable[1]),
    .exposure_active (exposure_active),
    .event_valid     (event_valid[1]),
    .event_pixel     (event_pixel[1]),
    .event_timestamp (event_timestamp[1]),
    .event_pop       (event_pop[1]),
    .rd_valid        (gate_rd_valid[1]),
    .rd_pixel        (gate_rd_pixel[1]),
    .rd_grant        (gate_rd_grant[1]),
    .rd_data         (gate_rd_data[1]),
    .req_valid       (gate_req_valid[1]),
    .req_ready       (gate_req_ready[1]),
    .req_op          (gate_req_op[1]),
    .req_bank        (gate_req_bank[1]),
    .req_word        (gate_req_word[1]),
    .req_byte        (gate_req_byte[1]),
    .count_accepted  (count_accepted[1]),
    .count_outside   (count_outside[1]),
    .count_gated     (count_gated[1]),
    .busy            (gate_busy[1])
  );

  // PEAK ENGINES
  logic [Engines-1:0]       engine_req_valid;
  logic [Engines-1:0]       engine_req_ready;
  logic [Engines-1:0]       engine_req_op;
  logic [Engines-1:0][2:0]  engine_req_bank;
  logic [Engines-1:0][8:0]  engine_req_word;
  logic [Engines-1:0][2:0]  engine_req_byte;
  logic [Engines-1:0]       res_valid;
  logic [Engines-1:0][9:0]  res_pixel;
  logic [Engines-1:0][1:0]  res_peak;
  logic [Engines-1:0][10:0] res_pos0;
  logic [Engines-1:0][10:0] res_pos1;

  logic [Ports-1:0]       port_req_valid;
  logic [Ports-1:0]       port_req_ready;
  logic [Ports-1:0]       port_req_op;
  logic [Ports-1:0][2:0]  port_req_bank;
  logic [Ports-1:0][8:0]  port_req_word;
  logic [Ports-1:0][2:0]  port_req_byte;
  logic [Ports-1:0]       port_rsp_valid;
  logic [Ports-1:0][63:0] port_rsp_data;

  for (genvar engine = 0; engine < Engines; engine++) begin : g_engine
    peak_engine #(.ENGINES (Engines), .INDEX (engine)) u_engine (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .pass_start     (pass_start),
      .peak_threshold (active_peak_threshold),
      .req_valid      (engine_req_valid[engine]),
      .req_ready      (engine_req_ready[engine]),
      .req_op         (engine_req_op[engine]),
      .req_bank       (engine_req_bank[engine]),
      .req_word       (engine_req_word[engine]),
      .req_byte       (engine_req_byte[engine]),
      .rsp_valid      (port_rsp_valid[engine]),
      .rsp_data       (port_rsp_data[engine]),
      .res_valid      (res_valid[engine]),
      .res_pixel      (res_pixel[engine]),
      .res_peak       (res_peak[engine]),
      .res_pos0       (res_pos0[engine]),
      .res_pos1       (res_pos1[engine])
    );
  end

  // CROSSBAR PORTS
  // Ports 0 and 1 follow the frame: gating during the exposure, engines in the pass
  always_comb begin
    port_req_valid = '0;
    port_req_op    = '0;
    port_req_bank  = '0;
    port_req_word  = '0;
    port_req_byte  = '0;
    for (int i = 0; i < 2; i++) begin
      if (!pass_active) begin
        port_req_valid[i] = gate_req_valid[i];
        port_req_op[i]    = gate_req_op[i];
        port_req_bank[i]  = gate_req_bank[i];
        port_req_word[i]  = gate_req_word[i];
        port_req_byte[i]  = gate_req_byte[i];
      end
    end
    for (int i = 0; i < Engines; i++) begin
      if (pass_active || i >= 2) begin
        port_req_valid[i] = engine_req_valid[i];
        port_req_op[i]    = engine_req_op[i];
        port_req_bank[i]  = engine_req_bank[i];
        port_req_word[i]  = engine_req_word[i];
        port_req_byte[i]  = engine_req_byte[i];
      end
    end
  end

  assign gate_req_ready = port_req_ready[1:0] & {2{~pass_active}};

  for (genvar engine = 0; engine < Engines; engine++) begin : g_engine_ready
    if (engine < 2) begin : g_shared
      assign engine_req_ready[engine] = port_req_ready[engine] & pass_active;
    end else begin : g_own
      assign engine_req_ready[engine] = port_req_ready[engine];
    end
  end

  hist_xbar u_xbar (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .req_valid  (port_req_valid),
    .req_ready  (port_req_ready),
    .req_op     (port_req_op),
    .req_bank   (port_req_bank),
    .req_word   (port_req_word),
    .req_byte   (port_req_byte),
    .rsp_valid  (port_rsp_valid),
    .rsp_data   (port_rsp_data),
    .busy       (xbar_busy),
    .init_start (init_start),
    .init_busy  (xbar_init_busy)
  );

  // VOTE
  vote_update #(.ENGINES (Engines)) u_vote (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_done      (pass_done),
    .tolerance      (active_tolerance),
    .vote_threshold (active_vote_threshold),
    .finest_zoom    (active_finest_zoom),
    .res_valid      (res_valid),
    .res_pixel      (res_pixel),
    .res_peak       (res_peak),
    .res_pos0       (res_pos0),
    .res_pos1       (res_pos1),
    .vote_rd_valid  (vote_rd_valid),
    .vote_rd_pixel  (vote_rd_pixel),
    .vote_rd_data   (vote_rd_data),
    .vote_wr_valid  (vote_wr_valid),
    .vote_wr_pixel  (vote_wr_pixel),
    .vote_wr_data   (vote_wr_data)
  );

  // DEPTH OUTPUT
  depth_tx u_depth_tx (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .stream_start (stream_start),
    .stream_busy  (stream_busy),
    .rd_valid     (depth_rd_valid),
    .rd_pixel     (depth_rd_pixel),
    .rd_grant     (depth_rd_grant),
    .rd_data      (depth_rd_data),
    .depth_clk    (depth_clk),
    .depth_valid  (depth_valid),
    .depth_data   (depth_data)
  );

endmodule
