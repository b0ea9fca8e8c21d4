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

# Further repair rounds, each on the final wires of the round before
# (flow/sheepshead_wds/eco_final.tcl). The route session keeps every wire
# that the repair did not touch. The nets around each pin at which an
# earlier round's route stopped (DRT-1231, a pin without an access point)
# lose their wires first. Where the router stops on another such pin, the
# nets around it are cleared too and routing starts again, up to three
# times. $(1) variant, $(2) the variant it starts from, $(3) the round's
# fragments that remove cells, run ahead of pin access, $(4) its other
# fragments, run after the slew repair, $(5) 1 to add the north supply
# straps after routing, $(6) further settings of the round. A round routes
# on $(1)_ROUTE_THREADS threads, and repeats exactly only at that count.
# A round that names $(1)_SHIFT_CORNERS lists its shift-mode hold ends in
# one session for each corner, with only that corner's Liberty loaded, as
# sign-off times them. On the routed top of the clean build, the ends from
# scan inputs read 1.5 to 7.4 ps lower at FF in a session with both corners
# than with FF alone, and the same at SS. Each session extracts the same
# wires again.
define shift_by_corner
for corner in $($(1)_SHIFT_CORNERS); do \
	  $($(1)_ORFS) CORNERS=$$corner RUN_LOG_NAME_STEM=6_0_eco_shift_$$corner ECO_PHASE=shift \
	    RUN_SCRIPT=$(TOP_ECO_SCRIPT) run || exit 1; \
	  mv $($(1)_RESULTS)/eco_shift_hold.txt $($(1)_RESULTS)/eco_shift_hold_$$corner.txt || exit 1; \
	done; \
	cat $(foreach corner,$($(1)_SHIFT_CORNERS),$($(1)_RESULTS)/eco_shift_hold_$(corner).txt) > $($(1)_RESULTS)/eco_shift_hold.txt
endef

define eco_round
$(1)_RESULTS := $$(TOP_WORK)/results/asap7/$$(TOP_NAME)/$(1)
$(1)_LOGS    := $$(TOP_WORK)/logs/asap7/$$(TOP_NAME)/$(1)
$(1)_ORFS     = $$(TOP_ORFS) FLOW_VARIANT=$(1) ECO_EARLY_FRAGMENTS="$(3)" ECO_FRAGMENTS="$(4)" ECO_GRID=$(5) $(6)
$(1)_ROUTE_THREADS ?= $$(TOP_ECO_ROUTE_THREADS)
$(1)_PINS          ?= $$(TOP_ECO_PINS)

top-$(1)-repair:
	rm -rf $$($(1)_RESULTS)
	mkdir -p $$($(1)_RESULTS)
	cp $$(TOP_WORK)/results/asap7/$$(TOP_NAME)/$(2)/6_final.odb $$($(1)_RESULTS)/6_0_eco.odb
	cp $$(TOP_WORK)/results/asap7/$$(TOP_NAME)/$(2)/6_final.sdc $$($(1)_RESULTS)/6_0_eco.sdc
	$$(if $$($(1)_SHIFT_CORNERS),$$(call shift_by_corner,$(1)),$$($(1)_ORFS) RUN_LOG_NAME_STEM=6_0_eco_shift ECO_PHASE=shift RUN_SCRIPT=$$(TOP_ECO_SCRIPT) run)
	test -s $$($(1)_RESULTS)/6_0_eco.spef
	$$($(1)_ORFS) RUN_LOG_NAME_STEM=6_0_eco_repair ECO_PHASE=repair RUN_SCRIPT=$$(TOP_ROUND_SCRIPT) run
	test -s $$($(1)_RESULTS)/6_0_eco_grt.odb

