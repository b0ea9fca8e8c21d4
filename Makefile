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
