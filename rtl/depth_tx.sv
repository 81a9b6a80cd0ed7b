// Streams each pixel's two depth hypotheses on the byte port with a forwarded clock.
module depth_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        stream_start,
  output logic        stream_busy,

  output logic        rd_valid,
  output logic [9:0]  rd_pixel,
  input  logic        rd_grant,
  input  logic [47:0] rd_data,

  output logic        depth_clk,
  output logic        depth_valid,
  output logic [7:0]  depth_data
);

  logic gated_clk;

  logic       fetch_done;      // every pixel has been requested
  logic [2:0] fetch_pending;   // grants still waiting for their data
  logic [1:0] reserved;        // words held or in flight

  logic [47:0] head_word;
  logic        head_full;
  logic [47:0] tail_word;
  logic        tail_full;
  logic        arrive;
  logic [47:0] send_word;
  logic [2:0]  send_bytes;     // bytes of send_word not yet sent

  logic launch;
  logic load_send;
  logic stream_end;

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (stream_busy | stream_start),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // PREFETCH
  // Two words are kept ahead of the byte sequence, so a pixel read can wait
  // about 19 cycles behind gating before the stream pauses.
  assign rd_valid = stream_busy & ~fetch_done & ~reserved[1];
  assign arrive   = fetch_pending[2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pixel      <= '0;
      fetch_done    <= 1'b0;
      fetch_pending <= '0;
      reserved      <= '0;
    end else if (stream_start) begin
      rd_pixel      <= '0;
      fetch_done    <= 1'b0;
      fetch_pending <= '0;
      reserved      <= '0;
    end else begin
      fetch_pending <= {fetch_pending[1:0], rd_valid & rd_grant};
      reserved      <= reserved + {1'b0, rd_valid & rd_grant} - {1'b0, load_send};
      if (rd_valid && rd_grant) begin
        rd_pixel   <= rd_pixel + 10'd1;
        fetch_done <= (rd_pixel == 10'd1023);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      tail_full <= 1'b0;
    end else if (stream_start) begin
      head_full <= 1'b0;
      tail_full <= 1'b0;
    end else if (load_send) begin
      head_full <= tail_full | arrive;
      tail_full <= tail_full & arrive;
    end else begin
      head_full <= head_full | arrive;
      tail_full <= tail_full | (head_full & arrive);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_send && tail_full) begin
      head_word <= tail_word;
    end else if (arrive && (load_send || !head_full)) begin
      head_word <= rd_data;
    end

    if (arrive && head_full && (tail_full || !load_send)) begin
      tail_word <= rd_data;
    end
  end

  // BYTE SEQUENCE
  // Bytes move on the core edge where depth_clk rises, which is when the
  // toggle register is low beforehand.
  assign launch     = ~depth_clk;
  assign load_send  = head_full & (send_bytes == 3'd0);
  assign stream_end = fetch_done & (reserved == 2'd0) & (send_bytes == 3'd0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_busy <= 1'b0;
      send_bytes  <= '0;
    end else if (stream_start) begin
      stream_busy <= 1'b1;
      send_bytes  <= '0;
    end else begin
      if (stream_end) begin
        stream_busy <= 1'b0;
      end
      if (load_send) begin
        send_bytes <= 3'd6;
      end else if (launch && send_bytes != 3'd0) begin
        send_bytes <= send_bytes - 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_send) begin
      send_word <= head_word;
    end else if (launch) begin
      send_word <= {send_word[39:0], 8'd0};
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_clk   <= 1'b0;
      depth_valid <= 1'b0;
      depth_data  <= '0;
    end else begin
      depth_clk <= ~depth_clk;
      if (launch) begin
        depth_valid <= (send_bytes != 3'd0);
        depth_data  <= (send_bytes != 3'd0) ? send_word[47:40] : 8'd0;
      end
    end
  end

endmodule
