// Pipelined 16x16 complex multiplier with exact products and rounded, saturated results.
module bdd_cmul (
  input             clk,
  input             rst_n,
  input             in_valid,
  input      [15:0] x_re,
  input      [15:0] x_im,
  input      [15:0] w_re,
  input      [15:0] w_im,
  input             w_conj,      // use (w_re, -w_im)
  input      [4:0]  shift,
  output            prod_valid,
  output     [32:0] prod_re,
  output     [32:0] prod_im,
  output            out_valid,
  output     [15:0] out_re,
  output     [15:0] out_im
);

  // Sign-extension constant of the 16 Booth rows, modulo 2^33
  localparam [32:0] ROW_BIAS = 33'h0AAAC0000;

  // BOOTH ROW
  // Returns {neg, row} for one radix-4 digit, with the row sign bit inverted.
  function [18:0] booth_row;
    input [15:0] x;
    input [2:0]  group;
    input        flip;
    begin
      booth_row = {group[2] ^ flip, {18{group[2] ^ flip}} ^ (
                   ({18{group[1] ^ group[0]}} & {x[15], x[15], x})
                 | ({18{(group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0])}} & {x[15], x, 1'b0}))};
      booth_row[17] = ~booth_row[17];
    end
  endfunction

  function [32:0] csa_sum;
    input [32:0] a;
    input [32:0] b;
    input [32:0] c;
    begin
      csa_sum = a ^ b ^ c;
    end
  endfunction

  function [32:0] csa_carry;
    input [32:0] a;
    input [32:0] b;
    input [32:0] c;
    begin
      csa_carry = {(a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]), 1'b0};
    end
  endfunction

  // INPUT STAGE
  reg        valid_0;
  reg [15:0] x_re_0;
  reg [15:0] x_im_0;
  reg [15:0] w_re_0;
  reg [15:0] w_im_0;
  reg        conj_0;
  reg [4:0]  shift_0;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  always @(posedge clk) begin
    x_re_0 <= x_re;
    x_im_0 <= x_im;
    w_re_0 <= w_re;
    w_im_0 <= w_im;
    conj_0 <= w_conj;
    shift_0 <= shift;
  end

  // PARTIAL PRODUCTS
  // Part 0 is xr wr - xi wi, part 1 is xr wi + xi wr. The subtraction and the
  // conjugate both flip Booth digits, which keeps w_im = -32768 exact.
  wire [16:0] w_re_ext = {w_re_0, 1'b0};
  wire [16:0] w_im_ext = {w_im_0, 1'b0};

  reg       valid_1;
  reg       valid_2;
  reg       valid_3;
  reg       valid_4;
  reg       valid_5;
  reg [4:0] shift_1;
  reg [4:0] shift_2;
  reg [4:0] shift_3;

  wire [32:0] exact [0:1];
  wire [15:0] result [0:1];

  genvar part;
  genvar digit;
  generate
    for (part = 0; part < 2; part = part + 1) begin : g_part
      wire [18:0] first [0:7];
      wire [18:0] second [0:7];
      wire [32:0] rows [0:16];

      for (digit = 0; digit < 8; digit = digit + 1) begin : g_digit
        if (part == 0) begin : g_real
          assign first[digit] = booth_row(x_re_0, w_re_ext[2*digit+2:2*digit], 1'b0);
          assign second[digit] = booth_row(x_im_0, w_im_ext[2*digit+2:2*digit], ~conj_0);
        end else begin : g_imag
          assign first[digit] = booth_row(x_re_0, w_im_ext[2*digit+2:2*digit], conj_0);
          assign second[digit] = booth_row(x_im_0, w_re_ext[2*digit+2:2*digit], 1'b0);
        end
      end

      // Row k carries the negation bit of row k-1 in its free low bits.
      assign rows[0] = {15'd0, first[0][17:0]};
      assign rows[8] = {15'd0, second[0][17:0]};
      for (digit = 1; digit < 8; digit = digit + 1) begin : g_place
        assign rows[digit] = ({15'd0, first[digit][17:0]} << (2 * digit)) | ({32'd0, first[digit-1][18]} << (2 * digit - 2));
        assign rows[digit+8] = ({15'd0, second[digit][17:0]} << (2 * digit)) | ({32'd0, second[digit-1][18]} << (2 * digit - 2));
      end
      assign rows[16] = ROW_BIAS | ({32'd0, first[7][18] & second[7][18]} << 15) | ({32'd0, first[7][18] ^ second[7][18]} << 14);

      // FIRST REDUCTION, 17 ROWS TO 6
      wire [32:0] level_1 [0:11];
      wire [32:0] level_2 [0:7];
      wire [32:0] level_3 [0:5];

      for (digit = 0; digit < 5; digit = digit + 1) begin : g_level_1
        assign level_1[2*digit] = csa_sum(rows[3*digit], rows[3*digit+1], rows[3*digit+2]);
        assign level_1[2*digit+1] = csa_carry(rows[3*digit], rows[3*digit+1], rows[3*digit+2]);
      end
      assign level_1[10] = rows[15];
      assign level_1[11] = rows[16];

      for (digit = 0; digit < 4; digit = digit + 1) begin : g_level_2
        assign level_2[2*digit] = csa_sum(level_1[3*digit], level_1[3*digit+1], level_1[3*digit+2]);
        assign level_2[2*digit+1] = csa_carry(level_1[3*digit], level_1[3*digit+1], level_1[3*digit+2]);
      end

      for (digit = 0; digit < 2; digit = digit + 1) begin : g_level_3
        assign level_3[2*digit] = csa_sum(level_2[3*digit], level_2[3*digit+1], level_2[3*digit+2]);
        assign level_3[2*digit+1] = csa_carry(level_2[3*digit], level_2[3*digit+1], level_2[3*digit+2]);
      end
      assign level_3[4] = level_2[6];
      assign level_3[5] = level_2[7];

      reg [32:0] tree_a;
      reg [32:0] tree_b;
      reg [32:0] tree_c;
      reg [32:0] tree_d;
      reg [32:0] tree_e;
      reg [32:0] tree_f;

      always @(posedge clk) begin
        tree_a <= level_3[0];
        tree_b <= level_3[1];
        tree_c <= level_3[2];
        tree_d <= level_3[3];
        tree_e <= level_3[4];
        tree_f <= level_3[5];
      end

      // SECOND REDUCTION, 6 ROWS TO 2
      wire [32:0] level_4 [0:3];
      wire [32:0] level_5 [0:2];
      wire [32:0] level_6 [0:1];

      assign level_4[0] = csa_sum(tree_a, tree_b, tree_c);
      assign level_4[1] = csa_carry(tree_a, tree_b, tree_c);
      assign level_4[2] = csa_sum(tree_d, tree_e, tree_f);
      assign level_4[3] = csa_carry(tree_d, tree_e, tree_f);

      assign level_5[0] = csa_sum(level_4[0], level_4[1], level_4[2]);
      assign level_5[1] = csa_carry(level_4[0], level_4[1], level_4[2]);
      assign level_5[2] = level_4[3];

      assign level_6[0] = csa_sum(level_5[0], level_5[1], level_5[2]);
      assign level_6[1] = csa_carry(level_5[0], level_5[1], level_5[2]);

      reg [32:0] sum_2;
      reg [32:0] carry_2;

      always @(posedge clk) begin
        sum_2 <= level_6[0];
        carry_2 <= level_6[1];
      end

      // EXACT PRODUCT
      reg [32:0] exact_3;

      always @(posedge clk) begin
        exact_3 <= sum_2 + carry_2;
      end

      assign exact[part] = exact_3;

      // ROUNDING SHIFT
      // rnd(v, s) is computed as ((2v >> s) + 1) >> 1. This stage shifts and
      // flags values whose upper bits are not a sign extension of bit 17.
      wire signed [33:0] doubled = {exact_3, 1'b0};
      wire signed [33:0] shifted = doubled >>> shift_3;
      wire               upper_zero = ~|shifted[33:17];
      wire               upper_one = &shifted[33:17];

      reg [17:0] scaled_4;
      reg        over_4;
      reg        sign_4;

      always @(posedge clk) begin
        scaled_4 <= shifted[17:0];
        over_4 <= ~(upper_zero | upper_one);
        sign_4 <= shifted[33];
      end

      // ROUND AND SATURATE
      wire [17:0] rounded = {scaled_4[17], scaled_4[17:1]} + {17'd0, scaled_4[0]};
      wire        fits = (rounded[17:15] == 3'b000) | (rounded[17:15] == 3'b111);
      wire        negative = over_4 ? sign_4 : rounded[17];

      reg [15:0] result_5;

      always @(posedge clk) begin
        if (fits & ~over_4) begin
          result_5 <= rounded[15:0];
        end else if (negative) begin
          result_5 <= 16'h8000;
        end else begin
          result_5 <= 16'h7fff;
        end
      end

      assign result[part] = result_5;
    end
  endgenerate

  // STAGE VALIDS AND SHIFT
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
    end
  end

  always @(posedge clk) begin
    shift_1 <= shift_0;
    shift_2 <= shift_1;
    shift_3 <= shift_2;
  end

  assign prod_valid = valid_3;
  assign prod_re = exact[0];
  assign prod_im = exact[1];

  assign out_valid = valid_5;
  assign out_re = result[0];
  assign out_im = result[1];

endmodule
