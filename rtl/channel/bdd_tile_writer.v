// Assembles binned points into tile words and writes them in capture slots.
module bdd_tile_writer (
  input          clk,
  input          rst_n,
  input          test_en,
  input    [1:0] channel,
  input          cap_en,
  input    [1:0] cap_set,
  input    [1:0] cap_cnt,
  input          hold,
  input          fifo_valid,
  input   [11:0] fifo_data,
  output         fifo_pop,
  output         frame_start,
  output         frame_end,
  output         frame_good,
  output         cap_req,
  output         wr_en,
  output   [1:0] wr_set,
  output   [1:0] wr_bank,
  output   [7:0] wr_addr,
  output [127:0] wr_data,
  output         next_wr_en,            // word that would retire if the next cycle holds
  output   [1:0] next_wr_set,
  output   [1:0] next_wr_bank,
  output   [7:0] next_wr_addr,
  output [127:0] next_wr_data
);

  // ENTRY DECODE
  reg       active_q;                   // start popped, end not yet
  reg [4:0] row_q;                      // binned row within the quadrant
  reg [4:0] column_q;

  wire [1:0] kind     = fifo_data[11:10];
  wire       is_start = (kind == 2'd1);
  wire       is_point = (kind == 2'd2);
  wire       is_end   = (kind == 2'd3);

  // QUEUE STATE
  // Four entries with the oldest word always in the lowest slot, so the
  // write port is driven straight from flops.
  reg  [199:0] queue_q;
  reg    [3:0] queue_valid_q;
  wire         queue_empty = ~queue_valid_q[0];
  wire         queue_full  = queue_valid_q[3];

  // POP CONTROL
  wire makes_word = active_q & row_q[0] & column_q[0];
  wire pop_ready  = is_end   ? queue_empty :
                    is_point ? ~(makes_word & queue_full) :
                               1'b1;

  assign fifo_pop = fifo_valid & pop_ready;

  wire pop_start = fifo_pop & is_start;
  wire pop_end   = fifo_pop & is_end & active_q;
  wire pop_point = fifo_pop & is_point & active_q;
  wire word_done = pop_point & makes_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (pop_start) begin
      active_q <= 1'b1;
    end else if (pop_end) begin
      active_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pop_start) begin
      row_q    <= 5'd0;
      column_q <= 5'd0;
    end else if (pop_point) begin
      column_q <= column_q + 5'd1;
      if (column_q == 5'd31) begin
        row_q <= row_q + 5'd1;
      end
    end
  end

  // EVEN ROW BUFFER
  wire         row_clk;
  reg  [319:0] row_buffer_q;            // 32 points, newest in the low bits
  reg    [9:0] left_q;
  reg    [9:0] up_left_q;
  wire   [9:0] point   = fifo_data[9:0];
  wire   [9:0] up_right = row_buffer_q[319:310];

  bdd_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (pop_point),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (row_clk)
  );

  always @(posedge row_clk) begin
    row_buffer_q <= {row_buffer_q[309:0], point};
  end

  always @(posedge clk) begin
    if (pop_point & ~column_q[0]) begin
      left_q    <= point;
      up_left_q <= up_right;
    end
  end

  // WORD ASSEMBLY
  wire  [1:0] word_bank = row_q[2:1] + column_q[2:1];
  wire  [7:0] word_addr = {channel[1], row_q[4:1], channel[0], column_q[4:3]};
  wire [49:0] word_new  = {word_bank, word_addr, point, left_q, up_right, up_left_q};

  // QUEUE UPDATE
  wire   [1:0] slot_now   = channel + cap_cnt;
  wire   [1:0] slot_next  = channel + cap_cnt + 2'd1;
  wire   [1:0] slot_ahead = channel + cap_cnt + 2'd3;
  wire         head_due   = hold & queue_valid_q[0] & (queue_q[49:48] == slot_now);
  wire         retire     = head_due & cap_en;
  wire         push       = word_done;
  wire   [3:0] valid_kept = retire ? {1'b0, queue_valid_q[3:1]} : queue_valid_q;
  wire [199:0] queue_kept = retire ? {50'd0, queue_q[199:50]} : queue_q;
  wire   [3:0] push_slot  = {valid_kept[2:0], 1'b1} & ~valid_kept;
  wire   [3:0] valid_next = cap_en ? (valid_kept | ({4{push}} & push_slot)) : 4'd0;
  reg  [199:0] queue_next;
  integer      slot;

  always @(*) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      queue_next[50*slot +: 50] = (push & push_slot[slot]) ? word_new : queue_kept[50*slot +: 50];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= 4'd0;
    end else begin
      queue_valid_q <= valid_next;
    end
  end

  always @(posedge clk) begin
    queue_q <= queue_next;
  end

  // CAPTURE REQUEST
  // Raised from the head as it will stand in the next cycle, so that the
  // request names the word that is still oldest when its slot comes.
  reg cap_req_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      cap_req_q <= 1'b0;
    end else begin
      cap_req_q <= valid_next[0] & (queue_next[49:48] == slot_ahead);
    end
  end

  assign cap_req = cap_req_q;

  // WRITE PORT
  assign wr_en   = retire;
  assign wr_set  = cap_set;
  assign wr_bank = queue_q[49:48];
  assign wr_addr = queue_q[47:40];
  assign wr_data = {22'd0, queue_q[39:30], 22'd0, queue_q[29:20],
                    22'd0, queue_q[19:10], 22'd0, queue_q[9:0]};

  // NEXT WRITE
  // The channel loads its write port register one cycle ahead, so the head
  // of the next cycle is offered here. A stop of cap_en in the hold cycle
  // itself is not seen in time, and the word is then still written into the
  // capture set that was just stopped, which holds no frame any more.
  assign next_wr_en   = rst_n & valid_next[0] & (queue_next[49:48] == slot_next);
  assign next_wr_set  = cap_set;
  assign next_wr_bank = queue_next[49:48];
  assign next_wr_addr = queue_next[47:40];
  assign next_wr_data = {22'd0, queue_next[39:30], 22'd0, queue_next[29:20],
                         22'd0, queue_next[19:10], 22'd0, queue_next[9:0]};

  // FRAME TAGS
  reg       frame_start_q;
  reg       frame_end_q;
  reg       frame_good_q;
  reg [8:0] written_q;                  // words written in this frame

  always @(posedge clk) begin
    if (pop_start) begin
      written_q <= 9'd0;
    end else if (retire) begin
      written_q <= written_q + 9'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      frame_end_q   <= 1'b0;
      frame_good_q  <= 1'b0;
    end else begin
      frame_start_q <= pop_start;
      frame_end_q   <= pop_end;
      frame_good_q  <= pop_end & fifo_data[0] & (written_q == 9'd256);
    end
  end

  assign frame_start = frame_start_q;
  assign frame_end   = frame_end_q;
  assign frame_good  = frame_good_q;

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (~(push & queue_full & ~retire));
    end
  end

endmodule
