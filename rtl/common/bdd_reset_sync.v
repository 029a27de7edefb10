// Reset synchronizer that asserts and releases on a clock edge.
module bdd_reset_sync (
  input  clk,
  input  arst_n,
  output rst_n
);

  // Plain flops without an asynchronous clear, so that the domain sees the
  // reset assert as well as release on its own edge.
  reg stage1_q;
  reg stage2_q;

  always @(posedge clk) begin
    stage1_q <= arst_n;
    stage2_q <= stage1_q;
  end

  assign rst_n = stage2_q;

endmodule
