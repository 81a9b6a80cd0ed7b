module xcheck_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime CorePeriod  = 8.695;
  localparam realtime LanePeriod  = 20.0;
  localparam realtime RingPeriod  = 100.0;
  localparam realtime ResetStart  = 1.0;
  localparam realtime ResetLength = 200.0;   // specification minimum for rst_n
  localparam realtime RunLength   = 10000.0; // past the init sweep and the first configuration copy
  localparam int      ReportLimit = 5;

  // PADS
  logic        clk_core = 1'b0;
  logic        lane0_clk = 1'b0;
  logic        lane1_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;                     // unknown until the reset is asserted
  logic        frame_start = 1'b0;
  logic        ring_in = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] lane0_data = '0;
  logic [11:0] lane1_data = '0;
  wire         frame_done;
  wire         ring_out;
  wire         depth_clk;
  wire         depth_valid;
  wire  [7:0]  depth_data;

  phecda_chip dut (
    .lane0_clk   (lane0_clk),
    .lane0_data  (lane0_data),
    .lane1_clk   (lane1_clk),
    .lane1_data  (lane1_data),
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .frame_start (frame_start),
    .frame_done  (frame_done),
    .ring_clk    (ring_clk),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .depth_clk   (depth_clk),
    .depth_valid (depth_valid),
    .depth_data  (depth_data)
  );

  // CLOCKS
  // Each clock has its own phase, and none has an edge within 1 ns of the release
  initial begin
    #(CorePeriod / 2);
    forever #(CorePeriod / 2) clk_core = ~clk_core;
  end

  initial begin
    #3.0;
    forever #(LanePeriod / 2) lane0_clk = ~lane0_clk;
  end

  initial begin
    #7.0;
    forever #(LanePeriod / 2) lane1_clk = ~lane1_clk;
  end

  initial begin
    #20.0;
    forever #(RingPeriod / 2) ring_clk = ~ring_clk;
  end

  // CHECKS
  // Outputs are sampled at the falling edge of clk_core, half a cycle away from
  // the rising edge that launches them. From the first sample after rst_n falls,
  // the outputs must be known in every sample.
  typedef enum {PowerUp, InReset, Running} phase_t;

  phase_t      phase = PowerUp;
  int unsigned reset_failures;
  int unsigned run_failures;
  int unsigned reset_samples;
  int unsigned run_samples;
  int unsigned data_unknown_samples;
  int unsigned valid_high_samples;

  function automatic void fail(string message);
    if (phase == Running) begin
      run_failures++;
    end else begin
      reset_failures++;
    end
    if (reset_failures + run_failures <= ReportLimit || run_failures == 1) begin
      $display("XCHECK FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void expect_known(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      fail($sformatf("%s is %b after release", name, value));
    end
  endfunction

  always @(negedge clk_core) begin
    case (phase)
      InReset: begin
        reset_samples++;
        if (frame_done !== 1'b0) fail($sformatf("frame_done is %b in reset", frame_done));
        if (depth_valid !== 1'b0) fail($sformatf("depth_valid is %b in reset", depth_valid));
        if (depth_clk !== 1'b0) fail($sformatf("depth_clk is %b in reset", depth_clk));
        if (depth_data !== 8'h00) fail($sformatf("depth_data is %b in reset", depth_data));
        if (ring_out !== 1'b0) fail($sformatf("ring_out is %b in reset", ring_out));
      end

      Running: begin
        run_samples++;
        expect_known("frame_done", frame_done);
        expect_known("depth_valid", depth_valid);
        expect_known("depth_clk", depth_clk);
        expect_known("ring_out", ring_out);

        // Not a failure, since the specification leaves depth_data open while depth_valid is low
        if (depth_valid === 1'b0 && $isunknown(depth_data)) data_unknown_samples++;
        if (depth_valid === 1'b1) valid_high_samples++;
      end

      default: ;
    endcase
  end

  // RESET AND RESULT
  // rst_n goes from X to 0, so the asynchronous assertion is an edge that every flop sees
  initial begin
    #ResetStart;
    rst_n = 1'b0;
    phase = InReset;

    #ResetLength;
    rst_n = 1'b1;
    phase = Running;

    #RunLength;
    $display("xcheck: %0d samples in reset, %0d after release over %0.1f us", reset_samples, run_samples, RunLength / 1000.0);
    $display("xcheck: depth_data unknown with depth_valid low in %0d samples, depth_valid high in %0d", data_unknown_samples, valid_high_samples);
    if (reset_samples == 0 || run_samples == 0) begin
      fail("no samples taken");
    end
    if (reset_failures + run_failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL %0d failures in reset, %0d after release", reset_failures, run_failures);
    $fatal(1, "four-state check failed");
  end

endmodule
