# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach link {0 1 2 3} {
  create_clock -name rx_clk$link -period 10000 [get_ports rx_clk$link]
}
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only. Its delays take the bounds of the
# kit's own flop clock-to-output spread against TT (1.39 to 1.60 at SS,
# 0.67 to 0.74 at FF), and its setup requirement the SS bound. Its hold
# requirement stays at the typical 50 ps.
set_timing_derate -early 0.67 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.60 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.60 -cell_check [get_lib_cells */fakeram_256x128]

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is
# open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
# The top's timing views are written without a driving cell, because the
# model would count the cell into every arc (BDD_VIEWS is set then).
if {![info exists ::env(BDD_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# LINKS
# Centre-aligned DDR lanes, timed against the pin on both edges.
foreach link {0 1 2 3} {
  set lanes [get_ports "rx_data${link}\[*\] rx_frame$link"]
  set_input_delay -clock rx_clk$link -max 800 $lanes
  set_input_delay -clock rx_clk$link -min 450 $lanes
  set_input_delay -clock rx_clk$link -clock_fall -max 800 -add_delay $lanes
  set_input_delay -clock rx_clk$link -clock_fall -min 450 -add_delay $lanes
}

# PEAK PORT
set_input_delay {*}$core_outside -max 425 [get_ports pk_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pk_ready]
set_output_delay {*}$core_outside -max 470 [get_ports {pk_valid pk_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pk_valid pk_data[*]}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS
# Chains 3c to 3c+2 belong to channel c, chains 12 to 14 to the top.
foreach chain {0 1 3 4 6 7 9 10 12 13} {
  set_input_delay {*}$core_outside -max 2000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_outside -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_outside -min 0 [get_ports "scan_out\[$chain\]"]
}
foreach link {0 1 2 3} {
  set chain [expr {3 * $link + 2}]
  set_input_delay -clock rx_clk$link -max 2000 [get_ports "scan_in\[$chain\]"]
  set_input_delay -clock rx_clk$link -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock rx_clk$link -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay -clock rx_clk$link -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[14]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {scan_out[14]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[14]}]

# CORE RESET
set core_reset_sync [get_pins u_core_reset_sync/stage1_q*/D]
# core_rst_n is asynchronous. It reaches the core reset synchronizer and,
# to quiet the peak port without a clock, the gate in front of pk_valid.
# Both are bounded by the shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n] -to $core_reset_sync
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n] -to [get_ports pk_valid]
set_false_path -hold -from [get_ports core_rst_n]

# APB RESET
set apb_reset_sync [get_pins u_apb_reset_sync/stage1_q*/D]
# presetn is asynchronous. It reaches the APB reset synchronizer and the
# gate in front of apb_pready, bounded by the shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn] -to $apb_reset_sync
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn] -to [get_ports apb_pready]
set_false_path -hold -from [get_ports presetn]

# LINK RESETS
# Each rx_rst_n is asynchronous and goes straight to its channel, where it
# meets only reset synchronizers. The bound is the shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rx_rst_n0]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rx_rst_n1]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rx_rst_n2]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rx_rst_n3]
set_false_path -hold -from [get_ports {rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]

# CHANNEL CORE RESETS INTO RX_CLK
# Each channel synchronizes its core_rst_n pin once more into rx_clk. The
# top's synchronized core reset, one copy register a channel, is bounded
# there by the shift period. The bound runs from the copy register's clock
# pin, a leaf pin in flat timing and through the channel views alike. Named
# at the channel's pin, or from the clock through the register's output, it
# was applied by timing but found matching no path by sign-off's exceptions
# check; left out, the path was timed as a plain setup check (-894 ps at SS,
# run top-15). The flow's write_sdc drops a -from that names a cell.
set copies [get_cells {g_channel_reset*copy_q*}]
if {[llength $copies] != 4} { error "found [llength $copies] channel reset copy registers, 4 expected" }
foreach copy $copies {
  regexp {\[(\d)\]} [get_full_name $copy] -> link
  set clock_pin [get_pins -of_objects $copy -filter "is_register_clock == 1"]
  set_max_delay -ignore_clock_latency 10000 -from $clock_pin -to [get_clocks rx_clk$link]
  set_false_path -hold -from $clock_pin -to [get_clocks rx_clk$link]
}

# APB CROSSING SYNCHRONIZERS
set into_core [get_pins {u_apb/u_tile_req_sync/stage1_q*/D u_apb/u_cfg_req_sync/stage1_q*/D
  u_apb/u_status_ack_sync/stage1_q*/D u_apb/u_apb_reset_core/stage1_q*/D}]
set into_pclk [get_pins {u_apb/u_tile_ack_sync/stage1_q*/D u_apb/u_cfg_ack_sync/stage1_q*/D
  u_apb/u_status_req_sync/stage1_q*/D u_apb/u_core_reset_pclk/stage1_q*/D}]
# Request and acknowledge toggles and the crossing resets, into the first
# stage of each synchronizer, bounded by the shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to $into_core
set_false_path -hold -from [get_clocks pclk] -to $into_core
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to $into_pclk
set_false_path -hold -from [get_clocks core_clk] -to $into_pclk

# APB COPY REGISTERS
set core_copies [get_pins {u_apb/tmpl_bank_q*/D u_apb/tmpl_addr_q*/D u_apb/tmpl_data_q*/D
  u_apb/cfg_run_q*/D u_apb/cfg_threshold_q*/D u_apb/cfg_power_q*/D}]
set pclk_copies [get_pins {u_apb/halted_q*/D u_apb/frames_q*/D u_apb/drops_q*/D
  u_apb/patterns_q*/D u_apb/cycles_q*/D u_apb/template_lost_q*/D}]
# The template tile and the configuration are held in pclk registers while
# the core loads them after its synchronized request. The status copy and
# the tile's error flag are held in core_clk while pclk reads them after a
# synchronized request or acknowledge. Each is bounded by the shift
# period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to $core_copies
set_false_path -hold -from [get_clocks pclk] -to $core_copies
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to $pclk_copies
set_false_path -hold -from [get_clocks core_clk] -to $pclk_copies

# CHANNEL CROSSINGS IN FLAT TIMING
# With the channels timed flat (BDD_FLAT), their own link FIFO crossings
# are bounded here as in the channel's constraints. As a macro the channel
# keeps these bounds in its timing view, and the pins do not exist.
if {[info exists ::env(BDD_FLAT)]} {
  foreach channel {u_channel0 u_channel1 u_channel2 u_channel3} link {0 1 2 3} {
    set write_pointer [get_pins $channel/u_link/u_fifo/u_wr_pointer_sync/stage1_q*/D]
    set read_pointer [get_pins $channel/u_link/u_fifo/u_rd_pointer_sync/stage1_q*/D]
    set fifo_output [get_pins $channel/u_link/u_fifo/out_data_q*/D]
    # Gray-coded pointers, bounded by the shift period.
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks rx_clk$link] -to $write_pointer
    set_false_path -hold -from [get_clocks rx_clk$link] -to $write_pointer
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to $read_pointer
    set_false_path -hold -from [get_clocks core_clk] -to $read_pointer
    # Entries are read after the synchronized pointer passes them.
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks rx_clk$link] -to $fifo_output
    set_false_path -hold -from [get_clocks rx_clk$link] -to $fifo_output
  }
}
