// Wrapper of the platform 256x128 single-port SRAM behind its own clock gate.
module bdd_sram_256x128 (
  input          clk,
  input          test_en,
  input          clock_en,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata
);

  // CLOCK GATE
  // The macro charges its clock pin on every edge, accessed or not, so its
  // clock runs only while its set has a role in the schedule. Without an
  // edge the read port holds its last word, which no reader takes, since
  // the set select follows ce.
  wire macro_clk;

  ICGx8DC_ASAP7_75t_R u_clock_gate (
    .ENA  (clock_en),
    .SE   (test_en),
    .CLK  (clk),
    .GCLK (macro_clk)
  );

  // MACRO
  fakeram_256x128 u_ram (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
