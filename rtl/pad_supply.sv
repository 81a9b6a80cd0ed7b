// Supply pad cell for the core or the I/O ring.
module pad_supply #(
  parameter string SUPPLY = "vdd"  // vdd, vss, iovdd or iovss
);

  // The supply pins join their rails in the layout, so the cells have no nets here
  if (SUPPLY == "vdd") begin : g_vdd
    (* keep *) sg13g2_IOPadVdd u_cell ();
  end else if (SUPPLY == "vss") begin : g_vss
    (* keep *) sg13g2_IOPadVss u_cell ();
  end else if (SUPPLY == "iovdd") begin : g_iovdd
    (* keep *) sg13g2_IOPadIOVdd u_cell ();
  end else if (SUPPLY == "iovss") begin : g_iovss
    (* keep *) sg13g2_IOPadIOVss u_cell ();
  end

endmodule
