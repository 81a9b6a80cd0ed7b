// Restoring divider for the centroid offset, one quotient bit per stage.
module centroid_divider #(
  parameter int TAG_WIDTH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [7:0]           in_magnitude,  // |right - left|
  input  logic [9:0]           in_total,      // left + peak + right, never 0
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [6:0]           out_quotient,  // floor(128 * magnitude / total)
  output logic [TAG_WIDTH-1:0] out_tag
);

  // The peak bin is the largest of the three, so the magnitude is at most half
  // the total and the quotient at most 64. Seven steps cover it.
  localparam int Steps = 7;

  logic [Steps-1:0]                valid;
  logic [Steps-2:0][9:0]           remainder;
  logic [Steps-2:0][9:0]           total;
  logic [Steps-1:0][6:0]           quotient;
  logic [Steps-1:0][TAG_WIDTH-1:0] tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      tag   <= '0;
    end else begin
      valid <= {valid[Steps-2:0], in_valid};
      tag   <= {tag[Steps-2:0], in_tag};
    end
  end

  // COMPARE AND SUBTRACT
  for (genvar s = 0; s < Steps; s++) begin : g_step
    logic [9:0]  previous_remainder;
    logic [9:0]  previous_total;
    logic [5:0]  previous_quotient;
    logic [10:0] doubled;
    logic        fits;

    if (s == 0) begin : g_first
      assign previous_remainder = {2'b00, in_magnitude};
      assign previous_total     = in_total;
      assign previous_quotient  = '0;
    end else begin : g_next
      assign previous_remainder = remainder[s-1];
      assign previous_total     = total[s-1];
      assign previous_quotient  = quotient[s-1][5:0];
    end

    assign doubled = {previous_remainder, 1'b0};
    assign fits    = doubled >= {1'b0, previous_total};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        quotient[s] <= '0;
      end else begin
        quotient[s] <= {previous_quotient, fits};
      end
    end

    // The last step needs no remainder
    if (s < Steps - 1) begin : g_carry
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          remainder[s] <= '0;
          total[s]     <= '0;
        end else begin
          remainder[s] <= fits ? 10'(doubled - {1'b0, previous_total}) : doubled[9:0];
          total[s]     <= previous_total;
        end
      end
    end
  end

  assign out_valid    = valid[Steps-1];
  assign out_quotient = quotient[Steps-1];
  assign out_tag      = tag[Steps-1];

endmodule
