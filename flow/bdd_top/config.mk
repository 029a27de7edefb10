# DESIGN
export PLATFORM        = asap7
export DESIGN_NAME     = bdd_top
export DESIGN_NICKNAME = bdd_top

BDD_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export BDD_ROOT
export BDD_FLOW = $(BDD_ROOT)/flow

# The channel is a hard macro here: its placed abstract and timing views
# stand in for its RTL.
export VERILOG_FILES = $(sort $(wildcard $(BDD_ROOT)/rtl/common/*.v)) \
                       $(sort $(wildcard $(BDD_ROOT)/rtl/top/*.v))
export SDC_FILE      = $(BDD_ROOT)/constraints/bdd_top.func.sdc
export BDD_SDC_FILE  = $(SDC_FILE)
export BDD_SCAN_FREE = 1

BDD_CHANNEL_VIEWS ?= $(BDD_ROOT)/build/bdd_channel/views
export BDD_CHANNEL_VIEWS
BDD_SRAM          = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(BDD_CHANNEL_VIEWS)/bdd_channel.lef
export ADDITIONAL_LIBS = $(BDD_SRAM) $(BDD_CHANNEL_VIEWS)/bdd_channel_slow.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BDD_SRAM) $(BDD_CHANNEL_VIEWS)/bdd_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BDD_SRAM) $(BDD_CHANNEL_VIEWS)/bdd_channel_fast.lib
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(BDD_SRAM) $(BDD_CHANNEL_VIEWS)/bdd_channel_typ.lib

# Slew and capacitance are repaired to 80% of their limits, since routing
# detours took 14 pins of top-15 over the slew limit after the global-route
# repair.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# SYNTHESIS
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 943
export ADDER_MAP_FILE         :=
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Clock gates in place of load muxes (flow/synth.tcl), in the units that
# already take the test enable.
export SYNTH_SCRIPT             = $(BDD_FLOW)/synth.tcl
export BDD_CLOCK_GATE_UNITS     = bdd_apb_regs bdd_reduce bdd_sorter
export BDD_CLOCK_GATE_MIN_FLOPS = 8
export BDD_CLOCK_GATE_OFF       =

# FLOORPLAN
# The die follows from the channel row, the band's cut count and the SRAM
# row, all worked out in the PRE hook. Our own script places the macros
# before the pins, and flow.mk passes over the flow's macro placer.
export PRE_FLOORPLAN_TCL   = $(BDD_FLOW)/bdd_top/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(BDD_FLOW)/bdd_top/post_floorplan.tcl
export IO_CONSTRAINTS      = $(BDD_FLOW)/bdd_top/pins.tcl
export PDN_TCL             = $(BDD_FLOW)/bdd_top/pdn.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.45
export POST_GLOBAL_PLACE_TCL  = $(BDD_FLOW)/bdd_top/post_global_place.tcl
export BDD_SPARE_SHARE        = 0.01
export BDD_SCAN_CHAINS        = $(BDD_FLOW)/bdd_top/chains.tcl

# CLOCK TREE
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 30
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(BDD_FLOW)/bdd_top/pre_cts.tcl
export POST_CTS_TCL           = $(BDD_FLOW)/bdd_top/post_cts.tcl
# How far ahead of the top's registers the SRAM clocks stand at most, in
# ps, less at most one chain buffer (about 20 ps). It shares the margin
# between the bank reads and the requests, and the SRAM pins are the
# block's earliest sinks, so it adds to the skew. Release 1.3 came out
# 36.8 ps ahead (skew 94.0 ps).
export BDD_SRAM_EARLY         = 30

# ROUTING
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# The ECO times the top through the channel views, which read the paths
# across a channel's edge 21.6 to 32.4 ps better than flat timing at SS
# (top-16): write_timing_model characterizes the arcs at no input slew,
# and the top brings 100 to 140 ps to the channel's clock pins. It
# therefore keeps 35 ps of setup margin here, where the channel's own ECO
# keeps 5.
export BDD_ECO_SETUP_MARGIN = 35
# Its detailed route starts from no signal wires (flow/eco.tcl): routed
# incrementally, it stopped with DRT-1231 on top-16. Its setup repair runs
# three rounds, each from the extraction read again (flow/eco.tcl). Each
# pass is timed again from the extraction of its new routing, and repaired
# again from it while it misses (flow/eco.mk).
export BDD_ECO_REROUTE_ALL = 1
export BDD_ECO_SETUP_ROUNDS = 3
# The top's own scan outputs end on repeaters up to 99 um from their pins,
# which the top's timing model reads as wire-free (flow/eco.tcl).
export BDD_ECO_OUTPUT_DRIVER_UM = 10
export SKIP_REPORT_METRICS = 1

# FINISHING
# The channel's layout is merged into the top's GDS; the SRAMs have none.
export ADDITIONAL_GDS = $(BDD_CHANNEL_VIEWS)/bdd_channel.gds
export PRE_FINAL_REPORT_TCL = $(BDD_FLOW)/bdd_top/final_rc.tcl
