// Non-maximum suppression and threshold over the channel's quarter of the map.
module bdd_nms (
  input          clk,
  input          rst_n,
  input          test_en,   // clock gates made in synthesis
  input          hold,
  input          start,
  input  [1:0]   channel,
  input  [16:0]  threshold,
  input  [1:0]   rd_slot,
  output         rd_en,
  output [1:0]   rd_bank,
  output [7:0]   rd_addr,
  input          rd_valid,
  input  [127:0] rd_data,
  output         cand_valid,
  input          cand_ready,
  output [5:0]   cand_row,
  output [5:0]   cand_col,
  output [15:0]  cand_value,
  output         cand_row_up,
  output         cand_col_up,
  output         done
);

  // Reads in flight plus candidates waiting never exceed the queue depth,
  // so every candidate has a slot when cand_ready stays low. Seven covers
  // the loop from a read to the pop of its candidate, so a steady
  // cand_ready never stalls the reads.
  localparam DEPTH = 7;

  wire advance = ~hold;

  // STRIPS
  // The quarter is scanned in three strips of 7, 7 and 2 tile columns, each
  // read with one halo column on either side. Rows of 9 tiles follow each
  // other without a slot wait, and the line buffers only span 9 tiles.
  function [4:0] strip_first;   // first column read, relative to the quarter
    input [1:0] strip;
    begin
      case (strip)
        2'd0:    strip_first = 5'h1f;
        2'd1:    strip_first = 5'd6;
        default: strip_first = 5'd13;
      endcase
    end
  endfunction

  function [4:0] strip_last;
    input [1:0] strip;
    begin
      case (strip)
        2'd0:    strip_last = 5'd7;
        2'd1:    strip_last = 5'd14;
        default: strip_last = 5'd16;
      endcase
    end
  endfunction

  // READS
  reg        active;
  reg        issuing;
  reg [1:0]  read_strip;
  reg [4:0]  read_row;      // 0 to 17 from the halo row above the quarter
  reg [4:0]  read_col;      // relative to the quarter
  reg [2:0]  outstanding;
  reg        done_q;

  wire [4:0] tile_row = {channel[1], 4'd0} + read_row - 5'd1;
  wire [4:0] tile_col = {channel[0], 4'd0} + read_col;
  wire [1:0] bank = tile_row[1:0] + tile_col[1:0];
  wire       issue = issuing & (bank == rd_slot) & (outstanding != DEPTH);

  assign rd_en   = issue;
  assign rd_bank = bank;
  assign rd_addr = {tile_row, tile_col[4:2]};
  assign done    = done_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (advance) begin
      if (start) begin
        issuing <= 1'b1;
        read_strip <= 2'd0;
        read_row <= 5'd0;
        read_col <= strip_first(2'd0);
      end else if (issue) begin
        if (read_col == strip_last(read_strip)) begin
          read_row <= read_row + 5'd1;
          read_col <= strip_first(read_strip);
          if (read_row == 5'd17) begin
            read_row <= 5'd0;
            read_strip <= read_strip + 2'd1;
            read_col <= strip_first(read_strip + 2'd1);
            if (read_strip == 2'd2) begin
              issuing <= 1'b0;
            end
          end
        end else begin
          read_col <= read_col + 5'd1;
        end
      end
    end
  end

  // ARRIVAL POSITION
  wire arrive = rd_valid & advance;

  reg [1:0] window_strip;
  reg [4:0] window_row;
  reg [3:0] window_col;
  reg       evaluate;

  wire      narrow = window_strip == 2'd2;
  wire [3:0] col_end = narrow ? 4'd3 : 4'd8;

  always @(posedge clk) begin
    if (!rst_n) begin
      evaluate <= 1'b0;
    end else if (advance) begin
      evaluate <= arrive & ~start;
      if (start) begin
        window_strip <= 2'd3;
        window_row <= 5'd17;
        window_col <= 4'd8;
      end else if (arrive) begin
        if (window_col == col_end) begin
          window_col <= 4'd0;
          window_row <= window_row + 5'd1;
          if (window_row == 5'd17) begin
            window_row <= 5'd0;
            window_strip <= window_strip + 2'd1;
          end
        end else begin
          window_col <= window_col + 4'd1;
        end
      end
    end
  end

  // WINDOW AND LINE BUFFER
  // right is the tile just read, middle the one before it and left_* the
  // right column of the tile before that. The line holds bottom rows, and
  // the narrow strip takes them from a tap five entries in.
  reg [63:0] right;
  reg [63:0] middle;
  reg [15:0] left_top;
  reg [15:0] left_bottom;
  reg [31:0] line [0:7];
  reg [31:0] above_right;
  reg [31:0] above_middle;
  reg [15:0] above_left;

  always @(posedge clk) begin : window_update
    integer position;
    if (arrive) begin
      right <= {rd_data[111:96], rd_data[79:64], rd_data[47:32], rd_data[15:0]};
      middle <= right;
      left_top <= middle[31:16];
      left_bottom <= middle[63:48];
      for (position = 0; position < 7; position = position + 1) begin
        line[position] <= line[position + 1];
      end
      line[7] <= right[63:32];
      above_right <= narrow ? line[5] : line[0];
      above_middle <= above_right;
      above_left <= above_middle[31:16];
    end
  end

  // NEIGHBORHOOD
  // Rows: a is the row above the middle tile, t and b its own two rows.
  // Columns 0 to 3 run from the left tile's right point to the right tile's left point.
  wire signed [15:0] a0 = above_left;
  wire signed [15:0] a1 = above_middle[15:0];
  wire signed [15:0] a2 = above_middle[31:16];
  wire signed [15:0] a3 = above_right[15:0];
  wire signed [15:0] t0 = left_top;
  wire signed [15:0] t1 = middle[15:0];
  wire signed [15:0] t2 = middle[31:16];
  wire signed [15:0] t3 = right[15:0];
  wire signed [15:0] b0 = left_bottom;
  wire signed [15:0] b1 = middle[47:32];
  wire signed [15:0] b2 = middle[63:48];
  wire signed [15:0] b3 = right[47:32];

  // PENDING BOTTOM-ROW CANDIDATES
  // A bottom-row point that passed every test but the row below waits here
  // for one tile row, with its upper neighbour kept for the direction bit.
  reg [18:0] pending [0:8];   // {col_up, upper value, right point, flag}

  wire [18:0]        pending_head   = narrow ? pending[5] : pending[0];
  wire               pending_flag   = pending_head[0];
  wire               pending_which  = pending_head[1];
  wire signed [15:0] pending_up     = pending_head[17:2];
  wire               pending_col_up = pending_head[18];

  // COMPARISONS
  wire signed [17:0] limit = {1'b0, threshold};
  wire signed [17:0] t1_wide = {{2{t1[15]}}, t1};
  wire signed [17:0] t2_wide = {{2{t2[15]}}, t2};
  wire signed [17:0] b1_wide = {{2{b1[15]}}, b1};
  wire signed [17:0] b2_wide = {{2{b2[15]}}, b2};

  // Six comparisons across the left tile boundary were made one tile
  // earlier against the same points, so their results are carried over.
  reg carry_t1_gt_a0;
  reg carry_t1_gt_t0;
  reg carry_b0_gt_t1;
  reg carry_t0_gt_a1;
  reg carry_b1_gt_t0;
  reg carry_b1_gt_b0;

  wire t1_gt_a0 = carry_t1_gt_a0;
  wire t1_gt_a1 = t1 > a1;
  wire t1_gt_a2 = t1 > a2;
  wire t1_gt_t0 = carry_t1_gt_t0;
  wire t2_gt_t1 = t2 > t1;
  wire b0_gt_t1 = carry_b0_gt_t1;
  wire b1_gt_t1 = b1 > t1;
  wire b2_gt_t1 = b2 > t1;
  wire t2_gt_a1 = t2 > a1;
  wire t2_gt_a2 = t2 > a2;
  wire t2_gt_a3 = t2 > a3;
  wire t3_gt_t2 = t3 > t2;
  wire b1_gt_t2 = b1 > t2;
  wire b2_gt_t2 = b2 > t2;
  wire b3_gt_t2 = b3 > t2;
  wire t0_gt_a1 = carry_t0_gt_a1;
  wire t3_gt_a2 = t3 > a2;
  wire b1_gt_t0 = carry_b1_gt_t0;
  wire b1_gt_b0 = carry_b1_gt_b0;
  wire b2_gt_b1 = b2 > b1;
  wire b2_gt_t3 = b2 > t3;
  wire b3_gt_b2 = b3 > b2;

  always @(posedge clk) begin
    if (evaluate && advance) begin
      carry_t1_gt_a0 <= t3_gt_a2;
      carry_t1_gt_t0 <= t3_gt_t2;
      carry_b0_gt_t1 <= b2_gt_t3;
      carry_t0_gt_a1 <= t2_gt_a3;
      carry_b1_gt_t0 <= b3_gt_t2;
      carry_b1_gt_b0 <= b3_gt_b2;
    end
  end

  // CANDIDATE TESTS
  wire middle_ok = window_col >= 4'd2;
  wire row_ok    = middle_ok & (window_row >= 5'd1) & (window_row <= 5'd16);
  wire final_ok  = (window_row >= 5'd2) & pending_flag;

  wire top_left = row_ok & (t1_wide >= limit)
                & t1_gt_a0 & t1_gt_a1 & t1_gt_a2 & t1_gt_t0
                & ~t2_gt_t1 & ~b0_gt_t1 & ~b1_gt_t1 & ~b2_gt_t1;
  wire top_right = row_ok & (t2_wide >= limit)
                 & t2_gt_a1 & t2_gt_a2 & t2_gt_a3 & t2_gt_t1
                 & ~t3_gt_t2 & ~b1_gt_t2 & ~b2_gt_t2 & ~b3_gt_t2;
  wire above_first = final_ok & ~pending_which & ~t0_gt_a1 & ~t1_gt_a1 & ~t2_gt_a1;
  wire above_second = final_ok & pending_which & ~t1_gt_a2 & ~t2_gt_a2 & ~t3_gt_a2;
  wire bottom_left = row_ok & (b1_wide >= limit)
                   & b1_gt_t0 & b1_gt_t1 & b1_gt_t2 & b1_gt_b0 & ~b2_gt_b1;
  wire bottom_right = row_ok & (b2_wide >= limit)
                    & b2_gt_t1 & b2_gt_t2 & b2_gt_t3 & b2_gt_b1 & ~b3_gt_b2;

  // POSITION
  reg [3:0] strip_base;

  always @(*) begin
    case (window_strip)
      2'd0:    strip_base = 4'd0;
      2'd1:    strip_base = 4'd7;
      default: strip_base = 4'd14;
    endcase
  end

  wire [3:0] middle_col = strip_base + window_col - 4'd2;
  wire [3:0] row_top    = window_row[3:0] - 4'd1;
  wire [3:0] row_above  = window_row[3:0] - 4'd2;

  // SELECTION
  // At most one of the four tests holds, since any two of their points are
  // neighbours. Both possible candidates are registered with the test
  // results, and the choice between them is made after the register, so
  // the late test results drive no wide mux.
  wire               top_second = t2_gt_t1;
  wire signed [15:0] top_value = top_second ? t2 : t1;
  wire               top_row_up = top_second ? b2 > a2 : b1 > a1;
  wire               top_col_up = top_second ? t3 > t1 : t2 > t0;
  wire signed [15:0] above_value = pending_which ? a2 : a1;
  wire signed [15:0] below_value = pending_which ? t2 : t1;
  wire               above_row_up = below_value > pending_up;

  wire        bottom_second = b2_gt_b1;
  wire [18:0] pending_new = {bottom_second ? b3 > b1 : b2 > b0,
                             bottom_second ? t2 : t1,
                             bottom_second,
                             bottom_left | bottom_right};

  always @(posedge clk) begin : pending_update
    integer position;
    if (evaluate && advance) begin
      for (position = 0; position < 8; position = position + 1) begin
        pending[position] <= pending[position + 1];
      end
      pending[8] <= pending_new;
    end
  end

  // RESULT STAGE
  reg        result_valid;
  reg        result_found;
  reg        result_above;
  reg [18:0] result_top;     // {row_up, col_up, right point, value}
  reg [18:0] result_pend;
  reg [11:0] result_place;   // {middle column, row above, top row}

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (advance) begin
      result_valid <= evaluate & ~start;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      result_found <= top_left | top_right | above_first | above_second;
      result_above <= above_first | above_second;
      result_top <= {top_row_up, top_col_up, top_second, top_value};
      result_pend <= {above_row_up, pending_col_up, pending_which, above_value};
      result_place <= {middle_col, row_above, row_top};
    end
  end

  wire [18:0] chosen = result_above ? result_pend : result_top;
  wire [4:0]  chosen_row = result_above ? {result_place[7:4], 1'b1} : {result_place[3:0], 1'b0};
  wire [4:0]  chosen_col = {result_place[11:8], chosen[16]};
  wire [27:0] result = {chosen[18:17], chosen[15:0], chosen_col, chosen_row};

  // CANDIDATE QUEUE
  // Slot 0 drives the cand_ ports. Slots fill from 0 upwards and shift down
  // on a pop. Positions are kept within the quarter.
  reg [DEPTH-1:0] slot_valid;
  reg [27:0]      slot [0:DEPTH-1];   // {row_up, col_up, value, col, row}

  wire pop  = slot_valid[0] & cand_ready;
  wire push = result_valid & result_found & advance;

  wire [DEPTH:0] upper_valid = {1'b0, slot_valid};
  wire [DEPTH:0] lower_valid = {slot_valid, 1'b1};

  always @(posedge clk) begin : queue_update
    integer position;
    for (position = 0; position < DEPTH; position = position + 1) begin
      if (!rst_n || (advance && start)) begin
        slot_valid[position] <= 1'b0;
      end else if (pop) begin
        slot_valid[position] <= upper_valid[position + 1] | (push & slot_valid[position]);
      end else if (push && lower_valid[position]) begin
        slot_valid[position] <= 1'b1;
      end
      if (pop) begin
        if (upper_valid[position + 1]) begin
          slot[position] <= slot[(position + 1) % DEPTH];
        end else begin
          slot[position] <= result;
        end
      end else if (push && lower_valid[position] && !slot_valid[position]) begin
        slot[position] <= result;
      end
    end
  end

  assign cand_valid  = slot_valid[0];
  assign cand_row    = {channel[1], slot[0][4:0]};
  assign cand_col    = {channel[0], slot[0][9:5]};
  assign cand_value  = slot[0][25:10];
  assign cand_col_up = slot[0][26];
  assign cand_row_up = slot[0][27];

  // COMPLETION
  wire settled = result_valid & ~result_found & advance;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      outstanding <= 3'd0;
      done_q <= 1'b0;
    end else if (advance) begin
      done_q <= 1'b0;
      if (start) begin
        active <= 1'b1;
        outstanding <= 3'd0;
      end else begin
        outstanding <= outstanding + {2'd0, issue} - {2'd0, settled} - {2'd0, pop};
        if (active && !issuing && outstanding == 3'd0) begin
          active <= 1'b0;
          done_q <= 1'b1;
        end
      end
    end else begin
      outstanding <= outstanding - {2'd0, pop};
    end
  end

endmodule
