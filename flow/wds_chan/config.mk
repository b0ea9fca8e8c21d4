# ============================================================================
# config.mk  ORFS configuration of the channel partition
# ============================================================================

export DESIGN_NAME                   = wds_chan
export DESIGN_NICKNAME               = wds_chan

include flow/common/asap7.mk

FLOW_CHAN                           := flow/wds_chan

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The design description lists the sources once, for the flow and sign-off.
export VERILOG_FILES                 = $(shell python3 -c 'import json; print(*json.load(open("designs/wds_chan.json"))["files"])')
export SDC_FILE                      = constraints/wds_chan_func.sdc
export FLOW_SDC                      = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS        = 941

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is sized in PRE_FLOORPLAN_TCL from the synthesized cell area.
export CHAN_WIDTH_UM                 = 40
export CHAN_UTILIZATION              = 58
export PRE_FLOORPLAN_TCL             = $(FLOW_CHAN)/outline.tcl
export POST_FLOORPLAN_TCL            = $(FLOW_CHAN)/scan_swap.tcl
export PDN_TCL                       = $(FLOW_CHAN)/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL          = $(FLOW_CHAN)/pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Clock port, then the chain numbers that its registers fill.
export SCAN_CHAINS                   = core_clk 0 lane_clk 1 ring_clk 2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_CHAN)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Scan flops and port buffers raise the 58% of the floorplan by about ten
# points, so the target density follows the placed area.
export PLACE_DENSITY_LB_ADDON        = 0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER             = M6
