# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name rx_clk -period 2500 [get_ports rx_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: scan shift and test mode are off. The flow sets
# BDD_SCAN_FREE and leaves both free, so that placement buffers the scan
# enable's thousands of loads and shift paths get their hold repair.
if {![info exists ::env(BDD_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
# The channel's timing views are written without a driving cell, because
# the model would count the cell into every arc (BDD_VIEWS is set then).
if {![info exists ::env(BDD_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# LINK
# Centre-aligned DDR lanes, timed against the pin on both edges.
set lanes [get_ports {rx_data[*] rx_frame}]
set_input_delay -clock rx_clk -max 800 $lanes
set_input_delay -clock rx_clk -min 450 $lanes
set_input_delay -clock rx_clk -clock_fall -max 800 -add_delay $lanes
set_input_delay -clock rx_clk -clock_fall -min 450 -add_delay $lanes

# BANK PORTS
set_input_delay {*}$outside -max 600 [get_ports {mem_rd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {mem_rd_data[*]}]
set requests [get_ports {mem_rd_en mem_rd_set[*] mem_rd_bank[*] mem_rd_addr[*] mem_wr_*}]
set_output_delay {*}$outside -max 550 $requests
set_output_delay {*}$outside -min 0 $requests

# SEQUENCER, CANDIDATES AND GRIDS
set commands [get_ports {core_rst_n seq_start seq_op[*] seq_pass[*] seq_shift[*] \
  seq_src_set[*] seq_dst_set[*] seq_power[*] seq_threshold[*] seq_peak_* seq_stall seq_cap_en \
  seq_cap_set[*] cand_ready}]
set_input_delay {*}$outside -max 300 $commands
set_input_delay {*}$outside -min 0 $commands
# seq_channel is tied to the channel's index at the top, so it has settled
# long before any clock edge; a token 50 ps stands for the tie cell.
set_input_delay {*}$outside -max 50 [get_ports {seq_channel[*]}]
set_input_delay {*}$outside -min 0 [get_ports {seq_channel[*]}]

set results [get_ports {seq_done seq_scale[*] seq_cap_req seq_frame_* seq_link_reset cand_valid \
  cand_row[*] cand_col[*] cand_value[*] cand_row_up cand_col_up ref_*}]
set_output_delay {*}$outside -max 400 $results
set_output_delay {*}$outside -min 0 $results

# SCAN PORTS
# Idle in this mode, but timed against their chain's clock so that no
# endpoint is left without a check.
set_input_delay {*}$outside -max 300 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1]}]
# The rx_clk chain counts from its registers' mean clock arrival too.
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 800 [get_ports {scan_in[2]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$rx_outside -max 800 [get_ports {scan_out[2]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[2]}]

# LINK RESET
set link_reset_rx [get_pins u_link/u_link_reset_rx/stage1_q*/D]
set link_reset_core [get_pins u_link/u_link_reset_core/stage1_q*/D]
# rx_rst_n is asynchronous and reaches only the first stages of its reset
# synchronizers in rx_clk and core_clk, bounded by each one's period.
set_max_delay -ignore_clock_latency 2500 -from [get_ports rx_rst_n] -to $link_reset_rx
set_max_delay -ignore_clock_latency 943 -from [get_ports rx_rst_n] -to $link_reset_core
set_false_path -hold -from [get_ports rx_rst_n]

# CORE RESET INTO RX_CLK
set core_reset_rx [get_pins u_link/u_core_reset_rx/stage1_q*/D]
# core_rst_n is already synchronous to core_clk, and the link synchronizes
# it once more into rx_clk, bounded by the rx_clk period.
set_max_delay -ignore_clock_latency 2500 -from [get_ports core_rst_n] -to $core_reset_rx
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_rx

# LINK FIFO POINTERS
set write_pointer [get_pins u_link/u_fifo/u_wr_pointer_sync/stage1_q*/D]
set read_pointer [get_pins u_link/u_fifo/u_rd_pointer_sync/stage1_q*/D]
# Gray-coded pointers into each side's synchronizer, bounded by the
# destination period so that two bits never skew by more than one sample.
set_max_delay -ignore_clock_latency 943 -from [get_clocks rx_clk] -to $write_pointer
set_false_path -hold -from [get_clocks rx_clk] -to $write_pointer
set_max_delay -ignore_clock_latency 2500 -from [get_clocks core_clk] -to $read_pointer
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer

# LINK FIFO STORAGE
set fifo_output [get_pins u_link/u_fifo/out_data_q*/D]
# An entry is read into core_clk only after the synchronized write pointer
# has passed it, so it has been stable for two core cycles. The bound is
# one core period.
set_max_delay -ignore_clock_latency 943 -from [get_clocks rx_clk] -to $fifo_output
set_false_path -hold -from [get_clocks rx_clk] -to $fifo_output
