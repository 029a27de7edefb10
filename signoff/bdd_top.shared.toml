[[mode]]
name = "func"
sdc = ["constraints/bdd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdd_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "bdd_channel"
lef = "build/bdd_channel/views/bdd_channel.lef"
gds = "build/bdd_channel/views/bdd_channel.gds"
lib = { slow = "build/bdd_channel/views/bdd_channel_slow.lib", fast = "build/bdd_channel/views/bdd_channel_fast.lib", typical = "build/bdd_channel/views/bdd_channel_typ.lib" }

# Shift mode keeps the functional port budgets (the locked ones are for
# func). The lock reserves "against", so these count from the mean arrival.
[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.45, 0.8]
both_edges = true

[[timing.port]]
name = "rx_frame*"
modes = ["shift"]
input_ns = [0.45, 0.8]
both_edges = true

[[timing.port]]
name = "pk_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports: idle in func, timed against their chain's clock.
[[timing.port]]
name = "scan_in[14]"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[14]"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in[2]"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in[5]"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in[11]"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out[2]"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out[5]"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out[11]"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.19]
output_ns = [0.0, 0.19]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "Registers are 32-bit words, so the byte offset is not decoded; the slave takes each access in its setup phase and holds apb_pready low until it is done, so penable carries no information for it."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_ack_q", "u_apb.cfg_req_q", "u_apb.status_ack_q", "u_apb.status_req_q", "u_apb.tile_ack_q", "u_apb.tile_req_q"]
reason = "Request and acknowledge toggles of the APB handshakes, each into a two-flop synchronizer."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q"]
reason = "The core reset pin reaches only its reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1_q"]
reason = "The APB reset pin reaches only its reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.stage2_q", "u_core_reset_sync.stage2_q"]
reason = "Either domain's synchronized reset clears both sides of every APB crossing, as the interface specification requires; it reaches the other domain only through its synchronizers."

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_channel*.rx_rst_n"]
reason = "Each link reset goes straight to its channel, where it meets only the link's reset synchronizers (checked in the channel's own sign-off run)."

[[crossing]]
scheme = "other"
from = ["g_channel_reset[*].copy_q"]
to = ["u_channel*.core_rst_n"]
reason = "Each channel's copy of the synchronized core reset; the channel synchronizes it once more into rx_clk (checked in the channel's own sign-off run)."

[[crossing]]
scheme = "qualified"
from = ["u_apb.xfer_data_q", "u_apb.xfer_bank_q", "u_apb.xfer_addr_q"]
to = ["u_apb.tmpl_data_q", "u_apb.tmpl_bank_q", "u_apb.tmpl_addr_q"]
reason = "Template words are held in pclk and taken into core_clk only after the synchronized tile request."

[[crossing]]
scheme = "qualified"
from = ["u_apb.tile_error_q"]
to = ["u_apb.template_lost_q"]
reason = "Held in core_clk and read into pclk only after the synchronized tile acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_apb.status_hold_q"]
to = ["u_apb.cycles_q", "u_apb.drops_q", "u_apb.frames_q", "u_apb.halted_q", "u_apb.patterns_q"]
reason = "Status counters are held in core_clk and copied into pclk only after the synchronized status request."

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_threshold_q", "u_apb.hold_run_q", "u_apb.hold_power_q"]
to = ["u_apb.cfg_threshold_q", "u_apb.cfg_run_q", "u_apb.cfg_power_q"]
reason = "Configuration is held in pclk and taken into core_clk only after the synchronized configuration request."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched by the flow after synthesis; the RTL only carries the ports."

[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "synthesis"
reason = "Synthesis puts clock gates in place of load-enable muxes (flow/synth.tcl), and those gates open on test_mode as the RTL's own gates do, while the RTL's load enables hold their registers."

# COVERAGE EXCLUSIONS

[[coverage.exclude]]
module = "bdd_cmul"
text = ["over_4 ? sign_4"]
reason = "Operands stay within 8192 (block exponent) and 32768 (16-bit twiddle, template or kernel) at shift 14, and the hybrid gain keeps its product near 4096, so a rounded product never leaves 17 bits and over_4 never rises."

[[coverage.exclude]]
module = "bdd_sequencer"
text = ["default: begin"]
reason = "The state register only takes the five named codes and resets to STATE_IDLE."

[[coverage.exclude]]
module = "bdd_sorter"
text = ["end else if (insert_valid) begin"]
reason = "The array clock opens only for reset, clear or insert_valid, so the arm that does nothing needs the scan enable, which functional inputs hold at 0."

[[coverage.exclude]]
module = "bdd_rx_bin"
text = ["end_pending_q ? end_good_q", "point_valid_q & ~(send_point & ~fifo_full)", "if (~end_pending_q)"]
reason = "These arms act only while the link FIFO is full. Over the specified core_clk range of 450 MHz to 1.06 GHz the writer counts at most seven of the eight entries in use (plan, Core clock range), and the testbench reaches three."
