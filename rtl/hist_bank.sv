// Histogram bank with a read-modify-write pipeline and same-word forwarding.
module hist_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic [3:0]  req_port,      // one-hot
  input  logic        req_op,        // 0 INC, 1 RDCLR
  input  logic [8:0]  req_word,
  input  logic [2:0]  req_byte,

  output logic [3:0]  rsp_valid,     // one-hot port
  output logic [63:0] rsp_data,
  output logic        active,

  input  logic        init_start,
  output logic        init_busy
);

  // REQUEST REGISTER
  logic       request_valid;
  logic [3:0] request_port;
  logic       request_op;
  logic [8:0] request_word;
  logic [2:0] request_byte;

  // SRAM ACCESS STAGE
  logic       access_valid;
  logic [3:0] access_port;
  logic       access_op;
  logic [8:0] access_word;
  logic [2:0] access_byte;

  // MODIFY STAGE
  logic        modify_valid;
  logic [3:0]  modify_port;
  logic        modify_op;
  logic [8:0]  modify_word;
  logic [2:0]  modify_byte;
  logic [63:0] dout;

  // WRITE REGISTER AND HELD WRITE
  logic       write_valid;
  logic [8:0] write_word;
  logic [7:0] write_lanes;
  logic [7:0] write_value;

  logic       held_valid;
  logic [8:0] held_word;
  logic [7:0] held_lanes;
  logic [7:0] held_value;

  // INIT SWEEP
  logic [8:0] init_word;

  logic        gated_clk;
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_write_mask;
  logic [63:0] sram_read_data;

  // CLOCK GATE
  assign active = request_valid | access_valid | modify_valid | write_valid | held_valid;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active | init_busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // The request register and the init sweep run on the free clock, so the gate
  // enable comes from flops and not from the long arbitration path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_port  <= '0;
      request_op    <= 1'b0;
    end else begin
      request_valid <= req_valid;
      request_port  <= req_port;
      request_op    <= req_op;
    end
  end

  always_ff @(posedge clk) begin
    request_word <= req_word;
    request_byte <= req_byte;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b0;
    end else if (init_start) begin
      init_busy <= 1'b1;
    end else if (init_word == 9'd511) begin
      init_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_word <= '0;
    end else if (init_start) begin
      init_word <= '0;
    end else if (init_busy) begin
      init_word <= init_word + 9'd1;
    end
  end

  // SRAM PORT
  // The arbiter never grants a request three cycles after another, so the
  // read of the request register and the write of the write register never
  // meet. The init sweep runs with no request in flight.
  assign sram_enable = request_valid | write_valid | init_busy;
  assign sram_write  = write_valid | init_busy;

  always_comb begin
    if (init_busy) begin
      sram_address    = init_word;
      sram_write_data = '0;
      sram_write_mask = '1;
    end else if (write_valid) begin
      sram_address    = write_word;
      sram_write_data = {8{write_value}};
      for (int lane = 0; lane < 8; lane++) begin
        sram_write_mask[8*lane +: 8] = {8{write_lanes[lane]}};
      end
    end else begin
      sram_address    = request_word;
      sram_write_data = '0;
      sram_write_mask = '0;
    end
  end

  sram_512x64 u_sram (
    .clk        (gated_clk),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .write_mask (sram_write_mask),
    .read_data  (sram_read_data)
  );

  // ACCESS AND MODIFY STAGES
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_port  <= '0;
      access_op    <= 1'b0;
      modify_valid <= 1'b0;
      modify_port  <= '0;
      modify_op    <= 1'b0;
    end else begin
      access_valid <= request_valid;
      access_port  <= request_port;
      access_op    <= request_op;
      modify_valid <= access_valid;
      modify_port  <= access_port;
      modify_op    <= access_op;
    end
  end

  always_ff @(posedge gated_clk) begin
    access_word <= request_word;
    access_byte <= request_byte;
    modify_word <= access_word;
    modify_byte <= access_byte;
    dout        <= sram_read_data;
  end

  // FORWARDING, NEWEST WRITE FIRST
  logic        write_match;
  logic        held_match;
  logic [63:0] current;
  logic [7:0]  modify_lanes;
  logic [7:0]  selected;
  logic [7:0]  incremented;

  assign write_match = write_valid & (write_word == modify_word);
  assign held_match  = held_valid & (held_word == modify_word);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (write_match & write_lanes[lane]) begin
        current[8*lane +: 8] = write_value;
      end else if (held_match & held_lanes[lane]) begin
        current[8*lane +: 8] = held_value;
      end else begin
        current[8*lane +: 8] = dout[8*lane +: 8];
      end
    end
  end

  // SATURATING INCREMENT
  assign selected    = current[8*modify_byte +: 8];
  assign incremented = (selected == 8'hff) ? selected : selected + 8'd1;

  always_comb begin
    modify_lanes = '0;
    modify_lanes[modify_byte] = 1'b1;
    if (modify_op) begin
      modify_lanes = '1;
    end
  end

  // WRITE, HELD AND RESPONSE REGISTERS
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_lanes <= '0;
      held_valid  <= 1'b0;
      held_lanes  <= '0;
      rsp_valid   <= '0;
    end else begin
      write_valid <= modify_valid;
      write_lanes <= modify_lanes;
      held_valid  <= write_valid;
      held_lanes  <= write_lanes;
      rsp_valid   <= modify_port & {4{modify_valid & modify_op}};
    end
  end

  always_ff @(posedge gated_clk) begin
    write_word  <= modify_word;
    write_value <= modify_op ? 8'd0 : incremented;
    held_word   <= write_word;
    held_value  <= write_value;
    rsp_data    <= current;
  end

endmodule