top-$(1)-route:
	rm -f $$($(1)_RESULTS)/6_1_fill.odb $$($(1)_RESULTS)/eco_clear.txt
	cp $$($(1)_PINS) $$($(1)_RESULTS)/eco_pins.txt
	$$($(1)_ORFS) RUN_LOG_NAME_STEM=6_0_eco_clear ECO_PHASE=clear RUN_SCRIPT=$$(TOP_ROUND_SCRIPT) run
	@for attempt in 1 2 3 4; do \
	  $$($(1)_ORFS) NUM_CORES=$$($(1)_ROUTE_THREADS) RUN_LOG_NAME_STEM=6_0_eco_route ECO_PHASE=route \
	    RUN_SCRIPT=$$(TOP_ROUND_SCRIPT) run; \
	  test -s $$($(1)_RESULTS)/6_1_fill.odb && break; \
	  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	    $$($(1)_LOGS)/6_0_eco_route.log > $$($(1)_RESULTS)/eco_pins.txt; \
	  test -s $$($(1)_RESULTS)/eco_pins.txt || exit 1; \
	  echo "route attempt $$$$attempt stopped at $$$$(cat $$($(1)_RESULTS)/eco_pins.txt)"; \
	  $$($(1)_ORFS) RUN_LOG_NAME_STEM=6_0_eco_clear ECO_PHASE=clear \
	    RUN_SCRIPT=$$(TOP_ROUND_SCRIPT) run || exit 1; \
	done; \
	test -s $$($(1)_RESULTS)/6_1_fill.odb
	cp $$($(1)_RESULTS)/6_0_eco.sdc $$($(1)_RESULTS)/6_1_fill.sdc
	cp $$($(1)_RESULTS)/6_0_eco.sdc $$($(1)_RESULTS)/6_final.sdc
	$$($(1)_ORFS) do-6_report do-gds

top-$(1):
	$$(MAKE) top-$(1)-repair
	$$(MAKE) top-$(1)-route

.PHONY: top-$(1) top-$(1)-repair top-$(1)-route
endef

TOP_ROUND_SCRIPT  := flow/sheepshead_wds/eco_final.tcl

# Pins at which an incremental route of this die has stopped (DRT-1231),
# whose neighbourhood a round clears before it routes: rounds 2 and 3 the
# pin of run top_eco_1, round 4 every pin at which a route of the clean
# build stopped, all scan pins of u_port_pc1/hold_data registers.
TOP_ECO_PINS      := flow/sheepshead_wds/eco_pins.txt

# Round 2 repairs hold, slew and the clock on round 1's wires, and adds
# the write ports' output stage, the crossbar grant paths that flat timing
# misses, the drivers that the slew repair leaves, and the north supply
# straps.
$(eval $(call eco_round,eco2,eco,port_stage.tcl,eco_boundary.tcl eco_slew.tcl,1))

# Round 3 repairs on round 2's wires with new nets estimated, and skips the
# resizer's slew repair, whose own nets broke the limit in round 2. Long
# wires over the bound get a repeater halfway. The clock window is taken
# to 93 ps, late leaf buffers move one level up, clock leaves are split
# from 62 ps at SS (60 ps at TT) with far groups buffered halfway, and
# shift ends from an input port allow for flat timing's earlier tester
# reference (70.7 ps at SS and 41.7 ps at FF, flat against sign-off in run
# top_eco_2). Hold ends left by the repair get a cell each.
#
# Since run top_eco_3 the round also takes what that run left or what the
# clean build showed: long clock wires over the bound get a repeater
# halfway (eco_clock_wire.tcl; round 1's ring clock buffers saw up to
# 511 ps at their inputs after round 2 of the clean build); an SRAM whose
# clock pins come ahead of the core window takes a buffer stage on both
# (eco_sram_clock.tcl; they opened the window at 421.5 ps at SS); hold
# ends from input ports are held to 20 ps (eco_hold_port.tcl; cmd_tag[1]
# lost 10.9 ps between the round's session and sign-off); and shift ends
# are listed one corner at a time.
TOP_ECO3_SETTINGS := ECO_ESTIMATE_NEW=1 ECO_SKIP_DESIGN_REPAIR=1 ECO_SKEW_GOAL=93 ECO_CLOCK_SLEW=62 \
                     ECO_LEAF_RETAP=1 ECO_LEAF_REACH=40 ECO_TESTER_OFFSET="slow 70.7 fast 41.7" \
                     ECO_PORT_HOLD_FLOOR=20 ECO_LATE_FRAGMENTS="eco_hold_left.tcl eco_hold_port.tcl"
