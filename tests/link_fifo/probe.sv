// Writer's view of every link FIFO's occupancy, bound into the top-level testbench.
module bdd_fifo_probe (
  input       wr_clk,
  input       wr_rst_n,
  input       wr_en,
  input       wr_full,
  input [3:0] wr_binary_q,
  input [3:0] rd_gray_sync
);

  reg  [3:0] read_binary;
  wire [3:0] in_use = wr_binary_q - read_binary;
  integer    most = 0;
  integer    refused = 0;
  integer    bit_index;

  always @(*) begin
    read_binary[3] = rd_gray_sync[3];
    for (bit_index = 2; bit_index >= 0; bit_index = bit_index - 1)
      read_binary[bit_index] = read_binary[bit_index + 1] ^ rd_gray_sync[bit_index];
  end

  always @(posedge wr_clk) begin
    if (wr_rst_n) begin
      if (in_use > most)
        most = in_use;
      if (wr_en && wr_full)
        refused = refused + 1;
    end
  end

  final
    $display("FIFO %m: at most %0d of 8 entries in use, %0d pushes refused", most, refused);

endmodule

bind bdd_async_fifo bdd_fifo_probe probe (
  .wr_clk       (wr_clk),
  .wr_rst_n     (wr_rst_n),
  .wr_en        (wr_en),
  .wr_full      (wr_full),
  .wr_binary_q  (wr_binary_q),
  .rd_gray_sync (rd_gray_sync)
);

// Points that the binning stage could not push, and the tile writer's queue.
module bdd_link_probe (
  input       rx_clk,
  input       rx_rst_n,
  input       point_valid,
  input       point_sent,
  input       core_clk,
  input       core_rst_n,
  input [3:0] queue_valid,
  input       retire
);

  integer lost = 0;
  integer most_words = 0;
  integer waiting = 0;
  integer longest_wait = 0;

  always @(posedge rx_clk)
    if (rx_rst_n && point_valid && !point_sent)
      lost = lost + 1;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if ($countones(queue_valid) > most_words)
        most_words = $countones(queue_valid);
      if (queue_valid[0] && !retire)
        waiting = waiting + 1;
      else
        waiting = 0;
      if (waiting > longest_wait)
        longest_wait = waiting;
    end
  end

  final
    $display("LINK %m: %0d points lost, queue at most %0d words, head word waited at most %0d cycles",
             lost, most_words, longest_wait);

endmodule

bind bdd_link bdd_link_probe link_probe (
  .rx_clk      (rx_clk),
  .rx_rst_n    (u_rx_bin.rst_n),
  .point_valid (u_rx_bin.point_valid_q),
  .point_sent  (u_rx_bin.send_point & ~u_rx_bin.fifo_full),
  .core_clk    (core_clk),
  .core_rst_n  (u_tile_writer.rst_n),
  .queue_valid (u_tile_writer.queue_valid_q),
  .retire      (u_tile_writer.retire)
);
