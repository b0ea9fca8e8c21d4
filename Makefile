# ============================================================================
# Makefile  Build, test and sign-off targets of Sheepshead-WDS
# ============================================================================

SHELL        := /bin/bash
export TMPDIR := /tmp

.PHONY: help ci signoff clean

help:
	@echo "make bench        run every testbench run on the RTL (Verilator)"
	@echo "make model        run the protocol models (rumur, outside CI)"
	@echo "make chan-place   partition wds_chan through placement"
	@echo "make top-place    top sheepshead_wds through placement"
	@echo "make ci           what CI runs"
	@echo "make signoff      every level to GDS, then sign-off and the own checks"

# ----------------------------------------------------------------------------
# Stage fragments
# ----------------------------------------------------------------------------

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/top.mk
include scripts/checks.mk
include scripts/port.mk
include scripts/ir.mk
include scripts/flat.mk
include scripts/integration.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_THREADS := 14
CI_OUT     := build/signoff/ci

# Bench, design, lock and mutants at both levels; the partition is tested
# where it stands, by the top bench.
ci-function:
	signoff run signoff/sheepshead_wds.toml -j $(CI_THREADS) --out $(CI_OUT)_top --only lock,design,bench,coverage,mutants
	signoff run signoff/wds_chan.toml -j $(CI_THREADS) --out $(CI_OUT)_chan --only lock,design,bench,coverage,mutants

# The partition through global placement, with its own checks and the
# early sign-off of its constraints and taps
# Global placement leaves cells off their rows, so the floorplan check reads
# the database after legalization.
ci-chan:
	$(MAKE) chan-gpl
	signoff run signoff/wds_chan.toml -j $(CI_THREADS) --out $(CI_OUT)_chan_early --early $(CHAN_GLOBAL_PLACED)
	$(CHAN_ORFS) do-3_4_place_resized do-3_5_place_dp
	$(MAKE) chan-check CHECK_DB=$(CHAN_RESULTS)/3_5_place_dp.odb

# The top's constraints on its synthesized netlist
# The slang front end writes the black-boxed partition with its table depth
# as a parameter, which OpenSTA cannot read, so the copy for the check drops
# it. The partition takes no parameter override.
TOP_EARLY_NETLIST := build/sheepshead_wds/early_netlist.v

ci-top: top-outline
	$(MAKE) top-synth-alone
	perl -0pe 's/wds_chan\s*#\(\s*\.OUTSTANDING\([^)]*\)\s*\)\s*(u_chan\d)/wds_chan $$1/g' \
	  $(TOP_SYNTH_NETLIST) > $(TOP_EARLY_NETLIST)
	signoff run signoff/sheepshead_wds.toml -j $(CI_THREADS) --out $(CI_OUT)_top_early --early $(TOP_EARLY_NETLIST)

ci: ci-function ci-chan ci-top

.PHONY: ci-function ci-chan ci-top

# ----------------------------------------------------------------------------
# Full build and sign-off
# ----------------------------------------------------------------------------

# Every level from its RTL to GDS, the partition's views between them, then
# both sign-off runs and the own checks. A miss in one does not stop the
# others, and the target fails if any failed.
signoff:
	$(MAKE) chan-final
	$(MAKE) chan-views
	$(MAKE) top-final
	@status=0; \
	$(MAKE) chan-signoff || status=1; \
	$(MAKE) top-signoff || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

