// Output pad cell, sized for the 8 pF board load.
module pad_out (
  input  logic c2p,
  output logic pad
);

  (* keep *) sg13g2_IOPadOut30mA u_cell (
    .c2p (c2p),
    .pad (pad)
  );

endmodule
