// Gates one lane's photons against the pixel's two windows and issues bin increments.
module gate_bin (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_clear,
  input  logic        lane_enable,
  input  logic        exposure_active,

  input  logic        event_valid,
  input  logic [9:0]  event_pixel,
  input  logic [12:0] event_timestamp,
  output logic        event_pop,

  output logic        rd_valid,
  output logic [9:0]  rd_pixel,
  input  logic        rd_grant,
  input  logic [33:0] rd_data,         // {zoom, range[19:7]} of window 1 and window 0

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_op,
  output logic [2:0]  req_bank,
  output logic [8:0]  req_word,
  output logic [2:0]  req_byte,

  output logic        count_accepted,
  output logic        count_outside,
  output logic        count_gated,
  output logic        busy
);

  localparam int Depth = 8;  // events held from pop to issue

  logic gated_clk;
  logic clock_enable;

  logic discard;
  logic enqueue;
  logic dequeue;
  logic issue;

  // INPUT QUEUE
  logic        head_valid;
  logic [9:0]  head_pixel;
  logic [12:0] head_timestamp;
  logic        tail_valid;
  logic [9:0]  tail_pixel;
  logic [12:0] tail_timestamp;

  // STATE READ DELAY
  logic [2:0]       read_valid;
  logic [2:0][9:0]  read_pixel;
  logic [2:0][12:0] read_timestamp;

  // WINDOW PIPELINE
  logic             fields_valid;
  logic [9:0]       fields_pixel;
  logic [12:0]      fields_timestamp;
  logic [1:0][12:0] fields_range;   // range in whole codes
  logic [1:0][3:0]  fields_zoom;    // limited to 9
  logic [1:0][12:0] fields_mask;    // ones below bit zoom + 3

  logic             base_valid;
  logic [9:0]       base_pixel;
  logic [12:0]      base_timestamp;
  logic [1:0][12:0] base_code;
  logic [1:0][3:0]  base_zoom;

  logic             offset_valid;
  logic [9:0]       offset_pixel;
  logic [1:0][13:0] offset_code;    // timestamp minus base, signed
  logic [1:0][3:0]  offset_zoom;

  logic        bin_increment;
  logic        bin_gated;
  logic [9:0]  bin_pixel;
  logic        bin_window;
  logic [3:0]  bin_index;

  // ISSUE QUEUE
  logic [Depth-1:0][14:0] issue_entry;
  logic [3:0]             issue_write_ptr;
  logic [3:0]             issue_read_ptr;
  logic [14:0]            issue_head;

  logic [3:0] occupancy;

  // CLOCK GATE
  assign clock_enable = event_valid | busy;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // POP AND CLASSIFY
  assign discard   = ~lane_enable | ~exposure_active;
  assign event_pop = event_valid & ~lane_clear & (discard | (~tail_valid & ~occupancy[3]));
  assign enqueue   = event_pop & ~discard;
  assign dequeue   = head_valid & rd_grant;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (lane_clear) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (dequeue) begin
        head_valid <= tail_valid | enqueue;
        tail_valid <= tail_valid & enqueue;
      end else begin
        head_valid <= head_valid | enqueue;
        tail_valid <= tail_valid | (head_valid & enqueue);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (dequeue && tail_valid) begin
      head_pixel     <= tail_pixel;
      head_timestamp <= tail_timestamp;
    end else if (enqueue && (dequeue || !head_valid)) begin
      head_pixel     <= event_pixel;
      head_timestamp <= event_timestamp;
    end

    if (enqueue && head_valid && (tail_valid || !dequeue)) begin
      tail_pixel     <= event_pixel;
      tail_timestamp <= event_timestamp;
    end
  end

  assign rd_valid = head_valid;
  assign rd_pixel = head_pixel;

  // STATE READ DELAY
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else if (lane_clear) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], dequeue};
    end
  end

  always_ff @(posedge gated_clk) begin
    read_pixel     <= {read_pixel[1:0], head_pixel};
    read_timestamp <= {read_timestamp[1:0], head_timestamp};
  end

  // FIELD EXTRACT
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fields_valid <= 1'b0;
    end else begin
      fields_valid <= read_valid[2] & ~lane_clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    fields_pixel     <= read_pixel[2];
    fields_timestamp <= read_timestamp[2];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
    end else begin
      base_valid <= fields_valid & ~lane_clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    base_pixel     <= fields_pixel;
    base_timestamp <= fields_timestamp;
    base_zoom      <= fields_zoom;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= base_valid & ~lane_clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    offset_pixel <= base_pixel;
    offset_zoom  <= base_zoom;
  end

  // PER-WINDOW STAGES
  logic [1:0]      in_window;
  logic [1:0][3:0] bin_of;

  for (genvar h = 0; h < 2; h++) begin : g_window
    logic [3:0]  stored_zoom;
    logic [8:0]  zoom_mask;
    logic [12:0] step;
    logic [12:0] base_unclamped;
    logic [12:0] base_limit;
    logic        below_zero;
    logic        above_limit;
    logic [8:0]  upper_mask;

    // field extract
    assign stored_zoom = rd_data[17*h+13 +: 4];

    always_comb begin
      for (int j = 0; j < 9; j++) begin
        zoom_mask[j] = (stored_zoom > 4'(j));
      end
    end

    always_ff @(posedge gated_clk) begin
      fields_range[h] <= rd_data[17*h +: 13];
      fields_zoom[h]  <= (stored_zoom > 4'd9) ? 4'd9 : stored_zoom;
      fields_mask[h]  <= {1'b0, zoom_mask, 3'b111};
    end

    // base and clamp
    assign step           = ~fields_mask[h] & {fields_mask[h][11:0], 1'b1};
    assign base_unclamped = fields_range[h] - step;
    assign base_limit     = {~fields_mask[h][11:0], 1'b0};
    assign below_zero     = ~|(fields_range[h] & ~fields_mask[h]);
    assign above_limit    = (&(fields_range[h] | fields_mask[h])) & (|(fields_range[h] & fields_mask[h]));

    always_ff @(posedge gated_clk) begin
      if (below_zero) begin
        base_code[h] <= '0;
      end else if (above_limit) begin
        base_code[h] <= base_limit;
      end else begin
        base_code[h] <= base_unclamped;
      end
    end

    // offset in window
    always_ff @(posedge gated_clk) begin
      offset_code[h] <= {1'b0, base_timestamp} - {1'b0, base_code[h]};
    end

    // window test and bin
    always_comb begin
      for (int j = 0; j < 9; j++) begin
        upper_mask[j] = (offset_zoom[h] <= 4'(j));
      end
    end

    assign bin_of[h]    = 4'(offset_code[h][12:0] >> offset_zoom[h]);
    assign in_window[h] = ~offset_code[h][13] & ~|(offset_code[h][12:4] & upper_mask);
  end

  logic pick_window;

  // Both windows hit: the smaller zoom wins, window 0 on a tie
  assign pick_window = in_window[1] & (~in_window[0] | (offset_zoom[1] < offset_zoom[0]));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_increment <= 1'b0;
      bin_gated     <= 1'b0;
    end else begin
      bin_increment <= offset_valid & ~lane_clear & (|in_window);
      bin_gated     <= offset_valid & ~lane_clear & ~(|in_window);
    end
  end

  always_ff @(posedge gated_clk) begin
    bin_pixel  <= offset_pixel;
    bin_window <= pick_window;
    bin_index  <= bin_of[pick_window];
  end

  // ISSUE QUEUE
  assign issue_head = issue_entry[issue_read_ptr[2:0]];
  assign req_valid  = (issue_write_ptr != issue_read_ptr);
  assign issue      = req_valid & req_ready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_write_ptr <= '0;
      issue_read_ptr  <= '0;
    end else if (lane_clear) begin
      issue_write_ptr <= '0;
      issue_read_ptr  <= '0;
    end else begin
      if (bin_increment) begin
        issue_write_ptr <= issue_write_ptr + 4'd1;
      end
      if (issue) begin
        issue_read_ptr <= issue_read_ptr + 4'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (bin_increment) begin
      issue_entry[issue_write_ptr[2:0]] <= {bin_pixel, bin_window, bin_index};
    end
  end

  assign req_op   = 1'b0;
  assign req_bank = issue_head[7:5];
  assign req_word = {issue_head[14:8], issue_head[4], issue_head[3]};
  assign req_byte = issue_head[2:0];

  // OCCUPANCY
  // Counts every event from the input queue to the crossbar, so the issue
  // queue can never overflow while the state reads run at a fixed latency.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else if (lane_clear) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + {3'd0, enqueue} - {3'd0, issue} - {3'd0, bin_gated};
    end
  end

  assign busy = (occupancy != 4'd0);

  // EVENT COUNTS
  // Kept on the free-running clock so each pulse lasts exactly one cycle
  // after the gated clock stops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_accepted <= 1'b0;
      count_outside  <= 1'b0;
    end else begin
      count_accepted <= issue;
      count_outside  <= event_pop & lane_enable & ~exposure_active;
    end
  end

  assign count_gated = bin_gated;

endmodule
