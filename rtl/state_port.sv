// Pixel state memory: two macros shared by init, gating, vote and depth output.
module state_port (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            init_start,
  output logic            init_busy,
  input  logic            pass_active,

  input  logic [1:0]      gate_rd_valid,
  input  logic [1:0][9:0] gate_rd_pixel,
  output logic [1:0]      gate_rd_grant,
  output logic [1:0][33:0] gate_rd_data,   // {zoom, range[19:7]} of both hypotheses

  input  logic            vote_rd_valid,
  input  logic [9:0]      vote_rd_pixel,
  output logic [63:0]     vote_rd_data,
  input  logic            vote_wr_valid,
  input  logic [9:0]      vote_wr_pixel,
  input  logic [63:0]     vote_wr_data,

  input  logic            depth_rd_valid,
  input  logic [9:0]      depth_rd_pixel,
  output logic            depth_rd_grant,
  output logic [47:0]     depth_rd_data     // both hypotheses as {confidence, range}
);

  // Both hypotheses invalid, range 0, zoom 9, confidence 0
  localparam logic [63:0] DefaultState = 64'h0090_0000_0090_0000;

  logic [8:0] init_address;

  logic       gate_conflict;
  logic       last_waiter;   // gate that lost the last conflict
  logic       shared_open;

  logic [1:0]      access_enable;
  logic [1:0]      access_write;
  logic [1:0][8:0] access_address;

  logic [1:0]      macro_enable;
  logic [1:0]      macro_write;
  logic [1:0][8:0] macro_address;
  logic [63:0]     macro_write_data;
  logic [1:0][63:0] macro_read_data;
  logic [1:0][63:0] dout;

  logic [1:0][2:0] gate_source;
  logic [2:0]      vote_source;
  logic [2:0]      depth_source;

  // INIT SWEEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy    <= 1'b0;
      init_address <= '0;
    end else if (init_start) begin
      init_busy    <= 1'b1;
      init_address <= '0;
    end else if (init_busy) begin
      init_busy    <= (init_address != 9'd511);
      init_address <= init_address + 9'd1;
    end
  end

  // ARBITRATION
  assign shared_open   = ~init_busy & ~pass_active;
  assign gate_conflict = &gate_rd_valid & (gate_rd_pixel[0][0] == gate_rd_pixel[1][0]);

  assign gate_rd_grant[0] = shared_open & gate_rd_valid[0] & ~(gate_conflict & last_waiter);
  assign gate_rd_grant[1] = shared_open & gate_rd_valid[1] & ~(gate_conflict & ~last_waiter);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_waiter <= 1'b0;
    end else if (shared_open && gate_conflict) begin
      last_waiter <= ~last_waiter;
    end
  end

  assign depth_rd_grant = shared_open & depth_rd_valid
                        & ~(gate_rd_grant[0] & (gate_rd_pixel[0][0] == depth_rd_pixel[0]))
                        & ~(gate_rd_grant[1] & (gate_rd_pixel[1][0] == depth_rd_pixel[0]));

  // Init first, then the vote, then gating, then depth output
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      access_enable[m]  = 1'b0;
      access_write[m]   = 1'b0;
      access_address[m] = depth_rd_pixel[9:1];
      if (init_busy) begin
        access_enable[m]  = 1'b1;
        access_write[m]   = 1'b1;
        access_address[m] = init_address;
      end else if (vote_wr_valid && vote_wr_pixel[0] == 1'(m)) begin
        access_enable[m]  = 1'b1;
        access_write[m]   = 1'b1;
        access_address[m] = vote_wr_pixel[9:1];
      end else if (vote_rd_valid && vote_rd_pixel[0] == 1'(m)) begin
        access_enable[m]  = 1'b1;
        access_address[m] = vote_rd_pixel[9:1];
      end else if (gate_rd_grant[0] && gate_rd_pixel[0][0] == 1'(m)) begin
        access_enable[m]  = 1'b1;
        access_address[m] = gate_rd_pixel[0][9:1];
      end else if (gate_rd_grant[1] && gate_rd_pixel[1][0] == 1'(m)) begin
        access_enable[m]  = 1'b1;
        access_address[m] = gate_rd_pixel[1][9:1];
      end else if (depth_rd_grant && depth_rd_pixel[0] == 1'(m)) begin
        access_enable[m]  = 1'b1;
      end
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write  <= '0;
    end else begin
      macro_enable <= access_enable;
      macro_write  <= access_write;
    end
  end

  always_ff @(posedge clk) begin
    macro_address    <= access_address;
    macro_write_data <= init_busy ? DefaultState : vote_wr_data;
  end

  // MACROS
  sram_512x64 u_macro0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (macro_read_data[0])
  );

  sram_512x64 u_macro1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (macro_read_data[1])
  );

  // The macro output is slow at the slow corner, so it is registered with no logic in front.
  always_ff @(posedge clk) begin
    dout <= macro_read_data;
  end

  // READ RETURN
  // Each reader remembers which macro served it, three cycles back.
  always_ff @(posedge clk) begin
    gate_source[0] <= {gate_source[0][1:0], gate_rd_pixel[0][0]};
    gate_source[1] <= {gate_source[1][1:0], gate_rd_pixel[1][0]};
    vote_source  <= {vote_source[1:0], vote_rd_pixel[0]};
    depth_source <= {depth_source[1:0], depth_rd_pixel[0]};
  end

  assign gate_rd_data[0] = gate_source[0][2] ? {dout[1][55:39], dout[1][23:7]} : {dout[0][55:39], dout[0][23:7]};
  assign gate_rd_data[1] = gate_source[1][2] ? {dout[1][55:39], dout[1][23:7]} : {dout[0][55:39], dout[0][23:7]};
  assign vote_rd_data    = vote_source[2] ? dout[1] : dout[0];
  assign depth_rd_data   = depth_source[2] ? {dout[1][27:24], dout[1][19:0], dout[1][59:56], dout[1][51:32]}
                                           : {dout[0][27:24], dout[0][19:0], dout[0][59:56], dout[0][51:32]};

  // CHECKS
  // The vote distance between read and write pixels is odd, so they never share a macro.
  vote_macro_split : assert property (
    @(posedge clk)
    !(vote_rd_valid && vote_wr_valid && (vote_rd_pixel[0] == vote_wr_pixel[0]))
  );

endmodule
