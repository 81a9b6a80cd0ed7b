module ring_chip (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic [31:0] identity,
  input  logic        ring_in,
  output logic        ring_out
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [31:0] registers [64];
  logic [1:0]  release_sync;
  logic        in_packet;
  int          position;
  logic        borrow;
  logic [3:0]  hop;
  logic        done;
  logic        target;
  logic        write;
  logic [5:0]  address;
  logic [31:0] data;
  logic        next_bit;

  localparam int LAST_BIT = 44;

  // REGISTER CONTENTS
  task automatic clear_registers();
    for (int i = 0; i < 64; i++) begin
      registers[i] = identity ^ (32'h0101_0101 * i);
    end
  endtask

  // RESET RELEASE
  always @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_sync <= 2'b00;
    end else begin
      release_sync <= {release_sync[0], 1'b1};
    end
  end

  always @(negedge rst_n) begin
    ring_out = 1'b0;
    in_packet = 1'b0;
    next_bit = 1'b0;
    clear_registers();
  end

  // PACKET HANDLING
  // The line is read in the middle of each ring cycle, which gives the same
  // bit as a rising-edge sample of a line launched near the rising edge.
  always @(negedge ring_clk) begin
    next_bit = 1'b0;
    if (!rst_n || !release_sync[1]) begin
      in_packet = 1'b0;
    end else if (!in_packet) begin
      if (ring_in) begin
        in_packet = 1'b1;
        position = 1;
        borrow = 1'b1;
        hop = '0;
        next_bit = 1'b1;
      end
    end else begin
      if (position <= 4) begin
        // A chip cannot see done before the hop has passed, so it always decrements
        hop[position-1] = ring_in;
        next_bit = ring_in ^ borrow;
        borrow = borrow & ~ring_in;
      end else if (position == 5) begin
        done = ring_in;
        target = !ring_in && (hop == 4'd0);
        next_bit = ring_in | target;
      end else if (position == 6) begin
        write = ring_in;
        next_bit = ring_in;
      end else if (position <= 12) begin
        address[position-7] = ring_in;
        next_bit = ring_in;
      end else begin
        data[position-13] = ring_in;
        next_bit = (target && !write) ? registers[address][position-13] : ring_in;
        if (position == LAST_BIT) begin
          in_packet = 1'b0;
          if (target && write && address != 6'd0) begin
            registers[address] = data;
          end
        end
      end
      position++;
    end
  end

  // OUTPUT LAUNCH
  initial begin
    ring_out = 1'b0;
    in_packet = 1'b0;
    next_bit = 1'b0;
    clear_registers();
    forever begin
      @(posedge ring_clk);
      #20;
      ring_out = rst_n ? next_bit : 1'b0;
    end
  end

endmodule
