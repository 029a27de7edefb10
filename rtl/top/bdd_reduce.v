// Sum of the four partial refinement grids and its first largest point.
module bdd_reduce (
  input          clk,
  input          rst_n,
  input          test_en,
  input          hold,
  input  [3:0]   ref_valid,
  input  [15:0]  ref_index,
  input  [159:0] ref_data,
  output         red_valid,
  output [1:0]   red_u,
  output [1:0]   red_v
);

  // CHECK ARMING
  // The checks below judge nothing until the reset has been seen asserted:
  // registers start at arbitrary values in gate-level simulation, and the
  // reset sequence is the first state that the bench defines.
  reg checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // GATED CLOCK
  reg  input_valid;
  reg  pair_valid;
  reg  sum_valid;
  wire sum_clock;

  bdd_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (ref_valid[0] | input_valid | pair_valid | sum_valid),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (sum_clock)
  );

  // INPUT REGISTERS
  // Values seen in a hold cycle repeat those of the cycle before, so they
  // are dropped here.
  reg [3:0]  input_index;
  reg [39:0] input_data [0:3];

  always @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ref_valid[0] & ~hold;
    end
  end

  always @(posedge sum_clock) begin : input_capture
    integer channel;

    input_index <= ref_index[3:0];
    for (channel = 0; channel < 4; channel = channel + 1) begin
      input_data[channel] <= ref_data[40*channel +: 40];
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed && !hold) begin
      assert ((ref_valid == 4'b0000) || (ref_valid == 4'b1111));
      assert (!ref_valid[0] || ((ref_index[7:4] == ref_index[3:0]) && (ref_index[11:8] == ref_index[3:0]) && (ref_index[15:12] == ref_index[3:0])));
    end
  end

  // PAIR SUMS
  reg [3:0]  pair_index;
  reg [40:0] pair_low;
  reg [40:0] pair_high;

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= input_valid;
    end
  end

  always @(posedge sum_clock) begin
    pair_index <= input_index;
    pair_low   <= {input_data[0][39], input_data[0]} + {input_data[1][39], input_data[1]};
    pair_high  <= {input_data[2][39], input_data[2]} + {input_data[3][39], input_data[3]};
  end

  // GRID VALUE
  reg [3:0]  sum_index;
  reg [41:0] sum_value;

  always @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
    end
  end

  always @(posedge sum_clock) begin
    sum_index <= pair_index;
    sum_value <= {pair_low[40], pair_low} + {pair_high[40], pair_high};
  end

  // FIRST LARGEST
  // The grid values of one peak are compared as they arrive, in any index
  // order. A later value wins when it is greater, or equal with a lower
  // index, so the result is the first largest in index order.
  reg  [3:0]  value_count;
  reg  [41:0] best_value;
  reg  [3:0]  best_index;
  reg         result_valid;
  reg  [3:0]  result_index;
  wire        greater;
  wire        equal;
  wire        take;

  assign greater = {~sum_value[41], sum_value[40:0]} > {~best_value[41], best_value[40:0]};
  assign equal   = sum_value == best_value;
  assign take    = (value_count == 4'd0) | greater | (equal & (sum_index < best_index));

  always @(posedge clk) begin
    if (!rst_n) begin
      value_count  <= 4'd0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_valid & (value_count == 4'd15);
      if (sum_valid) begin
        value_count <= value_count + 4'd1;
      end
    end
  end

  always @(posedge sum_clock) begin
    if (sum_valid && take) begin
      best_value <= sum_value;
      best_index <= sum_index;
    end
  end

  always @(posedge clk) begin
    if (sum_valid && (value_count == 4'd15)) begin
      result_index <= take ? sum_index : best_index;
    end
  end

  assign red_valid = result_valid;
  assign red_u     = result_index[3:2];
  assign red_v     = result_index[1:0];

endmodule
