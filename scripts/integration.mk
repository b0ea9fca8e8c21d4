# ============================================================================
# integration.mk  Black-box views and timing with the neighbours joined
# ============================================================================

# Uses timing_sessions and expect_failure of checks.mk, which comes first.

BLACKBOX_VIEWS       ?= views
INTEGRATION_VIEWS    ?= $(BLACKBOX_VIEWS)
INTEGRATION_WORK      = $(CHECKS_WORK)/integration_timing
INTEGRATION_REPORT    = $(INTEGRATION_WORK)/integration_timing.txt

.PHONY: blackbox-views integration-timing case-integration-timing

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The TSV write driver and host PHY views are written by their generator
# and kept in the repository.
blackbox-views:
	python3 scripts/blackbox_views.py --out $(BLACKBOX_VIEWS)

# ----------------------------------------------------------------------------
# Timing of the joined interfaces
# ----------------------------------------------------------------------------

# One functional session per corner, then one table of both corners and
# the verdict over both
integration-timing:
	@export CHECK_VIEWS=$(INTEGRATION_VIEWS); \
	  $(call timing_sessions,scripts/integration_timing.tcl,func,^func \|^mode \|^integration_timing [A-Z]\|^integration_timing: [a-z_]* \(setup\|hold\)\|is unconstrained\|reach no register\|checked against\|captured on\|carries); \
	  status=$$?; \
	  { grep -h '^mode ' $(INTEGRATION_WORK)/func-*.log | head -1; \
	    for corner in $(TIMING_CORNERS); do grep -h '^func ' $(INTEGRATION_WORK)/func-$$corner.log; done; } \
	    > $(INTEGRATION_REPORT); \
	  if [ $$status -eq 0 ] && [ -s $(INTEGRATION_REPORT) ]; then \
	    echo "integration_timing PASS: table in $(INTEGRATION_REPORT)"; \
	  else \
	    echo "integration_timing FAIL: table in $(INTEGRATION_REPORT)"; exit 1; \
	  fi

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# Driver views whose setup is 450 ps instead of 350. The run at SS must
# fail on the drivers' setup.
CASE_DRIVER_SETUP    ?= 450

case-integration-timing:
	@mkdir -p $(CASES_WORK)/wide_window
	@python3 scripts/blackbox_views.py --out $(CASES_WORK)/wide_window --driver-setup $(CASE_DRIVER_SETUP) > /dev/null
	$(call expect_failure,integration_timing,integration-timing INTEGRATION_VIEWS=$(CASES_WORK)/wide_window TIMING_CORNERS=SS CHECKS_WORK=$(CASES_WORK))
	@grep -q '^func  *SS  *tsv_data  *setup  *[0-9]*  *0  *0  *-[0-9.]* ' $(CASES_WORK)/integration_timing.log \
	  || { echo "case integration_timing: the miss is not the drivers' setup"; exit 1; }
