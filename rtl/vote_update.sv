// Puts the peak results back in raster order, lets the neighbours vote and writes each pixel's next state.
module vote_update #(
  parameter int ENGINES = 4  // 2 or 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     pass_start,
  output logic                     pass_done,
  input  logic [19:0]              tolerance,
  input  logic [3:0]               vote_threshold,
  input  logic [3:0]               finest_zoom,

  input  logic [ENGINES-1:0]       res_valid,
  input  logic [ENGINES-1:0][9:0]  res_pixel,
  input  logic [ENGINES-1:0][1:0]  res_peak,
  input  logic [ENGINES-1:0][10:0] res_pos0,
  input  logic [ENGINES-1:0][10:0] res_pos1,

  output logic                     vote_rd_valid,
  output logic [9:0]               vote_rd_pixel,
  input  logic [63:0]              vote_rd_data,
  output logic                     vote_wr_valid,
  output logic [9:0]               vote_wr_pixel,
  output logic [63:0]              vote_wr_data
);

  localparam int Slots = 16;

  // Pixels that follow pixel 1023 without a state read: one row and one pixel
  // to bring the last pixel to the centre, and three more through the vote stages.
  localparam int Flush = 36;

  localparam logic [10:0] LastTake  = 11'(1024 + Flush - 1);
  localparam int          LineDepth = 66;   // two rows and two pixels
  localparam int          HistDepth = 33;

  typedef struct packed {
    logic        valid;
    logic [19:0] range;
  } candidate_t;

  typedef struct packed {
    logic       peak;
    logic       valid;
    logic [3:0] confidence;
  } history_t;

  logic gated_clk;
  logic shift;

  // REORDER
  logic [Slots-1:0]       slot_present;
  logic [Slots-1:0]       slot_write;
  logic [Slots-1:0]       slot_clear;
  logic [Slots-1:0][1:0]  slot_peak;
  logic [Slots-1:0][10:0] slot_pos0;
  logic [Slots-1:0][10:0] slot_pos1;

  // TAKE
  logic        running;
  logic        take;
  logic        take_hold;
  logic [10:0] take_pixel;
  logic        last_write;

  // STATE READ
  logic [3:0]       read_valid;
  logic [3:0][10:0] read_pixel;
  logic [3:0]       fetch_slot;
  logic [1:0]       fetch_peak;
  logic [1:0][10:0] fetch_position;

  // OLD STATE FIELDS
  logic                  fields_valid;
  logic [10:0]           fields_pixel;
  logic [1:0][19:0]      fields_range;
  logic [1:0][3:0]       fields_zoom;
  logic [1:0]            fields_peak;
  logic [1:0][10:0]      fields_position;
  logic [1:0]            fields_old_valid;
  logic [1:0][3:0]       fields_confidence;

  // WINDOW BASE
  logic                  window_valid;
  logic [10:0]           window_pixel;
  logic [1:0][12:0]      window_difference;
  logic [1:0]            window_below;
  logic [1:0]            window_above;
  logic [1:0][3:0]       window_zoom;
  logic [1:0][19:0]      window_value;      // peak position, or the old range without a peak
  history_t [1:0]        window_history;

  // MEASURED RANGE
  logic                  place_valid;
  logic [10:0]           place_pixel;
  logic [1:0][12:0]      place_base;
  logic [1:0][19:0]      place_offset;
  history_t [1:0]        place_history;

  // LINE ENTRY
  logic [9:0]            centre;
  logic                  entry_valid;
  candidate_t [1:0]      entry_candidate;
  history_t [1:0]        entry_history;
  logic                  entry_centre_valid;
  logic [9:0]            entry_centre;
  logic                  entry_up;
  logic                  entry_down;
  logic                  entry_left;
  logic                  entry_right;

  // LINE BUFFERS
  candidate_t [LineDepth-1:0][1:0] line;
  history_t   [HistDepth-1:0][1:0] history;
  logic [1:0][19:0]      lower;
  logic [1:0][19:0]      upper;

  // VOTE
  candidate_t [7:0][1:0] neighbour;
  logic [7:0]            in_array;
  logic [1:0][7:0]       match;
  logic                  vote_valid;
  logic [9:0]            vote_pixel;
  logic [1:0][7:0]       vote_match;
  history_t [1:0]        vote_history;

  // NEW STATE
  logic [1:0][3:0]       confidence;
  logic                  score_valid;
  logic [9:0]            score_pixel;
  logic [1:0][3:0]       score_confidence;
  logic [1:0]            score_hypothesis_valid;
  logic [1:0]            score_peak;

  logic [3:0]            finest;
  logic [1:0][31:0]      new_word;
  logic                  write_valid;

  // CLOCK GATE
  // The line buffers, the delay line and the vote stages move one pixel on
  // each clock of the gated domain, so the gate enable is the shift itself.
  assign shift = entry_valid;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // REORDER
  // Slot p[3:0] holds pixel p, and only engine p mod E writes it
  for (genvar s = 0; s < Slots; s++) begin : g_slot
    assign slot_write[s] = res_valid[s % ENGINES] & (res_pixel[s % ENGINES][3:0] == 4'(s));
    assign slot_clear[s] = read_valid[3] & ~read_pixel[3][10] & (fetch_slot == 4'(s));

    always_ff @(posedge clk) begin
      if (slot_write[s]) begin
        slot_peak[s] <= res_peak[s % ENGINES];
        slot_pos0[s] <= res_pos0[s % ENGINES];
        slot_pos1[s] <= res_pos1[s % ENGINES];
      end
    end

    reorder_slot_free : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(slot_write[s] && slot_present[s])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_present <= '0;
    end else begin
      slot_present <= (slot_present & ~slot_clear) | slot_write;
    end
  end

  // TAKE IN RASTER ORDER
  // Idle cycles come in pairs. The vote writes pixel p - 43 in the cycle of a read of
  // pixel p, and paired gaps keep that distance odd, so the read and the write
  // always fall on different state macros.
  assign take = running
              & ~take_hold
              & (take_pixel <= LastTake)
              & (take_pixel[10] | slot_present[take_pixel[3:0]]);

  assign last_write = vote_wr_valid & (vote_wr_pixel == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      take_hold  <= 1'b0;
      take_pixel <= '0;
      pass_done  <= 1'b0;
    end else begin
      pass_done <= last_write;
      if (pass_start) begin
        running    <= 1'b1;
        take_hold  <= 1'b0;
        take_pixel <= '0;
      end else begin
        if (last_write) begin
          running <= 1'b0;
        end
        if (take) begin
          take_pixel <= take_pixel + 11'd1;
        end
        take_hold <= running & ~take & ~take_hold;
      end
    end
  end

  // STATE READ
  assign vote_rd_valid = read_valid[0] & ~read_pixel[0][10];
  assign vote_rd_pixel = read_pixel[0][9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_pixel <= '0;
    end else begin
      read_valid <= {read_valid[2:0], take};
      read_pixel <= {read_pixel[2:0], take_pixel};
    end
  end

  // SLOT READ
  // The result leaves its slot when the old state returns
  assign fetch_slot        = read_pixel[3][3:0];
  assign fetch_peak        = slot_peak[fetch_slot];
  assign fetch_position[0] = slot_pos0[fetch_slot];
  assign fetch_position[1] = slot_pos1[fetch_slot];

  // PIXEL PIPELINE
  assign centre = 10'(place_pixel - 11'd33);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fields_valid       <= 1'b0;
      fields_pixel       <= '0;
      window_valid       <= 1'b0;
      window_pixel       <= '0;
      place_valid        <= 1'b0;
      place_pixel        <= '0;
      entry_valid        <= 1'b0;
      entry_centre_valid <= 1'b0;
      entry_centre       <= '0;
      entry_up           <= 1'b0;
      entry_down         <= 1'b0;
      entry_left         <= 1'b0;
      entry_right        <= 1'b0;
    end else begin
      fields_valid       <= read_valid[3];
      fields_pixel       <= read_pixel[3];
      window_valid       <= fields_valid;
      window_pixel       <= fields_pixel;
      place_valid        <= window_valid;
      place_pixel        <= window_pixel;
      entry_valid        <= place_valid;
      entry_centre_valid <= (place_pixel >= 11'd33) && (place_pixel <= 11'd1056);
      entry_centre       <= centre;
      entry_up           <= centre[9:5] != 5'd0;
      entry_down         <= centre[9:5] != 5'd31;
      entry_left         <= centre[4:0] != 5'd0;
      entry_right        <= centre[4:0] != 5'd31;
    end
  end

  // LINE BUFFERS
  // No reset: every entry the vote reads is written earlier in the same pass,
  // and entries outside the array are masked.
  always_ff @(posedge gated_clk) begin
    line    <= {line[LineDepth-2:0], entry_candidate};
    history <= {history[HistDepth-2:0], entry_history};
  end

  // NEIGHBOURS
  // The centre is line[32], pixel c. Entry and line[0] hold c + 33 and c + 32.
  assign neighbour[0] = entry_candidate;  // c + 33
  assign neighbour[1] = line[0];          // c + 32
  assign neighbour[2] = line[1];          // c + 31
  assign neighbour[3] = line[31];         // c + 1
  assign neighbour[4] = line[33];         // c - 1
  assign neighbour[5] = line[63];         // c - 31
  assign neighbour[6] = line[64];         // c - 32
  assign neighbour[7] = line[65];         // c - 33

  assign in_array[0] = entry_down & entry_right;
  assign in_array[1] = entry_down;
  assign in_array[2] = entry_down & entry_left;
  assign in_array[3] = entry_right;
  assign in_array[4] = entry_left;
  assign in_array[5] = entry_up & entry_right;
  assign in_array[6] = entry_up;
  assign in_array[7] = entry_up & entry_left;

  // VOTE STAGES
  assign finest = (finest_zoom > 4'd9) ? 4'd9 : finest_zoom;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_valid    <= 1'b0;
      vote_pixel    <= '0;
      score_valid   <= 1'b0;
      score_pixel   <= '0;
      write_valid   <= 1'b0;
      vote_wr_pixel <= '0;
    end else begin
      vote_valid    <= entry_centre_valid;
      vote_pixel    <= entry_centre;
      score_valid   <= vote_valid;
      score_pixel   <= vote_pixel;
      write_valid   <= score_valid;
      vote_wr_pixel <= score_pixel;
    end
  end

  // A held write goes out with the next shift, which keeps its distance to the read odd
  assign vote_wr_valid = write_valid & shift;

  // HYPOTHESIS LANES
  for (genvar h = 0; h < 2; h++) begin : g_hypothesis
    logic [3:0]  zoom;
    logic [12:0] step;
    logic [12:0] code;
    logic [12:0] limit;
    logic [12:0] base;
    logic [20:0] lower_sum;
    logic [20:0] upper_sum;
    logic [7:0]  votes;
    logic [3:0]  count;
    logic [3:0]  raised;
    logic [3:0]  lowered;
    logic [3:0]  coarse;
    logic [3:0]  new_zoom;

    // OLD STATE FIELDS
    // The state arrives three cycles after the read, together with the result from the slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fields_range[h]      <= '0;
        fields_zoom[h]       <= '0;
        fields_confidence[h] <= '0;
        fields_old_valid[h]  <= 1'b0;
        fields_peak[h]       <= 1'b0;
        fields_position[h]   <= '0;
      end else begin
        fields_range[h]      <= vote_rd_data[32*h +: 20];
        fields_zoom[h]       <= vote_rd_data[32*h+20 +: 4];
        fields_confidence[h] <= vote_rd_data[32*h+24 +: 4];
        fields_old_valid[h]  <= vote_rd_data[32*h+28];
        fields_peak[h]       <= fetch_peak[h];
        fields_position[h]   <= fetch_position[h];
      end
    end

    // WINDOW BASE
    // As in gating: base = range / 128 - 8 * 2**zoom, clamped to [0, 8192 - 16 * 2**zoom]
    assign zoom = (fields_zoom[h] > 4'd9) ? 4'd9 : fields_zoom[h];
    assign step = 13'd8 << zoom;
    assign code = fields_range[h][19:7];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_difference[h] <= '0;
        window_below[h]      <= 1'b0;
        window_above[h]      <= 1'b0;
        window_zoom[h]       <= '0;
        window_value[h]      <= '0;
        window_history[h]    <= '0;
      end else begin
        window_difference[h]         <= code - step;
        window_below[h]              <= code < step;
        window_above[h]              <= {1'b0, code} > 14'd8192 - {1'b0, step};
        window_zoom[h]               <= zoom;
        window_value[h]              <= fields_peak[h] ? {9'd0, fields_position[h]} : fields_range[h];
        window_history[h].peak       <= fields_peak[h];
        window_history[h].valid      <= fields_old_valid[h];
        window_history[h].confidence <= fields_confidence[h];
      end
    end

    // MEASURED RANGE
    // Without a peak the old range is passed through as base and offset, so the adder gives it back
    assign limit = 13'(14'd8192 - (14'd16 << window_zoom[h]));

    always_comb begin
      if (window_below[h]) begin
        base = '0;
      end else if (window_above[h]) begin
        base = limit;
      end else begin
        base = window_difference[h];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        place_base[h]    <= '0;
        place_offset[h]  <= '0;
        place_history[h] <= '0;
      end else begin
        place_history[h] <= window_history[h];
        if (window_history[h].peak) begin
          place_base[h]   <= base;
          place_offset[h] <= 20'(window_value[h][10:0]) << window_zoom[h];
        end else begin
          place_base[h]   <= window_value[h][19:7];
          place_offset[h] <= {13'd0, window_value[h][6:0]};
        end
      end
    end

    // CANDIDATE
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_candidate[h] <= '0;
        entry_history[h]   <= '0;
      end else begin
        entry_candidate[h].valid <= place_history[h].peak | place_history[h].valid;
        entry_candidate[h].range <= {place_base[h] + place_offset[h][19:7], place_offset[h][6:0]};
        entry_history[h]         <= place_history[h];
      end
    end

    // TOLERANCE BOUNDS
    // Taken from line[31], the pixel that becomes the centre at this shift
    assign lower_sum = {1'b0, line[31][h].range} - {1'b0, tolerance};
    assign upper_sum = {1'b0, line[31][h].range} + {1'b0, tolerance};

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        lower[h] <= '0;
        upper[h] <= '0;
      end else begin
        lower[h] <= lower_sum[20] ? 20'd0 : lower_sum[19:0];
        upper[h] <= upper_sum[20] ? 20'hFFFFF : upper_sum[19:0];
      end
    end

    // NEIGHBOUR MATCH
    for (genvar n = 0; n < 8; n++) begin : g_neighbour
      logic [1:0] close;

      for (genvar k = 0; k < 2; k++) begin : g_candidate
        assign close[k] = neighbour[n][k].valid
                        & (neighbour[n][k].range >= lower[h])
                        & (neighbour[n][k].range <= upper[h]);
      end

      assign match[h][n] = in_array[n] & (|close);
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        vote_match[h]   <= '0;
        vote_history[h] <= '0;
      end else begin
        vote_match[h]   <= match[h];
        vote_history[h] <= history[HistDepth-1][h];
      end
    end

    // SCORE AND CONFIDENCE
    assign votes = vote_match[h];

    always_comb begin
      count = '0;
      for (int n = 0; n < 8; n++) begin
        count = count + 4'(votes[n]);
      end
    end

    assign raised  = (vote_history[h].confidence == 4'd15) ? 4'd15 : vote_history[h].confidence + 4'd1;
    assign lowered = (vote_history[h].confidence == 4'd0) ? 4'd0 : vote_history[h].confidence - 4'd1;

    always_comb begin
      if (!vote_history[h].peak) begin
        confidence[h] = lowered;
      end else if (count >= vote_threshold) begin
        confidence[h] = raised;
      end else begin
        confidence[h] = vote_history[h].confidence;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        score_confidence[h]       <= '0;
        score_hypothesis_valid[h] <= 1'b0;
        score_peak[h]             <= 1'b0;
      end else begin
        score_confidence[h]       <= confidence[h];
        score_hypothesis_valid[h] <= vote_history[h].peak | (vote_history[h].valid & (confidence[h] != 4'd0));
        score_peak[h]             <= vote_history[h].peak;
      end
    end

    // NEW STATE WORD
    // The centre has moved on to line[34] by now, and its candidate range is read there
    assign coarse   = (score_confidence[h] >= 4'd9) ? 4'd0 : 4'd9 - score_confidence[h];
    assign new_zoom = (coarse > finest) ? coarse : finest;

    assign new_word[h] = {2'b00,
                          score_peak[h],
                          score_hypothesis_valid[h],
                          score_confidence[h],
                          new_zoom,
                          score_hypothesis_valid[h] ? line[34][h].range : 20'd0};

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        vote_wr_data[32*h +: 32] <= '0;
      end else begin
        vote_wr_data[32*h +: 32] <= new_word[h];
      end
    end
  end

  // CHECKS
  for (genvar e = 0; e < ENGINES; e++) begin : g_result_check
    reorder_in_window : assert property (
      @(posedge clk) disable iff (!rst_n)
      !res_valid[e] || (running && !take_pixel[10] && (10'(res_pixel[e] - take_pixel[9:0]) < 10'd16))
    );
  end

  vote_macro_split : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(vote_rd_valid && vote_wr_valid && (vote_rd_pixel[0] == vote_wr_pixel[0]))
  );

  vote_start_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    !pass_start || (!running && (slot_present == '0))
  );

endmodule
