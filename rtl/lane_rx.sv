// Sensor lane receiver with DDR capture and a 16-entry asynchronous FIFO.
module lane_rx (
  input  logic        lane_clk,
  input  logic [11:0] lane_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ring_lane_reset,   // ring domain
  output logic        lane_clear,
  output logic        event_valid,
  output logic [9:0]  event_pixel,
  output logic [12:0] event_timestamp,
  input  logic        event_pop,
  output logic [31:0] dropped,
  output logic        drop_taken
);

  typedef enum logic [1:0] {
    RUN,
    HOLD,
    RELEASE
  } reset_state_t;

  logic               read_rst_n;
  logic               write_rst_n;
  logic               write_reset_request;

  logic [11:0]        rise_bits;
  logic [11:0]        fall_bits;
  logic               capture_valid;
  logic               fifo_full;
  logic               write_enable;
  logic               drop;
  logic [4:0]         write_pointer;
  logic [4:0]         write_pointer_next;
  logic [4:0]         write_gray;
  logic [4:0]         read_gray_sync;
  logic [22:0]        memory [16];
  logic [3:0]         drop_count;
  logic [3:0]         drop_count_next;
  logic [3:0]         drop_gray;

  logic               lane_reset_sync;
  logic               write_active;
  reset_state_t       state;
  reset_state_t       state_next;
  logic [1:0]         hold_cycles;
  logic [4:0]         write_gray_sync;
  logic [4:0]         read_pointer;
  logic [4:0]         read_pointer_next;
  logic [4:0]         read_gray;
  logic               fifo_empty;
  logic               load;
  logic [3:0]         drop_gray_sync;
  logic [3:0]         drop_sync_count;
  logic [3:0]         drop_seen;
  logic [3:0]         drop_step;

  // RESETS
  reset_sync u_read_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .test_mode (test_mode),
    .rst_out_n (read_rst_n)
  );

  reset_sync u_write_reset (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .clear     (write_reset_request),
    .test_mode (test_mode),
    .rst_out_n (write_rst_n)
  );

  // DDR CAPTURE
  always_ff @(posedge lane_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      rise_bits <= '0;
    end else begin
      rise_bits <= lane_data;
    end
  end

  always_ff @(negedge lane_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      fall_bits <= '0;
    end else begin
      fall_bits <= lane_data;
    end
  end

  // FIFO WRITE SIDE
  sync_2ff #(.WIDTH (5)) u_read_pointer_sync (
    .clk      (lane_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  assign capture_valid = rise_bits[11];
  assign fifo_full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign write_enable = capture_valid & ~fifo_full;
  assign drop = capture_valid & fifo_full;
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge lane_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write_enable) begin
      memory[write_pointer[3:0]] <= {rise_bits[10:0], fall_bits};
    end
  end

  // DROP COUNT
  assign drop_count_next = drop_count + 4'd1;

  always_ff @(posedge lane_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      drop_count <= '0;
      drop_gray <= '0;
    end else if (drop) begin
      drop_count <= drop_count_next;
      drop_gray <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  // CORE SIDE SYNCHRONIZERS
  sync_2ff u_lane_reset_sync (
    .clk      (clk),
    .rst_n    (read_rst_n),
    .async_in (ring_lane_reset),
    .sync_out (lane_reset_sync)
  );

  sync_2ff u_write_active_sync (
    .clk      (clk),
    .rst_n    (read_rst_n),
    .async_in (write_rst_n),
    .sync_out (write_active)
  );

  sync_2ff #(.WIDTH (5)) u_write_pointer_sync (
    .clk      (clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  sync_2ff #(.WIDTH (4)) u_drop_count_sync (
    .clk      (clk),
    .rst_n    (read_rst_n),
    .async_in (drop_gray),
    .sync_out (drop_gray_sync)
  );

  // LANE RESET SEQUENCE
  // HOLD keeps the write half in reset for at least three core cycles, so the
  // write_active synchronizer has sampled the reset before HOLD can end. A shorter
  // hold could let a stale high level end RELEASE before the write half is clean.
  // The chip reset also starts in HOLD, so the write half stays in reset until the
  // ring bit has been sampled.
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (lane_reset_sync) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (!lane_reset_sync && !write_active && hold_cycles == 2'd3) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (lane_reset_sync) begin
          state_next = HOLD;
        end else if (write_active) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = HOLD;
      end
    endcase
  end

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      state <= HOLD;
      hold_cycles <= '0;
      write_reset_request <= 1'b1;
      lane_clear <= 1'b1;
    end else begin
      state <= state_next;
      if (state_next != HOLD) begin
        hold_cycles <= '0;
      end else if (hold_cycles != 2'd3) begin
        hold_cycles <= hold_cycles + 2'd1;
      end
      write_reset_request <= state_next == HOLD;
      lane_clear <= state_next != RUN;
    end
  end

  // FIFO READ SIDE
  assign fifo_empty = read_gray == write_gray_sync;
  assign load = state == RUN && !lane_reset_sync && !fifo_empty && (!event_valid || event_pop);
  assign read_pointer_next = read_pointer + 5'd1;

  // The read pointer is cleared only once the write half is held in reset, so its
  // multi-bit jump never reaches a running write side.
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      event_valid <= 1'b0;
    end else if (state != RUN) begin
      read_pointer <= '0;
      read_gray <= '0;
      event_valid <= 1'b0;
    end else if (lane_reset_sync) begin
      event_valid <= 1'b0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      event_valid <= 1'b1;
    end else if (event_pop) begin
      event_valid <= 1'b0;
    end
  end

  // Entries read here were written at least two core cycles before the write
  // pointer that covers them arrived, so the word is stable when loaded.
  always_ff @(posedge clk) begin
    if (load) begin
      event_pixel <= memory[read_pointer[3:0]][22:13];
      event_timestamp <= memory[read_pointer[3:0]][12:0];
    end
  end

  // DROP ACCUMULATOR
  // Steps are taken only in RUN, so the jump to zero when the write half resets
  // is never counted.
  assign drop_sync_count = drop_gray_sync ^ (drop_gray_sync >> 1) ^ (drop_gray_sync >> 2) ^ (drop_gray_sync >> 3);

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      drop_seen <= '0;
      drop_step <= '0;
      dropped <= '0;
    end else begin
      drop_seen <= drop_sync_count;
      drop_step <= state == RUN ? drop_sync_count - drop_seen : 4'd0;
      dropped <= dropped + 32'(drop_step);
    end
  end

  assign drop_taken = drop_step != 4'd0;

  // ASSERTIONS
  // Resets are sampled here only in the disable conditions
  /* verilator lint_off SYNCASYNCNET */
  logic [4:0] write_sync_pointer;
  logic [4:0] occupancy;

  assign write_sync_pointer = write_gray_sync ^ (write_gray_sync >> 1) ^ (write_gray_sync >> 2) ^ (write_gray_sync >> 3) ^ (write_gray_sync >> 4);
  assign occupancy = write_sync_pointer - read_pointer;

  write_gray_one_step: assert property (
    @(posedge lane_clk) disable iff (!write_rst_n)
    $countones(write_gray ^ $past(write_gray)) <= 1
  );

  read_gray_one_step: assert property (
    @(posedge clk) disable iff (!read_rst_n)
    state != RUN || $past(state) != RUN || $countones(read_gray ^ $past(read_gray)) <= 1
  );

  // The lane clock is slower than the core clock, so the synchronized write
  // pointer and drop count move by at most one step per core cycle.
  write_sync_one_step: assert property (
    @(posedge clk) disable iff (!read_rst_n)
    state != RUN || $past(state) != RUN || $countones(write_gray_sync ^ $past(write_gray_sync)) <= 1
  );

  drop_one_step: assert property (
    @(posedge clk) disable iff (!read_rst_n)
    drop_step <= 4'd1
  );

  occupancy_in_range: assert property (
    @(posedge clk) disable iff (!read_rst_n)
    state != RUN || occupancy <= 5'd16
  );

  pop_only_when_valid: assert property (
    @(posedge clk) disable iff (!read_rst_n)
    !event_pop || event_valid
  );

  release_after_reset_seen: assert property (
    @(posedge clk) disable iff (!read_rst_n)
    state != RELEASE || $past(state) != HOLD || ($past(write_reset_request) && !$past(write_active))
  );

endmodule
