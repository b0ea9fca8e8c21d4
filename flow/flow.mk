# ============================================================================
# flow.mk  Flow stages of the channel partition wds_chan
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

FLOW_HOME         ?= /opt/orfs/flow
FLOW_THREADS      := 8
FLOW_DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

CHAN_CONFIG       ?= flow/wds_chan/config.mk
CHAN_WORK         ?= build/wds_chan
CHAN_NAME         ?= wds_chan
CHAN_RESULTS       = $(CHAN_WORK)/results/asap7/$(CHAN_NAME)/base
CHAN_GLOBAL_PLACED = $(CHAN_RESULTS)/3_3_place_gp.odb
CHAN_PLACED        = $(CHAN_RESULTS)/3_place.odb
CHAN_ROUTED        = $(CHAN_RESULTS)/6_final.odb

# Every stage runs ORFS from the repository root, so that the paths in the
# configuration stay relative. The platform sets DONT_USE_CELLS itself, and
# only the command line overrides it. DFFHQx4 has no scan twin.
CHAN_ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=$(CHAN_CONFIG) \
                       WORK_HOME=$(CHAN_WORK) \
                       NUM_CORES=$(FLOW_THREADS) \
                       DONT_USE_CELLS="$(FLOW_DONT_USE)"

# A check run through ORFS passes only on its own verdict line, because
# ORFS pipes the tool into tee: $(1) script, $(2) log stem, $(3) verdict,
# $(4) settings
define chan_run_check
	$(CHAN_ORFS) RUN_LOG_NAME_STEM=$(2) RUN_SCRIPT=$(1) $(4) run
	@grep -q '$(3)' $(CHAN_WORK)/logs/asap7/$(CHAN_NAME)/base/$(2).log
endef

.PHONY: chan-synth chan-floorplan chan-place chan-gpl chan-gpl-place chan-gpl-check chan-cts chan-grt \
        chan-route chan-final chan-views chan-cells chan-timing chan-check \
        chan-early chan-signoff chan-clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each target builds the saved database of the stage before if it is
# missing or stale, then always runs its own stage again, so that a change
# to a hook restarts the flow from the stage that it touches.
chan-synth:
	$(CHAN_ORFS) synth

chan-floorplan: chan-synth
	$(CHAN_ORFS) do-floorplan

chan-place:
	$(CHAN_ORFS) floorplan
	$(CHAN_ORFS) do-place

chan-cts:
	$(CHAN_ORFS) place
	$(CHAN_ORFS) do-cts

chan-grt:
	$(CHAN_ORFS) cts
	$(CHAN_ORFS) do-5_1_grt

chan-route:
	$(CHAN_ORFS) grt
	$(CHAN_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

chan-final:
	$(CHAN_ORFS) route
	$(CHAN_ORFS) do-finish do-gds

# ----------------------------------------------------------------------------
# Global placement for CI
# ----------------------------------------------------------------------------

# Through global placement with scan stitched, then the constraint, macro
# and supply checks in both modes.
chan-gpl: chan-gpl-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) chan-gpl-check

chan-gpl-place:
	$(CHAN_ORFS) floorplan
	$(CHAN_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

chan-gpl-check:
	$(call chan_run_check,flow/common/gpl_check.tcl,gpl_check_func,^gpl_check PASS,CHECK_MODE=func CHECK_SDC=constraints/wds_chan_func.sdc)
	$(call chan_run_check,flow/common/gpl_check.tcl,gpl_check_shift,^gpl_check PASS,CHECK_MODE=shift CHECK_SDC=constraints/wds_chan_shift.sdc)

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# LEF and one Liberty view per corner, each in a session of its own. The
# source is the routed database once it exists, else the placed one.
CHAN_VIEW_DIR     := $(CHAN_WORK)/views
CHAN_VIEW_DB      ?= $(if $(wildcard $(CHAN_ROUTED)),$(CHAN_ROUTED),$(CHAN_PLACED))
CHAN_VIEW_SCRIPT  := flow/wds_chan/views.tcl
CHAN_VIEW_OUTPUTS := $(CHAN_VIEW_DIR)/wds_chan.lef \
                     $(CHAN_VIEW_DIR)/wds_chan_slow.lib \
                     $(CHAN_VIEW_DIR)/wds_chan_typ.lib \
                     $(CHAN_VIEW_DIR)/wds_chan_fast.lib

chan-views: $(CHAN_VIEW_OUTPUTS)

$(CHAN_VIEW_DIR)/wds_chan.lef: $(CHAN_VIEW_DB) $(CHAN_VIEW_SCRIPT)
	mkdir -p $(CHAN_VIEW_DIR)
	VIEW_SOURCE=$(CHAN_VIEW_DB) VIEW_DIR=$(CHAN_VIEW_DIR) VIEW_KIND=lef \
	  openroad -no_init -exit $(CHAN_VIEW_SCRIPT) > $(CHAN_VIEW_DIR)/wds_chan_lef.log 2>&1

$(CHAN_VIEW_DIR)/wds_chan_%.lib: $(CHAN_VIEW_DB) $(CHAN_VIEW_SCRIPT) constraints/wds_chan_func.sdc
	mkdir -p $(CHAN_VIEW_DIR)
	VIEW_SOURCE=$(CHAN_VIEW_DB) VIEW_DIR=$(CHAN_VIEW_DIR) VIEW_KIND=$* FLOW_COMMON=flow/common \
	  VIEW_SDC=constraints/wds_chan_func.sdc \
	  openroad -no_init -exit $(CHAN_VIEW_SCRIPT) > $(CHAN_VIEW_DIR)/wds_chan_$*.log 2>&1

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

# COUNT_DB=3_place.odb counts the placed database instead.
chan-cells:
	$(CHAN_ORFS) RUN_LOG_NAME_STEM=cells RUN_SCRIPT=flow/common/count_cells.tcl run

# REPORT_DB names another stage than placement.
chan-timing:
	$(CHAN_ORFS) RUN_LOG_NAME_STEM=timing RUN_SCRIPT=flow/common/report_timing.tcl run

chan-check:
	$(call chan_run_check,scripts/check_floorplan.tcl,check_floorplan,^check_floorplan: [0-9]* passed. 0 failed)

chan-early:
	signoff run signoff/wds_chan.toml -j $(FLOW_THREADS) --out build/signoff_early_chan --early $(CHAN_PLACED)

chan-signoff:
	signoff run signoff/wds_chan.toml -j $(FLOW_THREADS) --out build/signoff/$(CHAN_NAME)

chan-clean:
	rm -rf $(CHAN_WORK)