eco3_ROUTE_THREADS := 12
eco3_SHIFT_CORNERS := slow fast
$(eval $(call eco_round,eco3,eco2,,eco_wire.tcl eco_clock_wire.tcl eco_slew.tcl eco_sram_clock.tcl,0,$(TOP_ECO3_SETTINGS)))

# Round 4 repairs on round 3's wires with round 3's settings but for what
# the clean build's third round left:
# - it first gives back the clock stages that round 2's port lift put ahead
#   of a valid register already later than its port's data
#   (eco_valid_unlift.tcl): u_stage1/u_port_pc1's valid register trailed
#   its data registers by 52.2 ps at SS behind two such stages, and failed
#   sign-off's port skew (56.4 ps after the mean, 47.05 allowed);
# - a port that it lifts gives its valid register only the stages that
#   the register itself needs (ECO_PORT_VALID_OWN);
# - core skew through the hierarchy was 100.5 ps at SS against 100 ps,
#   opened by SRAM read clocks up to 3.6 ps ahead of the earliest top
#   register, while every write clock lay inside the window: each SRAM
#   clock pin ahead of the window takes its own stages
#   (ECO_SRAM_EACH_PIN), and the window is taken to 90 ps, since the
#   partitions' latest register came 3.9 ps after the round's estimate.
TOP_ECO4_SETTINGS := $(filter-out ECO_SKEW_GOAL=%,$(TOP_ECO3_SETTINGS)) ECO_SKEW_GOAL=90 \
                     ECO_SRAM_EACH_PIN=1 ECO_PORT_VALID_OWN=1 ECO_CLOCK_WIRE_TILE=40
eco4_ROUTE_THREADS := 12
eco4_PINS          := flow/sheepshead_wds/eco_pins_4.txt
eco4_SHIFT_CORNERS := slow fast
$(eval $(call eco_round,eco4,eco3,eco_valid_unlift.tcl,eco_wire.tcl eco_clock_wire.tcl eco_slew.tcl eco_sram_clock.tcl,0,$(TOP_ECO4_SETTINGS)))

# Round 5 repeats round 4 on its wires, for what round 4 left. Core skew
# through the hierarchy read 105.3 ps at SS: u_stage6/u_ram_low's read
# clock came 8.5 ps earlier behind its new stage, which sat at the pin and
# split the long wire from the kept SRAM clock buffer. Sign-off's ir check
# read 2.30% of VSS drop against 2.25% at u_stage0/u_ram_low's new stage,
# on the row stub between the west die edge and the SRAM (10.1 mV there
# before the stage, 16.1 mV with it). So every SRAM lift stage far from
# its driver is taken off the pin (eco_sram_relift.tcl) and put back
# beside the driver, as are new ones (ECO_SRAM_LIFT_AT_DRIVER).
# Since run mend_1 the round also moves each write port's valid register
# that trails its data by over 20 ps on a core-tree leaf, with no lift stage
# ahead of it, to a nearby leaf that comes with its data
# (eco_valid_retap.tcl). On that run's third round u_stage5/u_port_pc0's
# valid register came 52.3 ps after the port registers' mean arrival at SS
# (sign-off's port skew, against 47.05 ps), and round 4 had no lift stage
# to give back. Round 5 of run clean_1 ran without this fragment (commit
# b5916d7).
TOP_ECO5_SETTINGS  := $(TOP_ECO4_SETTINGS) ECO_SRAM_LIFT_AT_DRIVER=1
eco5_ROUTE_THREADS := 12
eco5_SHIFT_CORNERS := slow fast
eco5_PINS          := flow/sheepshead_wds/eco_pins_4.txt
$(eval $(call eco_round,eco5,eco4,eco_valid_unlift.tcl eco_valid_retap.tcl eco_sram_relift.tcl,eco_wire.tcl eco_clock_wire.tcl eco_slew.tcl eco_sram_clock.tcl,0,$(TOP_ECO5_SETTINGS)))

