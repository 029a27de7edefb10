// Radix-2 butterfly for decimation in frequency, decimation in time and plain multiply.
module bdd_butterfly (
  input         clk,
  input         rst_n,
  input         hold,
  input         enable,
  input         test_en,
  input         in_valid,
  input  [1:0]  in_mode,
  input  [31:0] in_a,       // {im, re}
  input  [31:0] in_b,
  input  [31:0] in_w,       // multiply mode operand
  input  [4:0]  in_k,       // twiddle index
  input         in_inverse,
  input  [4:0]  in_shift,   // multiply mode shift
  output        prod_valid,
  output [32:0] prod_re,
  output [32:0] prod_im,
  output        out_valid,
  output [31:0] out_a,
  output [31:0] out_b
);

  localparam [1:0] MODE_DIF = 2'd0;
  localparam [1:0] MODE_DIT = 2'd1;
  localparam [1:0] MODE_MUL = 2'd2;

  function [15:0] sat17;
    input [16:0] value;
    begin
      if (value[16] == value[15]) begin
        sat17 = value[15:0];
      end else if (value[16]) begin
        sat17 = 16'h8000;
      end else begin
        sat17 = 16'h7fff;
      end
    end
  endfunction

  // CLOCK GATE
  // Every register below runs on the gated clock, which stops in hold
  // cycles, so the pipeline keeps its state without load enables.
  wire gclk;

  bdd_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable & ~hold),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (gclk)
  );

  // INPUT REGISTERS
  reg        valid_0;
  reg [1:0]  mode_0;
  reg [31:0] a_0;
  reg [31:0] b_0;
  reg [31:0] w_0;
  reg [4:0]  k_0;
  reg        inverse_0;
  reg [4:0]  shift_0;

  always @(posedge gclk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  always @(posedge gclk) begin
    mode_0 <= in_mode;
    a_0 <= in_a;
    b_0 <= in_b;
    w_0 <= in_w;
    k_0 <= in_k;
    inverse_0 <= in_inverse;
    shift_0 <= in_shift;
  end

  // PRE-ADD AND TWIDDLE
  wire [15:0] cos_q;
  wire [15:0] sin_q;

  bdd_twiddle_rom u_twiddle_rom (
    .k     (k_0),
    .cos_q (cos_q),
    .sin_q (sin_q)
  );

  wire [15:0] sum_re = sat17({a_0[15], a_0[15:0]} + {b_0[15], b_0[15:0]});
  wire [15:0] sum_im = sat17({a_0[31], a_0[31:16]} + {b_0[31], b_0[31:16]});
  wire [15:0] diff_re = sat17({a_0[15], a_0[15:0]} - {b_0[15], b_0[15:0]});
  wire [15:0] diff_im = sat17({a_0[31], a_0[31:16]} - {b_0[31], b_0[31:16]});

  reg [31:0] x_1;
  reg [31:0] keep_1;
  reg [31:0] w_1;
  reg        conj_1;
  reg [4:0]  shift_1;

  always @(*) begin
    case (mode_0)
      MODE_DIF: begin
        x_1 = {diff_im, diff_re};
        keep_1 = {sum_im, sum_re};
      end
      MODE_DIT: begin
        x_1 = b_0;
        keep_1 = a_0;
      end
      default: begin
        x_1 = a_0;
        keep_1 = a_0;
      end
    endcase
  end

  always @(*) begin
    if (mode_0 == MODE_MUL) begin
      w_1 = w_0;
      conj_1 = 1'b0;
      shift_1 = shift_0;
    end else begin
      w_1 = {sin_q, cos_q};
      conj_1 = ~inverse_0;
      shift_1 = 5'd14;
    end
  end

  // MULTIPLIER
  wire        mul_valid;
  wire [15:0] mul_re;
  wire [15:0] mul_im;

  bdd_cmul u_cmul (
    .clk        (gclk),
    .rst_n      (rst_n),
    .in_valid   (valid_0),
    .x_re       (x_1[15:0]),
    .x_im       (x_1[31:16]),
    .w_re       (w_1[15:0]),
    .w_im       (w_1[31:16]),
    .w_conj     (conj_1),
    .shift      (shift_1),
    .prod_valid (prod_valid),
    .prod_re    (prod_re),
    .prod_im    (prod_im),
    .out_valid  (mul_valid),
    .out_re     (mul_re),
    .out_im     (mul_im)
  );

  // BYPASS DELAY
  // Carries a+b (DIF) or a (DIT) alongside the six multiplier stages.
  reg [31:0] keep_delay [0:5];
  reg [1:0]  mode_delay [0:5];

  always @(posedge gclk) begin
    keep_delay[0] <= keep_1;
    keep_delay[1] <= keep_delay[0];
    keep_delay[2] <= keep_delay[1];
    keep_delay[3] <= keep_delay[2];
    keep_delay[4] <= keep_delay[3];
    keep_delay[5] <= keep_delay[4];
    mode_delay[0] <= mode_0;
    mode_delay[1] <= mode_delay[0];
    mode_delay[2] <= mode_delay[1];
    mode_delay[3] <= mode_delay[2];
    mode_delay[4] <= mode_delay[3];
    mode_delay[5] <= mode_delay[4];
  end

  wire [31:0] keep = keep_delay[5];
  wire [1:0]  mode = mode_delay[5];

  // POST-ADD
  wire [15:0] top_re = sat17({keep[15], keep[15:0]} + {mul_re[15], mul_re});
  wire [15:0] top_im = sat17({keep[31], keep[31:16]} + {mul_im[15], mul_im});
  wire [15:0] bottom_re = sat17({keep[15], keep[15:0]} - {mul_re[15], mul_re});
  wire [15:0] bottom_im = sat17({keep[31], keep[31:16]} - {mul_im[15], mul_im});

  reg        valid_out;
  reg [31:0] a_out;
  reg [31:0] b_out;

  always @(posedge gclk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= mul_valid;
    end
  end

  always @(posedge gclk) begin
    case (mode)
      MODE_DIF: begin
        a_out <= keep;
        b_out <= {mul_im, mul_re};
      end
      MODE_DIT: begin
        a_out <= {top_im, top_re};
        b_out <= {bottom_im, bottom_re};
      end
      default: begin
        a_out <= {mul_im, mul_re};
        b_out <= {mul_im, mul_re};
      end
    endcase
  end

  assign out_valid = valid_out;
  assign out_a = a_out;
  assign out_b = b_out;

endmodule
