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
TOP_ROUTED        := $(TOP_RESULTS)/6_final.odb
TOP_ECO_RESULTS   := $(TOP_WORK)/results/asap7/$(TOP_NAME)/eco
TOP_ECO_SCRIPT    := flow/sheepshead_wds/eco.tcl

# The partition's flow writes its abstract and one Liberty view per corner
# (make chan-views), from the routed database once it exists.
CHAN_VIEWS        ?= $(CHAN_WORK)/views

# FLOW_THREADS and FLOW_DONT_USE come from flow.mk.
TOP_ORFS           = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=$(TOP_CONFIG) \
                       WORK_HOME=$(TOP_WORK) \
                       NUM_CORES=$(FLOW_THREADS) \
                       CHAN_VIEWS=$(CHAN_VIEWS) \
                       DONT_USE_CELLS="$(FLOW_DONT_USE)"

TOP_ECO            = $(TOP_ORFS) FLOW_VARIANT=eco

# The repair's detailed routing runs alone on the machine.
TOP_ECO_ROUTE_THREADS := 14

# The top synthesized with wds_chan as a black box, for the early sign-off
# in CI, where the partition has no views yet
TOP_SYNTH_NETLIST := $(TOP_WORK)/results/asap7/$(TOP_NAME)/alone/1_2_yosys.v

.PHONY: top-synth top-synth-alone top-floorplan top-place top-cts top-grt top-route \
        top-routed top-eco top-eco-repair top-eco-route top-final top-cells top-early top-signoff top-clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# As for the partition, each target brings the stage before up to date,
# then always runs its own stage again.
top-synth:
	$(TOP_ORFS) synth

top-synth-alone:
	$(TOP_ORFS) FLOW_VARIANT=alone TOP_SYNTH_ALONE=1 $(TOP_SYNTH_NETLIST)

top-floorplan: top-synth
	$(TOP_ORFS) do-floorplan

top-place:
	$(TOP_ORFS) floorplan
	$(TOP_ORFS) do-place

top-cts:
	$(TOP_ORFS) place
	$(TOP_ORFS) do-cts

top-grt:
	$(TOP_ORFS) cts
	$(TOP_ORFS) do-5_1_grt

top-route:
	$(TOP_ORFS) grt
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-routed:
	$(TOP_ORFS) route
	$(TOP_ORFS) do-finish do-gds

# Post-route repair on a copy of the routed database, as the variant eco
# (flow/sheepshead_wds/eco.tcl): shift-mode hold ends on extracted
# parasitics, then the clock moves and the functional repair up to global
# routing, then detailed routing. Each session passes only if it wrote its
# result, since ORFS pipes the tool into tee.
top-eco-repair:
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_eco.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_0_eco.sdc
	$(TOP_ECO) RUN_LOG_NAME_STEM=6_0_eco_shift ECO_PHASE=shift RUN_SCRIPT=$(TOP_ECO_SCRIPT) run
	test -s $(TOP_ECO_RESULTS)/6_0_eco.spef
	$(TOP_ECO) RUN_LOG_NAME_STEM=6_0_eco_repair ECO_PHASE=repair RUN_SCRIPT=$(TOP_ECO_SCRIPT) run
	test -s $(TOP_ECO_RESULTS)/6_0_eco_grt.odb

top-eco-route:
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO) NUM_CORES=$(TOP_ECO_ROUTE_THREADS) RUN_LOG_NAME_STEM=6_0_eco_route ECO_PHASE=route \
	  RUN_SCRIPT=$(TOP_ECO_SCRIPT) run
	test -s $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS)/6_0_eco.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_ECO_RESULTS)/6_0_eco.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO) do-6_report do-gds

top-eco:
	$(MAKE) top-eco-repair
	$(MAKE) top-eco-route

top-final:
	$(MAKE) top-routed
	$(MAKE) top-eco

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

top-cells:
	$(TOP_ORFS) RUN_LOG_NAME_STEM=cells RUN_SCRIPT=flow/common/count_cells.tcl run

top-early:
	signoff run signoff/sheepshead_wds.toml -j $(FLOW_THREADS) --out build/signoff_early_top --early $(TOP_PLACED)

top-signoff:
	signoff run signoff/sheepshead_wds.toml -j $(FLOW_THREADS) --out build/signoff/$(TOP_NAME)

top-clean:
	rm -rf $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports $(TOP_WORK)/results
