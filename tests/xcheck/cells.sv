`timescale 1ns/1ps

// CLOCK GATE
// Latch follows GATE | SCE while CLK is low and holds while it is high
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (CLK === 1'b0) begin
      enable_latched = GATE | SCE;
    end else if (CLK !== 1'b1) begin
      enable_latched = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// CLOCK MUX
module sg13g2_mux2_2 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = (~S & A0) | (S & A1);

endmodule

// SIGNAL PADS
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

// SUPPLY PADS
module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
