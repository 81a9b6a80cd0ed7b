// Flushes patterns through the eight scan chains of the stitched chip netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;  // 25 MHz shift clock
  localparam int MAX_CYCLES = 8192;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic        frame_start = 1'b0;
  logic        ring_in = 1'b0;
  logic [11:0] lane0_data = '0;
  logic [11:0] lane1_data = '0;
  wire  [7:0]  depth_data;
  wire         depth_clk;
  wire         depth_valid;
  wire         frame_done;
  wire         ring_out;

  phecda_chip dut (
    .lane0_clk   (1'b0),
    .lane0_data  (lane0_data),
    .lane1_clk   (1'b0),
    .lane1_data  (lane1_data),
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .frame_start (frame_start),
    .frame_done  (frame_done),
    .ring_clk    (1'b0),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .depth_clk   (depth_clk),
    .depth_valid (depth_valid),
    .depth_data  (depth_data)
  );

  always #(HALF_PERIOD) clk_core = ~clk_core;

  int length [CHAINS];
  int longest;
  int phase_cycles;
  int cycles;
  bit stream_in [CHAINS][MAX_CYCLES];
  bit stream_out [CHAINS][MAX_CYCLES];
  int failures;
  int reset_events = 0;  // counted by the flop models
  bit watching = 1'b0;

  // Three phases per chain (0011 repeating, all ones, all zeros), offset by the chain number so
  // that no two chains carry the same stream
  function automatic bit pattern(int chain, int cycle);
    int position;
    position = cycle + chain;
    if (position < phase_cycles) begin
      return position[1];
    end
    return position < 2 * phase_cycles;
  endfunction

  // Clocks from a bit at the scan input to the strobe that sees it at the scan output, or 0
  function automatic int measured_length(int chain);
    int lag;
    int cycle;
    bit match;
    lag = 0;
    match = 1'b0;
    while (!match && lag < cycles) begin
      lag = lag + 1;
      match = 1'b1;
      cycle = lag - 1;
      while (match && cycle < cycles) begin
        match = stream_out[chain][cycle] == stream_in[chain][cycle - lag + 1];
        cycle = cycle + 1;
      end
    end
    return match ? lag : 0;
  endfunction

  initial begin
    string key;
    int value;

    // CHAIN LENGTHS
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    phase_cycles = longest + 16;
    cycles = 3 * phase_cycles + longest;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains longer than the testbench holds");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stream_in[chain][cycle] = pattern(chain, cycle);
      end
    end

    // SHIFT
    // Inputs change and outputs are strobed at the falling edge, halfway between shift clocks.
    // The shift constraints hold frame_start and ring_in low and leave them untimed, because
    // they reach only D pins that scan_en deselects. They and the lane bits that carry no scan
    // input take new random values on every cycle, so a flop that still takes D in shift
    // corrupts its chain.
    repeat (4) @(negedge clk_core);
    watching = 1'b1;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk_core);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          stream_out[chain][cycle - 1] = depth_data[chain];
        end
      end
      frame_start = $urandom;
      ring_in = $urandom;
      lane0_data[11:4] = $urandom;
      lane1_data[11:4] = $urandom;
      if (cycle < cycles) begin
        for (int chain = 0; chain < 4; chain++) begin
          lane0_data[chain] = stream_in[chain][cycle];
          lane1_data[chain] = stream_in[chain + 4][cycle];
        end
      end
    end
    watching = 1'b0;

    // CHECK
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int checked;
      errors = 0;
      checked = 0;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        checked++;
        if (stream_out[chain][cycle] != stream_in[chain][cycle - length[chain] + 1]) begin
          errors++;
        end
      end
      if (errors) begin
        failures++;
        $display("chain %0d: %0d of %0d bits wrong, expected length %0d, measured %0d",
                 chain, errors, checked, length[chain], measured_length(chain));
      end else begin
        $display("chain %0d: %0d bits checked, length %0d", chain, checked, length[chain]);
      end
    end
    $display("reset events during the shift: %0d", reset_events);

    if (failures == 0 && reset_events == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
