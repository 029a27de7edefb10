// Frame detection, link verdict and 2x2 binning of one link.
module bdd_rx_bin (
  input             rx_clk,
  input             rst_n,
  input             test_en,
  input       [7:0] pixel,
  input             marker_rise,
  input             marker_fall,
  input             fifo_full,
  output            fifo_push,
  output     [11:0] fifo_data
);

  localparam [1:0] KIND_START = 2'd1;
  localparam [1:0] KIND_POINT = 2'd2;
  localparam [1:0] KIND_END   = 2'd3;

  // FRAME DETECTION
  reg        armed_q;                   // marker seen low, link up
  reg        in_frame_q;
  reg [12:0] count_q;                   // pixels taken, stops at 4096
  reg        long_q;
  reg        marker_bad_q;

  wire frame_begin = armed_q & ~in_frame_q & marker_rise;
  wire frame_close = in_frame_q & ~marker_rise;
  wire frame_cycle = in_frame_q & marker_rise;
  wire pixel_take  = frame_begin | (frame_cycle & ~count_q[12]);
  wire close_ok    = count_q[12] & ~long_q & ~marker_bad_q & ~marker_fall;

  wire column_odd  = ~frame_begin & count_q[0];
  wire row_odd     = ~frame_begin & count_q[6];

  // Marker samples taken in reset are not used, so the link arms on the
  // first low marker after the reset. A frame whose first pixel reaches the
  // pins in the first cycle after the reset pin rises is discarded, because
  // the synchronized reset still holds the logic in that cycle.
  always @(posedge rx_clk) begin
    if (!rst_n) begin
      armed_q    <= 1'b0;
      in_frame_q <= 1'b0;
    end else begin
      armed_q    <= armed_q | ~marker_rise;
      in_frame_q <= frame_begin | frame_cycle;
    end
  end

  always @(posedge rx_clk) begin
    if (frame_begin) begin
      count_q      <= 13'd1;
      long_q       <= 1'b0;
      marker_bad_q <= ~marker_fall;
    end else if (frame_cycle) begin
      if (!count_q[12]) begin
        count_q <= count_q + 13'd1;
      end
      long_q       <= long_q | count_q[12];
      marker_bad_q <= marker_bad_q | ~marker_fall;
    end
  end

  // PIXEL STAGE
  reg       take_q;
  reg       begin_q;
  reg       close_q;
  reg       close_ok_q;
  reg [7:0] pixel_q;
  reg       column_odd_q;
  reg       row_odd_q;

  always @(posedge rx_clk) begin
    if (!rst_n) begin
      take_q  <= 1'b0;
      begin_q <= 1'b0;
      close_q <= 1'b0;
    end else begin
      take_q  <= pixel_take;
      begin_q <= frame_begin;
      close_q <= frame_close;
    end
  end

  always @(posedge rx_clk) begin
    close_ok_q   <= close_ok;
    pixel_q      <= pixel;
    column_odd_q <= column_odd;
    row_odd_q    <= row_odd;
  end

  // HORIZONTAL SUM
  reg [7:0] left_q;
  reg       sum_valid_q;
  reg [8:0] sum_q;
  reg       sum_row_odd_q;
  reg       begin_sum_q;
  reg       close_sum_q;
  reg       close_ok_sum_q;

  always @(posedge rx_clk) begin
    if (take_q & ~column_odd_q) begin
      left_q <= pixel_q;
    end
    sum_q          <= {1'b0, left_q} + {1'b0, pixel_q};
    sum_row_odd_q  <= row_odd_q;
    close_ok_sum_q <= close_ok_q;
  end

  always @(posedge rx_clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
      begin_sum_q <= 1'b0;
      close_sum_q <= 1'b0;
    end else begin
      sum_valid_q <= take_q & column_odd_q;
      begin_sum_q <= begin_q;
      close_sum_q <= close_q;
    end
  end

  // ROW BUFFER
  // Even rows shift their sums in and odd rows shift them out in the same
  // order, so the buffer is a plain shift register on a gated clock.
  wire         row_clk;
  reg  [287:0] row_buffer_q;            // 32 sums, newest in the low bits

  bdd_clock_gate u_row_gate (
    .clk     (rx_clk),
    .enable  (sum_valid_q),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (row_clk)
  );

  always @(posedge row_clk) begin
    row_buffer_q <= {row_buffer_q[278:0], sum_q};
  end

  // VERTICAL SUM
  reg       point_valid_q;
  reg [9:0] point_q;
  reg       begin_point_q;
  reg       close_point_q;
  reg       close_ok_point_q;

  always @(posedge rx_clk) begin
    if (!rst_n) begin
      point_valid_q <= 1'b0;
      begin_point_q <= 1'b0;
      close_point_q <= 1'b0;
    end else begin
      point_valid_q <= sum_valid_q & sum_row_odd_q;
      begin_point_q <= begin_sum_q;
      close_point_q <= close_sum_q;
    end
  end

  always @(posedge rx_clk) begin
    point_q          <= {1'b0, row_buffer_q[287:279]} + {1'b0, sum_q};
    close_ok_point_q <= close_ok_sum_q;
  end

  // FIFO PUSH
  // Tags that find the FIFO full wait here. A start still waiting when its
  // own frame closes is withdrawn with the end, so the core never sees that
  // frame at all.
  reg start_pending_q;
  reg end_pending_q;
  reg end_good_q;
  reg lost_q;

  wire no_pending  = ~start_pending_q & ~end_pending_q;
  wire send_end    = end_pending_q | (no_pending & close_point_q);
  wire send_start  = (~end_pending_q & start_pending_q) | (no_pending & begin_point_q);
  wire send_point  = no_pending & point_valid_q;
  wire close_good  = close_ok_point_q & ~lost_q;
  wire end_good    = end_pending_q ? end_good_q : close_good;

  assign fifo_push = (send_end | send_start | send_point) & ~fifo_full;
  assign fifo_data = send_end   ? {KIND_END, 9'd0, end_good} :
                     send_start ? {KIND_START, 10'd0} :
                                  {KIND_POINT, point_q};

  always @(posedge rx_clk) begin
    if (!rst_n) begin
      start_pending_q <= 1'b0;
      end_pending_q   <= 1'b0;
      lost_q          <= 1'b0;
    end else begin
      if (begin_point_q) begin
        start_pending_q <= ~(send_start & ~fifo_full);
      end else if (close_point_q | (send_start & ~fifo_full)) begin
        start_pending_q <= 1'b0;
      end

      end_pending_q <= send_end & fifo_full;

      if (begin_point_q) begin
        lost_q <= 1'b0;
      end else if (point_valid_q & ~(send_point & ~fifo_full)) begin
        lost_q <= 1'b1;
      end
    end
  end

  always @(posedge rx_clk) begin
    if (~end_pending_q) begin
      end_good_q <= close_good;
    end
  end

  // CHECK ARMING
  // The checks below judge nothing until the reset has been seen asserted:
  // registers start at arbitrary values in gate-level simulation, and the
  // reset sequence is the first state that the bench defines.
  reg checks_armed = 1'b0;

  always @(posedge rx_clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // CHECKS
  always @(posedge rx_clk) begin
    if (rst_n && checks_armed) begin
      assert (begin_point_q + close_point_q + point_valid_q <= 2'd1);
      assert (~(end_pending_q & close_point_q & ~start_pending_q));
    end
  end

endmodule
