# ============================================================================
# config.mk  ORFS configuration of the channel partition
# ============================================================================

export DESIGN_NAME                   = wds_chan
export DESIGN_NICKNAME               = wds_chan

include flow/common/asap7.mk

export FLOW_CHAN                     = flow/wds_chan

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

# The outline is fixed at RTL freeze at 40 x 129.06 um, 58% of the core
# with scan flops at that time. Without CHAN_HEIGHT_UM it is sized from the
# cell area with scan flops, once from the synthesized netlist and again
# after the swap in POST_FLOORPLAN_TCL.
export CHAN_WIDTH_UM                 = 40
export CHAN_HEIGHT_UM                = 129.06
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

# Clock port, then the chain numbers that its registers fill. Synchronizer
# first stages stay plain flops.
export SCAN_KEEP_PLAIN               = */sync_stage1*
export SCAN_CHAINS                   = core_clk 0 lane_clk 1 ring_clk 2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_CHAN)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Port buffers, repair and the clock tree add several points to the 58%
# of the floorplan, so the target density leaves room for them.
export PLACE_DENSITY_LB_ADDON        = 0.10

# Port and repair buffers of global placement get their supply pins there,
# so that the global-placed database that CI checks has no open supply.
export POST_GLOBAL_PLACE_TCL         = $(FLOW_COMMON)/post_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder puts the clock gates on a tree of their own and pads its
# branches with delay buffers to match the registers' tree. With its
# clusters of four gates within 50 um the padding came out uneven, and
# table entries ended 80 ps apart at SS. Clusters of up to eight gates
# within 30 um kept the core skew near 40 ps.
export CTS_ARGS                      = -sink_clustering_enable -repair_clock_nets \
                                       -buf_list {$(CTS_BUF_LIST)} \
                                       -macro_clustering_size 8 -macro_clustering_max_diameter 30

# One delay cell before each lane capture register covers the hold of the
# 120 ps minimum input delay against the lane tree, and one after each
# ring-domain output the shift-mode output hold. It adds about 95 ps at SS
# and 48 ps at FF.
export HOLD_DELAY_CELL               = HB4xp67_ASAP7_75t_R
export POST_CTS_TCL                  = $(FLOW_CHAN)/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals stay on M2 to M6 under the top's M7 straps. The global router
# repairs timing and hold at both corners. The ASAP7 technology LEF has no
# antenna rules, so the antenna repair of both routers finds nothing.
# Filler cells close the rows. The platform has no metal fill rules, so
# there is no density fill.
export MAX_ROUTING_LAYER             = M6
