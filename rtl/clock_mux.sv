// Test-mode clock select: the core clock replaces a functional clock.
module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .X  (clk_out),
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (test_mode)
  );

endmodule
