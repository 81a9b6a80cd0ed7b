// Reads and clears one engine's histogram banks and finds each window's peak bin and centroid.
module peak_engine #(
  parameter int ENGINES = 4,  // 2 or 4, so that every engine owns the same number of banks
  parameter int INDEX   = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pass_start,
  input  logic [7:0]  peak_threshold,

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_op,
  output logic [2:0]  req_bank,
  output logic [8:0]  req_word,
  output logic [2:0]  req_byte,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data,

  output logic        res_valid,
  output logic [9:0]  res_pixel,
  output logic [1:0]  res_peak,
  output logic [10:0] res_pos0,
  output logic [10:0] res_pos1
);

  localparam int Banks      = 8 / ENGINES;
  localparam int SelectBits = (Banks == 4) ? 2 : 1;

  localparam logic [9:0] LastPixel = 10'(1024 - ENGINES + INDEX);

  typedef struct packed {
    logic [7:0] top;       // largest count of the half
    logic [2:0] index;     // its bin within the half, lowest on a tie
    logic [7:0] left;      // count below it, 0 at bin 0
    logic [7:0] right;     // count above it, 0 at bin 7
    logic [7:0] boundary;  // bin 7 of a lower half, bin 0 of an upper half
  } half_summary_t;

  typedef struct packed {
    logic        peak;
    logic [10:0] position;
  } window_result_t;

  logic gated_clk;
  logic clock_enable;
  logic active;

  // REQUESTS
  logic                  issuing;
  logic [8:0]            request_word;
  logic [SelectBits-1:0] request_select;
  logic                  request_taken;

  // BIN COMPARE
  logic [SelectBits:0] response_count;
  logic                word_valid;
  logic                word_upper;
  logic [7:0][7:0]     word_bins;
  logic [63:0]         word_above;   // bit 8i + j: bin i holds more than bin j, for i > j

  // HALF SUMMARY
  logic [7:0]          winner;
  half_summary_t       summary;
  logic                half_valid;
  logic                half_upper;
  half_summary_t       half;
  half_summary_t [Banks-1:0] lower_halves;
  half_summary_t       lower;

  // WINDOW
  logic       upper_wins;
  logic       window_valid;
  logic [3:0] window_bin;
  logic [7:0] window_top;
  logic [7:0] window_left;
  logic [7:0] window_right;

  // CENTROID RATIO
  logic [9:0] sum;
  logic       ratio_valid;
  logic [7:0] ratio_magnitude;
  logic [9:0] ratio_total;
  logic [5:0] ratio_tag;

  logic       divide_valid;
  logic [6:0] divide_quotient;
  logic [5:0] divide_tag;
  logic [3:0] divide_bin;
  logic       divide_peak;
  logic       divide_negative;

  // POSITION AND PIXEL
  logic [7:0]                  offset;
  window_result_t              window_result;
  window_result_t [Banks-1:0]  first_windows;
  window_result_t              first;
  logic [SelectBits+7:0]       result_count;
  logic                        result_upper;
  logic [SelectBits-1:0]       result_select;
  logic [6:0]                  result_group;

  // CLOCK GATE
  assign clock_enable = active | pass_start;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (pass_start) begin
      active <= 1'b1;
    end else if (res_valid && res_pixel == LastPixel) begin
      active <= 1'b0;
    end
  end

  // READ AND CLEAR REQUESTS
  // Word by word, alternating over the engine's banks, so each bank is asked every Banks cycles
  assign req_valid     = issuing;
  assign req_op        = 1'b1;
  assign req_bank      = 3'(ENGINES * request_select + INDEX);
  assign req_word      = request_word;
  assign req_byte      = 3'd0;
  assign request_taken = issuing & req_ready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing        <= 1'b0;
      request_word   <= '0;
      request_select <= '0;
    end else if (pass_start) begin
      issuing        <= 1'b1;
      request_word   <= '0;
      request_select <= '0;
    end else if (request_taken) begin
      {request_word, request_select} <= {request_word, request_select} + 1'b1;
      if (request_word == 9'd511 && &request_select) begin
        issuing <= 1'b0;
      end
    end
  end

  // BIN COMPARE
  // Responses return in request order, so a count of them gives the half of each word
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_count <= '0;
      word_valid     <= 1'b0;
      word_upper     <= 1'b0;
      word_bins      <= '0;
      word_above     <= '0;
    end else begin
      if (rsp_valid) begin
        response_count <= response_count + 1'b1;
      end
      word_valid <= rsp_valid;
      word_upper <= response_count[SelectBits];
      word_bins  <= rsp_data;
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          word_above[8*i+j] <= (i > j) && (rsp_data[8*i +: 8] > rsp_data[8*j +: 8]);
        end
      end
    end
  end

  // HALF SUMMARY
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          winner[i] = winner[i] & word_above[8*i+j];
        end else if (j > i) begin
          winner[i] = winner[i] & ~word_above[8*j+i];
        end
      end
    end
  end

  // Exactly one bin wins, so the fields are gathered with an AND-OR rather than a priority chain
  always_comb begin
    summary          = '0;
    summary.boundary = word_upper ? word_bins[0] : word_bins[7];
    for (int i = 0; i < 8; i++) begin
      summary.top   = summary.top | ({8{winner[i]}} & word_bins[i]);
      summary.index = summary.index | ({3{winner[i]}} & 3'(i));
      if (i > 0) begin
        summary.left = summary.left | ({8{winner[i]}} & word_bins[i-1]);
      end
      if (i < 7) begin
        summary.right = summary.right | ({8{winner[i]}} & word_bins[i+1]);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid   <= 1'b0;
      half_upper   <= 1'b0;
      half         <= '0;
      lower_halves <= '0;
    end else begin
      half_valid <= word_valid;
      half_upper <= word_upper;
      half       <= summary;
      if (half_valid) begin
        lower_halves <= {lower_halves[Banks-2:0], half};
      end
    end
  end

  // WINDOW
  // The lower half of this window arrived exactly Banks summaries earlier
  assign lower      = lower_halves[Banks-1];
  assign upper_wins = half.top > lower.top;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_bin   <= '0;
      window_top   <= '0;
      window_left  <= '0;
      window_right <= '0;
    end else begin
      window_valid <= half_valid & half_upper;
      if (upper_wins) begin
        window_bin   <= {1'b1, half.index};
        window_top   <= half.top;
        window_left  <= (half.index == 3'd0) ? lower.boundary : half.left;
        window_right <= half.right;
      end else begin
        window_bin   <= {1'b0, lower.index};
        window_top   <= lower.top;
        window_left  <= lower.left;
        window_right <= (lower.index == 3'd7) ? half.boundary : lower.right;
      end
    end
  end

  // CENTROID RATIO
  // An empty window has a total of 0. It is divided by 1 instead, so its offset is 0.
  assign sum = 10'(window_left) + 10'(window_top) + 10'(window_right);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_valid     <= 1'b0;
      ratio_magnitude <= '0;
      ratio_total     <= '0;
      ratio_tag       <= '0;
    end else begin
      ratio_valid     <= window_valid;
      ratio_magnitude <= (window_left > window_right) ? window_left - window_right : window_right - window_left;
      ratio_total     <= {sum[9:1], sum[0] | (window_top == 8'd0)};
      ratio_tag[5:2]  <= window_bin;
      ratio_tag[1]    <= (window_top != 8'd0) && (window_top >= peak_threshold);
      ratio_tag[0]    <= window_left > window_right;
    end
  end

  centroid_divider #(
    .TAG_WIDTH (6)
  ) u_divider (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .in_valid     (ratio_valid),
    .in_magnitude (ratio_magnitude),
    .in_total     (ratio_total),
    .in_tag       (ratio_tag),
    .out_valid    (divide_valid),
    .out_quotient (divide_quotient),
    .out_tag      (divide_tag)
  );

  assign divide_bin      = divide_tag[5:2];
  assign divide_peak     = divide_tag[1];
  assign divide_negative = divide_tag[0];

  // POSITION
  // 64 + q lies in 0 to 128, and 128 only where the peak is below bin 15
  assign offset = divide_negative ? 8'd64 - 8'(divide_quotient) : 8'd64 + 8'(divide_quotient);

  assign window_result.peak     = divide_peak;
  assign window_result.position = {divide_bin + 4'(offset[7]), offset[6:0]};

  // PIXEL RESULT
  // Window 0 of a pixel left the divider exactly Banks results before its window 1
  assign first         = first_windows[Banks-1];
  assign result_upper  = result_count[SelectBits];
  assign result_select = result_count[SelectBits-1:0];
  assign result_group  = result_count[SelectBits+7:SelectBits+1];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count  <= '0;
      first_windows <= '0;
      res_valid     <= 1'b0;
      res_pixel     <= '0;
      res_peak      <= '0;
      res_pos0      <= '0;
      res_pos1      <= '0;
    end else begin
      if (divide_valid) begin
        result_count  <= result_count + 1'b1;
        first_windows <= {first_windows[Banks-2:0], window_result};
      end
      res_valid <= divide_valid & result_upper;
      res_pixel <= {result_group, 3'(ENGINES * result_select + INDEX)};
      res_peak  <= {window_result.peak, first.peak};
      res_pos0  <= first.position;
      res_pos1  <= window_result.position;
    end
  end

  // CHECKS
  engine_start_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(pass_start && active)
  );

  engine_response_expected : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(rsp_valid && !active)
  );

endmodule
