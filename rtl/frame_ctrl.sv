// Frame sequencer, active configuration and status counters of the core.
module frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_start,
  output logic        frame_done,

  input  logic        cfg_valid,
  input  logic [23:0] cfg_exposure,
  input  logic [19:0] cfg_tolerance,
  input  logic [7:0]  cfg_peak_threshold,
  input  logic [3:0]  cfg_vote_threshold,
  input  logic [3:0]  cfg_finest_zoom,

  output logic [19:0] active_tolerance,
  output logic [7:0]  active_peak_threshold,
  output logic [3:0]  active_vote_threshold,
  output logic [3:0]  active_finest_zoom,

  output logic        init_start,
  input  logic        xbar_init_busy,
  input  logic        state_init_busy,

  output logic        exposure_active,
  input  logic [1:0]  gate_busy,
  input  logic        xbar_busy,
  output logic        pass_active,
  output logic        pass_start,
  input  logic        pass_done,
  output logic        stream_start,
  input  logic        stream_busy,

  input  logic [1:0]  count_accepted,
  input  logic [1:0]  count_outside,
  input  logic [1:0]  count_gated,
  input  logic [31:0] lane0_dropped,
  input  logic [31:0] lane1_dropped,
  input  logic [1:0]  lane_drop_taken,

  output logic [31:0] status_accepted,
  output logic [31:0] status_dropped,
  output logic [31:0] status_outside,
  output logic [31:0] status_gated,
  output logic [31:0] status_pass_cycles,
  output logic [5:0]  status_flags
);

  typedef enum logic [2:0] {
    Init,
    Idle,
    Exposure,
    Drain,
    StreamWait,
    Pass
  } frame_state_t;

  frame_state_t state;

  logic        start_low;       // synchronized frame_start, inverted
  logic        start_low_last;
  logic        start_edge;

  logic [1:0]  init_wait;
  logic        init_done;
  logic        ready;

  logic [23:0] exposure_count;
  logic [1:0]  drain_quiet;     // idle cycles seen in the drain
  logic        drain_done;
  logic [31:0] pass_count;

  logic [31:0] dropped_sum;
  logic [31:0] dropped_baseline;
  logic [1:0]  baseline_wait;

  logic        stream_overrun;
  logic        start_ignored;
  logic [1:0]  lane_overflow;

  // START SYNCHRONIZER
  // The inverted pin is synchronized so the reset value reads as high, and a
  // level that is already high when reset ends is not taken as an edge.
  sync_2ff u_frame_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (~frame_start),
    .sync_out (start_low)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_low_last <= 1'b0;
    end else begin
      start_low_last <= start_low;
    end
  end

  assign start_edge = start_low_last & ~start_low;

  // INIT
  // Banks and state macros take init_start in the first cycle. Their busy
  // flags are read only after two more cycles, once both have raised them.
  assign init_start = (state == Init) & (init_wait == 2'd0);
  assign init_done  = (init_wait == 2'd3) & ~xbar_init_busy & ~state_init_busy & cfg_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_wait <= '0;
    end else if (state == Init && init_wait != 2'd3) begin
      init_wait <= init_wait + 2'd1;
    end
  end

  // SEQUENCE
  assign drain_done = (drain_quiet == 2'd3) & ~xbar_busy & ~|gate_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= Init;
      ready           <= 1'b0;
      frame_done      <= 1'b0;
      exposure_active <= 1'b0;
      pass_active     <= 1'b0;
      pass_start      <= 1'b0;
      stream_start    <= 1'b0;
      exposure_count  <= '0;
      drain_quiet     <= '0;
    end else begin
      pass_start   <= 1'b0;
      stream_start <= 1'b0;
      case (state)
        Init: begin
          if (init_done) begin
            state <= Idle;
            ready <= 1'b1;
          end
        end
        Idle: begin
          if (start_edge) begin
            state           <= Exposure;
            frame_done      <= 1'b0;
            exposure_active <= 1'b1;
            exposure_count  <= cfg_exposure;
          end
        end
        Exposure: begin
          exposure_count <= exposure_count - 24'd1;
          if (exposure_count[23:1] == 23'd0) begin
            state           <= Drain;
            exposure_active <= 1'b0;
            drain_quiet     <= '0;
          end
        end
        Drain: begin
          if (xbar_busy || gate_busy != 2'b00) begin
            drain_quiet <= '0;
          end else if (drain_quiet != 2'd3) begin
            drain_quiet <= drain_quiet + 2'd1;
          end
          if (drain_done) begin
            if (stream_busy) begin
              state <= StreamWait;
            end else begin
              state       <= Pass;
              pass_active <= 1'b1;
              pass_start  <= 1'b1;
            end
          end
        end
        StreamWait: begin
          if (!stream_busy) begin
            state       <= Pass;
            pass_active <= 1'b1;
            pass_start  <= 1'b1;
          end
        end
        Pass: begin
          if (pass_done) begin
            state        <= Idle;
            pass_active  <= 1'b0;
            frame_done   <= 1'b1;
            stream_start <= 1'b1;
          end
        end
        default: begin
          state <= Init;
        end
      endcase
    end
  end

  // ACTIVE CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_tolerance      <= '0;
      active_peak_threshold <= '0;
      active_vote_threshold <= '0;
      active_finest_zoom    <= '0;
    end else if (state == Idle && start_edge) begin
      active_tolerance      <= cfg_tolerance;
      active_peak_threshold <= cfg_peak_threshold;
      active_vote_threshold <= cfg_vote_threshold;
      active_finest_zoom    <= cfg_finest_zoom;
    end
  end

  // FLAGS
  // A lane's flag is set in the cycle in which its drop enters the lane count, two
  // cycles before status_dropped counts it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_overrun <= 1'b0;
      start_ignored  <= 1'b0;
      lane_overflow  <= 2'b00;
    end else begin
      lane_overflow <= lane_overflow | lane_drop_taken;
      if (state == Drain && drain_done && stream_busy) begin
        stream_overrun <= 1'b1;
      end
      if (state != Idle && start_edge) begin
        start_ignored <= 1'b1;
      end
    end
  end

  assign status_flags = {lane_overflow, frame_done, ready, start_ignored, stream_overrun};

  // PASS LENGTH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count         <= '0;
      status_pass_cycles <= '0;
    end else begin
      if (state == Exposure) begin
        pass_count <= '0;
      end else if (state != Idle && state != Init) begin
        pass_count <= pass_count + 32'd1;
      end
      if (state == Pass && pass_done) begin
        status_pass_cycles <= pass_count + 32'd1;
      end
    end
  end

  // EVENT COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_accepted <= '0;
      status_outside  <= '0;
      status_gated    <= '0;
    end else begin
      status_accepted <= status_accepted + {31'd0, count_accepted[0]} + {31'd0, count_accepted[1]};
      status_outside  <= status_outside + {31'd0, count_outside[0]} + {31'd0, count_outside[1]};
      status_gated    <= status_gated + {31'd0, count_gated[0]} + {31'd0, count_gated[1]};
    end
  end

  // DROP COUNTER
  // The lane receivers keep their drop counts through a core reset, so the
  // sum seen two cycles after reset is taken as the zero of DROPPED.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_sum      <= '0;
      dropped_baseline <= '0;
      baseline_wait    <= '0;
      status_dropped   <= '0;
    end else begin
      dropped_sum <= lane0_dropped + lane1_dropped;
      if (baseline_wait != 2'd2) begin
        baseline_wait    <= baseline_wait + 2'd1;
        dropped_baseline <= dropped_sum;
      end else begin
        status_dropped <= dropped_sum - dropped_baseline;
      end
    end
  end

endmodule
