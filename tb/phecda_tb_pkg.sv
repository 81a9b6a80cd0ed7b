package phecda_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // RING REGISTERS
  localparam logic [5:0] REG_ID          = 6'h00;
  localparam logic [5:0] REG_CONTROL     = 6'h01;
  localparam logic [5:0] REG_EXPOSURE    = 6'h02;
  localparam logic [5:0] REG_TOLERANCE   = 6'h03;
  localparam logic [5:0] REG_THRESHOLDS  = 6'h04;
  localparam logic [5:0] REG_REVISION    = 6'h05;
  localparam logic [5:0] REG_ACCEPTED    = 6'h08;
  localparam logic [5:0] REG_DROPPED     = 6'h09;
  localparam logic [5:0] REG_OUTSIDE     = 6'h0A;
  localparam logic [5:0] REG_GATED       = 6'h0B;
  localparam logic [5:0] REG_PASS_CYCLES = 6'h0C;
  localparam logic [5:0] REG_STATUS      = 6'h0D;

  localparam logic [31:0] PART_ID = 32'h50484344;
  localparam logic [31:0] PART_REVISION = 32'h0000_0001;

  localparam int STATUS_OVERRUN     = 0;
  localparam int STATUS_IGNORED     = 1;
  localparam int STATUS_READY       = 2;
  localparam int STATUS_FRAME_DONE  = 3;
  localparam int STATUS_OVERFLOW    = 4;   // lane_overflow[i] is bit 4 + i

  // FRAME AND PORT FIGURES
  localparam int STREAM_BYTES = 6144;
  localparam int PASS_LIMIT   = 2300;
  localparam int STREAM_CYCLES = 12288;
  localparam int PIXELS       = 1024;
  localparam int PACKET_BITS  = 45;

  function automatic bit is_writable(logic [5:0] address);
    return address inside {REG_CONTROL, REG_EXPOSURE, REG_TOLERANCE, REG_THRESHOLDS};
  endfunction

  function automatic logic [31:0] field_mask(logic [5:0] address);
    case (address)
      REG_CONTROL:    return 32'h0000_001F;
      REG_EXPOSURE:   return 32'h00FF_FFFF;
      REG_TOLERANCE:  return 32'h000F_FFFF;
      REG_THRESHOLDS: return 32'h0000_FFFF;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [5:0] address);
    case (address)
      REG_ID:         return PART_ID;
      REG_CONTROL:    return 32'h0000_0018;
      REG_EXPOSURE:   return 32'h0000_2000;
      REG_TOLERANCE:  return 32'h0000_0200;
      REG_THRESHOLDS: return 32'h0000_0304;
      REG_REVISION:   return PART_REVISION;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  // Bit i of the result is the i-th bit on the line
  function automatic logic [PACKET_BITS-1:0] packet(
    logic [3:0]  hop,
    logic        done,
    logic        write,
    logic [5:0]  address,
    logic [31:0] data
  );
    return {data, address, write, done, hop, 1'b1};
  endfunction

  // Depth bytes of one hypothesis, most significant first
  function automatic logic [23:0] hypothesis_word(logic [3:0] confidence, logic [19:0] range_value);
    return {confidence, range_value};
  endfunction

endpackage
