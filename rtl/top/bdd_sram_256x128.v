// Wrapper of the platform 256x128 single-port SRAM.
module bdd_sram_256x128 (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
