// Reset synchronizer: asynchronous assertion, release after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n,      // chip reset pin
  input  logic clear,      // extra reset source, already free of glitches
  input  logic test_mode,
  output logic rst_out_n
);

  logic request_n;
  logic stage1;
  logic stage2;

  // The clear comes from flops that sit in scan chains, so test mode blocks it
  assign request_n = rst_n & ~(clear & ~test_mode);

  always_ff @(posedge clk or negedge request_n) begin
    if (!request_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode takes the pin straight through, so no scanned flop can reset a chain
  assign rst_out_n = test_mode ? rst_n : stage2;

endmodule
