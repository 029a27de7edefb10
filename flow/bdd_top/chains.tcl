# scan in, scan out and the clock port whose flops the chain takes
set scan_chains {
  {scan_in[12] scan_out[12] core_clk}
  {scan_in[13] scan_out[13] core_clk}
  {scan_in[14] scan_out[14] pclk}
}
