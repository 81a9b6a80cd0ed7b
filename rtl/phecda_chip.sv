// Pad ring and core of the Phecda-DSP chip.
module phecda_chip (
  input  logic        lane0_clk,
  input  logic [11:0] lane0_data,
  input  logic        lane1_clk,
  input  logic [11:0] lane1_data,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        frame_start,
  output logic        frame_done,
  input  logic        ring_clk,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic        depth_clk,
  output logic        depth_valid,
  output logic [7:0]  depth_data
);

  // CORE SIDE OF THE PADS
  logic        in_lane0_clk;
  logic [11:0] in_lane0_data;
  logic        in_lane1_clk;
  logic [11:0] in_lane1_data;
  logic        in_clk_core;
  logic        in_rst_n;
  logic        in_frame_start;
  logic        out_frame_done;
  logic        in_ring_clk;
  logic        in_ring_in;
  logic        out_ring_out;
  logic        in_scan_en;
  logic        in_test_mode;
  logic        out_depth_clk;
  logic        out_depth_valid;
  logic [7:0]  out_depth_data;

  // WEST PADS
  pad_in  u_pad_lane0_clk (.pad (lane0_clk), .p2c (in_lane0_clk));
  pad_in  u_pad_lane0_data_0 (.pad (lane0_data[0]), .p2c (in_lane0_data[0]));
  pad_in  u_pad_lane0_data_1 (.pad (lane0_data[1]), .p2c (in_lane0_data[1]));
  pad_in  u_pad_lane0_data_2 (.pad (lane0_data[2]), .p2c (in_lane0_data[2]));
  pad_in  u_pad_lane0_data_3 (.pad (lane0_data[3]), .p2c (in_lane0_data[3]));
  pad_in  u_pad_lane0_data_4 (.pad (lane0_data[4]), .p2c (in_lane0_data[4]));
  pad_in  u_pad_lane0_data_5 (.pad (lane0_data[5]), .p2c (in_lane0_data[5]));
  pad_in  u_pad_lane0_data_6 (.pad (lane0_data[6]), .p2c (in_lane0_data[6]));
  pad_in  u_pad_lane0_data_7 (.pad (lane0_data[7]), .p2c (in_lane0_data[7]));
  pad_in  u_pad_lane0_data_8 (.pad (lane0_data[8]), .p2c (in_lane0_data[8]));
  pad_in  u_pad_lane0_data_9 (.pad (lane0_data[9]), .p2c (in_lane0_data[9]));
  pad_in  u_pad_lane0_data_10 (.pad (lane0_data[10]), .p2c (in_lane0_data[10]));
  pad_in  u_pad_lane0_data_11 (.pad (lane0_data[11]), .p2c (in_lane0_data[11]));

  pad_in  u_pad_lane1_clk (.pad (lane1_clk), .p2c (in_lane1_clk));
  pad_in  u_pad_lane1_data_0 (.pad (lane1_data[0]), .p2c (in_lane1_data[0]));
  pad_in  u_pad_lane1_data_1 (.pad (lane1_data[1]), .p2c (in_lane1_data[1]));
  pad_in  u_pad_lane1_data_2 (.pad (lane1_data[2]), .p2c (in_lane1_data[2]));
  pad_in  u_pad_lane1_data_3 (.pad (lane1_data[3]), .p2c (in_lane1_data[3]));
  pad_in  u_pad_lane1_data_4 (.pad (lane1_data[4]), .p2c (in_lane1_data[4]));
  pad_in  u_pad_lane1_data_5 (.pad (lane1_data[5]), .p2c (in_lane1_data[5]));
  pad_in  u_pad_lane1_data_6 (.pad (lane1_data[6]), .p2c (in_lane1_data[6]));
  pad_in  u_pad_lane1_data_7 (.pad (lane1_data[7]), .p2c (in_lane1_data[7]));
  pad_in  u_pad_lane1_data_8 (.pad (lane1_data[8]), .p2c (in_lane1_data[8]));
  pad_in  u_pad_lane1_data_9 (.pad (lane1_data[9]), .p2c (in_lane1_data[9]));
  pad_in  u_pad_lane1_data_10 (.pad (lane1_data[10]), .p2c (in_lane1_data[10]));
  pad_in  u_pad_lane1_data_11 (.pad (lane1_data[11]), .p2c (in_lane1_data[11]));

  (* keep *) pad_supply #(.SUPPLY ("iovdd")) u_pad_iovdd_west_0 ();
  (* keep *) pad_supply #(.SUPPLY ("iovss")) u_pad_iovss_west_0 ();
  (* keep *) pad_supply #(.SUPPLY ("iovdd")) u_pad_iovdd_west_1 ();
  (* keep *) pad_supply #(.SUPPLY ("iovss")) u_pad_iovss_west_1 ();

  // NORTH PADS
  pad_in  u_pad_clk_core (.pad (clk_core), .p2c (in_clk_core));
  pad_in  u_pad_rst_n (.pad (rst_n), .p2c (in_rst_n));
  pad_in  u_pad_frame_start (.pad (frame_start), .p2c (in_frame_start));
  pad_out u_pad_frame_done (.c2p (out_frame_done), .pad (frame_done));
  pad_in  u_pad_ring_clk (.pad (ring_clk), .p2c (in_ring_clk));
  pad_in  u_pad_ring_in (.pad (ring_in), .p2c (in_ring_in));
  pad_out u_pad_ring_out (.c2p (out_ring_out), .pad (ring_out));
  pad_in  u_pad_scan_en (.pad (scan_en), .p2c (in_scan_en));
  pad_in  u_pad_test_mode (.pad (test_mode), .p2c (in_test_mode));

  (* keep *) pad_supply #(.SUPPLY ("vdd")) u_pad_vdd_north_0 ();
  (* keep *) pad_supply #(.SUPPLY ("vss")) u_pad_vss_north_0 ();
  (* keep *) pad_supply #(.SUPPLY ("vdd")) u_pad_vdd_north_1 ();
  (* keep *) pad_supply #(.SUPPLY ("vss")) u_pad_vss_north_1 ();
  (* keep *) pad_supply #(.SUPPLY ("iovdd")) u_pad_iovdd_north_0 ();
  (* keep *) pad_supply #(.SUPPLY ("iovss")) u_pad_iovss_north_0 ();

  // EAST PADS
  pad_out u_pad_depth_clk (.c2p (out_depth_clk), .pad (depth_clk));
  pad_out u_pad_depth_valid (.c2p (out_depth_valid), .pad (depth_valid));
  pad_out u_pad_depth_data_0 (.c2p (out_depth_data[0]), .pad (depth_data[0]));
  pad_out u_pad_depth_data_1 (.c2p (out_depth_data[1]), .pad (depth_data[1]));
  pad_out u_pad_depth_data_2 (.c2p (out_depth_data[2]), .pad (depth_data[2]));
  pad_out u_pad_depth_data_3 (.c2p (out_depth_data[3]), .pad (depth_data[3]));
  pad_out u_pad_depth_data_4 (.c2p (out_depth_data[4]), .pad (depth_data[4]));
  pad_out u_pad_depth_data_5 (.c2p (out_depth_data[5]), .pad (depth_data[5]));
  pad_out u_pad_depth_data_6 (.c2p (out_depth_data[6]), .pad (depth_data[6]));
  pad_out u_pad_depth_data_7 (.c2p (out_depth_data[7]), .pad (depth_data[7]));

  (* keep *) pad_supply #(.SUPPLY ("vdd")) u_pad_vdd_east_0 ();
  (* keep *) pad_supply #(.SUPPLY ("vss")) u_pad_vss_east_0 ();
  (* keep *) pad_supply #(.SUPPLY ("iovdd")) u_pad_iovdd_east_0 ();
  (* keep *) pad_supply #(.SUPPLY ("iovss")) u_pad_iovss_east_0 ();

  // SOUTH PADS
  (* keep *) pad_supply #(.SUPPLY ("vdd")) u_pad_vdd_south_0 ();
  (* keep *) pad_supply #(.SUPPLY ("vss")) u_pad_vss_south_0 ();
  (* keep *) pad_supply #(.SUPPLY ("vdd")) u_pad_vdd_south_1 ();
  (* keep *) pad_supply #(.SUPPLY ("vss")) u_pad_vss_south_1 ();
  (* keep *) pad_supply #(.SUPPLY ("iovdd")) u_pad_iovdd_south_0 ();
  (* keep *) pad_supply #(.SUPPLY ("iovss")) u_pad_iovss_south_0 ();

  // CORE
  phecda_core u_core (
    .clk_core    (in_clk_core),
    .rst_n       (in_rst_n),
    .lane0_clk   (in_lane0_clk),
    .lane0_data  (in_lane0_data),
    .lane1_clk   (in_lane1_clk),
    .lane1_data  (in_lane1_data),
    .frame_start (in_frame_start),
    .frame_done  (out_frame_done),
    .ring_clk    (in_ring_clk),
    .ring_in     (in_ring_in),
    .ring_out    (out_ring_out),
    .scan_en     (in_scan_en),
    .test_mode   (in_test_mode),
    .depth_clk   (out_depth_clk),
    .depth_valid (out_depth_valid),
    .depth_data  (out_depth_data)
  );

endmodule
