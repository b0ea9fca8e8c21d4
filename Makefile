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

# The groups below share only the sources, so make ci runs them side by side
# and prints the output of each target whole as it ends. After a failure the
# others still finish, and make ci fails. Each signoff run may take every
# core up to 14, because most of a run waits on one tool at a time.
CI_CORES   := $(shell cores=$$(nproc); echo $$(( cores < 14 ? cores : 14 )))
CI_JOBS    := $(shell cores=$$(nproc); echo $$(( cores < 8 ? cores : 8 )))
CI_OUT     := build/signoff/ci

# ORFS's do- goals have no order among themselves, so every flow step of CI
# runs in a make of its own with one job, where make warns that -j1 resets
# its jobserver. NUM_CORES stays at FLOW_THREADS.
CI_SERIAL  := -j1 --no-keep-going

ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --keep-going --output-sync=recurse \
	  ci-function ci-chan ci-top

# Bench, design, lock and mutants at both levels; the partition is tested
# where it stands, by the top bench.
ci-function: ci-function-top ci-function-chan

ci-function-top:
	signoff run signoff/sheepshead_wds.toml -j $(CI_CORES) --out $(CI_OUT)_top --only lock,design,bench,coverage,mutants

ci-function-chan:
	signoff run signoff/wds_chan.toml -j $(CI_CORES) --out $(CI_OUT)_chan --only lock,design,bench,coverage,mutants

# The partition through global placement, then three branches on that
# database: its constraint, macro and supply checks, the early sign-off of
# its constraints and taps, and legalization with the floorplan check.
# Global placement leaves cells off their rows, so the floorplan check reads
# the database after legalization.
ci-chan: ci-chan-gpl-check ci-chan-early ci-chan-check

ci-chan-gpl:
	$(MAKE) --no-print-directory $(CI_SERIAL) chan-gpl-place

ci-chan-gpl-check: ci-chan-gpl
	$(MAKE) --no-print-directory chan-gpl-check

ci-chan-early: ci-chan-gpl
	signoff run signoff/wds_chan.toml -j $(CI_CORES) --out $(CI_OUT)_chan_early --early $(CHAN_GLOBAL_PLACED)

ci-chan-place: ci-chan-gpl
	$(CHAN_ORFS) $(CI_SERIAL) do-3_4_place_resized do-3_5_place_dp

ci-chan-check: ci-chan-place
	$(MAKE) --no-print-directory chan-check CHECK_DB=$(CHAN_RESULTS)/3_5_place_dp.odb

# The top's outline, and its constraints on its synthesized netlist
# The slang front end writes the black-boxed partition with its table depth
# as a parameter, which OpenSTA cannot read, so the copy for the check drops
# it. The partition takes no parameter override.
TOP_EARLY_NETLIST := build/sheepshead_wds/early_netlist.v

ci-top: top-outline ci-top-early

ci-top-synth:
	$(MAKE) --no-print-directory $(CI_SERIAL) top-synth-alone
	perl -0pe 's/wds_chan\s*#\(\s*\.OUTSTANDING\([^)]*\)\s*\)\s*(u_chan\d)/wds_chan $$1/g' \
	  $(TOP_SYNTH_NETLIST) > $(TOP_EARLY_NETLIST)

ci-top-early: ci-top-synth
	signoff run signoff/sheepshead_wds.toml -j $(CI_CORES) --out $(CI_OUT)_top_early --early $(TOP_EARLY_NETLIST)

.PHONY: ci-function ci-function-top ci-function-chan ci-chan ci-chan-gpl ci-chan-gpl-check \
        ci-chan-early ci-chan-place ci-chan-check ci-top ci-top-synth ci-top-early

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

