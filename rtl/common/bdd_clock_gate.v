// Clock gate on the library integrated clock gating cell.
module bdd_clock_gate (
  input  clk,
  input  enable,
  input  test_en,
  input  rst_n,
  output gclk
);

  // The gate stays open while the domain is in reset, so that gated
  // registers see clock edges for their synchronous reset.
  wire enable_or_reset;

  assign enable_or_reset = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .ENA  (enable_or_reset),
    .SE   (test_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
