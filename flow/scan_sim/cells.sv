// Sequential, pad and SRAM cells of the shift simulation, with a 0.1 ns clock-to-output delay.
`timescale 1ns/1ps

// FLOPS AND LATCHES
// Q changes 0.1 ns after the edge, so every flop behind a clock mux, clock gate or inverter
// still samples the old value of its neighbour, as the balanced tree will make it.
module sg13g2_sdfrbpq_1 (
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  input  wire SCD,
  input  wire SCE,
  output reg  Q
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= #0.1 1'b0;
    end else begin
      Q <= #0.1 SCE ? SCD : D;
    end
  end

  always @(negedge RESET_B) begin
    if (scan_shift_tb.watching) begin
      scan_shift_tb.reset_events = scan_shift_tb.reset_events + 1;
    end
  end

  always @(posedge CLK) begin
    if (scan_shift_tb.watching && !RESET_B) begin
      scan_shift_tb.reset_events = scan_shift_tb.reset_events + 1;
    end
  end

endmodule

module sg13g2_dllrq_1 (
  input  wire D,
  input  wire GATE_N,
  input  wire RESET_B,
  output reg  Q
);

  always @(D or GATE_N or RESET_B) begin
    if (!RESET_B) begin
      Q <= #0.1 1'b0;
    end else if (!GATE_N) begin
      Q <= #0.1 D;
    end
  end

endmodule

// Read_liberty leaves out the integrated clock gate
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// PADS
module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (
  input  wire c2p,
  output wire pad
);
  assign pad = c2p;
endmodule

// The bond pad only reads its net, as an inout on an input port would be driven
module bondpad_70x70 (
  input wire pad
);
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_Corner;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule

// SRAM
// The wrapper holds A_MEN low while scan_en is high and no scan flop reads A_DOUT in shift,
// so the array is left out.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  assign A_DOUT = '0;
endmodule
