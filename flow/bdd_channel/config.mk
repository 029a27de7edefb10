# DESIGN
export PLATFORM        = asap7
export DESIGN_NAME     = bdd_channel
export DESIGN_NICKNAME = bdd_channel

BDD_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export BDD_ROOT
export BDD_FLOW = $(BDD_ROOT)/flow

export VERILOG_FILES = $(sort $(wildcard $(BDD_ROOT)/rtl/common/*.v)) \
                       $(sort $(wildcard $(BDD_ROOT)/rtl/channel/*.v))
export SDC_FILE      = $(BDD_ROOT)/constraints/bdd_channel.func.sdc
export BDD_SDC_FILE  = $(SDC_FILE)
export BDD_SCAN_FREE = 1

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES)

# SYNTHESIS
# The first flavour gives the flops and the clock buffers. Synthesis maps
# to LVT and RVT only, and the repairs may swap in SLVT (flow.mk).
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 943
export ADDER_MAP_FILE         :=
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Flops that share an enable in these units get a clock gate in place of
# their load muxes (flow/synth.tcl).
export SYNTH_SCRIPT             = $(BDD_FLOW)/synth.tcl
export BDD_CLOCK_GATE_UNITS     = bdd_nms bdd_refine bdd_agu bdd_channel_ctrl
export BDD_CLOCK_GATE_MIN_FLOPS = 8
# The read-data port registers move to their own clock branch after the
# tree (read_clock.tcl), which a gate would not follow.
export BDD_CLOCK_GATE_OFF       = bdd_channel_ctrl:data_q*

# FLOORPLAN
# The outline is derived from the scanned netlist's area in the PRE hook.
export PRE_FLOORPLAN_TCL  = $(BDD_FLOW)/bdd_channel/outline.tcl
export POST_FLOORPLAN_TCL = $(BDD_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS     = $(BDD_FLOW)/bdd_channel/pins.tcl
export PDN_TCL            = $(BDD_FLOW)/bdd_channel/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export BDD_UTILIZATION    = 0.58
# The outline at the RTL freeze of release 2.0: the scanned netlist's
# cell area at 58% utilization gives 99.792 x 112.86 um (release 1.3's
# freeze, run channel-9, gave 119.88 um). It stays fixed.
export BDD_CHANNEL_DIE    = 99.792 112.860

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.66
export PRE_GLOBAL_PLACE_TCL   = $(BDD_FLOW)/bdd_channel/capture.tcl
export POST_GLOBAL_PLACE_TCL  = $(BDD_FLOW)/bdd_channel/post_global_place.tcl
export BDD_SCAN_CHAINS        = $(BDD_FLOW)/bdd_channel/chains.tcl
export BDD_SPARE_SHARE        = 0.01

# CLOCK TREE
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 30
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(BDD_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(BDD_FLOW)/bdd_channel/post_cts.tcl
export CTS_BUF_DISTANCE       = 60

# ROUTING
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export SKIP_REPORT_METRICS = 1
