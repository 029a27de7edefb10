// Partial refinement grid of one peak over the channel's band of 16 map rows.
module bdd_refine #(
  parameter BUTTERFLIES = 2
) (
  input                         clk,
  input                         rst_n,
  input                         test_en,   // clock gates made in synthesis
  input                         hold,
  input                         start,
  input  [1:0]                  channel,
  input  [5:0]                  peak_row,
  input  [5:0]                  peak_col,
  input                         row_up,
  input                         col_up,
  input  [1:0]                  rd_slot,
  output                        rd_en,
  output [1:0]                  rd_bank,
  output [7:0]                  rd_addr,
  input                         rd_valid,
  input  [127:0]                rd_data,
  output [BUTTERFLIES-1:0]      mul_valid,
  output [16*BUTTERFLIES-1:0]   mul_x,
  output [16*BUTTERFLIES-1:0]   mul_w_re,
  output [16*BUTTERFLIES-1:0]   mul_w_im,
  input  [BUTTERFLIES-1:0]      prod_valid,
  input  [33*BUTTERFLIES-1:0]   prod_re,
  input  [33*BUTTERFLIES-1:0]   prod_im,
  output                        ref_valid,
  output [3:0]                  ref_index,
  output [39:0]                 ref_data,
  output                        done
);

  // Offset kinds, in the order in which the accumulators are kept:
  // 0 is +1, 1 is +2 or -2 (by the direction bit), 2 is -1 and 3 is 0.

  // A single butterfly takes the two lanes of every step one after the other.
  localparam SERIAL     = (BUTTERFLIES == 1) ? 1 : 0;
  localparam SPACING    = SERIAL ? 8 : 4;      // cycles between reads of one bank group
  localparam BURST_LAST = SERIAL ? 7 : 3;
  localparam Z_LAST     = SERIAL ? 15 : 7;
  localparam W_LAST     = SERIAL ? 255 : 127;

  wire advance = ~hold;

  // TILE READS
  // Tile row 8c+i is read in four groups of eight tiles, one group per
  // bank. Reads in a group are one burst apart, which keeps the slot phase,
  // and the next group starts one cycle later on the next bank. No read
  // waits for its slot, so the schedule is the same in every channel.
  reg        read_on;
  reg [2:0]  read_row;
  reg [4:0]  read_count;
  reg [1:0]  group_base;
  reg [3:0]  spacing;

  wire       read_first = read_count == 5'd0;
  wire [1:0] col_low = read_first ? rd_slot - read_row[1:0] : group_base + read_count[4:3];
  wire [4:0] read_col = {read_count[2:0], col_low};
  wire [1:0] read_bank = read_row[1:0] + col_low;

  wire issue = read_on & (read_first | (spacing == SPACING && read_bank == rd_slot));

  assign rd_en   = issue;
  assign rd_bank = read_bank;
  assign rd_addr = {channel, read_row, read_col[4:2]};

  reg [5:0] next_a0;
  reg [5:0] next_a1;
  reg [5:0] next_a2;
  reg       next_hit;

  wire [5:0] read_a0 = peak_col - {read_col, 1'b0};

  always @(posedge clk) begin
    if (advance && issue) begin
      next_a0 <= read_a0;
      next_a1 <= read_a0 - 6'd1;
      next_a2 <= read_a0 - 6'd2;
      next_hit <= read_col == peak_col[5:1];
    end
  end

  // ISSUE STATE
  reg        burst_on;
  reg [2:0]  burst_step;
  reg        z_on;
  reg        step_up;     // row_up in the Z phase, col_up otherwise
  reg [3:0]  z_step;
  reg [2:0]  z_row;

  // The next pair's first read goes out so that its tile lands on the last Z step.
  wire kick = z_on & (z_step == Z_LAST - 4) & (z_row != 3'd7);

  always @(posedge clk) begin
    if (!rst_n) begin
      read_on <= 1'b0;
    end else if (advance) begin
      if (start) begin
        read_on <= 1'b1;
        read_row <= 3'd0;
        read_count <= 5'd0;
      end else begin
        if (issue) begin
          read_count <= read_count + 5'd1;
          if (read_first) begin
            group_base <= col_low;
          end
          if (read_count == 5'd31) begin
            read_on <= 1'b0;
            read_row <= read_row + 3'd1;
          end
        end
        if (kick) begin
          read_on <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      if (issue) begin
        spacing <= 4'd1;
      end else if (spacing != SPACING) begin
        spacing <= spacing + 4'd1;
      end
    end
  end

  // TILE AND KERNEL INDICES
  // kernel_a0 is c0 - n for the tile's first column in the W phase and
  // r0 - m for the pair's first row in the Z phase.
  wire arrive = rd_valid & advance;

  reg [15:0] tile [0:3];
  reg [15:0] w_prime [0:7];   // row of the pair x kind
  reg [5:0]  kernel_a0;
  reg [5:0]  kernel_a1;
  reg [5:0]  kernel_a2;

  // RESULT STATE
  reg        res_z;
  reg [7:0]  res_count;
  reg [2:0]  res_row;
  reg        convert;
  reg        out_on;
  reg [3:0]  out_index;
  reg [1:0]  out_row_kind;
  reg [1:0]  out_col_kind;

  wire       owned = peak_row[5:4] == channel;
  wire [5:0] row_a0 = peak_row - {channel, res_row, 1'b0};

  always @(posedge clk) begin
    if (advance) begin
      if (arrive) begin
        tile[0] <= rd_data[15:0];
        tile[1] <= rd_data[47:32];
        tile[2] <= rd_data[79:64];
        tile[3] <= rd_data[111:96];
        kernel_a0 <= next_a0;
        kernel_a1 <= next_a1;
        kernel_a2 <= next_a2;
      end else if (convert) begin
        kernel_a0 <= row_a0;
        kernel_a1 <= row_a0 - 6'd1;
        kernel_a2 <= row_a0 - 6'd2;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      burst_on <= 1'b0;
      z_on <= 1'b0;
      step_up <= col_up;
    end else if (advance) begin
      if (start) begin
        burst_on <= 1'b0;
        z_on <= 1'b0;
        step_up <= col_up;
      end else begin
        if (arrive) begin
          burst_on <= 1'b1;
          burst_step <= 3'd0;
        end else if (burst_on) begin
          burst_step <= burst_step + 3'd1;
          if (burst_step == BURST_LAST) begin
            burst_on <= 1'b0;
          end
        end
        if (convert) begin
          z_on <= 1'b1;
          step_up <= row_up;
          z_step <= 4'd0;
          z_row <= res_row;
        end else if (z_on) begin
          z_step <= z_step + 4'd1;
          if (z_step == Z_LAST) begin
            z_on <= 1'b0;
            step_up <= col_up;
          end
        end
      end
    end
  end

  // MULTIPLIER OPERANDS
  // Both lanes take the same kernel pair. In the W phase they hold the two
  // rows of one tile column, in the Z phase two values of one W' row.
  wire [2:0] burst_code = SERIAL ? burst_step : {burst_step[1:0], 1'b0};   // {e, b, lane}
  wire [3:0] z_code = SERIAL ? z_step : {z_step[2:0], 1'b0};               // {e, h, b, lane}
  wire       step_on = burst_on | z_on;
  wire       step_e = z_on ? z_code[3] : burst_code[2];
  wire       step_b = z_on ? z_code[1] : burst_code[1];
  wire       step_lane = z_on ? z_code[0] : burst_code[0];
  wire       step_h = z_code[2];
  wire [5:0] index_e = step_e ? kernel_a1 : kernel_a0;
  wire [5:0] index_f = step_e ? kernel_a2 : kernel_a1;

  wire [15:0] kernel_plus;
  wire [15:0] kernel_two;
  wire [15:0] kernel_minus;

  bdd_kernel_rom u_kernel_plus (
    .q  ({index_e, 2'b01}),
    .dq (kernel_plus)
  );

  bdd_kernel_rom u_kernel_two (
    .q  ({step_up ? index_e : index_f, 2'b10}),
    .dq (kernel_two)
  );

  bdd_kernel_rom u_kernel_minus (
    .q  ({index_f, 2'b11}),
    .dq (kernel_minus)
  );

  wire [15:0] lane0_x = z_on ? w_prime[{step_e, step_h, 1'b0}] : tile[{1'b0, step_e}];
  wire [15:0] lane1_x = z_on ? w_prime[{step_e, step_h, 1'b1}] : tile[{1'b1, step_e}];

  reg        operand_valid;
  reg [15:0] operand_x0;
  reg [15:0] operand_x1;
  reg [15:0] operand_re;
  reg [15:0] operand_im;

  always @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else if (advance) begin
      operand_valid <= step_on & ~start;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      operand_x0 <= step_lane ? lane1_x : lane0_x;
      operand_x1 <= lane1_x;
      operand_re <= step_b ? kernel_minus : kernel_plus;
      operand_im <= step_b ? 16'd0 : kernel_two;
    end
  end

  wire [65:0] lane_re;   // {lane 1, lane 0}
  wire [65:0] lane_im;

  assign mul_valid = {BUTTERFLIES{operand_valid}};

  generate
    if (SERIAL) begin : single
      assign mul_x    = operand_x0;
      assign mul_w_re = operand_re;
      assign mul_w_im = operand_im;
      assign lane_re  = {prod_re, prod_re};
      assign lane_im  = {prod_im, prod_im};
    end else begin : pair
      assign mul_x    = {operand_x1, operand_x0};
      assign mul_w_re = {operand_re, operand_re};
      assign mul_w_im = {operand_im, operand_im};
      assign lane_re  = prod_re[65:0];
      assign lane_im  = prod_im[65:0];
    end
  endgenerate

  // ACCUMULATORS
  // Sums are kept in 32 bits, which is exact for any map: the kernel's
  // absolute values add up to at most 51,922 over 64 columns and 41,908
  // over a band of 16 rows, so |W| and |Z| stay below 2^31. W accumulators
  // restart at 8192, so that the rounding to W' is a plain shift.
  //
  // Each adder owns a ring that rotates by one on every product it takes,
  // so the accumulator due next is always at the front and the adder
  // needs no read select. Rows end with every ring back in place.
  //
  // To keep the add to 16 bits per cycle, every accumulator holds
  // {carry, high half, low half}. The carry out of the low half is added
  // into the high half on the accumulator's next product, and resolve()
  // folds a carry still pending when the sum is read.
  reg [32:0] w_ring0 [0:1];   // W lane 0, kinds 0 and 2
  reg [32:0] w_ring2 [0:1];   // W lane 1, kinds 0 and 2
  reg [32:0] w_kind1 [0:1];   // W lanes 0 and 1, kind 1
  reg [32:0] z_ring0 [0:3];   // Z columns 0 and 2 for row kinds 0 and 2
  reg [32:0] z_ring1 [0:1];   // Z columns 0 and 2 for row kind 1
  reg [32:0] z_ring2 [0:3];   // Z columns 1 and 3 for row kinds 0 and 2
  reg [32:0] z_ring3 [0:1];   // Z columns 1 and 3 for row kind 1
  reg [15:0] center [0:3];    // W' of the peak row, when this channel owns it

  wire        take = prod_valid[0] & advance;
  wire        res_b = SERIAL ? res_count[1] : res_count[0];
  wire        res_lane = SERIAL & res_count[0];
  wire        take0 = take & ~res_lane;
  wire        take1 = take & (res_lane | ~SERIAL);
  wire [31:0] p0_re = lane_re[31:0];
  wire [31:0] p0_im = lane_im[31:0];
  wire [31:0] p1_re = lane_re[64:33];
  wire [31:0] p1_im = lane_im[64:33];

  function [32:0] accumulate;
    input [32:0] sum;
    input [31:0] product;
    reg   [16:0] low;
    reg   [15:0] high;
    begin
      low = {1'b0, sum[15:0]} + {1'b0, product[15:0]};
      high = sum[31:16] + product[31:16] + {15'd0, sum[32]};
      accumulate = {low[16], high, low[15:0]};
    end
  endfunction

  function [31:0] resolve;
    input [32:0] sum;
    begin
      resolve = {sum[31:16] + {15'd0, sum[32]}, sum[15:0]};
    end
  endfunction

  // W and Z have their own adders, so the phase bit only steers the enables.
  wire [32:0] w_sum0 = accumulate(w_ring0[0], p0_re);
  wire [32:0] w_sum1 = accumulate(w_kind1[0], p0_im);
  wire [32:0] w_sum2 = accumulate(w_ring2[0], p1_re);
  wire [32:0] w_sum3 = accumulate(w_kind1[1], p1_im);
  wire [32:0] z_sum0 = accumulate(z_ring0[0], p0_re);
  wire [32:0] z_sum1 = accumulate(z_ring1[0], p0_im);
  wire [32:0] z_sum2 = accumulate(z_ring2[0], p1_re);
  wire [32:0] z_sum3 = accumulate(z_ring3[0], p1_im);

  function [15:0] saturate;
    input [31:0] value;
    begin
      if (&value[31:29] || ~|value[31:29]) begin
        saturate = value[29:14];
      end else if (value[31]) begin
        saturate = 16'h8000;
      end else begin
        saturate = 16'h7fff;
      end
    end
  endfunction

  // W SUMS
  always @(posedge clk) begin
    if (advance) begin
      if (start || convert) begin
        w_ring0[0] <= 33'd8192;
        w_ring0[1] <= 33'd8192;
        w_kind1[0] <= 33'd8192;
      end else if (take0 && !res_z) begin
        w_ring0[0] <= w_ring0[1];
        w_ring0[1] <= w_sum0;
        if (!res_b) begin
          w_kind1[0] <= w_sum1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      if (start || convert) begin
        w_ring2[0] <= 33'd8192;
        w_ring2[1] <= 33'd8192;
        w_kind1[1] <= 33'd8192;
      end else if (take1 && !res_z) begin
        w_ring2[0] <= w_ring2[1];
        w_ring2[1] <= w_sum2;
        if (!res_b) begin
          w_kind1[1] <= w_sum3;
        end
      end
    end
  end

  // Z SUMS
  always @(posedge clk) begin
    if (advance) begin
      if (start) begin
        z_ring0[0] <= 33'd0;
        z_ring0[1] <= 33'd0;
        z_ring0[2] <= 33'd0;
        z_ring0[3] <= 33'd0;
        z_ring1[0] <= 33'd0;
        z_ring1[1] <= 33'd0;
      end else if (take0 && res_z) begin
        z_ring0[0] <= z_ring0[1];
        z_ring0[1] <= z_ring0[2];
        z_ring0[2] <= z_ring0[3];
        z_ring0[3] <= z_sum0;
        if (!res_b) begin
          z_ring1[0] <= z_ring1[1];
          z_ring1[1] <= z_sum1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      if (start) begin
        z_ring2[0] <= 33'd0;
        z_ring2[1] <= 33'd0;
        z_ring2[2] <= 33'd0;
        z_ring2[3] <= 33'd0;
        z_ring3[0] <= 33'd0;
        z_ring3[1] <= 33'd0;
      end else if (take1 && res_z) begin
        z_ring2[0] <= z_ring2[1];
        z_ring2[1] <= z_ring2[2];
        z_ring2[2] <= z_ring2[3];
        z_ring2[3] <= z_sum2;
        if (!res_b) begin
          z_ring3[0] <= z_ring3[1];
          z_ring3[1] <= z_sum3;
        end
      end
    end
  end

  // W' OF THE FINISHED ROW PAIR
  // The zero offset needs no sum. Its W' entries take map(m, c0) straight
  // from the tile that holds column c0. That tile can arrive at the end of
  // the last Z step of the previous pair, which still reads the old value.
  wire [15:0] short_first [0:2];
  wire [15:0] short_second [0:2];

  assign short_first[0] = saturate(resolve(w_ring0[0]));
  assign short_first[1] = saturate(resolve(w_kind1[0]));
  assign short_first[2] = saturate(resolve(w_ring0[1]));
  assign short_second[0] = saturate(resolve(w_ring2[0]));
  assign short_second[1] = saturate(resolve(w_kind1[1]));
  assign short_second[2] = saturate(resolve(w_ring2[1]));

  always @(posedge clk) begin
    if (advance) begin
      if (arrive && next_hit) begin
        w_prime[3] <= peak_col[0] ? rd_data[47:32] : rd_data[15:0];
        w_prime[7] <= peak_col[0] ? rd_data[111:96] : rd_data[79:64];
      end
      if (convert) begin
        w_prime[0] <= short_first[0];
        w_prime[1] <= short_first[1];
        w_prime[2] <= short_first[2];
        w_prime[4] <= short_second[0];
        w_prime[5] <= short_second[1];
        w_prime[6] <= short_second[2];
        if (owned && peak_row[3:1] == res_row) begin
          center[0] <= peak_row[0] ? short_second[0] : short_first[0];
          center[1] <= peak_row[0] ? short_second[1] : short_first[1];
          center[2] <= peak_row[0] ? short_second[2] : short_first[2];
          center[3] <= peak_row[0] ? w_prime[7] : w_prime[3];
        end
      end
    end
  end

  // RESULT COUNTING
  // Products come back in issue order, so counting strobes tells which
  // accumulators they belong to whatever the multiplier latency.
  always @(posedge clk) begin
    if (!rst_n) begin
      convert <= 1'b0;
      out_on <= 1'b0;
    end else if (advance) begin
      convert <= 1'b0;
      if (start) begin
        res_z <= 1'b0;
        res_count <= 8'd0;
        res_row <= 3'd0;
        out_on <= 1'b0;
      end else if (convert) begin
        res_z <= 1'b1;
        res_count <= 8'd0;
      end else if (take) begin
        res_count <= res_count + 8'd1;
        if (!res_z && res_count == W_LAST) begin
          convert <= 1'b1;
        end
        if (res_z && res_count == Z_LAST) begin
          res_z <= 1'b0;
          res_count <= 8'd0;
          res_row <= res_row + 3'd1;
          if (res_row == 3'd7) begin
            out_on <= 1'b1;
            out_index <= 4'd0;
            out_row_kind <= row_up ? 2'd2 : 2'd1;
            out_col_kind <= col_up ? 2'd2 : 2'd1;
          end
        end
      end else if (out_on) begin
        out_index <= out_index + 4'd1;
        out_col_kind <= out_col_kind + 2'd1;
        if (out_index[1:0] == 2'd3) begin
          out_row_kind <= out_row_kind + 2'd1;
        end
        if (out_index == 4'd15) begin
          out_on <= 1'b0;
        end
      end
    end
  end

  // GRID OUTPUT
  // Row kinds 0 and 2 sit in the four-entry rings, kind 1 in the two-entry
  // rings and kind 3 is the zero-offset row. The kinds count along with
  // out_index from the offsets given by row_up and col_up.
  wire [1:0] out_place = {out_col_kind[1], out_row_kind[1]};

  wire [15:0] out_center = center[out_col_kind];
  wire [32:0] out_outer = out_col_kind[0] ? z_ring2[out_place] : z_ring0[out_place];
  wire [32:0] out_inner = out_col_kind[0] ? z_ring3[out_col_kind[1]] : z_ring1[out_col_kind[1]];

  // The pick and the carry fold take a cycle each, so ref_valid comes one
  // cycle after out_on in every channel alike.
  reg        pick_valid;
  reg [3:0]  pick_index;
  reg [32:0] pick_sum;

  always @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (advance) begin
      pick_valid <= out_on & ~start;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      pick_index <= out_index;
      if (out_row_kind == 2'd3) begin
        pick_sum <= owned ? {1'b0, {2{out_center[15]}}, out_center, 14'd0} : 33'd0;
      end else if (out_row_kind == 2'd1) begin
        pick_sum <= out_inner;
      end else begin
        pick_sum <= out_outer;
      end
    end
  end

  wire [31:0] out_value = resolve(pick_sum);

  reg        ref_valid_q;
  reg [3:0]  ref_index_q;
  reg [39:0] ref_data_q;
  reg        done_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ref_valid_q <= 1'b0;
      done_q <= 1'b0;
    end else if (advance) begin
      ref_valid_q <= pick_valid & ~start;
      done_q <= ref_valid_q & (ref_index_q == 4'd15) & ~start;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      ref_index_q <= pick_index;
      ref_data_q <= {{8{out_value[31]}}, out_value};
    end
  end

  assign ref_valid = ref_valid_q;
  assign ref_index = ref_index_q;
  assign ref_data  = ref_data_q;
  assign done      = done_q;

endmodule
