// Link path from the pins to the capture writes of one channel.
module bdd_link (
  input          rx_clk,
  input          rx_rst_n,
  input    [3:0] rx_data,
  input          rx_frame,
  input          core_clk,
  input          core_rst_n,
  input    [1:0] channel,
  input          cap_en,
  input    [1:0] cap_set,
  input    [1:0] cap_cnt,
  input          hold,
  output         frame_start,
  output         frame_end,
  output         frame_good,
  output         link_reset,
  output         cap_req,
  output         wr_en,
  output   [1:0] wr_set,
  output   [1:0] wr_bank,
  output   [7:0] wr_addr,
  output [127:0] wr_data,
  output         next_wr_en,
  output   [1:0] next_wr_set,
  output   [1:0] next_wr_bank,
  output   [7:0] next_wr_addr,
  output [127:0] next_wr_data,
  input          scan_en,
  input          test_mode
);

  wire test_en = scan_en | test_mode;

  // RESET SYNCHRONIZERS
  // Either reset holds both sides of the link, so that a pointer never
  // restarts on one side while the other still counts.
  wire link_rst_rx_n;
  wire link_rst_core_n;
  wire core_rst_rx_n;

  bdd_reset_sync u_link_reset_rx (
    .clk    (rx_clk),
    .arst_n (rx_rst_n),
    .rst_n  (link_rst_rx_n)
  );

  bdd_reset_sync u_link_reset_core (
    .clk    (core_clk),
    .arst_n (rx_rst_n),
    .rst_n  (link_rst_core_n)
  );

  bdd_reset_sync u_core_reset_rx (
    .clk    (rx_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_rst_rx_n)
  );

  wire rx_side_rst_n   = link_rst_rx_n & core_rst_rx_n;
  wire core_side_rst_n = link_rst_core_n & core_rst_n;

  reg link_reset_q;

  always @(posedge core_clk) begin
    link_reset_q <= ~link_rst_core_n;
  end

  assign link_reset = link_reset_q;

  // CAPTURE AND BINNING
  wire  [7:0] pixel;
  wire        marker_rise;
  wire        marker_fall;
  wire        fifo_full;
  wire        fifo_push;
  wire [11:0] fifo_wr_data;

  bdd_rx_capture u_rx_capture (
    .rx_clk      (rx_clk),
    .rx_data     (rx_data),
    .rx_frame    (rx_frame),
    .pixel       (pixel),
    .marker_rise (marker_rise),
    .marker_fall (marker_fall)
  );

  bdd_rx_bin u_rx_bin (
    .rx_clk      (rx_clk),
    .rst_n       (rx_side_rst_n),
    .test_en     (test_en),
    .pixel       (pixel),
    .marker_rise (marker_rise),
    .marker_fall (marker_fall),
    .fifo_full   (fifo_full),
    .fifo_push   (fifo_push),
    .fifo_data   (fifo_wr_data)
  );

  // CLOCK CROSSING
  wire        fifo_valid;
  wire        fifo_pop;
  wire [11:0] fifo_rd_data;

  bdd_async_fifo #(.WIDTH(12)) u_fifo (
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_side_rst_n),
    .wr_en    (fifo_push),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_full),
    .rd_clk   (core_clk),
    .rd_rst_n (core_side_rst_n),
    .rd_en    (fifo_pop),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_rd_data)
  );

  // TILE WRITES
  bdd_tile_writer u_tile_writer (
    .clk          (core_clk),
    .rst_n        (core_side_rst_n),
    .test_en      (test_en),
    .channel      (channel),
    .cap_en       (cap_en),
    .cap_set      (cap_set),
    .cap_cnt      (cap_cnt),
    .hold         (hold),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_rd_data),
    .fifo_pop     (fifo_pop),
    .frame_start  (frame_start),
    .frame_end    (frame_end),
    .frame_good   (frame_good),
    .cap_req      (cap_req),
    .wr_en        (wr_en),
    .wr_set       (wr_set),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .next_wr_en   (next_wr_en),
    .next_wr_set  (next_wr_set),
    .next_wr_bank (next_wr_bank),
    .next_wr_addr (next_wr_addr),
    .next_wr_data (next_wr_data)
  );

endmodule
