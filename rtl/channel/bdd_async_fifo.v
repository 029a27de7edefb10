// Eight-entry asynchronous FIFO with Gray-coded pointers.
module bdd_async_fifo #(
  parameter WIDTH = 12
) (
  input              wr_clk,
  input              wr_rst_n,
  input              wr_en,
  input  [WIDTH-1:0] wr_data,
  output             wr_full,
  input              rd_clk,
  input              rd_rst_n,
  input              rd_en,
  output             rd_valid,
  output [WIDTH-1:0] rd_data
);

  // STORAGE
  reg [WIDTH-1:0] entry_q [0:7];

  // POINTERS
  reg  [3:0] wr_binary_q;
  reg  [3:0] wr_gray_q;
  reg  [3:0] rd_binary_q;
  reg  [3:0] rd_gray_q;

  // WRITE SIDE
  wire [3:0] rd_gray_sync;
  wire [3:0] wr_binary_next = wr_binary_q + 4'd1;
  wire       wr_accept;

  bdd_sync #(.WIDTH(4)) u_rd_pointer_sync (
    .clk (wr_clk),
    .d   (rd_gray_q),
    .q   (rd_gray_sync)
  );

  assign wr_full   = (wr_gray_q == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
  assign wr_accept = wr_en & ~wr_full;

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_binary_q <= 4'd0;
      wr_gray_q   <= 4'd0;
    end else if (wr_accept) begin
      wr_binary_q <= wr_binary_next;
      wr_gray_q   <= wr_binary_next ^ {1'b0, wr_binary_next[3:1]};
    end
  end

  always @(posedge wr_clk) begin
    if (wr_accept) begin
      entry_q[wr_binary_q[2:0]] <= wr_data;
    end
  end

  // READ SIDE
  // The entry is selected only once the synchronized write pointer has
  // passed it, so the storage flops are stable when they are read.
  reg              out_valid_q;
  reg  [WIDTH-1:0] out_data_q;
  wire [3:0]       wr_gray_sync;
  wire [3:0]       rd_binary_next = rd_binary_q + 4'd1;
  wire             rd_empty;
  wire             rd_load;

  bdd_sync #(.WIDTH(4)) u_wr_pointer_sync (
    .clk (rd_clk),
    .d   (wr_gray_q),
    .q   (wr_gray_sync)
  );

  assign rd_empty = (rd_gray_q == wr_gray_sync);
  assign rd_load  = ~rd_empty & (~out_valid_q | rd_en);

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_binary_q <= 4'd0;
      rd_gray_q   <= 4'd0;
      out_valid_q <= 1'b0;
    end else begin
      if (rd_load) begin
        rd_binary_q <= rd_binary_next;
        rd_gray_q   <= rd_binary_next ^ {1'b0, rd_binary_next[3:1]};
      end
      if (rd_load) begin
        out_valid_q <= 1'b1;
      end else if (rd_en) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  always @(posedge rd_clk) begin
    if (rd_load) begin
      out_data_q <= entry_q[rd_binary_q[2:0]];
    end
  end

  assign rd_valid = out_valid_q;
  assign rd_data  = out_data_q;

  // CHECKS
  always @(posedge rd_clk) begin
    if (rd_rst_n) begin
      assert (~rd_en | out_valid_q);
    end
  end

endmodule
