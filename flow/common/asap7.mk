# ============================================================================
# asap7.mk  ORFS settings shared by every level on ASAP7
# ============================================================================

# Paths are relative to the repository root, where make runs ORFS. The
# platform overwrites DONT_USE_CELLS, so that list goes on make's command
# line instead.

export FLOW_COMMON             = flow/common
export PLATFORM                = asap7

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Synthesis maps at the slow corner. Placement and repair see both corners.
export CORNER                  = WC
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

# LVT first gives the flops, clock buffers, taps and fill. RVT stays in the
# list because kit cells in the RTL name it.
export ASAP7_USE_VT            = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0

# The stock full and half adder cells are slow at this period, so adders
# are left to ABC.
export ADDER_MAP_FILE          =

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

export LAYER_PARASITICS_FILE   = $(FLOW_COMMON)/set_rc.tcl

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export SETUP_SLACK_MARGIN      = 0
export HOLD_SLACK_MARGIN       = 15
export TNS_END_PERCENT         = 100
export SKIP_REPORT_METRICS     = 1
export POST_DETAIL_PLACE_TCL   = $(FLOW_COMMON)/post_place.tcl

# The functional SDC holds scan_en and scan_mode low only outside the flow.
export FLOW_SCAN_FREE          = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Timing repair after the tree runs in the POST_CTS hook, once the port
# delays can be taken from the built tree.
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_COMMON)/post_cts.tcl
export CTS_BUF_LIST            = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER       = M2
export MIN_CLK_ROUTING_LAYER   = M4
