# scan in, scan out and the clock port whose flops the chain takes
set scan_chains {
  {scan_in[0] scan_out[0] core_clk}
  {scan_in[1] scan_out[1] core_clk}
  {scan_in[2] scan_out[2] rx_clk}
}
