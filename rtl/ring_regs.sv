// Register ring node with the configuration and status crossings to the core.
module ring_regs (
  input  logic        ring_clk,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        core_rst_n,

  // ring domain
  output logic [1:0]  ring_lane_reset,   // lane reset or core reset, registered

  // core domain
  output logic        core_reset_sync,
  output logic [23:0] cfg_exposure,
  output logic [19:0] cfg_tolerance,
  output logic [7:0]  cfg_peak_threshold,
  output logic [3:0]  cfg_vote_threshold,
  output logic [3:0]  cfg_finest_zoom,
  output logic [1:0]  cfg_lane_enable,
  output logic        cfg_valid,
  input  logic [31:0] status_accepted,
  input  logic [31:0] status_dropped,
  input  logic [31:0] status_outside,
  input  logic [31:0] status_gated,
  input  logic [31:0] status_pass_cycles,
  input  logic [5:0]  status_flags
);

  localparam logic [31:0] PART_ID  = 32'h5048_4344;
  localparam logic [31:0] REVISION = 32'd1;

  localparam logic [5:0] ADDR_ID          = 6'h00;
  localparam logic [5:0] ADDR_CONTROL     = 6'h01;
  localparam logic [5:0] ADDR_EXPOSURE    = 6'h02;
  localparam logic [5:0] ADDR_TOLERANCE   = 6'h03;
  localparam logic [5:0] ADDR_THRESHOLDS  = 6'h04;
  localparam logic [5:0] ADDR_REVISION    = 6'h05;
  localparam logic [5:0] ADDR_ACCEPTED    = 6'h08;
  localparam logic [5:0] ADDR_DROPPED     = 6'h09;
  localparam logic [5:0] ADDR_OUTSIDE     = 6'h0A;
  localparam logic [5:0] ADDR_GATED       = 6'h0B;
  localparam logic [5:0] ADDR_PASS_CYCLES = 6'h0C;
  localparam logic [5:0] ADDR_STATUS      = 6'h0D;

  // Packet bit positions, start bit at 0
  localparam logic [5:0] BIT_HOP_LAST   = 6'd4;
  localparam logic [5:0] BIT_DONE       = 6'd5;
  localparam logic [5:0] BIT_WRITE      = 6'd6;
  localparam logic [5:0] BIT_ADDR_FIRST = 6'd7;
  localparam logic [5:0] BIT_ADDR_LAST  = 6'd12;
  localparam logic [5:0] BIT_DATA_FIRST = 6'd13;
  localparam logic [5:0] BIT_LAST       = 6'd44;

  localparam int CFG_WIDTH    = 62;
  localparam int STATUS_WIDTH = 166;

  logic                    ring_rst_n;
  logic                    clk_rst_n;

  logic                    in_packet;
  logic [5:0]              bit_index;
  logic                    borrow;
  logic                    target;
  logic                    write_flag;
  logic [5:0]              address;
  logic [31:0]             data_shift;
  logic [31:0]             read_word;
  logic                    read_target;
  logic                    out_bit;
  logic [23:0]             write_word;
  logic                    write_strobe;

  logic [4:0]              control;
  logic [23:0]             exposure;
  logic [19:0]             tolerance;
  logic [15:0]             thresholds;
  logic [31:0]             accepted_copy;
  logic [31:0]             dropped_copy;
  logic [31:0]             outside_copy;
  logic [31:0]             gated_copy;
  logic [31:0]             pass_cycles_copy;
  logic [5:0]              flags_copy;

  logic                    cfg_request;
  logic                    cfg_request_sync;
  logic                    cfg_ack;
  logic                    cfg_ack_sync;
  logic [CFG_WIDTH-1:0]    cfg_bundle;

  logic                    status_request;
  logic                    status_request_sync;
  logic                    status_ack;
  logic                    status_ack_sync;
  logic [STATUS_WIDTH-1:0] status_bundle;

  // RESETS
  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .test_mode (test_mode),
    .rst_out_n (clk_rst_n)
  );

  // PACKET DECODE
  assign read_target = target && !write_flag;

  always_comb begin
    case (address)
      ADDR_ID:          read_word = PART_ID;
      ADDR_CONTROL:     read_word = {27'd0, control};
      ADDR_EXPOSURE:    read_word = {8'd0, exposure};
      ADDR_TOLERANCE:   read_word = {12'd0, tolerance};
      ADDR_THRESHOLDS:  read_word = {16'd0, thresholds};
      ADDR_REVISION:    read_word = REVISION;
      ADDR_ACCEPTED:    read_word = accepted_copy;
      ADDR_DROPPED:     read_word = dropped_copy;
      ADDR_OUTSIDE:     read_word = outside_copy;
      ADDR_GATED:       read_word = gated_copy;
      ADDR_PASS_CYCLES: read_word = pass_cycles_copy;
      ADDR_STATUS:      read_word = {26'd0, flags_copy};
      default:          read_word = 32'd0;
    endcase
  end

  // The hop field passes before the done bit arrives, so every chip decrements
  // it, done or not. Only the fields after the hop are kept unchanged.
  always_comb begin
    out_bit = ring_in;
    if (in_packet) begin
      if (bit_index <= BIT_HOP_LAST) begin
        out_bit = ring_in ^ borrow;
      end else if (bit_index == BIT_DONE) begin
        out_bit = ring_in | borrow;
      end else if (bit_index == BIT_DATA_FIRST && read_target) begin
        out_bit = read_word[0];
      end else if (bit_index > BIT_DATA_FIRST && read_target) begin
        out_bit = data_shift[0];
      end
    end
  end

  // The last data bit (bit 31) is still on ring_in, and no register holds it
  assign write_word = data_shift[24:1];
  assign write_strobe = in_packet && bit_index == BIT_LAST && target && write_flag;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 1'b0;
      in_packet <= 1'b0;
      bit_index <= '0;
      borrow <= 1'b0;
      target <= 1'b0;
      write_flag <= 1'b0;
      address <= '0;
      data_shift <= '0;
    end else begin
      ring_out <= out_bit;

      // start bit
      if (!in_packet) begin
        in_packet <= ring_in;
        bit_index <= 6'd1;
        borrow <= 1'b1;
        target <= 1'b0;
      end else begin
        bit_index <= bit_index + 6'd1;
        if (bit_index == BIT_LAST) begin
          in_packet <= 1'b0;
        end
      end

      // hop, done and write
      if (in_packet && bit_index <= BIT_HOP_LAST) begin
        borrow <= borrow & ~ring_in;
      end
      if (in_packet && bit_index == BIT_DONE) begin
        target <= borrow & ~ring_in;
      end
      if (in_packet && bit_index == BIT_WRITE) begin
        write_flag <= ring_in;
      end

      // address and data, least significant bit first
      if (in_packet && bit_index >= BIT_ADDR_FIRST && bit_index <= BIT_ADDR_LAST) begin
        address <= {ring_in, address[5:1]};
      end
      if (in_packet && bit_index == BIT_DATA_FIRST && read_target) begin
        data_shift <= {1'b0, read_word[31:1]};
      end else if (in_packet && bit_index > BIT_DATA_FIRST && read_target) begin
        data_shift <= {1'b0, data_shift[31:1]};
      end else if (in_packet && bit_index >= BIT_DATA_FIRST) begin
        data_shift <= {ring_in, data_shift[31:1]};
      end
    end
  end

  // REGISTERS
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control <= 5'b11000;
      exposure <= 24'h002000;
      tolerance <= 20'h00200;
      thresholds <= 16'h0304;
    end else if (write_strobe) begin
      case (address)
        ADDR_CONTROL:    control <= write_word[4:0];
        ADDR_EXPOSURE:   exposure <= write_word[23:0];
        ADDR_TOLERANCE:  tolerance <= write_word[19:0];
        ADDR_THRESHOLDS: thresholds <= write_word[15:0];
        default:         ;
      endcase
    end
  end

  // Each lane's reset request leaves a flop, so its synchronizer sees no gate between domains
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_lane_reset <= 2'b00;
    end else begin
      ring_lane_reset <= control[2:1] | {2{control[0]}};
    end
  end

  sync_2ff u_core_reset_sync (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .async_in (control[0]),
    .sync_out (core_reset_sync)
  );

  // CONFIGURATION HANDSHAKE, RING SIDE
  sync_2ff u_cfg_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_sync)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_request <= 1'b0;
      cfg_bundle <= '0;
    end else if (!cfg_request && !cfg_ack_sync) begin
      cfg_request <= 1'b1;
      cfg_bundle <= {control[4:3], thresholds, tolerance, exposure};
    end else if (cfg_request && cfg_ack_sync) begin
      cfg_request <= 1'b0;
    end
  end

  // CONFIGURATION HANDSHAKE, CORE SIDE
  // A core reset shorter than three ring cycles could let a stale request take a
  // changing bundle. The shortest core reset is eight ring cycles.
  sync_2ff u_cfg_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (cfg_request),
    .sync_out (cfg_request_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_exposure <= 24'h002000;
      cfg_tolerance <= 20'h00200;
      cfg_peak_threshold <= 8'h04;
      cfg_vote_threshold <= 4'h3;
      cfg_finest_zoom <= 4'h0;
      cfg_lane_enable <= 2'b11;
    end else if (cfg_request_sync && !cfg_ack) begin
      cfg_ack <= 1'b1;
      cfg_valid <= 1'b1;
      cfg_exposure <= cfg_bundle[23:0];
      cfg_tolerance <= cfg_bundle[43:24];
      cfg_peak_threshold <= cfg_bundle[51:44];
      cfg_vote_threshold <= cfg_bundle[55:52];
      cfg_finest_zoom <= cfg_bundle[59:56];
      cfg_lane_enable <= cfg_bundle[61:60];
    end else if (!cfg_request_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  // STATUS HANDSHAKE, CORE SIDE
  sync_2ff u_status_ack_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
      status_bundle <= '0;
    end else if (!status_request && !status_ack_sync) begin
      status_request <= 1'b1;
      status_bundle <= {status_flags, status_pass_cycles, status_gated, status_outside, status_dropped, status_accepted};
    end else if (status_request && status_ack_sync) begin
      status_request <= 1'b0;
    end
  end

  // STATUS HANDSHAKE, RING SIDE
  sync_2ff u_status_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
      accepted_copy <= '0;
      dropped_copy <= '0;
      outside_copy <= '0;
      gated_copy <= '0;
      pass_cycles_copy <= '0;
      flags_copy <= '0;
    end else if (status_request_sync && !status_ack) begin
      status_ack <= 1'b1;
      accepted_copy <= status_bundle[31:0];
      dropped_copy <= status_bundle[63:32];
      outside_copy <= status_bundle[95:64];
      gated_copy <= status_bundle[127:96];
      pass_cycles_copy <= status_bundle[159:128];
      flags_copy <= status_bundle[165:160];
    end else if (!status_request_sync) begin
      status_ack <= 1'b0;
    end
  end

  // ASSERTIONS
  // Resets are sampled here only in the disable conditions
  /* verilator lint_off SYNCASYNCNET */
  cfg_bundle_held: assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n)
    !cfg_request || !$past(cfg_request) || cfg_bundle == $past(cfg_bundle)
  );

  status_bundle_held: assert property (
    @(posedge clk) disable iff (!core_rst_n)
    !status_request || !$past(status_request) || status_bundle == $past(status_bundle)
  );

  bit_index_in_packet: assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n)
    !in_packet || (bit_index >= 6'd1 && bit_index <= BIT_LAST)
  );

endmodule
