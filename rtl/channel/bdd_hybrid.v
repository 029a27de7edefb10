// Magnitude, log2 and power gain of two points per cycle for the hybrid scale pass.
module bdd_hybrid (
  input         clk,
  input         rst_n,
  input         hold,
  input         enable,
  input         test_en,
  input  [6:0]  power,
  input         in_valid,
  input  [63:0] in_point,    // two points, {im, re} each
  output        out_valid,
  output [63:0] out_point,
  output [31:0] out_gain,    // g of each point
  output [9:0]  out_shift    // 14 - ei of each point
);

  function [17:0] csa_sum;
    input [17:0] a;
    input [17:0] b;
    input [17:0] c;
    begin
      csa_sum = a ^ b ^ c;
    end
  endfunction

  function [17:0] csa_carry;
    input [17:0] a;
    input [17:0] b;
    input [17:0] c;
    begin
      csa_carry = {(a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), 1'b0};
    end
  endfunction

  // CLOCK GATE
  wire gclk;

  bdd_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable & ~hold),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (gclk)
  );

  // POWER TERMS
  // X + 32 = 769 k + 32 + sum of k_b (~L << b), since -L = ~L + 1.
  reg [6:0]  power_q;
  reg [17:0] bias_q;

  always @(posedge gclk) begin
    power_q <= power;
    bias_q <= {2'd0, power, 9'd0} + {3'd0, power, 8'd0} + {11'd0, power} + 18'd32;
  end

  // VALIDS AND POINT DELAY
  reg [5:0]  valid_delay;
  reg [63:0] point_delay [0:5];

  always @(posedge gclk) begin
    if (!rst_n) begin
      valid_delay <= 6'd0;
    end else begin
      valid_delay <= {valid_delay[4:0], in_valid};
    end
  end

  always @(posedge gclk) begin
    point_delay[0] <= in_point;
    point_delay[1] <= point_delay[0];
    point_delay[2] <= point_delay[1];
    point_delay[3] <= point_delay[2];
    point_delay[4] <= point_delay[3];
    point_delay[5] <= point_delay[4];
  end

  assign out_valid = valid_delay[5];
  assign out_point = point_delay[5];

  genvar lane;
  genvar bit_index;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
      wire [15:0] point_re = in_point[32*lane+15:32*lane];
      wire [15:0] point_im = in_point[32*lane+31:32*lane+16];

      // ABSOLUTE VALUES
      reg [15:0] abs_re;
      reg [15:0] abs_im;

      always @(posedge gclk) begin
        abs_re <= (point_re ^ {16{point_re[15]}}) + {15'd0, point_re[15]};
        abs_im <= (point_im ^ {16{point_im[15]}}) + {15'd0, point_im[15]};
      end

      // ORDER
      reg [15:0] larger;
      reg [15:0] smaller;

      always @(posedge gclk) begin
        if (abs_re >= abs_im) begin
          larger <= abs_re;
          smaller <= abs_im;
        end else begin
          larger <= abs_im;
          smaller <= abs_re;
        end
      end

      // MAGNITUDE
      wire [17:0] quarter = {4'd0, smaller[15:2]};
      wire [17:0] eighth = {5'd0, smaller[15:3]};
      wire [17:0] magnitude_sum = {2'd0, larger} + quarter + eighth;

      reg [15:0] magnitude;

      always @(posedge gclk) begin
        magnitude <= magnitude_sum[15:0];
      end

      // LOG2
      reg [3:0]  leading;
      reg [15:0] normalized;
      reg [9:0]  log_value;
      integer    position;

      always @(*) begin
        leading = 4'd0;
        for (position = 1; position < 16; position = position + 1) begin
          if (magnitude[position]) begin
            leading = position[3:0];
          end
        end
        normalized = magnitude << (4'd15 - leading);
      end

      always @(posedge gclk) begin
        log_value <= {leading, normalized[14:9]};
      end

      // POWER PRODUCT
      wire [17:0] rows [0:7];
      wire [17:0] level_1 [0:5];
      wire [17:0] level_2 [0:3];
      wire [17:0] level_3 [0:2];
      wire [17:0] level_4 [0:1];

      for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_row
        assign rows[bit_index] = {18{power_q[bit_index]}} & (~{8'd0, log_value} << bit_index);
      end
      assign rows[7] = bias_q;

      assign level_1[0] = csa_sum(rows[0], rows[1], rows[2]);
      assign level_1[1] = csa_carry(rows[0], rows[1], rows[2]);
      assign level_1[2] = csa_sum(rows[3], rows[4], rows[5]);
      assign level_1[3] = csa_carry(rows[3], rows[4], rows[5]);
      assign level_1[4] = rows[6];
      assign level_1[5] = rows[7];

      assign level_2[0] = csa_sum(level_1[0], level_1[1], level_1[2]);
      assign level_2[1] = csa_carry(level_1[0], level_1[1], level_1[2]);
      assign level_2[2] = csa_sum(level_1[3], level_1[4], level_1[5]);
      assign level_2[3] = csa_carry(level_1[3], level_1[4], level_1[5]);

      assign level_3[0] = csa_sum(level_2[0], level_2[1], level_2[2]);
      assign level_3[1] = csa_carry(level_2[0], level_2[1], level_2[2]);
      assign level_3[2] = level_2[3];

      assign level_4[0] = csa_sum(level_3[0], level_3[1], level_3[2]);
      assign level_4[1] = csa_carry(level_3[0], level_3[1], level_3[2]);

      reg [17:0] product_sum;
      reg [17:0] product_carry;

      always @(posedge gclk) begin
        product_sum <= level_4[0];
        product_carry <= level_4[1];
      end

      // GAIN AND SHIFT
      // E = X' >> 6, ei = E >> 6 and ef = E mod 64, with X' = X + 32.
      wire [17:0] exponent_sum = product_sum + product_carry;
      wire [5:0]  exponent_int = exponent_sum[17:12];
      wire [5:0]  exponent_frac = exponent_sum[11:6];
      wire [5:0]  shift_value = 6'd14 - exponent_int;

      reg [15:0] gain;
      reg [4:0]  shift;

      always @(posedge gclk) begin
        gain <= {2'b01, exponent_frac, 8'd0};
        shift <= shift_value[4:0];
      end

      assign out_gain[16*lane+15:16*lane] = gain;
      assign out_shift[5*lane+4:5*lane] = shift;
    end
  endgenerate

endmodule
