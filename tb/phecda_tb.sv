module phecda_tb;

  import phecda_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // PADS
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        frame_start = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        lane_clk [2];
  logic [11:0] lane_data [2];
  logic        dut_ring_in;
  wire         frame_done;
  wire         ring_out;
  wire         depth_clk;
  wire         depth_valid;
  wire  [7:0]  depth_data;

  phecda_chip dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .frame_start (frame_start),
    .frame_done  (frame_done),
    .ring_clk    (ring_clk),
    .ring_in     (dut_ring_in),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .lane0_clk   (lane_clk[0]),
    .lane0_data  (lane_data[0]),
    .lane1_clk   (lane_clk[1]),
    .lane1_data  (lane_data[1]),
    .depth_clk   (depth_clk),
    .depth_valid (depth_valid),
    .depth_data  (depth_data)
  );

  // RING CHAIN
  // Chip A sits before the dut, chips B and C after it.
  logic host_out = 1'b0;
  logic host_bypass = 1'b0;   // host drives the dut directly, chip A idles
  wire  chip_a_in;
  wire  chip_a_out;
  wire  chip_b_out;
  wire  chip_c_out;

  assign chip_a_in = host_bypass ? 1'b0 : host_out;
  assign dut_ring_in = host_bypass ? host_out : chip_a_out;

  ring_chip chip_a (
    .ring_clk (ring_clk),
    .rst_n    (rst_n),
    .identity (32'hA11C_E000),
    .ring_in  (chip_a_in),
    .ring_out (chip_a_out)
  );

  ring_chip chip_b (
    .ring_clk (ring_clk),
    .rst_n    (rst_n),
    .identity (32'hB0B0_0000),
    .ring_in  (ring_out),
    .ring_out (chip_b_out)
  );

  ring_chip chip_c (
    .ring_clk (ring_clk),
    .rst_n    (rst_n),
    .identity (32'hC0DE_0000),
    .ring_in  (chip_b_out),
    .ring_out (chip_c_out)
  );

  // RUN CONTROL
  real     period_ns = 8.695;
  int      seed = 1;
  string   test_name = "sustained";
  int      errors = 0;
  int      max_failures = 5;
  realtime deadline = 2.0e6;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= max_failures) begin
      $display("BENCH FAIL stopping after %0d failures", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", errors);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #1000;
      if ($realtime > deadline) begin
        $display("BENCH FAIL watchdog: %s still running at %0.1f ns", test_name, $realtime);
        $finish;
      end
    end
  end

  // CORE CLOCK
  logic    clock_go = 1'b0;
  realtime core_high;
  realtime core_low;

  initial begin
    wait (clock_go);
    core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - core_high;
    #(1.0 + ($urandom % 8000) / 1000.0);
    forever begin
      clk_core = 1'b1;
      #0.2;
      sample_post();
      #(core_high - 0.2);
      clk_core = 1'b0;
      #0.2;
      sample_mid();
      #(core_low - 0.4);
      sample_pre();
      #0.2;
    end
  end

  // RING CLOCK
  longint  ring_cycle = 0;
  realtime ring_stretch = 0.0;   // one longer low phase, to move the ring phase

  initial begin
    wait (clock_go);
    #(5.0 + ($urandom % 90000) / 1000.0);
    forever begin
      ring_cycle++;
      ring_clk = 1'b1;
      #50;
      ring_clk = 1'b0;
      #(50.0 + ring_stretch);
      ring_stretch = 0.0;
    end
  end

  // OUTPUT MONITOR
  typedef struct packed {
    logic       clock;
    logic       valid;
    logic [7:0] data;
    logic       done;
  } port_sample_t;

  port_sample_t post_sample;
  port_sample_t mid_sample;
  port_sample_t last_mid;
  bit           last_mid_usable = 1'b0;
  bit           monitor_on = 1'b0;
  bit           core_unsettled = 1'b1;   // reset edges in flight, skip checks
  bit           core_held = 1'b0;        // core certainly in reset

  function automatic port_sample_t read_ports();
    return {depth_clk, depth_valid, depth_data, frame_done};
  endfunction

  function automatic void sample_post();
    post_sample = read_ports();
  endfunction

  function automatic void sample_pre();
    if (monitor_on && !core_unsettled && read_ports() != mid_sample) begin
      fail($sformatf("depth port or frame_done changed between clk_core edges (%h to %h)", mid_sample, read_ports()));
    end
  endfunction

  function automatic void sample_mid();
    mid_sample = read_ports();
    if (monitor_on && core_held) begin
      if (mid_sample != '0) begin
        fail($sformatf("frame_done, depth_clk, depth_valid or depth_data not low in reset (%h)", mid_sample));
      end
      last_mid_usable = 1'b0;
      return;
    end
    if (!monitor_on || core_unsettled) begin
      last_mid_usable = 1'b0;
      return;
    end
    if (mid_sample != post_sample) begin
      fail($sformatf("depth port or frame_done changed after a clk_core rising edge (%h to %h)", post_sample, mid_sample));
    end
    if (last_mid_usable) begin
      check_port_cycle(last_mid, mid_sample);
    end
    last_mid = mid_sample;
    last_mid_usable = 1'b1;
  endfunction

  function automatic void check_port_cycle(port_sample_t previous, port_sample_t current);
    if (current.clock == previous.clock) begin
      fail("depth_clk did not toggle on a clk_core rising edge");
    end
    if ({current.valid, current.data} != {previous.valid, previous.data} && !(current.clock && !previous.clock)) begin
      fail("depth_data or depth_valid changed on a clk_core edge where depth_clk did not rise");
    end
    if (previous.clock && !current.clock && previous.valid) begin
      take_depth_byte(previous.data);
    end
    if (current.done && !previous.done) begin
      frame_done_rose();
    end
    if (!current.done && previous.done) begin
      frame_done_fell();
    end
  endfunction

  // FRAME BOOKKEEPING
  bit      frame_pending = 1'b0;
  realtime frame_start_time = -1.0e9;
  int      frame_exposure = 0;         // EXPOSURE active in the frame
  logic [31:0] frame_thresholds;
  logic [31:0] frame_tolerance;
  int      frames_started = 0;
  realtime frame_start_at [int];
  int      frame_exposure_at [int];
  realtime frame_fall_at [int];
  realtime frame_rise_at [int];

  function automatic void frame_done_rose();
    if (frame_pending) begin
      frame_rise_at[frames_started - 1] = $realtime;
    end
    if (stream_active) begin
      fail($sformatf("frame_done rose with %0d bytes of the previous stream still due", STREAM_BYTES - stream_index));
    end
    if (!frame_pending) begin
      fail("frame_done rose with no frame in progress");
    end else if ($realtime < frame_start_time + frame_exposure * period_ns) begin
      fail($sformatf("frame_done rose %0.1f ns after frame_start, before an exposure of %0d cycles could end",
                     $realtime - frame_start_time, frame_exposure));
    end
    frame_pending = 1'b0;
    stream_active = 1'b1;
    stream_index = 0;
    stream_mode = expect_mode;
    stream_slot = expect_slot;
    stream_frame = case_streams;
    if (expect_mode == EXPECT_CASE) begin
      case_streams++;
    end
  endfunction

  function automatic void frame_done_fell();
    if (!frame_pending || $realtime < frame_start_time || $realtime > frame_start_time + 80.0 + 3.0 * period_ns) begin
      fail("frame_done fell without an accepted frame_start");
    end else begin
      frame_fall_at[frames_started - 1] = $realtime;
    end
  endfunction

  // DEPTH RECEIVER
  localparam int EXPECT_NONE     = 0;
  localparam int EXPECT_CASE     = 1;
  localparam int EXPECT_DIRECTED = 2;

  bit          stream_active = 1'b0;
  int          stream_index = 0;
  int          stream_mode = EXPECT_NONE;
  int          stream_slot = 0;
  int          stream_frame = 0;
  int          expect_mode = EXPECT_NONE;
  int          expect_slot = 0;
  int          case_streams = 0;
  int          streams_done = 0;
  realtime     stream_end_time = 0.0;
  logic [7:0]  directed_expect [2][STREAM_BYTES];
  bit          directed_care [2][STREAM_BYTES];
  int          bytes_checked = 0;

  function automatic void take_depth_byte(logic [7:0] value);
    logic [7:0] expected;
    bit care;
    if (!stream_active) begin
      fail($sformatf("depth_valid high with no byte due (data %h)", value));
      return;
    end
    care = 1'b0;
    expected = 8'h00;
    if (stream_mode == EXPECT_CASE) begin
      care = 1'b1;
      expected = case_depth[stream_frame * STREAM_BYTES + stream_index];
    end else if (stream_mode == EXPECT_DIRECTED) begin
      care = directed_care[stream_slot][stream_index];
      expected = directed_expect[stream_slot][stream_index];
    end
    if (care) begin
      bytes_checked++;
      if (value !== expected) begin
        fail($sformatf("depth byte %0d (pixel %0d, hypothesis %0d, byte %0d) of stream %0d is %h, expected %h",
                       stream_index, stream_index / 6, (stream_index % 6) / 3, stream_index % 3,
                       streams_done, value, expected));
      end
    end
    stream_index++;
    if (stream_index == STREAM_BYTES) begin
      stream_active = 1'b0;
      stream_end_time = $realtime;
      streams_done++;
    end
  endfunction

  // RING HOST
  typedef struct {
    longint      first;
    logic [44:0] expected;
    logic [44:0] care;
    int          ticket;
  } ring_return_t;

  ring_return_t ring_pending [$];
  logic [44:0]  ring_received;
  logic [31:0]  ring_result [int];
  int           ring_tickets = 0;
  int           ring_returned = 0;
  bit           ring_busy = 1'b0;
  bit           ring_check_idle = 1'b0;
  logic [31:0]  mirror [64];

  function automatic string packet_field(int position);
    if (position == 0) return "start";
    if (position <= 4) return "hop";
    if (position == 5) return "done";
    if (position == 6) return "write";
    if (position <= 12) return "address";
    return "data";
  endfunction

  always @(negedge ring_clk) begin
    int position;
    if (!rst_n && ring_out) begin
      fail("ring_out high while rst_n is low");
    end
    if (ring_pending.size() > 0 && ring_cycle >= ring_pending[0].first) begin
      position = int'(ring_cycle - ring_pending[0].first);
      ring_received[position] = chip_c_out;
      if (ring_pending[0].care[position] && chip_c_out !== ring_pending[0].expected[position]) begin
        fail($sformatf("ring packet %0d returned bit %0d (%s) as %b, expected %b (sent %h, returned so far %h)",
                       ring_pending[0].ticket, position, packet_field(position), chip_c_out,
                       ring_pending[0].expected[position], ring_pending[0].expected, ring_received));
      end
      if (position == PACKET_BITS - 1) begin
        ring_result[ring_pending[0].ticket] = ring_received[44:13];
        ring_returned = ring_pending[0].ticket;
        void'(ring_pending.pop_front());
      end
    end else if (ring_check_idle && rst_n && chip_c_out) begin
      fail("ring returned a bit outside any packet");
    end
  end

  // Sends one packet and returns one idle bit after it; the return is checked
  // in the background. Target is the hop count the host sends.
  task automatic ring_post(
    input  int          target,
    input  logic        write,
    input  logic [5:0]  address,
    input  logic [31:0] data,
    input  logic        done_in,
    input  bit          check_read,
    input  logic [31:0] read_expect,
    output int          ticket
  );
    ring_return_t entry;
    logic [44:0] sent;
    logic [3:0]  hop;
    logic        done;
    logic [31:0] data_out;
    logic [44:0] care;
    int          chips;
    int          chip;

    wait (!ring_busy);
    ring_busy = 1'b1;

    // A chip model answers from its registers, so earlier packets must land first
    if (!write && target != dut_hop() && target < (host_bypass ? 3 : 4)) begin
      while (ring_pending.size() > 0) begin
        @(negedge ring_clk);
      end
    end
    ring_tickets++;
    ticket = ring_tickets;
    sent = packet(4'(target), done_in, write, address, data);

    // Expected return through the chain
    hop = 4'(target);
    done = done_in;
    data_out = data;
    care = '1;
    chips = host_bypass ? 3 : 4;
    for (int i = 0; i < chips; i++) begin
      chip = host_bypass ? i + 1 : i;
      if (done) begin
        care[4:1] = 4'b0000;
        hop = hop - 4'd1;
      end else begin
        if (hop == 4'd0) begin
          done = 1'b1;
          if (chip == 1) begin
            if (write) begin
              if (is_writable(address)) begin
                mirror[address] = data & field_mask(address);
              end
            end else if (check_read) begin
              data_out = read_expect;
            end else begin
              care[44:13] = '0;
            end
          end else if (!write) begin
            data_out = chip_register(chip, address);
          end
        end
        hop = hop - 4'd1;
      end
    end
    entry.expected = packet(hop, done, write, address, data_out);
    entry.care = care;
    entry.ticket = ticket;

    @(posedge ring_clk);
    entry.first = ring_cycle + chips;
    ring_pending.push_back(entry);
    for (int i = 0; i < PACKET_BITS; i++) begin
      if (i > 0) begin
        @(posedge ring_clk);
      end
      #10;
      host_out = sent[i];
    end
    @(posedge ring_clk);
    #10;
    host_out = 1'b0;
    ring_busy = 1'b0;
  endtask

  function automatic logic [31:0] chip_register(int chip, logic [5:0] address);
    case (chip)
      0:       return chip_a.registers[address];
      2:       return chip_b.registers[address];
      default: return chip_c.registers[address];
    endcase
  endfunction

  task automatic ring_wait(input int ticket, output logic [31:0] data);
    realtime limit;
    limit = $realtime + 20000.0;
    while (ring_returned < ticket && $realtime < limit) begin
      @(negedge ring_clk);
    end
    if (ring_returned < ticket) begin
      fail($sformatf("ring packet %0d never returned", ticket));
      data = '0;
    end else begin
      data = ring_result[ticket];
    end
  endtask

  function automatic int dut_hop();
    return host_bypass ? 0 : 1;
  endfunction

  task automatic dut_write(input logic [5:0] address, input logic [31:0] data);
    int ticket;
    logic [31:0] unused;
    ring_post(dut_hop(), 1'b1, address, data, 1'b0, 1'b0, '0, ticket);
    ring_wait(ticket, unused);
  endtask

  task automatic dut_read(input logic [5:0] address, output logic [31:0] data);
    int ticket;
    ring_post(dut_hop(), 1'b0, address, $urandom, 1'b0, 1'b0, '0, ticket);
    ring_wait(ticket, data);
  endtask

  // Reads a register whose value the bench knows exactly
  task automatic dut_check(input logic [5:0] address);
    int ticket;
    logic [31:0] data;
    ring_post(dut_hop(), 1'b0, address, $urandom, 1'b0, 1'b1, known_value(address), ticket);
    ring_wait(ticket, data);
  endtask

  function automatic logic [31:0] known_value(logic [5:0] address);
    if (is_writable(address)) return mirror[address];
    return reset_value(address);
  endfunction

  function automatic void mirror_reset();
    for (int i = 0; i < 64; i++) begin
      mirror[i] = reset_value(6'(i));
    end
  endfunction

  // LANE DRIVERS
  realtime lane_period [2];
  realtime lane_next [2];            // next rising edge
  realtime lane_align_at [2];
  realtime lane_align_period [2];
  bit      lane_align_pending [2];
  int      lane_slot [2];

  task automatic lane_run(input int lane);
    realtime rise;
    realtime period;
    logic [23:0] word;
    rise = lane_next[lane];
    period = lane_period[lane];
    forever begin
      #(rise - period / 4.0 - $realtime);
      word = lane_word(lane, rise, period);
      lane_data[lane] = word[23:12];
      #(rise - $realtime);
      lane_clk[lane] = 1'b1;
      #(period / 4.0);
      lane_data[lane] = word[11:0];
      #(period / 4.0);
      lane_clk[lane] = 1'b0;
      if (lane_align_pending[lane] && lane_align_at[lane] < rise + 2.0 * period) begin
        if (lane_align_at[lane] < rise + period) begin
          fail("lane realignment requested too late");
        end
        rise = lane_align_at[lane];
        period = lane_align_period[lane];
        lane_period[lane] = period;
        lane_slot[lane] = 0;
        lane_case[lane] = case_armed;
        lane_align_pending[lane] = 1'b0;
      end else begin
        rise = rise + period;
      end
      lane_next[lane] = rise;
    end
  endtask

  // Moves a lane's next rising edge to the given time with a new period.
  // The low phase before it is stretched by less than one period.
  function automatic void lane_align(int lane, realtime at, realtime period);
    lane_align_at[lane] = at;
    lane_align_period[lane] = period;
    lane_align_pending[lane] = 1'b1;
  endfunction

  // TRAFFIC SOURCES
  localparam int KIND_OUTSIDE = 0;   // sent well away from any exposure
  localparam int KIND_BINNED  = 1;   // sent well inside a first-frame exposure
  localparam int KIND_IGNORED = 2;   // sent to a disabled lane

  typedef struct {
    realtime rise;
    realtime period;
    int      lane;
    int      kind;
    int      pixel;
    int      timestamp;
  } event_t;

  typedef struct {
    realtime from_time;
    realtime to_time;
    bit [1:0] lanes;
  } window_t;

  event_t      event_log [$];
  window_t     uncertain [$];
  window_t     droppable [$];    // lanes may run over their FIFOs here
  logic [23:0] lane_queue [2][$];
  bit          background_on = 1'b0;
  bit          filler_on = 1'b0;
  bit          lane_ignored [2];
  realtime     fill_from = -1.0e9;
  realtime     fill_until = -1.0e9;
  realtime     guard_from = -1.0e9;
  realtime     guard_until = -1.0e9;
  int          filler_next [2];
  realtime     lane_sent_at [2];    // last event sent in a traffic window

  // Case playback
  bit          case_armed = 1'b0;   // lanes switch to the case at their realignment
  bit          lane_case [2];
  int          case_slots = 0;
  longint      case_sent = 0;
  logic [23:0] case_lane0 [0:262143];
  logic [23:0] case_lane1 [0:262143];
  logic [7:0]  case_depth [0:131071];
  logic [31:0] case_params [0:255];
  logic [39:0] case_setup [0:255];

  function automatic logic [23:0] lane_word(int lane, realtime rise, realtime period);
    logic [23:0] word;
    realtime arrival_end;
    word = {1'b0, 23'($urandom)};
    arrival_end = rise + period + 120.0;
    if (lane_case[lane]) begin
      if (lane_slot[lane] < case_slots) begin
        word = (lane == 0) ? case_lane0[lane_slot[lane]] : case_lane1[lane_slot[lane]];
        if (word[23]) begin
          case_sent++;
        end
      end
      lane_slot[lane]++;
      return word;
    end
    if (rise >= fill_from && arrival_end <= fill_until) begin
      if (lane_queue[lane].size() > 0) begin
        word = lane_queue[lane].pop_front();
      end else if (filler_on) begin
        word = filler_word(lane, rise);
      end
      if (word[23]) begin
        log_event(lane, rise, period, lane_ignored[lane] ? KIND_IGNORED : KIND_BINNED, word);
        lane_sent_at[lane] = rise;
      end
    end else if (background_on && (arrival_end < guard_from || rise > guard_until)) begin
      word = {1'b1, 10'($urandom), 13'($urandom)};
      log_event(lane, rise, period, lane_ignored[lane] ? KIND_IGNORED : KIND_OUTSIDE, word);
    end
    return word;
  endfunction

  function automatic void log_event(int lane, realtime rise, realtime period, int kind, logic [23:0] word);
    event_t entry;
    entry.rise = rise;
    entry.period = period;
    entry.lane = lane;
    entry.kind = kind;
    entry.pixel = int'(word[22:13]);
    entry.timestamp = int'(word[12:0]);
    event_log.push_back(entry);
  endfunction

  // Filler pixels sit in the last row with one bin each, so their result
  // depends only on the count reaching the peak threshold. For 12 slots in
  // every 36 both lanes send one pixel, which backs the lane FIFOs up behind
  // its bank without filling them.
  function automatic logic [23:0] filler_word(int lane, realtime rise);
    int pixel;
    int bin;
    int block;
    block = int'($floor(rise / 720.0));
    if (rise - block * 720.0 < 240.0) begin
      pixel = 992 + block % 32;
    end else begin
      pixel = 992 + filler_next[lane];
      filler_next[lane] = (filler_next[lane] + 1) % 32;
    end
    bin = filler_bin(pixel);
    return {1'b1, 10'(pixel), 13'(bin * 512 + ($urandom % 512))};
  endfunction

  function automatic int filler_bin(int pixel);
    return ((pixel % 32) / 4) + 4;
  endfunction

  function automatic bit is_uncertain(event_t entry);
    foreach (uncertain[i]) begin
      if (uncertain[i].lanes[entry.lane] && entry.rise <= uncertain[i].to_time
          && entry.rise + entry.period + 120.0 >= uncertain[i].from_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void declare_uncertain(realtime from_time, realtime to_time, bit [1:0] lanes);
    window_t entry;
    entry.from_time = from_time;
    entry.to_time = to_time;
    entry.lanes = lanes;
    uncertain.push_back(entry);
  endfunction

  function automatic bit is_droppable(event_t entry);
    foreach (droppable[i]) begin
      if (droppable[i].lanes[entry.lane] && entry.rise >= droppable[i].from_time && entry.rise <= droppable[i].to_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // COUNTERS
  realtime epoch_from = 0.0;   // counters were last cleared after this time

  task automatic read_counters(output logic [31:0] accepted, output logic [31:0] dropped,
                               output logic [31:0] outside, output logic [31:0] gated);
    dut_read(REG_ACCEPTED, accepted);
    dut_read(REG_DROPPED, dropped);
    dut_read(REG_OUTSIDE, outside);
    dut_read(REG_GATED, gated);
  endtask

  // Stops the background, lets the FIFOs drain and the snapshot refresh,
  // then holds the counters to the events sent since the last core clear.
  // An event that may meet a full FIFO is either binned or dropped.
  task automatic check_counters(input string label, input bit expect_drops = 1'b0);
    logic [31:0] accepted;
    logic [31:0] dropped;
    logic [31:0] outside;
    logic [31:0] gated;
    logic [31:0] status;
    logic [1:0] overflow;
    logic [1:0] overrun;
    longint binned_certain;
    longint outside_certain;
    longint ignored_certain;
    longint unsure;
    longint unsure_binned;
    longint may_drop;
    bit was_on;
    was_on = background_on;
    background_on = 1'b0;
    #3000;
    read_counters(accepted, dropped, outside, gated);
    dut_read(REG_STATUS, status);
    binned_certain = 0;
    outside_certain = 0;
    ignored_certain = 0;
    unsure = 0;
    unsure_binned = 0;
    may_drop = 0;
    foreach (event_log[i]) begin
      if (event_log[i].rise + event_log[i].period + 120.0 >= epoch_from) begin
        if (is_uncertain(event_log[i])) begin
          unsure++;
          if (event_log[i].kind == KIND_BINNED) begin
            unsure_binned++;
          end
        end else if (event_log[i].kind == KIND_BINNED) begin
          binned_certain++;
          if (is_droppable(event_log[i])) begin
            may_drop++;
          end
        end else if (event_log[i].kind == KIND_OUTSIDE) begin
          outside_certain++;
        end else begin
          ignored_certain++;
        end
      end
    end
    $display("%s: ACCEPTED %0d DROPPED %0d OUTSIDE %0d GATED %0d, sent binned %0d outside %0d ignored %0d uncertain %0d",
             label, accepted, dropped, outside, gated, binned_certain, outside_certain, ignored_certain, unsure);
    if (!expect_drops && dropped != 0) begin
      fail($sformatf("%s: DROPPED is %0d, no lane ran over its FIFO", label, dropped));
    end
    if (expect_drops && (dropped == 0 || dropped > may_drop)) begin
      fail($sformatf("%s: DROPPED is %0d, expected 1 to %0d with both lanes over their FIFOs", label, dropped, may_drop));
    end
    if (gated != 0) begin
      fail($sformatf("%s: GATED is %0d in first frames, where both windows cover every code", label, gated));
    end
    if (longint'(accepted) + dropped < binned_certain || longint'(accepted) + dropped > binned_certain + unsure_binned) begin
      fail($sformatf("%s: ACCEPTED %0d and DROPPED %0d add up outside [%0d, %0d]", label, accepted, dropped,
                     binned_certain, binned_certain + unsure_binned));
    end
    if (outside < outside_certain || outside > outside_certain + unsure) begin
      fail($sformatf("%s: OUTSIDE %0d outside [%0d, %0d]", label, outside, outside_certain, outside_certain + unsure));
    end
    if (accepted + outside > binned_certain + outside_certain + unsure) begin
      fail($sformatf("%s: %0d events counted of at most %0d sent, so some event was counted twice",
                     label, accepted + outside, binned_certain + outside_certain + unsure));
    end

    // Overflow flags against DROPPED, read after it with every drop settled
    overflow = status[STATUS_OVERFLOW +: 2];
    overrun = 2'b00;
    foreach (droppable[i]) begin
      if (droppable[i].to_time >= epoch_from) begin
        overrun |= droppable[i].lanes;
      end
    end
    if ((overflow & ~overrun) != 0) begin
      fail($sformatf("%s: STATUS %h sets lane_overflow %b, but only lanes %b ran over their FIFOs", label, status,
                     overflow, overrun));
    end
    if (dropped == 0 && overflow != 0) begin
      fail($sformatf("%s: STATUS %h sets lane_overflow %b with DROPPED 0", label, status, overflow));
    end
    if (dropped != 0 && overflow == 0) begin
      fail($sformatf("%s: DROPPED is %0d, but STATUS %h sets no lane_overflow bit", label, dropped, status));
    end
    background_on = was_on;
  endtask

  // RESETS
  task automatic chip_reset(input realtime length);
    realtime asserted;
    if (ring_pending.size() > 0) begin
      fail("bench error: chip reset with a ring packet in flight");
    end
    core_unsettled = 1'b1;
    ring_check_idle = 1'b0;
    rst_n = 1'b0;
    asserted = $realtime;
    flags_clear();
    stream_active = 1'b0;
    frame_pending = 1'b0;
    mirror_reset();
    epoch_from = asserted - 200.0;
    #(period_ns + 1.0);
    core_held = 1'b1;
    monitor_on = 1'b1;
    #(length - period_ns - 1.0);
    core_held = 1'b0;
    rst_n = 1'b1;
    declare_uncertain(asserted - 200.0, $realtime + 1000.0, 2'b11);
    monitor_on = 1'b1;
    fork
      begin
        #(20.0 * period_ns);
        core_unsettled = 1'b0;
      end
    join_none
    @(posedge ring_clk);
    ring_check_idle = 1'b1;
  endtask

  // Sets reset bits of CONTROL with one write and clears them with the next,
  // back to back, which is the shortest reset the ring can give. A read of
  // CONTROL follows at once.
  task automatic control_pulse(input logic [2:0] resets, input string label);
    logic [31:0] base;
    int set_ticket;
    int clear_ticket;
    int read_ticket;
    logic [31:0] unused;
    realtime set_end;
    realtime clear_end;
    bit core;
    core = resets[0];
    base = mirror[REG_CONTROL] & 32'h18;
    if (core) begin
      core_unsettled = 1'b1;
    end
    ring_post(dut_hop(), 1'b1, REG_CONTROL, base | resets, 1'b0, 1'b0, '0, set_ticket);
    set_end = $realtime;
    if (core) begin
      flags_clear();
      fork
        begin
          #1000;
          core_held = 1'b1;
          stream_active = 1'b0;
          frame_pending = 1'b0;
        end
      join_none
    end
    ring_post(dut_hop(), 1'b1, REG_CONTROL, base, 1'b0, 1'b0, '0, clear_ticket);
    clear_end = $realtime;
    core_held = 1'b0;
    ring_post(dut_hop(), 1'b0, REG_CONTROL, $urandom, 1'b0, 1'b1, base, read_ticket);
    declare_uncertain(set_end - 200.0, clear_end + 1000.0, core ? 2'b11 : 2'(resets[2:1]));
    if (core) begin
      epoch_from = set_end - 200.0;
      fork
        begin
          #1000;
          core_unsettled = 1'b0;
        end
      join_none
    end
    ring_wait(read_ticket, unused);
    $display("%s: reset %b held at the dut from %0.1f to %0.1f ns", label, resets, set_end, clear_end);
  endtask

  // Polls STATUS until ready
  task automatic wait_ready(output logic [31:0] status);
    int polls;
    polls = 0;
    status = '0;
    while (!status[STATUS_READY] && polls < 20) begin
      dut_read(REG_STATUS, status);
      polls++;
    end
    if (!status[STATUS_READY]) begin
      fail("STATUS.ready did not rise after reset");
    end
    if (status[STATUS_OVERFLOW +: 2] != 0) begin
      fail($sformatf("STATUS after reset is %h, lane_overflow %b not cleared", status, status[STATUS_OVERFLOW +: 2]));
    end else if (status[STATUS_OVERRUN] || status[STATUS_IGNORED] || status[STATUS_FRAME_DONE] || status[31:4] != 0) begin
      fail($sformatf("STATUS after reset is %h, expected only ready", status));
    end
  endtask

  // FRAMES
  int      max_pass_cycles = 0;

  function automatic void start_frame();
    if (frame_pending) begin
      fail("bench error: frame_start while the previous frame is still running");
    end
    frame_start = 1'b1;
    frame_start_time = $realtime;
    frame_pending = 1'b1;
    frame_exposure = int'(mirror[REG_EXPOSURE]);
    frame_thresholds = mirror[REG_THRESHOLDS];
    frame_tolerance = mirror[REG_TOLERANCE];
    frame_start_at[frames_started] = $realtime;
    frame_exposure_at[frames_started] = frame_exposure;
    frames_started++;
    fork
      begin
        #200;
        frame_start = 1'b0;
      end
    join_none
  endfunction

  // Waits for frame_done of frame number index and checks PASS_CYCLES
  task automatic finish_frame(input string label, input int index, input bit stream_wait_possible);
    realtime limit;
    realtime start;
    realtime rise;
    int      exposure;
    logic [31:0] pass_cycles;
    logic [31:0] status;
    real     low;
    real     high;
    start = frame_start_at[index];
    exposure = frame_exposure_at[index];
    limit = start + 80.0 + (exposure + PASS_LIMIT + 200) * period_ns;
    if (stream_wait_possible) begin
      limit = limit + (STREAM_CYCLES + 500) * period_ns;
    end
    while (!frame_rise_at.exists(index) && $realtime < limit) begin
      #100;
    end
    if (!frame_rise_at.exists(index)) begin
      fail($sformatf("%s: frame_done did not rise", label));
      return;
    end
    rise = frame_rise_at[index];

    // Pass length against the reported figure
    if (frame_fall_at.exists(index)) begin
      low = (rise - frame_fall_at[index]) / period_ns - exposure - 3.0;
      high = low + 6.0;
    end else begin
      low = (rise - start - 80.0) / period_ns - exposure - 4.0;
      high = (rise - start) / period_ns - exposure + 3.0;
    end
    if ($realtime < rise + 2500.0) begin
      #(rise + 2500.0 - $realtime);
    end
    dut_read(REG_PASS_CYCLES, pass_cycles);
    $display("%s: frame_done %0.1f ns after frame_start, PASS_CYCLES %0d", label, rise - start, pass_cycles);
    if (pass_cycles < low || pass_cycles > high) begin
      fail($sformatf("%s: PASS_CYCLES %0d, but frame_done timing gives %0.1f to %0.1f for an exposure of %0d cycles",
                     label, pass_cycles, low, high, exposure));
    end
    if (!stream_wait_possible && pass_cycles > PASS_LIMIT) begin
      fail($sformatf("%s: update pass took %0d cycles, limit %0d", label, pass_cycles, PASS_LIMIT));
    end
    if (int'(pass_cycles) > max_pass_cycles) begin
      max_pass_cycles = int'(pass_cycles);
    end

    // STATUS.frame_done follows the pad while no new frame has started
    dut_read(REG_STATUS, status);
    if (frames_started == index + 1 && (!status[STATUS_FRAME_DONE] || !status[STATUS_READY])) begin
      fail($sformatf("%s: STATUS %h while frame_done is high", label, status));
    end
  endtask

  task automatic wait_stream_end(input string label);
    realtime limit;
    limit = $realtime + (STREAM_CYCLES * 2 + 2000) * period_ns;
    while (stream_active && $realtime < limit) begin
      #200;
    end
    if (stream_active) begin
      fail($sformatf("%s: depth stream stopped after %0d bytes", label, stream_index));
    end
  endtask

  // FIRST-FRAME EXPECTATION
  // After any core reset every window is zoom 9 from code 0, so every photon
  // of the next frame lands in window 0, bin timestamp / 512.
  int hist_sure [PIXELS][16];
  int hist_any [PIXELS][16];
  logic [7:0] depth_sure [STREAM_BYTES];
  logic [7:0] depth_any [STREAM_BYTES];
  logic [7:0] depth_default [STREAM_BYTES];

  function automatic void expect_first_frame(int slot, realtime window_from, realtime window_until, logic [63:0] other);
    int differing;
    for (int p = 0; p < PIXELS; p++) begin
      for (int b = 0; b < 16; b++) begin
        hist_sure[p][b] = 0;
        hist_any[p][b] = 0;
      end
    end
    foreach (event_log[i]) begin
      if (event_log[i].kind == KIND_BINNED && event_log[i].rise >= window_from && event_log[i].rise <= window_until) begin
        hist_any[event_log[i].pixel][event_log[i].timestamp / 512]++;
        if (!is_uncertain(event_log[i])) begin
          hist_sure[event_log[i].pixel][event_log[i].timestamp / 512]++;
        end
      end
    end
    first_frame_bytes(1'b0, frame_thresholds, frame_tolerance, 0);
    first_frame_bytes(1'b1, frame_thresholds, frame_tolerance, 1);

    // The frame must tell the active settings from the other ones given
    if (other != '0) begin
      first_frame_bytes(1'b0, other[31:0], other[63:32], 2);
      differing = 0;
      for (int i = 0; i < STREAM_BYTES; i++) begin
        if (depth_sure[i] != depth_default[i]) begin
          differing++;
        end
      end
      if (differing == 0) begin
        fail($sformatf("bench error: the frame gives the same bytes with THRESHOLDS %h and TOLERANCE %h", other[31:0], other[63:32]));
      end
    end

    differing = 0;
    for (int i = 0; i < STREAM_BYTES; i++) begin
      directed_expect[slot][i] = depth_sure[i];
      directed_care[slot][i] = (depth_sure[i] == depth_any[i]);
      if (depth_sure[i] != depth_any[i]) begin
        differing++;
      end
    end
    if (differing > 0) begin
      $display("note: %0d depth bytes depend on uncertain events and are not compared", differing);
    end
  endfunction

  function automatic void first_frame_bytes(bit with_uncertain, logic [31:0] thresholds, logic [31:0] tolerance_value,
                                            int target);
    int counts [16];
    int peak_bin;
    int left;
    int right;
    int q;
    int position;
    bit peak_valid [PIXELS];
    int range_value [PIXELS];
    int peak_threshold;
    int vote_threshold;
    int tolerance;
    int score;
    int confidence;
    int neighbour;
    peak_threshold = int'(thresholds[7:0]);
    vote_threshold = int'(thresholds[11:8]);
    tolerance = int'(tolerance_value[19:0]);

    // Peak and centroid
    for (int p = 0; p < PIXELS; p++) begin
      peak_bin = 0;
      for (int b = 0; b < 16; b++) begin
        counts[b] = with_uncertain ? hist_any[p][b] : hist_sure[p][b];
        if (counts[b] > 255) begin
          counts[b] = 255;
        end
        if (counts[b] > counts[peak_bin]) begin
          peak_bin = b;
        end
      end
      peak_valid[p] = counts[peak_bin] > 0 && counts[peak_bin] >= peak_threshold;
      left = (peak_bin == 0) ? 0 : counts[peak_bin - 1];
      right = (peak_bin == 15) ? 0 : counts[peak_bin + 1];
      q = peak_valid[p] ? (128 * (right - left)) / (left + counts[peak_bin] + right) : 0;
      position = 128 * peak_bin + 64 + q;
      range_value[p] = peak_valid[p] ? position * 512 : 0;
    end

    // Vote and output
    for (int p = 0; p < PIXELS; p++) begin
      score = 0;
      if (peak_valid[p]) begin
        for (int dr = -1; dr <= 1; dr++) begin
          for (int dc = -1; dc <= 1; dc++) begin
            if ((dr != 0 || dc != 0) && p / 32 + dr >= 0 && p / 32 + dr < 32 && p % 32 + dc >= 0 && p % 32 + dc < 32) begin
              neighbour = p + 32 * dr + dc;
              if (peak_valid[neighbour] && range_value[neighbour] - range_value[p] <= tolerance
                  && range_value[p] - range_value[neighbour] <= tolerance) begin
                score++;
              end
            end
          end
        end
      end
      confidence = (peak_valid[p] && score >= vote_threshold) ? 1 : 0;
      for (int b = 0; b < 6; b++) begin
        logic [23:0] word;
        word = (b < 3) ? hypothesis_word(4'(confidence), 20'(range_value[p])) : 24'h0;
        case (target)
          0:       depth_sure[6 * p + b] = word[8 * (2 - b % 3) +: 8];
          1:       depth_any[6 * p + b] = word[8 * (2 - b % 3) +: 8];
          default: depth_default[6 * p + b] = word[8 * (2 - b % 3) +: 8];
        endcase
      end
    end
  endfunction

  // DIRECTED FRAMES
  int directed_slot = 0;

  // Opens the traffic windows and raises frame_start 500 ns from now
  task automatic directed_frame_begin();
    realtime start;
    realtime exposure_ns;
    int cycles;
    start = $realtime + 500.0;
    cycles = mirror[REG_EXPOSURE];
    exposure_ns = cycles * period_ns;
    guard_from = start - 300.0;
    guard_until = start + 80.0 + exposure_ns + 300.0;
    fill_from = start + 200.0;
    fill_until = start + exposure_ns - 200.0;
    #(start - $realtime);
    start_frame();
  endtask

  // Waits out the exposure, sets the expected stream and waits for frame_done
  // A nonzero other holds {TOLERANCE, THRESHOLDS} that must give different bytes
  task automatic directed_frame_end(input string label, input bit compare, input logic [63:0] other = '0);
    realtime window_from;
    realtime window_until;
    window_from = fill_from;
    window_until = fill_until;
    #(guard_until - $realtime);
    if (lane_queue[0].size() > 0 || lane_queue[1].size() > 0) begin
      fail($sformatf("bench error: %s left %0d and %0d events unsent", label, lane_queue[0].size(), lane_queue[1].size()));
    end
    fill_from = -1.0e9;
    fill_until = -1.0e9;
    if (compare) begin
      directed_slot = 1 - directed_slot;
      expect_first_frame(directed_slot, window_from, window_until, other);
      expect_slot = directed_slot;
      expect_mode = EXPECT_DIRECTED;
    end else begin
      expect_mode = EXPECT_NONE;
    end
    finish_frame(label, frames_started - 1, stream_active);
  endtask

  // Queues events of a random pattern for a first frame, in a block of 16 by
  // 16 pixels. Most pixels get one bin, some two neighbouring bins, and
  // pairs of rows share a bin so that votes score.
  task automatic queue_pattern(input int pixels, input int lowest, input int highest);
    int pixel;
    int bin;
    int count;
    int second;
    int row;
    int column;
    logic [23:0] events [$];
    int pick;
    row = $urandom % 15;
    column = $urandom % 16;
    for (int i = 0; i < pixels; i++) begin
      pixel = (row + $urandom % 16) * 32 + column + $urandom % 16;
      bin = ((pixel / 64) + (pixel % 32) / 16) % 15;
      count = lowest + $urandom % (highest - lowest + 1);
      second = ($urandom % 4 == 0) ? 1 + $urandom % 3 : 0;
      for (int j = 0; j < count; j++) begin
        events.push_back({1'b1, 10'(pixel), 13'(bin * 512 + $urandom % 512)});
      end
      for (int j = 0; j < second; j++) begin
        events.push_back({1'b1, 10'(pixel), 13'((bin + 1) * 512 + $urandom % 512)});
      end
    end
    while (events.size() > 0) begin
      pick = $urandom % events.size();
      lane_queue[$urandom % 2].push_back(events[pick]);
      events.delete(pick);
    end
  endtask

  // CASE PLAYBACK
  task automatic run_case(input string name);
    string path;
    int frames;
    int first_frame;
    int writes;
    longint valid_events;
    realtime t0;
    realtime first_edge [2];
    realtime periods [2];
    realtime interval_from;
    realtime interval_until;
    realtime stream_ends [$];
    logic [31:0] status;
    logic [31:0] accepted;
    logic [31:0] dropped;
    logic [31:0] outside;
    logic [31:0] gated;
    bit overrun_possible;
    bit overrun_certain;
    bit stream_wait_possible;
    longint lost;

    path = {"tests/cases/", name, "/"};
    for (int i = 0; i < 256; i++) begin
      case_params[i] = 'x;
    end
    $readmemh({path, "params.hex"}, case_params);
    frames = int'(case_params[0]);
    case_slots = int'(case_params[1]);
    writes = int'(case_params[6]);
    if (frames < 1 || frames * STREAM_BYTES > 131072 || case_slots < 1 || case_slots > 262144 || writes > 256) begin
      fail($sformatf("case %s: params.hex out of range (N %0d, L %0d, W %0d)", name, frames, case_slots, writes));
      finish_run();
    end
    if (writes > 0) begin
      $readmemh({path, "setup.hex"}, case_setup);
    end
    $readmemh({path, "lane0.hex"}, case_lane0);
    $readmemh({path, "lane1.hex"}, case_lane1);
    $readmemh({path, "depth.hex"}, case_depth);
    valid_events = 0;
    for (int s = 0; s < case_slots; s++) begin
      valid_events += longint'(case_lane0[s][23]) + longint'(case_lane1[s][23]);
    end
    if (valid_events != case_params[15]) begin
      fail($sformatf("case %s: lane files hold %0d events, params.hex says %0d", name, valid_events, case_params[15]));
    end
    periods[0] = case_params[2] / 1000.0;
    periods[1] = case_params[3] / 1000.0;
    first_edge[0] = case_params[4] / 1000.0;
    first_edge[1] = case_params[5] / 1000.0;
    $display("case %s: %0d frames, %0d slots a lane, %0d setup writes, %0d events", name, frames, case_slots, writes, valid_events);

    power_up();
    for (int w = 0; w < writes; w++) begin
      if (case_setup[w][39:38] != 2'b00) begin
        fail($sformatf("case %s: setup address %h is not a ring address", name, case_setup[w][39:32]));
      end
      dut_write(case_setup[w][37:32], case_setup[w][31:0]);
    end
    for (int w = 0; w < writes; w++) begin
      dut_check(case_setup[w][37:32]);
    end
    wait_ready(status);
    deadline = $realtime + 200000.0 + case_params[16 + frames - 1] + (STREAM_CYCLES * 2 + 8000) * period_ns
               + (periods[0] > periods[1] ? periods[0] : periods[1]) * case_slots;

    // Traffic starts
    t0 = $realtime + 1000.0;
    for (int k = 0; k < 2; k++) begin
      lane_align(k, t0 + first_edge[k], periods[k]);
    end
    case_armed = 1'b1;
    expect_mode = EXPECT_CASE;
    first_frame = frames_started;
    interval_from = t0 + (first_edge[0] < first_edge[1] ? first_edge[0] : first_edge[1]);
    interval_until = t0 + first_edge[0] + case_slots * periods[0];
    if (t0 + first_edge[1] + case_slots * periods[1] > interval_until) begin
      interval_until = t0 + first_edge[1] + case_slots * periods[1];
    end
    fork
      begin
        for (int f = 0; f < frames; f++) begin
          #(t0 + case_params[16 + f] - $realtime);
          if (frame_pending) begin
            fail($sformatf("case %s: frame %0d starts before frame %0d ended", name, f, f - 1));
          end
          start_frame();
        end
      end
    join_none

    // Frames
    overrun_possible = 1'b0;
    overrun_certain = 1'b0;
    for (int f = 0; f < frames; f++) begin
      while (frames_started <= first_frame + f) begin
        #100;
      end
      stream_wait_possible = 1'b0;
      if (f > 0) begin
        stream_wait_possible = stream_ends[f - 1] + 2.0 * period_ns
                               > frame_start_at[first_frame + f] + frame_exposure_at[first_frame + f] * period_ns;
      end
      if (stream_wait_possible) begin
        overrun_possible = 1'b1;
      end
      finish_frame($sformatf("case %s frame %0d", name, f), first_frame + f, stream_wait_possible);
      if (f > 0 && frame_rise_at[first_frame + f] < stream_ends[f - 1]) begin
        fail($sformatf("case %s: frame %0d ended its pass before stream %0d ended", name, f, f - 1));
      end
      if (f > 0 && stream_ends[f - 1] > frame_start_at[first_frame + f] + 80.0
                                        + (frame_exposure_at[first_frame + f] + 42) * period_ns) begin
        overrun_certain = 1'b1;
      end
      wait_stream_end($sformatf("case %s frame %0d", name, f));
      stream_ends.push_back(stream_end_time);
      if (f + 1 < frames && t0 + case_params[17 + f] + frame_exposure * period_ns < stream_end_time + 2.0 * period_ns) begin
        overrun_possible = 1'b1;
      end
      dut_read(REG_STATUS, status);
      if (!status[STATUS_READY] || status[STATUS_IGNORED] || (!overrun_possible && status[STATUS_OVERRUN])
          || (overrun_certain && !status[STATUS_OVERRUN]) || status[31:4] != 0) begin
        fail($sformatf("case %s: STATUS %h after frame %0d", name, status, f));
      end
    end

    // Counters at the end
    while ($realtime < interval_until + 3000.0) begin
      #1000;
    end
    read_counters(accepted, dropped, outside, gated);
    $display("case %s: ACCEPTED %0d GATED %0d OUTSIDE %0d DROPPED %0d of %0d sent", name, accepted, gated, outside,
             dropped, case_sent);
    if (case_sent != case_params[15]) begin
      fail($sformatf("bench error: sent %0d events of %0d", case_sent, case_params[15]));
    end
    if (accepted < case_params[8] || accepted > case_params[9]) begin
      fail($sformatf("case %s: ACCEPTED %0d outside [%0d, %0d]", name, accepted, case_params[8], case_params[9]));
    end
    if (gated < case_params[10] || gated > case_params[11]) begin
      fail($sformatf("case %s: GATED %0d outside [%0d, %0d]", name, gated, case_params[10], case_params[11]));
    end
    if (outside < case_params[12] || outside > case_params[13]) begin
      fail($sformatf("case %s: OUTSIDE %0d outside [%0d, %0d]", name, outside, case_params[12], case_params[13]));
    end
    if (dropped > case_params[14]) begin
      fail($sformatf("case %s: DROPPED %0d above %0d", name, dropped, case_params[14]));
    end
    if (longint'(accepted) + gated + outside + dropped != case_sent) begin
      fail($sformatf("case %s: counters add up to %0d, %0d events sent", name,
                     longint'(accepted) + gated + outside + dropped, case_sent));
    end
    if (case_params[7][0]) begin
      lost = case_sent - (longint'(accepted) + gated + outside);
      $display("FIGURE events_per_cycle %0.4f", case_sent * period_ns / (interval_until - interval_from));
      $display("FIGURE lost_events %0d", lost);
      $display("FIGURE update_cycles %0d", max_pass_cycles);
      if (lost != 0) begin
        fail($sformatf("sustained run lost %0d events", lost));
      end
    end
    if (case_streams != frames) begin
      fail($sformatf("case %s: %0d streams for %0d frames", name, case_streams, frames));
    end
    case_armed = 1'b0;
  endtask

  // START OF A RUN
  // The design starts from whatever state the simulator gives it, and the
  // first reset comes at a random moment.
  task automatic power_up();
    #(200.0 + ($urandom % 800000) / 1000.0);
    chip_reset(200.0);
    @(posedge ring_clk);
  endtask

  // DIRECTED RUN: RESETS
  task automatic run_resets();
    logic [31:0] status;
    logic [31:0] data;
    int ticket;
    deadline = 3.0e6;

    // Chip reset of minimum length, then a read in the first ring cycle the
    // ring can take, straight into the dut
    #(200.0 + ($urandom % 800000) / 1000.0);
    background_on = 1'b1;
    chip_reset(200.0);
    host_bypass = 1'b1;
    ring_post(0, 1'b0, REG_ID, $urandom, 1'b0, 1'b1, PART_ID, ticket);
    ring_wait(ticket, data);
    host_bypass = 1'b0;

    // Programmed settings that the results depend on
    dut_write(REG_EXPOSURE, 32'd4000);
    dut_write(REG_THRESHOLDS, 32'h0000_2206);
    dut_write(REG_TOLERANCE, 32'h0000_0300);
    wait_ready(status);

    // Frame with lane 0 reset in its exposure
    queue_pattern(150, 4, 8);
    filler_on = 1'b1;
    directed_frame_begin();
    #8000;
    control_pulse(3'b010, "lane_reset[0] in an exposure");
    directed_frame_end("frame after chip reset", 1'b1);
    wait_stream_end("frame after chip reset");
    check_counters("after lane_reset[0]");

    // Core reset alone in traffic between frames
    control_pulse(3'b001, "core_reset");
    check_registers("after core_reset");
    wait_ready(status);
    queue_pattern(150, 4, 8);
    directed_frame_begin();
    #8000;
    control_pulse(3'b100, "lane_reset[1] in an exposure");
    directed_frame_end("frame after core_reset", 1'b1, {reset_value(REG_TOLERANCE), reset_value(REG_THRESHOLDS)});
    wait_stream_end("frame after core_reset");
    check_counters("after core_reset and lane_reset[1]");

    // Every ring reset together
    control_pulse(3'b111, "all ring resets");
    check_registers("after all ring resets");
    wait_ready(status);
    queue_pattern(200, 3, 9);
    directed_frame_begin();
    directed_frame_end("frame after all ring resets", 1'b1, {reset_value(REG_TOLERANCE), reset_value(REG_THRESHOLDS)});
    check_counters("after all ring resets");

    // Chip reset in the middle of a depth stream
    #20000;
    if (!stream_active) begin
      fail("bench error: no stream running for the chip reset");
    end
    chip_reset(200.0);
    check_registers("after chip reset");
    dut_write(REG_EXPOSURE, 32'd3000);
    wait_ready(status);
    queue_pattern(200, 3, 9);
    directed_frame_begin();
    directed_frame_end("frame with reset values", 1'b1);
    wait_stream_end("frame with reset values");
    check_counters("after chip reset in a stream");

    // Chip reset while the ring resets are set
    core_unsettled = 1'b1;
    dut_write(REG_CONTROL, 32'h0000_001F);
    #3000;
    chip_reset(200.0);
    check_registers("after chip reset over ring resets");
    wait_ready(status);
    queue_pattern(200, 3, 9);
    directed_frame_begin();
    directed_frame_end("frame after chip reset over ring resets", 1'b1);
    wait_stream_end("frame after chip reset over ring resets");
    check_counters("after chip reset over ring resets");

    // Core reset in an exposure, so the init sweep must clear live histograms
    queue_pattern(200, 3, 9);
    directed_frame_begin();
    #10000;
    fill_from = -1.0e9;
    fill_until = -1.0e9;
    lane_queue[0].delete();
    lane_queue[1].delete();
    control_pulse(3'b001, "core_reset in an exposure");
    wait_ready(status);
    queue_pattern(200, 3, 9);
    directed_frame_begin();
    directed_frame_end("frame after core_reset in an exposure", 1'b1);
    wait_stream_end("frame after core_reset in an exposure");
    check_counters("after core_reset in an exposure");
  endtask

  // Reads back every register the bench knows
  task automatic check_registers(input string label);
    dut_check(REG_ID);
    dut_check(REG_CONTROL);
    dut_check(REG_EXPOSURE);
    dut_check(REG_TOLERANCE);
    dut_check(REG_THRESHOLDS);
  endtask

  // DIRECTED RUN: RESET PHASES
  // Each trial moves the ring clock by a fraction of its period and waits a
  // few more ring cycles, so the reset edges fall in a different cycle of the
  // FIFO pointer and configuration handshakes every time.
  task automatic run_reset_phases();
    logic [31:0] status;
    logic [2:0] resets;
    string label;
    deadline = 3.0e6;
    background_on = 1'b1;
    power_up();
    dut_write(REG_EXPOSURE, 32'd1200);
    dut_write(REG_THRESHOLDS, 32'h0000_0305);
    wait_ready(status);
    filler_on = 1'b1;
    for (int trial = 0; trial < 16; trial++) begin
      case (trial % 4)
        0:       resets = 3'b010;
        1:       resets = 3'b100;
        2:       resets = 3'b001;
        default: resets = 3'b111;
      endcase
      label = $sformatf("trial %0d", trial);
      ring_stretch = 6.25 * trial + ($urandom % 1000) / 1000.0;
      repeat (trial % 7) @(posedge ring_clk);
      control_pulse(resets, label);
      if (resets[0]) begin
        check_registers(label);
        wait_ready(status);
        if (trial == 15) begin
          dut_write(REG_EXPOSURE, 32'd4000);
          #3000;
          queue_pattern(200, 3, 9);
        end
        directed_frame_begin();
        directed_frame_end(label, 1'b1);
      end
      check_counters(label);
    end
    wait_stream_end("last trial");
  endtask

  // DIRECTED RUN: RING
  task automatic run_ring();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] value;
    int tickets [$];
    int ticket;
    int target;
    logic write;
    logic done_in;
    deadline = 3.0e6;
    power_up();
    wait_ready(status);

    // Reset values, written values and read-only registers
    for (int a = 0; a < 16; a++) begin
      if (a != REG_STATUS) begin
        dut_check(6'(a));
      end
    end

    // REVISION ignores a write of its own, and no other register moves
    for (int a = -1; a < 16; a++) begin
      if (a < 0) begin
        ring_post(dut_hop(), 1'b1, REG_REVISION, ~PART_REVISION, 1'b0, 1'b0, '0, ticket);
      end else if (a != REG_STATUS) begin
        ring_post(dut_hop(), 1'b0, 6'(a), $urandom, 1'b0, 1'b1, known_value(6'(a)), ticket);
      end
    end
    ring_wait(ticket, data);

    dut_write(REG_EXPOSURE, 32'hFF00_0000 | $urandom);
    dut_write(REG_TOLERANCE, 32'hFFF0_0000 | $urandom);
    dut_write(REG_THRESHOLDS, 32'hFFFF_0000 | $urandom);
    dut_write(REG_CONTROL, 32'hFFFF_FFF8);
    for (int a = 0; a < 64; a++) begin
      if (!is_writable(6'(a))) begin
        ring_post(dut_hop(), 1'b1, 6'(a), $urandom, 1'b0, 1'b0, '0, ticket);
      end
    end
    for (int a = 0; a < 64; a++) begin
      if (a != REG_STATUS) begin
        ring_post(dut_hop(), 1'b0, 6'(a), $urandom, 1'b0, 1'b1, known_value(6'(a)), ticket);
      end
    end
    ring_wait(ticket, data);
    dut_read(REG_STATUS, status);
    if (status != 32'h4) begin
      fail($sformatf("STATUS %h before any frame, expected 4", status));
    end

    // Other chips of the chain, and packets for chips beyond it
    for (int chip = 0; chip < 16; chip++) begin
      if (chip != 1) begin
        ring_post(chip, 1'b1, 6'($urandom % 63 + 1), $urandom, 1'b0, 1'b0, '0, ticket);
        ring_post(chip, 1'b0, 6'($urandom), $urandom, 1'b0, 1'b0, '0, ticket);
      end
    end
    ring_wait(ticket, data);
    for (int chip = 0; chip < 4; chip++) begin
      for (int a = 0; a < 64; a += 9) begin
        if (chip != 1) begin
          ring_post(chip, 1'b0, 6'(a), $urandom, 1'b0, 1'b0, '0, ticket);
        end
      end
    end

    // REVISION at every hop, each read of another chip followed by one of the
    // dut, then packets already done, then the same with the dut first in the chain
    for (int i = 0; i < 39; i++) begin
      target = (i % 2 == 0) ? i / 2 : dut_hop();
      write = 1'b0;
      done_in = 1'b0;
      if (i == 34) begin
        ring_wait(ticket, data);
        host_bypass = 1'b1;
      end
      case (i)
        32, 36:  begin target = 0; done_in = 1'b1; end
        33:      begin target = 1; done_in = 1'b1; end
        34, 38:  target = 0;
        35:      target = 1;
        37:      begin target = 0; write = 1'b1; end
        default: ;
      endcase
      if (i >= 32 || target != 1 || i % 2 == 1) begin
        ring_post(target, write, REG_REVISION, $urandom, done_in, !write && !done_in && target == dut_hop(),
                  PART_REVISION, ticket);
      end
    end
    ring_wait(ticket, data);
    host_bypass = 1'b0;

    // A packet already done passes every chip untouched
    value = mirror[REG_EXPOSURE];
    ring_post(1, 1'b1, REG_EXPOSURE, 32'd77, 1'b1, 1'b0, '0, ticket);
    ring_post(0, 1'b1, REG_EXPOSURE, 32'd78, 1'b1, 1'b0, '0, ticket);
    mirror[REG_EXPOSURE] = value;
    ring_wait(ticket, data);
    dut_check(REG_EXPOSURE);
    check_registers("register walk");

    // Settings for the frames
    dut_write(REG_CONTROL, 32'h18);
    dut_write(REG_EXPOSURE, 32'd3000);
    dut_write(REG_THRESHOLDS, 32'h0000_0304);
    dut_write(REG_TOLERANCE, 32'h0000_0200);
    background_on = 1'b1;
    filler_on = 1'b1;
    #3000;

    // Writes in an exposure wait for the next frame
    queue_pattern(250, 3, 7);
    directed_frame_begin();
    #3000;
    dut_write(REG_THRESHOLDS, 32'h0000_0306);
    dut_write(REG_EXPOSURE, 32'd2000);
    directed_frame_end("frame with a write in its exposure", 1'b1, {32'h0000_0200, 32'h0000_0306});

    // Next frame at once, so its pass must wait for the stream; a second
    // frame_start in its exposure is ignored
    filler_on = 1'b0;
    #3000;
    directed_frame_begin();
    #2000;
    frame_start = 1'b1;
    #200;
    frame_start = 1'b0;
    directed_frame_end("frame that waits for the stream", 1'b0);
    dut_read(REG_STATUS, status);
    if (status != 32'h0000_000F) begin
      fail($sformatf("STATUS %h after a stream wait and an ignored frame_start, expected f", status));
    end
    wait_stream_end("frame that waits for the stream");

    // Core reset clears the flags and keeps the settings
    control_pulse(3'b001, "core_reset");
    check_registers("after core_reset");
    wait_ready(status);
    filler_on = 1'b1;
    queue_pattern(250, 3, 7);
    directed_frame_begin();
    directed_frame_end("frame with the new thresholds", 1'b1, {32'h0000_0200, 32'h0000_0304});
    wait_stream_end("frame with the new thresholds");
    check_counters("ring frames");

    // Lane enables, which act within 2 us of the write
    dut_write(REG_CONTROL, 32'h10);
    declare_uncertain($realtime - 1000.0, $realtime + 2500.0, 2'b01);
    #2500;
    lane_ignored[0] = 1'b1;
    #10000;
    dut_write(REG_CONTROL, 32'h08);
    declare_uncertain($realtime - 1000.0, $realtime + 2500.0, 2'b11);
    #2500;
    lane_ignored[0] = 1'b0;
    lane_ignored[1] = 1'b1;
    #10000;
    dut_write(REG_CONTROL, 32'h18);
    declare_uncertain($realtime - 1000.0, $realtime + 2500.0, 2'b10);
    #2500;
    lane_ignored[1] = 1'b0;
    #5000;
    check_counters("lane enables");
  endtask

  // DIRECTED RUN: PROTOCOL
  // Bank collisions from the pads: both lanes on one pixel and bin in one
  // cycle, one pixel's two window-0 words back to back, INCs to one word
  // every second or third cycle, and two pixels of one bank on the two lanes.
  // Counts are chosen so that a lost or doubled INC moves a centroid.
  // Both lanes on one bank offer more than the bank's one request every
  // second cycle, so that traffic comes in bursts of 12 slots with a gap of
  // 24 after each, which keeps every FIFO below 16 entries.
  task automatic burst(input int pixel0, input int bin0, input int pixel1, input int bin1, input int slots);
    for (int i = 0; i < slots; i += 12) begin
      for (int j = i; j < i + 12 && j < slots; j++) begin
        lane_queue[0].push_back(pixel0 < 0 ? 24'h0 : event_word(pixel0, bin0));
        lane_queue[1].push_back(pixel1 < 0 ? 24'h0 : event_word(pixel1, bin1));
      end
      for (int j = 0; j < 24; j++) begin
        lane_queue[0].push_back(24'h0);
        lane_queue[1].push_back(24'h0);
      end
    end
  endtask

  task automatic queue_protocol(input int base);
    int pixel;
    int bin;

    // Same pixel and bin on both lanes in the same slot, then a side bin
    burst(base + 3, 5, base + 3, 5, 40);
    burst(base + 3, 6, -1, 0, 17);

    // Bins 7 and 8 are the two words of window 0
    for (int i = 0; i < 5; i++) begin
      burst(base + 100, 7, base + 100, 8, 6);
      burst(base + 100, 8, base + 100, 8, 6);
    end

    // One word, every slot of one lane, while the other lane uses another bank
    for (int i = 0; i < 70; i++) begin
      lane_queue[0].push_back(event_word(base + 201, (i < 50) ? 2 : 3));
      lane_queue[1].push_back(event_word(base + 210, (i < 30) ? 12 : 11));
    end

    // Two pixels of one bank on the two lanes
    for (int i = 0; i < 45; i += 5) begin
      burst(base + 304, 9, base + 312, 9, 4);
      burst(base + 304, 9, base + 312, 10, 1);
    end

    // Saturation
    burst(base + 402, 1, base + 402, 1, 150);
    burst(base + 402, 1, base + 402, 0, 30);

    // The two lanes on two bytes of one word, in every bank. A bank with a
    // queue grants three requests in a row, so the third INC finds the first
    // one's write of its own byte behind a write of the other byte. The peak
    // byte and word change from bank to bank.
    for (int i = 0; i < 8; i++) begin
      pixel = base + 500 + i;
      bin = (pixel + 7) % 8 + 8 * (i % 2);
      burst(pixel, bin, pixel, (bin % 8 == 7) ? bin - 1 : bin + 1, 12);
      burst(pixel, bin, -1, 0, 6);
    end
  endtask

  // One pixel and bin on both lanes in every slot. The bank takes one INC
  // every second cycle, so both FIFOs run full and drop. The bin still gets
  // far more than 255 counts, so the depth bytes stay exact.
  task automatic queue_overflow(input int pixel, input int bin, input int slots);
    for (int i = 0; i < slots; i++) begin
      lane_queue[0].push_back(event_word(pixel, bin));
      lane_queue[1].push_back(event_word(pixel, bin));
    end
  endtask

  function automatic logic [23:0] event_word(int pixel, int bin);
    return {1'b1, 10'(pixel), 13'(bin * 512 + $urandom % 512)};
  endfunction

  task automatic run_protocol();
    logic [31:0] status;
    realtime at;
    deadline = 3.0e6;
    power_up();
    dut_write(REG_EXPOSURE, 32'd6000);
    dut_write(REG_THRESHOLDS, 32'h0000_0302);
    wait_ready(status);

    // Lanes in step
    at = lane_next[0] + 200.0;
    lane_align(0, at, 20.0);
    lane_align(1, at, 20.0);
    #400;
    queue_protocol(100);
    directed_frame_begin();
    directed_frame_end("lanes in step", 1'b1);
    wait_stream_end("lanes in step");
    check_counters("lanes in step");

    // Lane 1 half a core cycle behind
    control_pulse(3'b001, "core_reset");
    wait_ready(status);
    at = lane_next[0] + 200.0;
    lane_align(0, at, 20.0);
    lane_align(1, at + period_ns / 2.0, 20.0);
    #400;
    queue_protocol(37);
    directed_frame_begin();
    directed_frame_end("lanes half a cycle apart", 1'b1);
    wait_stream_end("lanes half a cycle apart");
    check_counters("lanes half a cycle apart");

    // Both lanes over their FIFOs
    control_pulse(3'b001, "core_reset");
    wait_ready(status);
    queue_overflow(750, 9, 300);
    directed_frame_begin();
    droppable.push_back('{fill_from, fill_until, 2'b11});
    directed_frame_end("lanes over their FIFOs", 1'b1);
    wait_stream_end("lanes over their FIFOs");
    check_counters("lanes over their FIFOs", 1'b1);
  endtask

  // LANE OVERFLOW FLAGS
  // The bench knows which lanes it runs over their FIFOs, so a rise of
  // DROPPED belongs to a lane whenever that lane alone could drop.
  bit [1:0]    overrun_now = 2'b00;
  bit [1:0]    overrun_since_read = 2'b00;
  bit [1:0]    overrun_since_clear = 2'b00;
  bit [1:0]    flags_owed = 2'b00;          // lanes whose drops DROPPED has counted
  logic [31:0] dropped_last = '0;

  function automatic void set_overrun(bit [1:0] lanes);
    overrun_now = lanes;
    overrun_since_read |= lanes;
    overrun_since_clear |= lanes;
  endfunction

  function automatic void flags_clear();
    overrun_since_read = overrun_now;
    overrun_since_clear = overrun_now;
    flags_owed = 2'b00;
    dropped_last = '0;
  endfunction

  task automatic flags_read_dropped(input string label, output logic [31:0] dropped);
    bit [1:0] lanes;
    dut_read(REG_DROPPED, dropped);
    lanes = overrun_since_read;
    overrun_since_read = overrun_now;
    if (dropped < dropped_last) begin
      fail($sformatf("%s: DROPPED went back from %0d to %0d", label, dropped_last, dropped));
    end else if (dropped > dropped_last) begin
      if (lanes == 2'b00) begin
        fail($sformatf("%s: DROPPED rose from %0d to %0d with no lane able to drop", label, dropped_last, dropped));
      end else if (lanes != 2'b11) begin
        flags_owed |= lanes;
      end
    end
    dropped_last = dropped;
  endtask

  task automatic flags_read_status(input string label, output logic [31:0] status);
    logic [1:0] flags;
    dut_read(REG_STATUS, status);
    flags = status[STATUS_OVERFLOW +: 2];
    for (int i = 0; i < 2; i++) begin
      if (flags_owed[i] && !flags[i]) begin
        fail($sformatf("%s: STATUS %h clears lane_overflow[%0d] after DROPPED counted a drop of lane %0d",
                       label, status, i, i));
      end
      if (flags[i] && !overrun_since_clear[i]) begin
        fail($sformatf("%s: STATUS %h sets lane_overflow[%0d], but lane %0d has not run over its FIFO since the last core reset",
                       label, status, i, i));
      end
    end
    if (!status[STATUS_READY] || status[31:6] != 0) begin
      fail($sformatf("%s: STATUS %h, expected ready and no bit above 5", label, status));
    end
  endtask

  // Reads DROPPED and STATUS in turn while a read can still end before the given time
  task automatic flags_watch(input string label, input realtime end_time);
    logic [31:0] data;
    while ($realtime + 5500.0 < end_time) begin
      flags_read_dropped(label, data);
      if ($realtime + 5500.0 < end_time) begin
        flags_read_status(label, data);
      end
    end
  endtask

  // FIFO OVERRUNS
  // Both lanes send bin 9 of two pixels of one bank. A heavy lane sends in
  // every slot and a light one in every third. The bank takes at most one
  // request every second cycle and serves its ports in turn, so a heavy lane
  // beside a light one keeps at most 41 M of its 50 M events/s and drops the
  // rest, while the light lane never waits more than one request. Two heavy
  // lanes get half of the bank each and both drop.
  localparam int FLOOD_PIXEL = 616;
  localparam int FLOOD_SLOTS = 1500;

  task automatic queue_flood(input bit [1:0] heavy);
    for (int i = 0; i < FLOOD_SLOTS; i++) begin
      for (int k = 0; k < 2; k++) begin
        lane_queue[k].push_back((heavy[k] || i % 3 == k) ? event_word(FLOOD_PIXEL + 8 * k, 9) : 24'h0);
      end
    end
  endtask

  // Starts a frame that carries a flood. Held lanes are disabled or in reset
  // and may not drop until the bench lets them go.
  task automatic flood_begin(input bit [1:0] heavy, input bit [1:0] held, output realtime flood_end);
    queue_flood(heavy);
    directed_frame_begin();
    flood_end = fill_from + FLOOD_SLOTS * 20.0;
    if ((heavy & ~held) != 0) begin
      droppable.push_back('{fill_from, fill_until, heavy & ~held});
    end
    set_overrun(heavy & ~held);
  endtask

  // Lets held lanes go in the middle of a flood with one CONTROL write. The
  // write acts before the packet has returned, so its whole span is uncertain.
  task automatic flood_release(input bit [1:0] lanes, input realtime settle);
    realtime from_time;
    from_time = $realtime;
    set_overrun(lanes);
    for (int k = 0; k < 2; k++) begin
      if (lanes[k]) begin
        lane_ignored[k] = 1'b0;
      end
    end
    dut_write(REG_CONTROL, 32'h18);
    declare_uncertain(from_time, $realtime + settle, lanes);
    droppable.push_back('{from_time, fill_until, lanes});
  endtask

  // Holds lanes in reset (CONTROL.lane_reset) or disabled (CONTROL.lane_enable)
  task automatic lanes_hold(input bit [1:0] lanes, input bit disable_lanes);
    dut_write(REG_CONTROL, disable_lanes ? 32'h18 & ~(32'(lanes) << 3) : 32'h18 | (32'(lanes) << 1));
    declare_uncertain($realtime - 1000.0, $realtime + 2500.0, lanes);
    #2500;
    for (int k = 0; k < 2; k++) begin
      if (lanes[k]) begin
        lane_ignored[k] = 1'b1;
      end
    end
  endtask

  // Waits for the last flood event and reads STATUS so that the dut takes the
  // first data bit 2.1 us after the heavy lanes' last clock edge. The dut takes
  // that bit 15 ring cycles after the host starts the packet.
  task automatic flood_finish(input string label, input bit [1:0] heavy, input logic [31:0] dropped_before);
    realtime last_edge;
    logic [31:0] status;
    logic [31:0] dropped;
    while (lane_queue[0].size() > 0 || lane_queue[1].size() > 0) begin
      #20;
    end
    #40;
    last_edge = 0.0;
    for (int k = 0; k < 2; k++) begin
      if (heavy[k] && lane_sent_at[k] + lane_period[k] > last_edge) begin
        last_edge = lane_sent_at[k] + lane_period[k];
      end
    end
    if ($realtime > last_edge + 600.0) begin
      fail($sformatf("bench error: %s reads STATUS %0.1f ns late", label, $realtime - last_edge - 600.0));
    end else begin
      #(last_edge + 600.0 - $realtime);
    end
    flags_read_status(label, status);
    set_overrun(2'b00);
    flags_read_dropped(label, dropped);
    if (dropped <= dropped_before) begin
      fail($sformatf("%s: DROPPED stayed at %0d while lanes %b ran over their FIFOs", label, dropped, heavy));
    end else if ((status[STATUS_OVERFLOW +: 2] & heavy) != heavy) begin
      fail($sformatf("%s: STATUS %h read 2.1 us after the last drop, lane_overflow of lanes %b not set",
                     label, status, heavy));
    end
    flags_owed |= heavy;
    flags_read_status(label, status);
    $display("%s: DROPPED %0d, STATUS %h", label, dropped, status);
  endtask

  // DIRECTED RUNS: LANE FLAGS AND FLAG RESETS
  // Every step floods lanes in an exposure of its own. The steps share one
  // loop body because the simulator inlines each call of a task, and a
  // separate call per step makes the bench slow to build.
  localparam int STEP_RESET_NONE = 0;
  localparam int STEP_RESET_CORE = 1;   // CONTROL.core_reset pulse
  localparam int STEP_RESET_CHIP = 2;   // rst_n of minimum length

  task automatic run_flags(input bit resets_part);
    logic [31:0] status;
    logic [31:0] dropped;
    realtime flood_end;
    string label;
    int step_reset;
    int lane;
    bit [1:0] heavy;
    bit [1:0] held;
    bit hold_disabled;
    bit cut;
    bit pulses;
    bit stream_wait;
    deadline = 3.0e6;
    background_on = 1'b1;

    for (int step = 0; step < 4; step++) begin
      step_reset = STEP_RESET_NONE;
      held = 2'b00;
      hold_disabled = 1'b0;
      cut = 1'b0;
      pulses = 1'b0;
      stream_wait = 1'b1;
      case ({resets_part, 2'(step)})
        3'd0: begin
          label = "lane 0 flood after rst_n";
          step_reset = STEP_RESET_CHIP;
          heavy = 2'b01;
          pulses = 1'b1;
        end
        3'd1: begin
          label = "lane 1 let go from lane_reset[1] in a flood";
          heavy = 2'b10;
          held = 2'b10;
          stream_wait = 1'b0;
        end
        3'd2: begin
          label = "lane 1 flood after core_reset";
          step_reset = STEP_RESET_CORE;
          heavy = 2'b10;
          pulses = 1'b1;
        end
        3'd3: begin
          label = "lane 0 enabled in a flood";
          heavy = 2'b01;
          held = 2'b01;
          hold_disabled = 1'b1;
        end
        3'd4: begin
          label = "lane 0 flood cut by core_reset";
          step_reset = STEP_RESET_CHIP;
          heavy = 2'b01;
          cut = 1'b1;
        end
        3'd5: begin
          label = "both lanes after core_reset";
          step_reset = STEP_RESET_CORE;
          heavy = 2'b11;
          stream_wait = 1'b0;
        end
        3'd6: begin
          label = "lane 0 let go from lane_reset[0] in a flood after rst_n";
          step_reset = STEP_RESET_CHIP;
          heavy = 2'b01;
          held = 2'b01;
        end
        default: begin
          label = "lane 1 enabled in a flood";
          heavy = 2'b10;
          held = 2'b10;
          hold_disabled = 1'b1;
        end
      endcase

      // Reset before the step; a later chip reset lands in a depth stream
      if (step_reset == STEP_RESET_CHIP) begin
        #(step == 0 ? 200.0 + ($urandom % 800000) / 1000.0 : 20000.0);
        chip_reset(200.0);
        dut_write(REG_EXPOSURE, 32'd6000);
      end else if (step_reset == STEP_RESET_CORE) begin
        control_pulse(3'b001, label);
      end
      lane_queue[0].delete();
      lane_queue[1].delete();
      set_overrun(2'b00);
      if (step_reset != STEP_RESET_NONE) begin
        wait_ready(status);
      end

      // Flood, with held lanes let go after two reads
      if (held != 2'b00) begin
        lanes_hold(held, hold_disabled);
      end
      flood_begin(heavy, held, flood_end);
      dropped = dropped_last;
      if (held != 2'b00 || cut) begin
        flags_watch(label, fill_from + 11000.0);
      end

      // The flood stops just before the next step's core_reset lands, so
      // every drop reaches the core ahead of the clear.
      if (cut) begin
        fill_until = $realtime + 4400.0;
        guard_until = fill_until;
        continue;
      end

      if (held != 2'b00) begin
        flood_release(held, hold_disabled ? 2500.0 : 1000.0);
      end
      flags_watch(label, flood_end + 600.0);
      flood_finish(label, heavy, dropped);
      directed_frame_end(label, 1'b1);
      if (stream_wait) begin
        wait_stream_end(label);
      end
      check_counters(label, 1'b1);

      // Both lane resets keep the flags, the flooded lane first
      if (pulses) begin
        for (int k = 0; k < 2; k++) begin
          lane = heavy[0] ? k : 1 - k;
          label = $sformatf("lane_reset[%0d] after lanes %b dropped", lane, heavy);
          control_pulse(3'(2 << lane), label);
          flags_read_status(label, status);
        end
        flags_read_dropped(label, dropped);
      end
    end

    // Every ring reset together
    if (resets_part) begin
      control_pulse(3'b111, "all ring resets with both flags set");
      wait_ready(status);
      check_counters("after all ring resets");
    end
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($urandom(seed));
    mirror_reset();
    for (int k = 0; k < 2; k++) begin
      lane_clk[k] = 1'b0;
      lane_data[k] = '0;
      lane_ignored[k] = 1'b0;
      lane_align_pending[k] = 1'b0;
      lane_slot[k] = 0;
      filler_next[k] = 0;
      lane_period[k] = (k == 0) ? 20.0 : 19.99;
      lane_next[k] = 10.0 + ($urandom % 20000) / 1000.0;
    end
    clock_go = 1'b1;
    fork
      lane_run(0);
      lane_run(1);
    join_none
    $display("run %s, clk_core %0.3f ns, seed %0d", test_name, period_ns, seed);

    case (test_name)
      "resets":       run_resets();
      "reset_phases": run_reset_phases();
      "ring":         run_ring();
      "protocol":     run_protocol();
      "lane_flags",
      "flag_resets":  run_flags(test_name == "flag_resets");
      default:        run_case(test_name);
    endcase
    $display("%0d depth bytes compared, %0d streams, %0d frames, %0.1f us simulated", bytes_checked, streams_done,
             frames_started, $realtime / 1000.0);
    finish_run();
  end

endmodule