# Round 6 repeats round 5 on its wires, for the SRAM read clocks that
# round 5 left early. On run mend_1 the own clock-tree check read core skew
# 107.4 ps at SS against 100 ps: u_stage6/u_ram_high's read clock came at
# 415.8 ps and u_stage3/u_ram_high's at 421.2 ps (a diagnosis session on
# sign-off's extraction, not derated), against 523.3 ps for the latest
# partition register. Their stages, moved beside the driver in round 5,
# drive the long wire to the pin harder, and brought the pins no later.
# A second stage beside the driver, behind the first, adds its delay.
# The round also holds the ring outputs against the ring clock's mean
# arrival over every ring register, partitions included
# (eco_hold_ring_out.tcl): the own flat-timing check read ring_out_data[5]
# at -5.6 ps of hold at FF on round 5, which sign-off passed. And it moves
# port registers more than 35 ps after the port registers' mean to an
# earlier leaf (eco_port_retap.tcl): sign-off's port skew read
# u_passthrough/return_stage1[180] 50.8 ps after the mean on round 5, on
# the late leaf that round 5 had taken u_stage5/u_port_pc0's valid
# register from.
TOP_ECO6_SETTINGS  := $(subst eco_hold_port.tcl",eco_hold_port.tcl eco_hold_ring_out.tcl",$(TOP_ECO5_SETTINGS)) \
                      ECO_RING_OUT_FLOOR=15 ECO_RING_INSERTION_FAST=34.2
eco6_ROUTE_THREADS := 12
eco6_SHIFT_CORNERS := slow fast
eco6_PINS          := flow/sheepshead_wds/eco_pins_4.txt
$(eval $(call eco_round,eco6,eco5,eco_valid_unlift.tcl eco_valid_retap.tcl eco_port_retap.tcl eco_sram_relift.tcl,eco_wire.tcl eco_clock_wire.tcl eco_slew.tcl eco_sram_clock.tcl,0,$(TOP_ECO6_SETTINGS)))

TOP_FINAL_VARIANT := eco6
TOP_FINAL_RESULTS := $(TOP_WORK)/results/asap7/$(TOP_NAME)/$(TOP_FINAL_VARIANT)

top-final:
	$(MAKE) top-routed
	$(MAKE) top-eco
	$(MAKE) top-eco2
	$(MAKE) top-eco3
	$(MAKE) top-eco4
	$(MAKE) top-eco5
	$(MAKE) top-eco6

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

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

# The configured outline needs no database, so CI holds it too.
TOP_DIE_AREA      ?= $(shell sed -n 's/^export DIE_AREA *= *//p' $(TOP_CONFIG))

top-outline:
	@mkdir -p $(TOP_WORK)
	DESIGN_NAME=$(TOP_NAME) FLOW_COMMON=flow/common CHECK_DIE_AREA="$(TOP_DIE_AREA)" \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(TOP_WORK)/check_outline.log
	@grep -q '^check_floorplan: [0-9]* passed, 0 failed' $(TOP_WORK)/check_outline.log

top-check:
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) RUN_LOG_NAME_STEM=check_floorplan \
	  RUN_SCRIPT=scripts/check_floorplan.tcl CHECK_DB=$(TOP_FINAL_RESULTS)/6_final.odb run
	@grep -q '^check_floorplan: [0-9]* passed, 0 failed' \
	  $(TOP_WORK)/logs/asap7/$(TOP_NAME)/$(TOP_FINAL_VARIANT)/check_floorplan.log

.PHONY: top-outline top-check

# A die of the same area in another shape must fail.
case-floorplan-outline:
	@mkdir -p $(TOP_WORK)
	@if $(MAKE) --no-print-directory top-outline TOP_DIE_AREA="0 0 520 208" > $(TOP_WORK)/case_outline.log 2>&1; then \
	  echo "case floorplan_outline: the check passed on a bad input"; exit 1; \
	elif ! grep -q '^FAIL  outline/height' $(TOP_WORK)/case_outline.log; then \
	  echo "case floorplan_outline: the check did not run"; exit 1; \
	else \
	  echo "case floorplan_outline: the check failed, as it must"; \
	fi

.PHONY: case-floorplan-outline
