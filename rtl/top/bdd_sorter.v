// Sorted insertion array that keeps the 16 strongest candidates.
module bdd_sorter (
  input          clk,
  input          rst_n,
  input          test_en,
  input          seq_stall,
  input          clear,
  input  [3:0]   cand_valid,
  output [3:0]   cand_ready,
  input  [23:0]  cand_row,
  input  [23:0]  cand_col,
  input  [63:0]  cand_value,
  input  [3:0]   cand_row_up,
  input  [3:0]   cand_col_up,
  output         busy,
  output [4:0]   count,
  output         more,
  input  [3:0]   index,
  output [5:0]   entry_row,
  output [5:0]   entry_col,
  output         entry_row_up,
  output         entry_col_up,
  output [15:0]  entry_value
);

  // HANDSHAKE
  // Ready is registered, so it is granted a cycle ahead from the valid bits
  // and withheld when the next cycle is a hold cycle.
  reg  [3:0] ready_q;
  reg  [1:0] pointer;
  reg  [3:0] grant_next;
  reg  [1:0] rotated;
  wire [3:0] transfer;
  wire [3:0] requests;

  wire [1:0] transfer_next;

  assign transfer = cand_valid & ready_q;
  assign requests = cand_valid & ~transfer;

  assign transfer_next = transfer[0] ? 2'd1 : (transfer[1] ? 2'd2 : (transfer[2] ? 2'd3 : 2'd0));

  always @(*) begin : grant_select
    integer step;

    grant_next = 4'd0;
    for (step = 3; step >= 0; step = step - 1) begin
      rotated = pointer + step[1:0];
      if (requests[rotated]) begin
        grant_next = 4'd1 << rotated;
      end
    end
    if (requests == 4'd0) begin
      grant_next = transfer;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 4'd0;
      pointer <= 2'd0;
    end else begin
      if (seq_stall || clear) begin
        ready_q <= 4'd0;
      end else begin
        ready_q <= grant_next;
      end
      if (|transfer) begin
        pointer <= transfer_next;
      end
    end
  end

  // CANDIDATE CAPTURE
  reg [5:0]  select_row;
  reg [5:0]  select_col;
  reg [15:0] select_value;
  reg        select_row_up;
  reg        select_col_up;

  always @(*) begin : candidate_select
    integer channel;

    select_row    = 6'd0;
    select_col    = 6'd0;
    select_value  = 16'd0;
    select_row_up = 1'b0;
    select_col_up = 1'b0;
    for (channel = 0; channel < 4; channel = channel + 1) begin
      if (ready_q[channel]) begin
        select_row    = cand_row[6*channel +: 6];
        select_col    = cand_col[6*channel +: 6];
        select_value  = cand_value[16*channel +: 16];
        select_row_up = cand_row_up[channel];
        select_col_up = cand_col_up[channel];
      end
    end
  end

  reg        new_valid;
  reg [5:0]  new_row;
  reg [5:0]  new_col;
  reg [15:0] new_value;
  reg        new_row_up;
  reg        new_col_up;

  always @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= (|transfer) & ~clear;
    end
  end

  always @(posedge clk) begin
    new_row    <= select_row;
    new_col    <= select_col;
    new_value  <= select_value;
    new_row_up <= select_row_up;
    new_col_up <= select_col_up;
  end

  // SORTED ARRAY
  reg [5:0]  entry_row_q [0:15];
  reg [5:0]  entry_col_q [0:15];
  reg [15:0] entry_value_q [0:15];
  reg        entry_row_up_q [0:15];
  reg        entry_col_up_q [0:15];
  reg [15:0] entry_valid;
  reg [4:0]  count_q;

  reg        insert_valid;
  reg [15:0] insert_before;            // thermometer, insert at its first one
  reg [5:0]  insert_row;
  reg [5:0]  insert_col;
  reg [15:0] insert_value;
  reg        insert_row_up;
  reg        insert_col_up;

  // Keys compare as unsigned numbers: value with its sign bit inverted,
  // then row and column inverted, so lower positions rank higher.
  wire [27:0] new_key;
  wire [27:0] insert_key;
  reg  [27:0] entry_key [0:15];

  assign new_key    = {~new_value[15], new_value[14:0], ~new_row, ~new_col};
  assign insert_key = {~insert_value[15], insert_value[14:0], ~insert_row, ~insert_col};

  always @(*) begin : entry_keys
    integer slot;

    for (slot = 0; slot < 16; slot = slot + 1) begin
      entry_key[slot] = {~entry_value_q[slot][15], entry_value_q[slot][14:0], ~entry_row_q[slot], ~entry_col_q[slot]};
    end
  end

  // COMPARE
  // The candidate is compared with the array as it stands before the
  // insertion in flight, and the result is shifted by that insertion.
  reg  [15:0] above;
  reg  [15:0] above_adjusted;
  wire        above_insert;
  wire [15:0] above_previous;
  wire [15:0] insert_previous;

  assign above_insert    = new_key > insert_key;
  assign above_previous  = {above[14:0], 1'b0};
  assign insert_previous = {insert_before[14:0], 1'b0};

  always @(*) begin : compare
    integer slot;

    for (slot = 0; slot < 16; slot = slot + 1) begin
      above[slot] = ~entry_valid[slot] | (new_key > entry_key[slot]);
    end
  end

  always @(*) begin : compare_adjust
    integer slot;

    for (slot = 0; slot < 16; slot = slot + 1) begin
      if (!insert_valid || !insert_before[slot]) begin
        above_adjusted[slot] = above[slot];
      end else if (!insert_previous[slot]) begin
        above_adjusted[slot] = above_insert;
      end else begin
        above_adjusted[slot] = above_previous[slot];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= new_valid & ~clear;
    end
  end

  always @(posedge clk) begin
    insert_before <= above_adjusted;
    insert_row    <= new_row;
    insert_col    <= new_col;
    insert_value  <= new_value;
    insert_row_up <= new_row_up;
    insert_col_up <= new_col_up;
  end

  // INSERT
  wire array_clock;

  bdd_clock_gate u_array_gate (
    .clk     (clk),
    .enable  (insert_valid | clear),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (array_clock)
  );

  wire [15:0] valid_previous;

  assign valid_previous = {entry_valid[14:0], 1'b1};

  always @(posedge array_clock) begin : valid_update
    integer slot;

    if (!rst_n) begin
      entry_valid <= 16'd0;
    end else if (clear) begin
      entry_valid <= 16'd0;
    end else if (insert_valid) begin
      for (slot = 0; slot < 16; slot = slot + 1) begin
        if (insert_before[slot]) begin
          entry_valid[slot] <= valid_previous[slot] | ~insert_previous[slot];
        end
      end
    end
  end

  genvar position;

  generate
    for (position = 0; position < 16; position = position + 1) begin : g_entry
      if (position == 0) begin : g_first
        always @(posedge array_clock) begin
          if (insert_valid && insert_before[0]) begin
            entry_row_q[0]    <= insert_row;
            entry_col_q[0]    <= insert_col;
            entry_value_q[0]  <= insert_value;
            entry_row_up_q[0] <= insert_row_up;
            entry_col_up_q[0] <= insert_col_up;
          end
        end
      end else begin : g_rest
        always @(posedge array_clock) begin
          if (insert_valid && insert_before[position]) begin
            if (insert_before[position-1]) begin
              entry_row_q[position]    <= entry_row_q[position-1];
              entry_col_q[position]    <= entry_col_q[position-1];
              entry_value_q[position]  <= entry_value_q[position-1];
              entry_row_up_q[position] <= entry_row_up_q[position-1];
              entry_col_up_q[position] <= entry_col_up_q[position-1];
            end else begin
              entry_row_q[position]    <= insert_row;
              entry_col_q[position]    <= insert_col;
              entry_value_q[position]  <= insert_value;
              entry_row_up_q[position] <= insert_row_up;
              entry_col_up_q[position] <= insert_col_up;
            end
          end
        end
      end
    end
  endgenerate

  // COUNT
  always @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 5'd0;
    end else if (clear) begin
      count_q <= 5'd0;
    end else if (insert_valid && insert_before[15] && !entry_valid[15]) begin
      count_q <= count_q + 5'd1;
    end
  end

  // OVERFLOW
  // A candidate that arrives with all 16 entries in use sets the flag,
  // whether it is kept or not.
  reg more_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      more_q <= 1'b0;
    end else if (clear) begin
      more_q <= 1'b0;
    end else if (insert_valid && entry_valid[15]) begin
      more_q <= 1'b1;
    end
  end

  assign cand_ready   = ready_q;
  assign busy         = new_valid | insert_valid;
  assign count        = count_q;
  assign more         = more_q;
  assign entry_row    = entry_row_q[index];
  assign entry_col    = entry_col_q[index];
  assign entry_row_up = entry_row_up_q[index];
  assign entry_col_up = entry_col_up_q[index];
  assign entry_value  = entry_value_q[index];

endmodule
