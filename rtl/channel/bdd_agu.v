// Tile schedule, operand staging and write-back of the FFT and hybrid passes.
module bdd_agu #(
  parameter BUTTERFLIES = 2
) (
  input          clk,
  input          rst_n,
  input          test_en,   // clock gates made in synthesis
  input          hold,
  input  [1:0]   channel,
  input          start,
  input  [2:0]   op,
  input  [2:0]   pass,
  input  [1:0]   shift,
  input  [1:0]   src_set,
  input  [1:0]   dst_set,
  output         rd_en,
  output [1:0]   rd_set,
  output [1:0]   rd_bank,
  output [7:0]   rd_addr,
  input          rd_valid,
  input  [127:0] rd_data,
  output                       bf_valid,
  output [1:0]                 bf_mode,
  output [32*BUTTERFLIES-1:0]  bf_a,        // butterfly 1 in the upper half
  output [32*BUTTERFLIES-1:0]  bf_b,
  output [32*BUTTERFLIES-1:0]  bf_w,
  output [5*BUTTERFLIES-1:0]   bf_k,
  output                       bf_inverse,
  output [5*BUTTERFLIES-1:0]   bf_shift,
  input                        bf_out_valid,
  input  [32*BUTTERFLIES-1:0]  bf_out_a,
  input  [32*BUTTERFLIES-1:0]  bf_out_b,
  output         hyb_valid,
  output [63:0]  hyb_point,
  input          hyb_out_valid,
  input  [63:0]  hyb_out_point,
  input  [31:0]  hyb_out_gain,
  input  [9:0]   hyb_out_shift,
  output         wr_en,
  output [1:0]   wr_set,
  output [1:0]   wr_bank,
  output [7:0]   wr_addr,
  output [127:0] wr_data,
  output         wr_last
);

  localparam [2:0] OP_FWD_COL = 3'd1;
  localparam [2:0] OP_HYB_MUL = 3'd2;
  localparam [2:0] OP_HYB_SCALE = 3'd3;
  localparam [2:0] OP_INV_COL = 3'd5;

  localparam [1:0] MODE_DIF = 2'd0;
  localparam [1:0] MODE_DIT = 2'd1;
  localparam [1:0] MODE_MUL = 2'd2;

  localparam [1:0] TEMPLATE_SET = 2'd3;

  // Block exponent shift rnd(v, s), computed as (v >> s) plus the last bit shifted out
  function automatic [15:0] round_shift;
    input [15:0] value;
    input [1:0]  amount;
    begin
      case (amount)
        2'd1: round_shift = {value[15], value[15:1]} + {15'd0, value[0]};
        2'd2: round_shift = {value[15], value[15], value[15:2]} + {15'd0, value[1]};
        default: round_shift = value;
      endcase
    end
  endfunction

  function automatic [15:0] neg16;
    input [15:0] value;
    begin
      if (value == 16'h8000) begin
        neg16 = 16'h7fff;
      end else begin
        neg16 = ~value + 16'd1;
      end
    end
  endfunction

  // In pair mode bit 0 of the count selects the partner tile and moves to
  // bit e of the tile index, so partners are read in consecutive cycles.
  function automatic [4:0] partner_order;
    input [4:0] count;
    input [2:0] distance_log;
    begin
      case (distance_log)
        3'd1: partner_order = {count[4:2], count[0], count[1]};
        3'd2: partner_order = {count[4:3], count[0], count[2:1]};
        3'd3: partner_order = {count[4], count[0], count[3:1]};
        3'd4: partner_order = {count[0], count[4:1]};
        default: partner_order = count;
      endcase
    end
  endfunction

  function automatic [4:0] twiddle_index;
    input [3:0] pair;
    input       point;
    input [2:0] distance_log;
    begin
      twiddle_index = {pair, point} << (3'd4 - distance_log);
    end
  endfunction

  // PASS CONFIGURATION
  reg       running;
  reg [2:0] op_q;
  reg       column;
  reg       inverse;
  reg       hybrid;
  reg       in_tile;
  reg [2:0] distance_log;
  reg [1:0] shift_q;
  reg [1:0] src_q;
  reg [1:0] dst_q;

  wire scale_pass = hybrid & op_q[0];
  wire mul_pass = hybrid & ~op_q[0];
  wire pair_mode = ~hybrid & ~in_tile;

  always @(posedge clk) begin
    if (!hold && start) begin
      op_q <= op;
      column <= (op == OP_FWD_COL) | (op == OP_INV_COL);
      inverse <= op[2];
      hybrid <= (op == OP_HYB_MUL) | (op == OP_HYB_SCALE);
      shift_q <= shift;
      src_q <= src_set;
      dst_q <= dst_set;
      if (op[2]) begin
        in_tile <= (pass == 3'd0);
        distance_log <= pass - 3'd1;
      end else begin
        in_tile <= (pass == 3'd5);
        distance_log <= 3'd4 - pass;
      end
    end
  end

  // STEP ENABLES
  // With one butterfly the schedule below advances every second cycle, in
  // the cycles with phase set, and read data is taken in the cycles between.
  // A read returns after an odd number of cycles (three), so it always lands
  // in a cycle between steps.
  wire issue_slot;
  wire return_slot;

  generate
    if (BUTTERFLIES == 1) begin : g_phase
      reg phase;

      always @(posedge clk) begin
        if (!rst_n) begin
          phase <= 1'b0;
        end else if (!hold) begin
          phase <= start | (running & ~phase);
        end
      end

      assign issue_slot = phase;
      assign return_slot = ~phase;
    end else begin : g_every_cycle
      assign issue_slot = 1'b1;
      assign return_slot = 1'b1;
    end
  endgenerate

  wire step = !hold & (issue_slot | start);
  wire return_step = !hold & return_slot;

  // READ SCHEDULE
  reg       reading;
  reg [8:0] read_count;

  wire [8:0] read_limit = hybrid ? 9'd511 : 9'd255;

  always @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= 9'd0;
    end else if (step) begin
      if (start) begin
        reading <= 1'b1;
        read_count <= 9'd0;
      end else if (reading) begin
        read_count <= read_count + 9'd1;
        if (read_count == read_limit) begin
          reading <= 1'b0;
        end
      end
    end
  end

  reg [4:0] read_row;
  reg [4:0] read_col;

  always @(*) begin
    if (hybrid) begin
      read_row = {read_count[8:6], channel};
      read_col = read_count[5:1];
    end else if (column) begin
      read_row = in_tile ? read_count[4:0] : partner_order(read_count[4:0], distance_log);
      read_col = {read_count[7:5], channel};
    end else begin
      read_row = {read_count[7:5], channel};
      read_col = in_tile ? read_count[4:0] : partner_order(read_count[4:0], distance_log);
    end
  end

  assign rd_en = reading & ~(scale_pass & read_count[0]) & issue_slot;
  assign rd_set = (mul_pass & read_count[0]) ? TEMPLATE_SET : src_q;
  assign rd_bank = read_row[1:0] + read_col[1:0];
  assign rd_addr = {read_row, read_col[4:2]};

  // READ DATA STAGE
  // Frame-set points take the block-exponent shift and template points are
  // conjugated here, so the butterflies see ready operands.
  reg         return_second;
  reg         staged_valid;
  reg         staged_second;
  reg [127:0] staged;

  wire template_return = mul_pass & return_second;

  always @(posedge clk) begin
    if (!rst_n) begin
      return_second <= 1'b0;
      staged_valid <= 1'b0;
      staged_second <= 1'b0;
    end else if (!hold) begin
      if (start) begin
        return_second <= 1'b0;
      end else if (return_slot & rd_valid & ~scale_pass) begin
        return_second <= ~return_second;
      end
      if (return_slot) begin
        staged_valid <= rd_valid & running;
        staged_second <= return_second & ~scale_pass;
      end
    end
  end

  genvar point;
  generate
    for (point = 0; point < 4; point = point + 1) begin : g_stage
      wire [15:0] data_re = rd_data[32*point+15:32*point];
      wire [15:0] data_im = rd_data[32*point+31:32*point+16];

      always @(posedge clk) begin
        if (return_step) begin
          if (template_return) begin
            staged[32*point+31:32*point] <= {neg16(data_im), data_re};
          end else begin
            staged[32*point+31:32*point] <= {round_shift(data_im, shift_q), round_shift(data_re, shift_q)};
          end
        end
      end
    end
  endgenerate

  // OPERAND STAGE
  reg [127:0] first_tile;
  reg         second_half;
  reg [3:0]   pair_count;

  wire pair_issue = staged_valid & staged_second & (pair_mode | mul_pass);
  wire tile_issue = staged_valid & in_tile & ~hybrid;
  wire scale_issue = staged_valid & scale_pass;

  always @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      pair_count <= 4'd0;
    end else if (step) begin
      if (start) begin
        second_half <= 1'b0;
        pair_count <= 4'd0;
      end else begin
        second_half <= pair_issue | scale_issue;
        if (second_half & pair_mode) begin
          pair_count <= pair_count + 4'd1;
        end
      end
    end
  end

  // The first tile of a pair waits here. Its low half is free after the
  // first half is issued and then holds the second tile's upper points.
  always @(posedge clk) begin
    if (step) begin
      if (staged_valid & ~staged_second) begin
        first_tile <= staged;
      end else if (pair_issue) begin
        first_tile[63:0] <= staged[127:64];
      end
    end
  end

  reg         issue_valid;
  reg [1:0]   issue_mode;
  reg [63:0]  issue_a;
  reg [63:0]  issue_b;
  reg [63:0]  issue_w;
  reg [9:0]   issue_k;
  reg [9:0]   issue_shift;

  always @(*) begin
    issue_valid = 1'b0;
    issue_mode = inverse ? MODE_DIT : MODE_DIF;
    issue_a = first_tile[127:64];
    issue_b = first_tile[63:0];
    issue_w = first_tile[63:0];
    issue_k = 10'd0;
    issue_shift = {5'd14, 5'd14};

    if (scale_pass) begin
      issue_valid = hyb_out_valid;
      issue_mode = MODE_MUL;
      issue_a = hyb_out_point;
      issue_w = {16'd0, hyb_out_gain[31:16], 16'd0, hyb_out_gain[15:0]};
      issue_shift = hyb_out_shift;
    end else if (tile_issue) begin
      issue_valid = 1'b1;
      if (column) begin
        issue_a = staged[63:0];
        issue_b = staged[127:64];
      end else begin
        issue_a = {staged[95:64], staged[31:0]};
        issue_b = {staged[127:96], staged[63:32]};
      end
    end else if (pair_issue) begin
      issue_valid = 1'b1;
      issue_a = first_tile[63:0];
      issue_b = staged[63:0];
      issue_w = staged[63:0];
      if (column) begin
        issue_k = {2{twiddle_index(pair_count, 1'b0, distance_log)}};
      end else begin
        issue_k = {twiddle_index(pair_count, 1'b1, distance_log), twiddle_index(pair_count, 1'b0, distance_log)};
      end
    end else if (second_half) begin
      issue_valid = 1'b1;
      if (column) begin
        issue_k = {2{twiddle_index(pair_count, 1'b1, distance_log)}};
      end else begin
        issue_k = {twiddle_index(pair_count, 1'b1, distance_log), twiddle_index(pair_count, 1'b0, distance_log)};
      end
    end

    if (mul_pass) begin
      issue_mode = MODE_MUL;
    end
  end

  // BUTTERFLY FEED
  // One butterfly takes the lower half of an issue in its step and the upper
  // half, kept here, in the cycle after. The hybrid output of a scale pass
  // is valid for one cycle only, so the upper half is always taken from
  // this register.
  generate
    if (BUTTERFLIES == 1) begin : g_split
      reg        upper_valid;
      reg [1:0]  upper_mode;
      reg [31:0] upper_a;
      reg [31:0] upper_b;
      reg [31:0] upper_w;
      reg [4:0]  upper_k;
      reg [4:0]  upper_shift;

      always @(posedge clk) begin
        if (!rst_n) begin
          upper_valid <= 1'b0;
        end else if (!hold & issue_slot) begin
          upper_valid <= issue_valid & running;
        end
      end

      always @(posedge clk) begin
        if (!hold & issue_slot) begin
          upper_mode <= issue_mode;
          upper_a <= issue_a[63:32];
          upper_b <= issue_b[63:32];
          upper_w <= issue_w[63:32];
          upper_k <= issue_k[9:5];
          upper_shift <= issue_shift[9:5];
        end
      end

      assign bf_valid = issue_slot ? (issue_valid & running) : upper_valid;
      assign bf_mode = issue_slot ? issue_mode : upper_mode;
      assign bf_a = issue_slot ? issue_a[31:0] : upper_a;
      assign bf_b = issue_slot ? issue_b[31:0] : upper_b;
      assign bf_w = issue_slot ? issue_w[31:0] : upper_w;
      assign bf_k = issue_slot ? issue_k[4:0] : upper_k;
      assign bf_shift = issue_slot ? issue_shift[4:0] : upper_shift;
    end else begin : g_pair
      assign bf_valid = issue_valid & running;
      assign bf_mode = issue_mode;
      assign bf_a = issue_a;
      assign bf_b = issue_b;
      assign bf_w = issue_w;
      assign bf_k = issue_k;
      assign bf_shift = issue_shift;
    end
  endgenerate

  assign bf_inverse = inverse;

  assign hyb_valid = (scale_issue | (scale_pass & second_half)) & issue_slot;
  assign hyb_point = second_half ? first_tile[127:64] : staged[63:0];

  // RESULT COLLECTOR
  // With one butterfly the lower and upper results of an issue arrive in
  // consecutive cycles. They are joined here and held until the next step
  // takes them, whichever cycle the last one lands in.
  wire        result_valid;
  wire [63:0] result_a;
  wire [63:0] result_b;

  generate
    if (BUTTERFLIES == 1) begin : g_collect
      reg        result_upper;
      reg        result_valid_q;
      reg [31:0] lower_a;
      reg [31:0] lower_b;
      reg [63:0] result_a_q;
      reg [63:0] result_b_q;

      wire result_in = bf_out_valid & running;

      always @(posedge clk) begin
        if (!rst_n) begin
          result_upper <= 1'b0;
          result_valid_q <= 1'b0;
        end else if (!hold) begin
          if (start) begin
            result_upper <= 1'b0;
            result_valid_q <= 1'b0;
          end else begin
            if (result_in) begin
              result_upper <= ~result_upper;
            end
            if (result_in & result_upper) begin
              result_valid_q <= 1'b1;
            end else if (issue_slot) begin
              result_valid_q <= 1'b0;
            end
          end
        end
      end

      always @(posedge clk) begin
        if (!hold & result_in) begin
          if (result_upper) begin
            result_a_q <= {bf_out_a, lower_a};
            result_b_q <= {bf_out_b, lower_b};
          end else begin
            lower_a <= bf_out_a;
            lower_b <= bf_out_b;
          end
        end
      end

      assign result_valid = result_valid_q;
      assign result_a = result_a_q;
      assign result_b = result_b_q;
    end else begin : g_direct
      assign result_valid = bf_out_valid;
      assign result_a = bf_out_a;
      assign result_b = bf_out_b;
    end
  endgenerate

  // WRITE-BACK
  // In pair mode the first tile leaves with the second half of the results
  // and its partner follows in the next cycle from the held halves.
  reg          out_second;
  reg          pending_b;
  reg  [63:0]  held_low;
  reg  [63:0]  held_high;
  reg  [7:0]   write_count;

  wire out_pair = pair_mode | hybrid;
  wire out_write = result_valid & running & (~out_pair | out_second);

  always @(posedge clk) begin
    if (!rst_n) begin
      out_second <= 1'b0;
      pending_b <= 1'b0;
      write_count <= 8'd0;
    end else if (step) begin
      if (start) begin
        out_second <= 1'b0;
        pending_b <= 1'b0;
        write_count <= 8'd0;
      end else begin
        if (result_valid & running & out_pair) begin
          out_second <= ~out_second;
        end
        pending_b <= out_write & pair_mode;
        if (wr_en) begin
          write_count <= write_count + 8'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (step) begin
      if (result_valid & ~out_second) begin
        held_low <= result_a;
        held_high <= result_b;
      end else if (result_valid) begin
        held_low <= result_b;
      end
    end
  end

  reg [127:0] write_word;

  always @(*) begin
    if (pending_b) begin
      write_word = {held_low, held_high};
    end else if (out_pair) begin
      write_word = {result_a, held_low};
    end else if (column) begin
      write_word = {result_b, result_a};
    end else begin
      write_word = {result_b[63:32], result_a[63:32], result_b[31:0], result_a[31:0]};
    end
  end

  reg [4:0] write_row;
  reg [4:0] write_col;

  always @(*) begin
    if (hybrid) begin
      write_row = {write_count[7:5], channel};
      write_col = write_count[4:0];
    end else if (column) begin
      write_row = in_tile ? write_count[4:0] : partner_order(write_count[4:0], distance_log);
      write_col = {write_count[7:5], channel};
    end else begin
      write_row = {write_count[7:5], channel};
      write_col = in_tile ? write_count[4:0] : partner_order(write_count[4:0], distance_log);
    end
  end

  assign wr_en = (out_write | pending_b) & issue_slot;
  assign wr_set = dst_q;
  assign wr_bank = write_row[1:0] + write_col[1:0];
  assign wr_addr = {write_row, write_col[4:2]};
  assign wr_data = write_word;
  assign wr_last = (write_count == 8'd255);

  // PASS STATE
  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (step) begin
      if (start) begin
        running <= 1'b1;
      end else if (wr_en & wr_last) begin
        running <= 1'b0;
      end
    end
  end

endmodule
