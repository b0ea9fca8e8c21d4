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
CHAN_PLACED        = $(CHAN_RESULTS)/3_place.odb

# Every stage runs ORFS from the repository root, so that the paths in the
# configuration stay relative. The platform sets DONT_USE_CELLS itself, and
# only the command line overrides it. DFFHQx4 has no scan twin.
CHAN_ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=$(CHAN_CONFIG) \
                       WORK_HOME=$(CHAN_WORK) \
                       NUM_CORES=$(FLOW_THREADS) \
                       DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: chan-synth chan-floorplan chan-place chan-cells chan-timing chan-check chan-early chan-clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Synthesis reruns only when a source or setting that ORFS tracks changed.
# Floorplan and placement always start again from the saved database of
# the stage before, which is built first if it is missing or stale.
chan-synth:
	$(CHAN_ORFS) synth

chan-floorplan: chan-synth
	$(CHAN_ORFS) do-floorplan

chan-place:
	$(CHAN_ORFS) floorplan
	$(CHAN_ORFS) do-place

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
	$(CHAN_ORFS) RUN_LOG_NAME_STEM=check_floorplan RUN_SCRIPT=scripts/check_floorplan.tcl run

chan-early:
	signoff run signoff/wds_chan.toml -j $(FLOW_THREADS) --out build/signoff_early_chan --early $(CHAN_PLACED)

chan-clean:
	rm -rf $(CHAN_WORK)
