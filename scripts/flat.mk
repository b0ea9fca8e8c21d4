# ============================================================================
# flat.mk  Lane clocks through the hierarchy, flat
# ============================================================================

# Included after checks.mk, whose timing sessions and failure cases it uses.

.PHONY: check-lane-clock case-lane-clock

# ----------------------------------------------------------------------------
# Lane clock insertion and skew
# ----------------------------------------------------------------------------

check-lane-clock:
	@$(call timing_sessions,scripts/lane_clock.tcl,func,.)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# A partition netlist with delay cells ahead of one lane capture register's
# clock pin. Every lane must then miss its insertion limit.
CASE_LANE_ODB        ?= build/signoff/$(CHAN_NAME)/layout/final.odb
CASE_LANE_REGISTER   ?= u_capture/capture_data*

case-lane-clock:
	@mkdir -p $(CASES_WORK)
	@set -o pipefail; CASE_ODB=$(CASE_LANE_ODB) CASE_NETLIST=$(CASES_WORK)/lane_clock_delay.v \
	  CASE_REGISTER="$(CASE_LANE_REGISTER)" CASE_PIN=CLK \
	  $(OPENROAD_RUN) tests/cases/insert_delay.tcl 2>&1 | $(TOOL_QUIET)
	$(call expect_failure,lane_clock,check-lane-clock TIMING_BLOCK_NETLIST=$(CASES_WORK)/lane_clock_delay.v TIMING_CORNERS=SS CHECKS_WORK=$(CASES_WORK))
	@test $$(grep -c '^lane_clk[0-7] .* miss: insertion' $(CASES_WORK)/lane_clock.log) -eq 8 \
	  || { echo "case lane_clock: not every lane missed its insertion limit"; exit 1; }
