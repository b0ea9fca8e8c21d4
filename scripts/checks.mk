# ============================================================================
# checks.mk  Own checks beside sign-off
# ============================================================================

CHECKS_WORK          := build/checks
CHECKS_KIT_CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OPENROAD_RUN         := openroad -no_init -threads 2 -exit
STA_RUN              := timeout 3600 sta -no_init -no_splash -threads 2 -exit
TOOL_QUIET           := grep -v -e '^\[' -e '^Warning' -e '^OpenROAD ' -e '^Features included' -e 'licensed' -e '^$$'

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# CHAN_* and TOP_* come from flow.mk and top.mk.
CHAN_LOGS            ?= $(CHAN_WORK)/logs/asap7/$(CHAN_NAME)/base
TOP_LOGS             ?= $(TOP_WORK)/logs/asap7/$(TOP_NAME)/base
CHAN_FINAL_ODB       ?= $(CHAN_RESULTS)/6_final.odb
CHAN_FINAL_V         ?= $(CHAN_RESULTS)/6_final.v
TOP_FINAL_ODB        ?= $(TOP_FINAL_RESULTS)/6_final.odb
TOP_FINAL_V          ?= $(TOP_FINAL_RESULTS)/6_final.v

# Timing reads the netlists and parasitics that sign-off extracted from
# each level's final layout. MODE and CORNER are filled in per session.
TIMING_TOP           ?= $(TOP_NAME)
TIMING_BLOCK         ?= $(CHAN_NAME)
TIMING_TOP_NETLIST   ?= build/signoff/$(TOP_NAME)/layout/final.v
TIMING_TOP_SPEF      ?= build/signoff/$(TOP_NAME)/parasitics/CORNER.spef
TIMING_BLOCK_NETLIST ?= build/signoff/$(CHAN_NAME)/layout/final.v
TIMING_BLOCK_SPEF    ?= build/signoff/$(CHAN_NAME)/parasitics/CORNER.spef
TIMING_SDC           ?= constraints/$(TOP_NAME)_MODE.sdc
TIMING_BLOCK_SDC     ?= constraints/$(CHAN_NAME)_MODE.sdc
TIMING_CORNERS       ?= SS FF
TIMING_MODES         ?= func shift
TIMING_WRITE_PORTS   ?= 16

FOUR_STATE_RTL       ?= rtl
FOUR_STATE_EXTRA     ?=
FOUR_STATE_WORK      ?= $(CHECKS_WORK)/four_state

# One OpenSTA session per mode and corner, which goes on after a miss so
# that every table is printed: $(1) script, $(2) modes, $(3) lines shown
define timing_sessions
failed=0; \
	for mode in $(2); do \
	  for corner in $(TIMING_CORNERS); do \
	    work=$(CHECKS_WORK)/$(basename $(notdir $(1))); \
	    log=$$work/$$mode-$$corner.log; \
	    mkdir -p $$work; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_WORK=$$work \
	    CHECK_TOP=$(TIMING_TOP) CHECK_BLOCK=$(TIMING_BLOCK) \
	    CHECK_TOP_NETLIST=$(TIMING_TOP_NETLIST) \
	    CHECK_TOP_SPEF=$(subst CORNER,$$corner,$(TIMING_TOP_SPEF)) \
	    CHECK_BLOCK_NETLIST=$(TIMING_BLOCK_NETLIST) \
	    CHECK_BLOCK_SPEF=$(subst CORNER,$$corner,$(TIMING_BLOCK_SPEF)) \
	    CHECK_SDC="$(subst MODE,$$mode,$(TIMING_SDC))" \
	    CHECK_BLOCK_SDC="$(subst MODE,$$mode,$(TIMING_BLOCK_SDC))" \
	    CHECK_WRITE_PORTS=$(TIMING_WRITE_PORTS) \
	      $(STA_RUN) $(1) > $$log 2>&1 || failed=1; \
	    $(TOOL_QUIET) $$log | grep -e '$(3)' -e '^Error'; \
	    grep -q '^$(basename $(notdir $(1))) PASS' $$log || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0
endef

CHECKS_MAKE          = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Runs a check on a bad input. It must fail with its own verdict, not for
# want of an input: $(1) check, $(2) make target and settings
define expect_failure
	@mkdir -p $(CASES_WORK)
	@if $(CHECKS_MAKE) $(2) 2>&1 | tee $(CASES_WORK)/$(1).log; test $${PIPESTATUS[0]} -eq 0; then \
	  echo "case $(1): the check passed on a bad input"; exit 1; \
	elif ! grep -q '^$(1) FAIL' $(CASES_WORK)/$(1).log || grep -q 'missing ' $(CASES_WORK)/$(1).log; then \
	  echo "case $(1): the check did not run"; exit 1; \
	else \
	  echo "case $(1): the check failed, as it must"; \
	fi
