// DDR capture of the link lanes and frame marker.
module bdd_rx_capture (
  input            rx_clk,
  input      [3:0] rx_data,
  input            rx_frame,
  output     [7:0] pixel,
  output           marker_rise,
  output           marker_fall
);

  // CAPTURE FLOPS
  // These must stay the first flops on the lanes, with nothing in front of
  // them, so that placement can keep them next to the pins.
  reg [3:0] rise_data_q;
  reg       rise_marker_q;
  reg [3:0] fall_data_q;
  reg       fall_marker_q;

  always @(posedge rx_clk) begin
    rise_data_q   <= rx_data;
    rise_marker_q <= rx_frame;
  end

  always @(negedge rx_clk) begin
    fall_data_q   <= rx_data;
    fall_marker_q <= rx_frame;
  end

  // RETIME TO RISING EDGE
  // The rising samples are delayed once more, so that each pixel pairs a
  // rising sample with the falling sample half a cycle after it.
  reg [3:0] low_nibble_q;
  reg [3:0] high_nibble_q;
  reg       marker_rise_q;
  reg       marker_fall_q;

  always @(posedge rx_clk) begin
    low_nibble_q  <= rise_data_q;
    marker_rise_q <= rise_marker_q;
    high_nibble_q <= fall_data_q;
    marker_fall_q <= fall_marker_q;
  end

  assign pixel       = {high_nibble_q, low_nibble_q};
  assign marker_rise = marker_rise_q;
  assign marker_fall = marker_fall_q;

endmodule
