# ============================================================================
# config.mk  ORFS configuration of the top level sheepshead_wds
# ============================================================================

export DESIGN_NAME                   = sheepshead_wds
export DESIGN_NICKNAME               = sheepshead_wds

include flow/common/asap7.mk

FLOW_TOP                            := flow/sheepshead_wds

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The partition enters as a hardened macro, so its RTL stays out and its
# Liberty view stands in for it in synthesis.
export VERILOG_FILES                 = $(sort $(wildcard rtl/lib/*.sv)) \
                                       $(sort $(wildcard rtl/common/*.sv)) \
                                       $(sort $(wildcard rtl/top/*.sv))
export SDC_FILE                      = constraints/sheepshead_wds_func.sdc
export FLOW_SDC                      = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS        = 941

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# CHAN_VIEWS holds the partition's abstract and one Liberty file per corner,
# each written in a session of its own by the partition's flow.
CHAN_VIEWS                          ?= build/wds_chan/views
SRAM_LEF                             = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB                             = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS               = $(SRAM_LEF) $(CHAN_VIEWS)/wds_chan.lef
export ADDITIONAL_LIBS               = $(SRAM_LIB) $(CHAN_VIEWS)/wds_chan_slow.lib
export ADDITIONAL_SLOW_LIBS          = $(SRAM_LIB) $(CHAN_VIEWS)/wds_chan_slow.lib
export ADDITIONAL_FAST_LIBS          = $(SRAM_LIB) $(CHAN_VIEWS)/wds_chan_fast.lib

# Synthesis of the top alone, before the partition has views, reads the
# partition's RTL and keeps wds_chan as a black box.
ifeq ($(TOP_SYNTH_ALONE),1)
export VERILOG_FILES                += $(sort $(wildcard rtl/chan/*.sv))
export SYNTH_BLACKBOXES              = wds_chan
export ADDITIONAL_LIBS               = $(SRAM_LIB)
endif
CHAN_GDS                            ?= build/wds_chan/results/asap7/wds_chan/base/6_final.gds
export ADDITIONAL_GDS                = $(CHAN_GDS)

# The fakeregfile ships no layout.
export GDS_ALLOW_EMPTY               = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Eight partitions of 40 um with 12 um channels and 6 um ends give 416 um.
# The height stacks the 4 um port strip, the 129.06 um partition, the 70 um
# crossbar band, the 33.6 um SRAM row and the write-port strip.
# The core keeps two rows from the die edge, so that the outer rails and
# their vias stay whole.
export DIE_AREA                      = 0 0 416 260
export CORE_AREA                     = 0.54 0.54 415.46 259.46

export FOOTPRINT_TCL                 = $(FLOW_TOP)/floorplan.tcl
export POST_FLOORPLAN_TCL            = $(FLOW_TOP)/post_floorplan.tcl
export MACRO_ROWS_HALO_X             = 1
export MACRO_ROWS_HALO_Y             = 1
export PDN_TCL                       = $(FLOW_TOP)/pdn.tcl

# Delay cells and pin driver after each strobe inverter, inserted in
# POST_FLOORPLAN_TCL. The two delay cells add 99 ps at SS and 48 ps at FF.
export STROBE_DELAY_CELLS            = HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL          = $(FLOW_TOP)/clusters.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_TOP)/scan_stitch.tcl
export PLACE_DENSITY                 = 0.55

# Run top_route_1 left 839 pins over the 320 ps slew limit at SS after
# routing, so the top keeps 20% of slew and capacitance in hand. Its hold
# misses after routing (up to 28 ps) are left to the post-route repair: a
# hold margin of 30 ps here took the resizer past 10,000 buffers on the
# scan paths (RSZ-0060).
export SLEW_MARGIN                   = 20
export CAP_MARGIN                    = 20

# The routability mode reads the partitions' blocked layers as overflow and
# inflates the top's cells around them, which cost up to 30 minutes a run.
# Global routing of the placed top shows no overflow without it.
export GPL_ROUTABILITY_DRIVEN        = 0

# Top chains by clock port: seven core chains and one ring chain.
export SCAN_CHAINS                   = core_clk 24 25 26 27 28 29 30 ring_clk 31

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SRAM clock pins and strobe inverters are held off the tree while it is
# built, then hung on register leaves ahead of timing repair.
export PRE_CTS_TCL                   = $(FLOW_TOP)/pre_cts.tcl
export POST_CTS_TCL                  = $(FLOW_TOP)/post_cts.tcl

# One tree for registers and clock gates together. By default the clock
# gates go on a macro tree of their own behind chains of delay buffers, and
# the gated registers then landed up to 250 ps from the rest, with 5,990
# hold misses and -289 ps of setup on gate enables, against 3,430 misses
# and -149 ps here before repair.
export CTS_ARGS                      = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                                       -buf_list {$(CTS_BUF_LIST)}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER             = M7

# With both corners in one session, repair at global route chased a hold
# miss on u_chan6/ring_in_data[2] that one corner at a time does not show,
# and stopped at -63.5 ps after 366 buffers. Hold is repaired after the
# tree instead.
export SKIP_INCREMENTAL_REPAIR       = 1

# The kit's technology LEF has no antenna rules, and repair_antennas at
# global route had not finished after five minutes.
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL          = $(FLOW_TOP)/final_rc.tcl
