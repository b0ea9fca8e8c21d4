# ============================================================================
# top.mk  Flow stages of the top level sheepshead_wds
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

TOP_CONFIG        ?= flow/sheepshead_wds/config.mk
TOP_WORK          ?= build/sheepshead_wds
TOP_NAME          := sheepshead_wds
TOP_RESULTS       := $(TOP_WORK)/results/asap7/$(TOP_NAME)/base
TOP_PLACED        := $(TOP_RESULTS)/3_place.odb

# The partition's views come from its placed database until it is routed.
# Before it is placed, CHAN_VIEW_SOURCE=$(CHAN_RESULTS)/2_floorplan.odb
# gives provisional views without wires, for trials only.
CHAN_VIEW_SOURCE  ?= $(CHAN_PLACED)
CHAN_VIEWS        ?= $(TOP_WORK)/views

# FLOW_THREADS and FLOW_DONT_USE come from flow.mk.
TOP_ORFS           = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=$(TOP_CONFIG) \
                       WORK_HOME=$(TOP_WORK) \
                       NUM_CORES=$(FLOW_THREADS) \
                       CHAN_VIEWS=$(CHAN_VIEWS) \
                       DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: top-views top-synth top-floorplan top-place top-cells top-early top-clean

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# One openroad session per corner: with several corners loaded, every view
# would get the slow corner's clock-to-output.
TOP_VIEW_SCRIPT   := flow/sheepshead_wds/partition_views.tcl
CHAN_VIEW_FILES   := $(CHAN_VIEWS)/wds_chan.lef \
                     $(CHAN_VIEWS)/wds_chan_slow.lib \
                     $(CHAN_VIEWS)/wds_chan_typ.lib \
                     $(CHAN_VIEWS)/wds_chan_fast.lib

top-views: $(CHAN_VIEW_FILES)

$(CHAN_VIEWS)/wds_chan.lef: $(CHAN_VIEW_SOURCE) $(TOP_VIEW_SCRIPT)
	mkdir -p $(CHAN_VIEWS)
	VIEW_SOURCE=$(CHAN_VIEW_SOURCE) VIEW_DIR=$(CHAN_VIEWS) VIEW_CORNER=lef \
	  openroad -no_init -exit $(TOP_VIEW_SCRIPT) > $(CHAN_VIEWS)/wds_chan_lef.log 2>&1

$(CHAN_VIEWS)/wds_chan_%.lib: $(CHAN_VIEW_SOURCE) $(TOP_VIEW_SCRIPT) constraints/wds_chan_func.sdc
	mkdir -p $(CHAN_VIEWS)
	VIEW_SOURCE=$(CHAN_VIEW_SOURCE) VIEW_DIR=$(CHAN_VIEWS) VIEW_CORNER=$* \
	  VIEW_SDC=constraints/wds_chan_func.sdc \
	  openroad -no_init -exit $(TOP_VIEW_SCRIPT) > $(CHAN_VIEWS)/wds_chan_$*.log 2>&1

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

top-synth: top-views
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) do-floorplan

top-place: top-views
	$(TOP_ORFS) floorplan
	$(TOP_ORFS) do-place

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

top-cells: top-synth
	$(TOP_ORFS) RUN_SCRIPT=flow/common/count_cells.tcl run

top-early:
	signoff run signoff/sheepshead_wds.toml --early $(TOP_PLACED)

top-clean:
	rm -rf $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports $(TOP_WORK)/results
