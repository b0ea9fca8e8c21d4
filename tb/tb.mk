# ============================================================================
# tb.mk  Top-level testbench build and runs with Verilator
# ============================================================================

TB_BUILD   := build/tb
TB_TOP     := sheepshead_wds_tb
TB_PERIOD  := 0.941
TB_JOBS    := 4
TB_BINARY  := $(TB_BUILD)/obj_dir/V$(TB_TOP)

# Sources and runs come from design.json, as sign-off reads them
TB_JSON    := python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
TB_RTL     := $(shell $(TB_JSON) '" ".join(d["files"])')
TB_BENCH   := $(shell $(TB_JSON) '" ".join(d["bench"]["files"])')
TB_RUNS    := $(shell $(TB_JSON) '" ".join(a.replace(" ", ":") for a in d["bench"]["plusargs"])')

# Kit cells and the SRAM macro, whose models sign-off brings itself
TB_MODELS  := tb/kit_cells.v tb/models/fakeregfile_128x64.v

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(TB_BINARY): $(TB_RTL) $(TB_BENCH) $(TB_MODELS) tb/tb.mk design.json
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module $(TB_TOP) -j $(TB_JOBS) \
	  -Mdir $(TB_BUILD)/obj_dir $(TB_RTL) $(TB_MODELS) $(TB_BENCH) \
	  > $(TB_BUILD)/verilate.txt 2>&1 || (tail -40 $(TB_BUILD)/verilate.txt; exit 1)

.PHONY: bench-build bench
bench-build: $(TB_BINARY)

# ----------------------------------------------------------------------------
# Runs, each of which must end with BENCH PASS
# ----------------------------------------------------------------------------

bench: $(TB_BINARY)
	@failed=0; total=0; \
	for run in $(TB_RUNS); do \
	  args=$$(echo $$run | tr ':' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr ':' ','); \
	  start=$$(date +%s.%N); \
	  ./$(TB_BINARY) $$args +period_ns=$(TB_PERIOD) > $(TB_BUILD)/$$name.txt 2>&1; \
	  finish=$$(date +%s.%N); \
	  seconds=$$(echo "$$finish - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$(grep -v '^- ' $(TB_BUILD)/$$name.txt | tail -1); \
	  if grep -q 'BENCH FAIL\|%Error' $(TB_BUILD)/$$name.txt || [ "$$verdict" != "BENCH PASS" ]; then \
	    verdict="BENCH FAIL"; failed=1; \
	  fi; \
	  printf '%-26s %6.1f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
	  grep '^FIGURE' $(TB_BUILD)/$$name.txt | sed 's/^/    /'; \
	done; \
	printf '%-26s %6.1f s\n' "total" "$$total"; \
	if [ $$(echo "$$total > 40" | bc) = 1 ]; then echo "runs take over 40 s together"; failed=1; fi; \
	exit $$failed