endef

.PHONY: own-checks check-four-state check-scan-shift check-scan-shift-chan check-scan-shift-top \
        check-slvt-share check-util-channels check-port-window check-clock-tree check-flat-timing \
        check-cases case-four-state case-scan-shift case-slvt-share case-util-channels \
        case-port-window case-clock-tree case-flat-timing case-flat-timing-exceptions check-shift-false-path \
        check-shift-false-path-chan check-shift-false-path-top case-shift-false-path

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

OWN_CHECKS           := check-four-state check-scan-shift check-slvt-share check-util-channels \
                        check-port-window check-clock-tree check-flat-timing check-shift-false-path \
                        check-ir-sum check-lane-clock integration-timing top-check

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(CHECKS_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks FAIL:$$failed"; exit 1; fi; \
	echo "own-checks PASS"

# ----------------------------------------------------------------------------
# Four-state reset check (Icarus)
# ----------------------------------------------------------------------------

# Kit cells that the RTL instantiates come from the kit's own models.
FOUR_STATE_RTL_FILES = $(sort $(wildcard $(FOUR_STATE_RTL)/lib/*.sv $(FOUR_STATE_RTL)/common/*.sv \
                                   $(FOUR_STATE_RTL)/chan/*.sv $(FOUR_STATE_RTL)/top/*.sv))
FOUR_STATE_SOURCES   = scripts/four_state_tb.sv \
                       $(filter %_pkg.sv,$(FOUR_STATE_RTL_FILES)) \
                       $(filter-out %_pkg.sv,$(FOUR_STATE_RTL_FILES)) \
                       $(FOUR_STATE_EXTRA) \
                       tb/models/fakeregfile_128x64.v \
                       $(CHECKS_KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                       $(CHECKS_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-four-state:
	@mkdir -p $(FOUR_STATE_WORK)
	@iverilog -g2012 -s four_state_tb -o $(FOUR_STATE_WORK)/four_state.vvp $(FOUR_STATE_SOURCES) \
	  > $(FOUR_STATE_WORK)/iverilog.log 2>&1 \
	  || { grep -v 'sorry:' $(FOUR_STATE_WORK)/iverilog.log | head -20; echo "four_state FAIL: iverilog"; exit 1; }
	@timeout 600 vvp -n $(FOUR_STATE_WORK)/four_state.vvp > $(FOUR_STATE_WORK)/vvp.log 2>&1; \
	  sed -n '/^four_state/,$$p' $(FOUR_STATE_WORK)/vvp.log | grep -v '\$$finish'; \
	  grep -q '^four_state PASS' $(FOUR_STATE_WORK)/vvp.log \
	  || { grep -q '^four_state FAIL' $(FOUR_STATE_WORK)/vvp.log || echo "four_state FAIL: no verdict"; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

check-scan-shift: check-scan-shift-chan check-scan-shift-top

check-scan-shift-chan:
	@python3 scripts/scan_shift.py --top $(CHAN_NAME) --netlist $(CHAN_FINAL_V) \
	  --logs $(CHAN_LOGS) --work $(CHECKS_WORK)/scan_shift/$(CHAN_NAME)

check-scan-shift-top:
	@python3 scripts/scan_shift.py --top $(TOP_NAME) --netlist $(TOP_FINAL_V) --netlist $(CHAN_FINAL_V) \
	  --model tb/models/fakeregfile_128x64.v --logs $(TOP_LOGS) --partition-logs $(CHAN_LOGS) \
	  --work $(CHECKS_WORK)/scan_shift/$(TOP_NAME)

# ----------------------------------------------------------------------------
# SLVT share, utilization and channels
# ----------------------------------------------------------------------------

check-slvt-share:
	@mkdir -p $(CHECKS_WORK)/slvt_share
	@SLVT_CHAN=$(CHAN_FINAL_ODB) SLVT_TOP=$(TOP_FINAL_ODB) $(OPENROAD_RUN) scripts/slvt_share.tcl \
	  > $(CHECKS_WORK)/slvt_share/run.log 2>&1; status=$$?; \
	  $(TOOL_QUIET) $(CHECKS_WORK)/slvt_share/run.log; exit $$status

check-util-channels:
	@mkdir -p $(CHECKS_WORK)/util_channels
	@UTIL_CHAN=$(CHAN_PLACED) UTIL_TOP=$(TOP_PLACED) $(OPENROAD_RUN) scripts/util_channels.tcl \
	  > $(CHECKS_WORK)/util_channels/run.log 2>&1; status=$$?; \
	  $(TOOL_QUIET) $(CHECKS_WORK)/util_channels/run.log; exit $$status

# ----------------------------------------------------------------------------
# Timing across the hierarchy
# ----------------------------------------------------------------------------

# The window-and-spread report is one table of both corners, port by port.
WINDOW_REPORT        := $(CHECKS_WORK)/port_window/window_and_spread.txt

check-port-window:
	@$(call timing_sessions,scripts/port_window.tcl,func,^port_window [A-Z]\|no window check) || failed=1; \
	  { cat $(CHECKS_WORK)/port_window/func-*.log | grep '^port  *corner' | head -1; \
	    grep -h '^[0-9][0-9]* ' $(CHECKS_WORK)/port_window/func-*.log | sort -k1,1n -k2,2r; \
	    cat $(CHECKS_WORK)/port_window/func-*.log | grep '^port_window: ps' | head -1; } > $(WINDOW_REPORT); \
	  cat $(WINDOW_REPORT); exit $${failed:-0}

check-clock-tree:
	@$(call timing_sessions,scripts/clock_tree.tcl,func,.)

check-flat-timing:
	@$(call timing_sessions,scripts/flat_timing.tcl,$(TIMING_MODES),.)

# ----------------------------------------------------------------------------
# Bad inputs, each of which its check must fail
# ----------------------------------------------------------------------------

CASES_WORK           := $(CHECKS_WORK)/cases
CASE_CHAN_ODB        ?= $(CHAN_FINAL_ODB)
CASE_TIMING_ODB      ?= build/signoff/$(TOP_NAME)/layout/final.odb
CASE_REGISTER        ?= u_passthrough*

check-cases: case-four-state case-scan-shift case-slvt-share case-util-channels \
             case-port-window case-clock-tree case-flat-timing case-flat-timing-exceptions \
             case-shift-false-path case-floorplan-outline case-ir-sum case-port-report case-lane-clock \
             case-integration-timing case-handoff-sdc case-handoff-boundary

# A copy of the RTL with the reset of one grant-spacing counter removed
case-four-state:
	@rm -rf $(CASES_WORK)/rtl
	@mkdir -p $(CASES_WORK)
	@cp -r $(FOUR_STATE_RTL) $(CASES_WORK)/rtl
	@patch -s -d $(CASES_WORK)/rtl -p1 < tests/cases/four_state_spacing_reset.patch
	$(call expect_failure,four_state,check-four-state FOUR_STATE_RTL=$(CASES_WORK)/rtl FOUR_STATE_WORK=$(CASES_WORK)/four_state)

case-scan-shift:
	@mkdir -p $(CASES_WORK)
	@set -o pipefail; CASE_ODB=$(CASE_CHAN_ODB) CASE_NETLIST=$(CASES_WORK)/scan_skip_flop.v \
	  $(OPENROAD_RUN) tests/cases/scan_skip_flop.tcl 2>&1 | $(TOOL_QUIET)
	$(call expect_failure,scan_shift,check-scan-shift-chan CHAN_FINAL_V=$(CASES_WORK)/scan_skip_flop.v CHECKS_WORK=$(CASES_WORK))

case-slvt-share:
	@mkdir -p $(CASES_WORK)
	@set -o pipefail; CASE_ODB=$(CASE_CHAN_ODB) CASE_OUTPUT=$(CASES_WORK)/slvt_swap.odb \
	  $(OPENROAD_RUN) tests/cases/slvt_swap.tcl 2>&1 | $(TOOL_QUIET)
	$(call expect_failure,slvt_share,check-slvt-share CHAN_FINAL_ODB=$(CASES_WORK)/slvt_swap.odb CHECKS_WORK=$(CASES_WORK))

case-util-channels:
	@mkdir -p $(CASES_WORK)
	@set -o pipefail; CASE_ODB=$(TOP_PLACED) CASE_OUTPUT=$(CASES_WORK)/channel_widen.odb \
	  $(OPENROAD_RUN) tests/cases/channel_widen.tcl 2>&1 | $(TOOL_QUIET)
	$(call expect_failure,util_channels,check-util-channels TOP_PLACED=$(CASES_WORK)/channel_widen.odb CHECKS_WORK=$(CASES_WORK))

case-port-window:
	@mkdir -p $(CASES_WORK)
	@set -o pipefail; CASE_ODB=$(CASE_TIMING_ODB) CASE_NETLIST=$(CASES_WORK)/strobe_bypass.v \
	  $(OPENROAD_RUN) tests/cases/strobe_bypass.tcl 2>&1 | $(TOOL_QUIET)
	$(call expect_failure,port_window,check-port-window TIMING_TOP_NETLIST=$(CASES_WORK)/strobe_bypass.v CHECKS_WORK=$(CASES_WORK))

case-clock-tree:
	@mkdir -p $(CASES_WORK)
	@set -o pipefail; CASE_ODB=$(CASE_TIMING_ODB) CASE_NETLIST=$(CASES_WORK)/clock_delay.v \
	  CASE_REGISTER="$(CASE_REGISTER)" CASE_PIN=CLK \
	  $(OPENROAD_RUN) tests/cases/insert_delay.tcl 2>&1 | $(TOOL_QUIET)
	$(call expect_failure,clock_tree,check-clock-tree TIMING_TOP_NETLIST=$(CASES_WORK)/clock_delay.v CHECKS_WORK=$(CASES_WORK))

case-flat-timing:
	@mkdir -p $(CASES_WORK)
	@set -o pipefail; CASE_ODB=$(CASE_TIMING_ODB) CASE_NETLIST=$(CASES_WORK)/data_delay.v \
	  CASE_REGISTER="$(CASE_REGISTER)" CASE_PIN=D \
	  $(OPENROAD_RUN) tests/cases/insert_delay.tcl 2>&1 | $(TOOL_QUIET)
	$(call expect_failure,flat_timing,check-flat-timing TIMING_TOP_NETLIST=$(CASES_WORK)/data_delay.v TIMING_MODES=func CHECKS_WORK=$(CASES_WORK))
	@grep -q '^func  *SS  *setup .* -> u_passthrough' $(CASES_WORK)/flat_timing.log \
	  || { echo "case flat_timing: the worst setup path is not the delayed register's"; exit 1; }

# The partition's functional SDC without its crossings, then with one line
# that cannot be mapped onto an instance. The first must fail at a
# synchronizer, the second on that line.
case-flat-timing-exceptions:
	@mkdir -p $(CASES_WORK)/withheld $(CASES_WORK)/unmapped
	@sed '/^# Resets and clock domain crossings/,$$d' constraints/$(CHAN_NAME)_func.sdc \
	  > $(CASES_WORK)/withheld/$(CHAN_NAME)_func.sdc
	$(call expect_failure,flat_timing,check-flat-timing TIMING_BLOCK_SDC=$(CASES_WORK)/withheld/$(CHAN_NAME)_MODE.sdc TIMING_MODES=func TIMING_CORNERS=FF CHECKS_WORK=$(CASES_WORK))
	@grep -q '^func  *FF  *hold .* -> u_chan[0-7]/.*sync_stage1' $(CASES_WORK)/flat_timing.log \
	  || { echo "case flat_timing: the worst hold path is not a synchronizer's"; exit 1; }
	@{ cat constraints/$(CHAN_NAME)_func.sdc; echo 'set_max_time_borrow 100 [get_clocks lane_clk]'; } \
	  > $(CASES_WORK)/unmapped/$(CHAN_NAME)_func.sdc
	$(call expect_failure,flat_timing,check-flat-timing TIMING_BLOCK_SDC=$(CASES_WORK)/unmapped/$(CHAN_NAME)_MODE.sdc TIMING_MODES=func TIMING_CORNERS=FF CHECKS_WORK=$(CASES_WORK))
	@grep -q '^flat_timing FAIL: $(CHAN_NAME)_func.sdc line [0-9]*, u_chan[0-7]: invalid command name "set_max_time_borrow"' \
	  $(CASES_WORK)/flat_timing.log \
	  || { echo "case flat_timing: the check did not stop on the line it cannot map"; exit 1; }

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# The README's picture, runs/layout_top.png, is made by this target from the
# top's latest database.
LAYOUT_DB ?= $(TOP_FINAL_RESULTS)/6_final.odb

layout-picture:
	@test -f "$(LAYOUT_DB)" || { echo "layout-picture: no top database" >&2; exit 1; }
	mkdir -p build/checks
	LAYOUT_DB=$(LAYOUT_DB) LAYOUT_PNG=build/checks/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_picture.tcl
	convert build/checks/layout_full.png -resize 900x runs/layout_top.png

.PHONY: layout-picture

# ----------------------------------------------------------------------------
# Shift-mode false path to D
# ----------------------------------------------------------------------------

# Proof behind the false paths to every register's D pin and every clock
# gate's ENA pin in both shift SDCs: each scan flop type loads SI alone with
# SE at 1, each clock gate type passes CLK whatever ENA is with SE at 1, the
# chains hold only scan flops, and scan_en reaches every SE pin.
SHIFT_LIBRARY        ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SHIFT_MACRO_LIBERTY  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

check-shift-false-path: check-shift-false-path-chan check-shift-false-path-top

check-shift-false-path-chan:
	@python3 scripts/shift_false_path.py --top $(CHAN_NAME) --netlist $(CHAN_FINAL_V) \
	  --library $(SHIFT_LIBRARY) --work $(CHECKS_WORK)/shift_false_path/$(CHAN_NAME)

check-shift-false-path-top:
	@python3 scripts/shift_false_path.py --top $(TOP_NAME) --netlist $(TOP_FINAL_V) --netlist $(CHAN_FINAL_V) \
	  --liberty $(SHIFT_MACRO_LIBERTY) --library $(SHIFT_LIBRARY) \
	  --work $(CHECKS_WORK)/shift_false_path/$(TOP_NAME)

# A netlist in which a synchronizer flop feeds a scan input, then a copy of
# the kit's SEQ Liberty files in which SE at 1 selects D. The copy is made
# under build/ at run time and links every other kit file. Then a netlist in
# which one clock gate's SE is tied low, and a copy of the SEQ files in which
# that SE no longer opens the clock gate's latch.
CASE_LIBRARY         := $(CASES_WORK)/library
CASE_GATE_LIBRARY    := $(CASES_WORK)/gate_library
CASE_GATE            ?= u_encode/u_gate/u_icg

case-shift-false-path:
	@mkdir -p $(CASES_WORK)
	@set -o pipefail; CASE_ODB=$(CASE_CHAN_ODB) CASE_NETLIST=$(CASES_WORK)/sync_in_chain.v \
	  $(OPENROAD_RUN) tests/cases/sync_in_chain.tcl 2>&1 | $(TOOL_QUIET)
	$(call expect_failure,shift_false_path,check-shift-false-path-chan CHAN_FINAL_V=$(CASES_WORK)/sync_in_chain.v CHECKS_WORK=$(CASES_WORK))
	@rm -rf $(CASE_LIBRARY)
	@mkdir -p $(CASE_LIBRARY)
	@ln -s $(SHIFT_LIBRARY)/* $(CASE_LIBRARY)/
	@for file in $(SHIFT_LIBRARY)/asap7sc7p5t_SEQ_*.lib; do \
	  rm $(CASE_LIBRARY)/$$(basename $$file); \
	  sed 's/next_state : "(!D \* !SE) + (!D \* !SI) + (SE \* !SI)"/next_state : "(!D * SE) + (!D * !SI) + (!SE * !SI)"/' \
	    $$file > $(CASE_LIBRARY)/$$(basename $$file); \
	done
	$(call expect_failure,shift_false_path,check-shift-false-path-chan SHIFT_LIBRARY=$(CASE_LIBRARY) CHECKS_WORK=$(CASES_WORK))
	@set -o pipefail; CASE_ODB=$(CASE_CHAN_ODB) CASE_NETLIST=$(CASES_WORK)/gate_test_low.v CASE_GATE=$(CASE_GATE) \
	  $(OPENROAD_RUN) tests/cases/gate_test_low.tcl 2>&1 | $(TOOL_QUIET)
	$(call expect_failure,shift_false_path,check-shift-false-path-chan CHAN_FINAL_V=$(CASES_WORK)/gate_test_low.v CHECKS_WORK=$(CASES_WORK))
	@grep -q '^shift_false_path:   SE of clock gate $(CASE_GATE) comes from logic case_test_low' \
	  $(CASES_WORK)/shift_false_path.log \
	  || { echo "case shift_false_path: the failure does not name $(CASE_GATE)"; exit 1; }
	@rm -rf $(CASE_GATE_LIBRARY)
	@mkdir -p $(CASE_GATE_LIBRARY)
	@ln -s $(SHIFT_LIBRARY)/* $(CASE_GATE_LIBRARY)/
	@for file in $(SHIFT_LIBRARY)/asap7sc7p5t_SEQ_*.lib; do \
	  rm $(CASE_GATE_LIBRARY)/$$(basename $$file); \
	  sed 's/L L H : - : H ,/L L H : - : L ,/' $$file > $(CASE_GATE_LIBRARY)/$$(basename $$file); \
	done
	$(call expect_failure,shift_false_path,check-shift-false-path-chan SHIFT_LIBRARY=$(CASE_GATE_LIBRARY) CHECKS_WORK=$(CASES_WORK))
	@grep -q '^shift_false_path: ICG.*SE at 1 does not hold the gate open for every ENA' $(CASES_WORK)/shift_false_path.log \
	  || { echo "case shift_false_path: the clock gate proof did not fail"; exit 1; }
