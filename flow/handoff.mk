# ============================================================================
# handoff.mk  Hand-off views of both levels and their checks
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# CHAN_*, TOP_* and the check macros come from flow.mk, top.mk and
# checks.mk. Each level's extraction is sign-off's, which must have read
# the same netlist as the hand-off.
HANDOFF_DIR          ?= build/handoff
HANDOFF_WORK         ?= $(HANDOFF_DIR)_work
HANDOFF_TOP_ODB      ?= $(TOP_FINAL_RESULTS)/6_final.odb
HANDOFF_TOP_GDS      ?= $(basename $(HANDOFF_TOP_ODB)).gds
HANDOFF_TOP_V        ?= $(basename $(HANDOFF_TOP_ODB)).v
HANDOFF_CHAN_ODB     ?= $(CHAN_RESULTS)/6_final.odb
HANDOFF_CHAN_GDS     ?= $(basename $(HANDOFF_CHAN_ODB)).gds
HANDOFF_CHAN_V       ?= $(basename $(HANDOFF_CHAN_ODB)).v
HANDOFF_TOP_SIGNOFF  ?= build/signoff/$(TOP_NAME)
HANDOFF_CHAN_SIGNOFF ?= build/signoff/$(CHAN_NAME)
HANDOFF_CHAN_VIEWS   ?= $(CHAN_VIEW_DIR)

HANDOFF_CORNERS      := SS TT FF
HANDOFF_MODES        := func shift
HANDOFF_CHECK_CORNERS ?= SS FF

# The top's view may be optimistic against flat timing by 5 ps on any
# boundary arc. That is below the 8 ps hold uncertainty, so a boundary path
# that passes on the view cannot miss flat timing by more than the
# uncertainty covers. On the functional data ports (cmd_*, rdret_in,
# lane_valid, lane_header and lane_data checks, the clock-to-output of
# wp_*, rdret_out and lane_credit) the view may also be pessimistic by no
# more than 10 ps, about 1% of the core period, because every picosecond
# there is budget that the parent loses on a timed path. The scan, ring and
# reset arcs are reported with their pessimism and its cause instead. One
# hold value must cover every chain flop behind a scan input, the ring
# inputs cross the partitions' ring nodes, and the resets are bounded by a
# maximum delay without clock latency, which the view can only widen by a
# bound.
HANDOFF_MARGIN_PS    ?= 5
HANDOFF_AGREE_PS     ?= 10

HANDOFF_TOP          := $(HANDOFF_DIR)/$(TOP_NAME)
HANDOFF_CHAN         := $(HANDOFF_DIR)/$(CHAN_NAME)
HANDOFF_SCRIPTS      := flow/handoff
HANDOFF_OPENROAD      = FLOW_HOME=$(FLOW_HOME) nice openroad -no_init -no_splash -threads 2 -exit
HANDOFF_STA           = FLOW_HOME=$(FLOW_HOME) nice timeout 3600 sta -no_init -no_splash -threads 2 -exit
HANDOFF_VIEW_KINDS   := slow typ fast

.PHONY: handoff handoff-inputs handoff-top-views handoff-sdc check-handoff check-handoff-sdc \
        check-handoff-boundary case-handoff-sdc case-handoff-boundary

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The partition's abstract and Liberty views come from its own flow (make
# chan-views), and must be newer than its database.
handoff-inputs:
	@for file in $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_V) \
	             $(HANDOFF_CHAN_ODB) $(HANDOFF_CHAN_GDS) $(HANDOFF_CHAN_V) \
	             $(HANDOFF_CHAN_VIEWS)/$(CHAN_NAME).lef \
	             $(foreach kind,$(HANDOFF_VIEW_KINDS),$(HANDOFF_CHAN_VIEWS)/$(CHAN_NAME)_$(kind).lib) \
	             $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef \
	                                                 $(HANDOFF_CHAN_SIGNOFF)/parasitics/$(corner).spef); do \
	  test -s $$file || { echo "handoff FAIL: no $$file"; exit 1; }; \
	done
	@cmp -s $(HANDOFF_TOP_V) $(HANDOFF_TOP_SIGNOFF)/layout/final.v \
	  || { echo "handoff FAIL: sign-off of $(TOP_NAME) extracted another netlist than $(HANDOFF_TOP_V)"; exit 1; }
	@cmp -s $(HANDOFF_CHAN_V) $(HANDOFF_CHAN_SIGNOFF)/layout/final.v \
	  || { echo "handoff FAIL: sign-off of $(CHAN_NAME) extracted another netlist than $(HANDOFF_CHAN_V)"; exit 1; }
	@for view in $(HANDOFF_CHAN_VIEWS)/$(CHAN_NAME).lef $(HANDOFF_CHAN_VIEWS)/$(CHAN_NAME)_*.lib; do \
	  test $$view -nt $(HANDOFF_CHAN_ODB) || { echo "handoff FAIL: $$view is older than $(HANDOFF_CHAN_ODB)"; exit 1; }; \
	done

# Copies with the escaped names made plain, for the sessions that read
# parasitics: $(1) level, $(2) database
define handoff_names
$(HANDOFF_WORK)/$(1).odb: $(2)
	mkdir -p $(HANDOFF_WORK)
	NAMES_SOURCE=$(2) NAMES_TARGET=$$@ $$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/names.tcl \
	  > $(HANDOFF_WORK)/names_$(1).log 2>&1 || { tail -5 $(HANDOFF_WORK)/names_$(1).log; exit 1; }
endef

$(eval $(call handoff_names,$(TOP_NAME),$(HANDOFF_TOP_ODB)))
$(eval $(call handoff_names,$(CHAN_NAME),$(HANDOFF_CHAN_ODB)))

# The top's abstract, and one Liberty view per corner in a session of its
# own, with the partition's view of the same corner
handoff-top-views: $(HANDOFF_WORK)/$(TOP_NAME).odb
	mkdir -p $(HANDOFF_TOP)
	VIEW_SOURCE=$(HANDOFF_TOP_ODB) VIEW_DIR=$(HANDOFF_TOP) VIEW_WORK=$(HANDOFF_WORK) VIEW_KIND=lef \
	  VIEW_CHAN_LEF=$(HANDOFF_CHAN_VIEWS)/$(CHAN_NAME).lef \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/views.tcl > $(HANDOFF_WORK)/view_lef.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/view_lef.log; exit 1; }
	test -s $(HANDOFF_TOP)/$(TOP_NAME).lef
	@set -e; \
	for kind in $(HANDOFF_VIEW_KINDS); do \
	  corner=$$(case $$kind in slow) echo SS;; typ) echo TT;; fast) echo FF;; esac); \
	  echo "view $(TOP_NAME)_$$kind"; \
	  VIEW_SOURCE=$(HANDOFF_WORK)/$(TOP_NAME).odb VIEW_DIR=$(HANDOFF_TOP) VIEW_WORK=$(HANDOFF_WORK) \
	    VIEW_KIND=$$kind VIEW_SDC=constraints/$(TOP_NAME)_func.sdc \
	    VIEW_CHAN_LEF=$(HANDOFF_CHAN_VIEWS)/$(CHAN_NAME).lef \
	    VIEW_CHAN_LIB=$(HANDOFF_CHAN_VIEWS)/$(CHAN_NAME)_$$kind.lib \
	    VIEW_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/views.tcl > $(HANDOFF_WORK)/view_$$kind.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/view_$$kind.log; exit 1; }; \
	  test -s $(HANDOFF_TOP)/$(TOP_NAME)_$$kind.lib; \
	done

# One resolved SDC per level and mode, each in a session of its own with
# every corner loaded
handoff-sdc: $(HANDOFF_WORK)/$(TOP_NAME).odb $(HANDOFF_WORK)/$(CHAN_NAME).odb
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_CHAN)
	@set -e; \
	for level in $(CHAN_NAME) $(TOP_NAME); do \
	  for mode in $(HANDOFF_MODES); do \
	    echo "constraints $${level}_$$mode"; \
	    if [ $$level = $(TOP_NAME) ]; then \
	      database=$(HANDOFF_TOP_ODB); signoff=$(HANDOFF_TOP_SIGNOFF); \
	      export SDC_CHAN_LIB=$(HANDOFF_CHAN_VIEWS)/$(CHAN_NAME)_CORNER.lib; \
	    else \
	      database=$(HANDOFF_CHAN_ODB); signoff=$(HANDOFF_CHAN_SIGNOFF); unset SDC_CHAN_LIB; \
	    fi; \
	    mkdir -p $(HANDOFF_WORK)/sdc_$${level}_$$mode; \
	    SDC_LEVEL=$$level SDC_MODE=$$mode SDC_INPUT=constraints/$${level}_$$mode.sdc \
	      SDC_OUTPUT=$(HANDOFF_DIR)/$$level/$${level}_$$mode.sdc SDC_WORK=$(HANDOFF_WORK)/sdc_$${level}_$$mode \
	      SDC_CORNERS="$(HANDOFF_CORNERS)" SDC_SOURCE=$(HANDOFF_WORK)/$$level.odb SDC_DATABASE=$$database \
	      SDC_SPEF=$$signoff/parasitics/CORNER.spef \
	      $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/sdc.tcl > $(HANDOFF_WORK)/sdc_$${level}_$$mode.log 2>&1 \
	      || { tail -5 $(HANDOFF_WORK)/sdc_$${level}_$$mode.log; exit 1; }; \
	    grep -q '^handoff_sdc: ' $(HANDOFF_WORK)/sdc_$${level}_$$mode.log; \
	  done; \
	done

# GDS, netlist and sign-off's extraction of each level, the partition's
# views from its flow, then the top's own views and the constraints of
# both levels
handoff: handoff-inputs
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_CHAN)
	cp $(HANDOFF_CHAN_GDS) $(HANDOFF_CHAN)/$(CHAN_NAME).gds
	cp $(HANDOFF_CHAN_V) $(HANDOFF_CHAN)/$(CHAN_NAME).v
	cp $(HANDOFF_CHAN_VIEWS)/$(CHAN_NAME).lef $(HANDOFF_CHAN_VIEWS)/$(CHAN_NAME)_*.lib $(HANDOFF_CHAN)/
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_TOP)/$(TOP_NAME).gds
	cp $(HANDOFF_TOP_V) $(HANDOFF_TOP)/$(TOP_NAME).v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_CHAN_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_CHAN)/$(CHAN_NAME)_$$corner.spef; \
	  cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_TOP)/$(TOP_NAME)_$$corner.spef; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-top-views handoff-sdc
	mkdir -p $(HANDOFF_DIR)/neighbours
	cp views/*.v views/*.lib $(HANDOFF_DIR)/neighbours/
	@ls -1 $(HANDOFF_CHAN) $(HANDOFF_TOP) $(HANDOFF_DIR)/neighbours

# ----------------------------------------------------------------------------
# Checks of the hand-off
# ----------------------------------------------------------------------------

# Each SDC on its own level's netlist and extraction at the slow and the
# fast corner. The top reads the partition's netlist and extraction for
# each instance, so that the paths end at the registers that the hand-off
# netlists hold.
HANDOFF_SDC_CASES    ?= $(foreach level,$(CHAN_NAME) $(TOP_NAME),$(foreach mode,$(HANDOFF_MODES),$(level):$(mode)))

check-handoff-sdc:
	@failed=0; \
	for item in $(HANDOFF_SDC_CASES); do \
	  level=$${item%%:*}; mode=$${item##*:}; \
	  for corner in $(HANDOFF_CHECK_CORNERS); do \
	    extra=""; block=""; \
	    if [ $$level = $(TOP_NAME) ]; then \
	      extra="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"; block=$(CHAN_NAME); \
	    fi; \
	    log=$(HANDOFF_WORK)/check_sdc/$$level-$$mode-$$corner.log; \
	    mkdir -p $(HANDOFF_WORK)/check_sdc; \
	    CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_WORK=$(HANDOFF_WORK)/check_sdc \
	    CHECK_NETLIST=$(HANDOFF_DIR)/$$level/$$level.v CHECK_SPEF=$(HANDOFF_DIR)/$$level/$${level}_$$corner.spef \
	    CHECK_SDC=$(HANDOFF_SDC_FILE)$(if $(HANDOFF_SDC_FILE),,$(HANDOFF_DIR)/$$level/$${level}_$$mode.sdc) \
	    CHECK_EXTRA_LIBS="$$extra" CHECK_BLOCK=$$block \
	    CHECK_BLOCK_NETLIST=$(HANDOFF_CHAN)/$(CHAN_NAME).v CHECK_BLOCK_SPEF=$(HANDOFF_CHAN)/$(CHAN_NAME)_$$corner.spef \
	      $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/check_sdc.tcl > $$log 2>&1 || failed=1; \
	    grep -e '^check_sdc' -e '^Error' $$log | grep -v '^check_sdc: Warning' | tail -3; \
	    grep -q '^check_sdc PASS' $$log || { failed=1; grep -q '^check_sdc FAIL' $$log || echo "check_sdc FAIL: $$level $$mode $$corner, no verdict"; }; \
	  done; \
	done; \
	test $$failed -eq 0

# The top's view against flat timing at the slow and the fast corner, with
# the hand-off constraints less their port delays and driving cells.
# HANDOFF_BOUNDARY_VIEW_DIR can point the check at other views.
HANDOFF_BOUNDARY_VIEW_DIR ?= $(HANDOFF_TOP)

check-handoff-boundary:
	@failed=0; \
	mkdir -p $(HANDOFF_WORK)/compare; \
	grep -v -e '^set_driving_cell' -e '^set_input_delay' -e '^set_output_delay' \
	  $(HANDOFF_TOP)/$(TOP_NAME)_func.sdc > $(HANDOFF_WORK)/compare/boundary.sdc || failed=1; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	  kind=$$(case $$corner in SS) echo slow;; TT) echo typ;; FF) echo fast;; esac); \
	  log=$(HANDOFF_WORK)/compare/$$corner.log; \
	  CHECK_MODE=func CHECK_CORNER=$$corner CHECK_WORK=$(HANDOFF_WORK)/compare \
	  CHECK_TOP=$(TOP_NAME) CHECK_BLOCK=$(CHAN_NAME) \
	  CHECK_TOP_NETLIST=$(HANDOFF_TOP)/$(TOP_NAME).v CHECK_TOP_SPEF=$(HANDOFF_TOP)/$(TOP_NAME)_$$corner.spef \
	  CHECK_BLOCK_NETLIST=$(HANDOFF_CHAN)/$(CHAN_NAME).v CHECK_BLOCK_SPEF=$(HANDOFF_CHAN)/$(CHAN_NAME)_$$corner.spef \
	  CHECK_SDC=$(HANDOFF_WORK)/compare/boundary.sdc \
	  COMPARE_VIEW=$(HANDOFF_BOUNDARY_VIEW_DIR)/$(TOP_NAME)_$$kind.lib \
	  COMPARE_MARGIN=$(HANDOFF_MARGIN_PS) COMPARE_AGREE=$(HANDOFF_AGREE_PS) \
	  COMPARE_REPORT=$(HANDOFF_WORK)/compare/$$corner.txt \
	    $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/compare_boundary.tcl > $$log 2>&1 || failed=1; \
	  grep -e '^compare_boundary' -e '^Error' $$log | grep -v -e 'outputs measured' -e 'inputs measured'; \
	  grep -q '^compare_boundary PASS' $$log || { failed=1; grep -q '^compare_boundary FAIL' $$log || echo "compare_boundary FAIL: $$corner, no verdict"; }; \
	done; \
	test $$failed -eq 0

check-handoff:
	@failed=""; \
	for check in check-handoff-sdc check-handoff-boundary case-handoff-sdc; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-handoff FAIL:$$failed"; exit 1; fi; \
	echo "check-handoff PASS"

# The partition's functional SDC with one port misspelt
case-handoff-sdc:
	@mkdir -p $(CASES_WORK)
	@sed 's/get_ports {lane_valid}/get_ports {lane_vaild}/' $(HANDOFF_CHAN)/$(CHAN_NAME)_func.sdc \
	  > $(CASES_WORK)/handoff_misspelt.sdc
	@grep -q lane_vaild $(CASES_WORK)/handoff_misspelt.sdc || { echo "case check_sdc: no port to misspell"; exit 1; }
	$(call expect_failure,check_sdc,check-handoff-sdc HANDOFF_SDC_CASES=$(CHAN_NAME):func HANDOFF_CHECK_CORNERS=SS HANDOFF_SDC_FILE=$(CASES_WORK)/handoff_misspelt.sdc HANDOFF_WORK=$(CASES_WORK)/handoff)

# The slow view with the setup of one lane data input and the
# clock-to-output of one read-return output lowered by 20 ps, each of which
# the check must find optimistic
case-handoff-boundary:
	@mkdir -p $(CASES_WORK)/handoff_view
	@awk 'function lower(line,  head, body, tail, count, parts, i) { \
	    match(line, /values\("[^"]*"/); head = substr(line, 1, RSTART + 7); body = substr(line, RSTART + 8, RLENGTH - 9); \
	    tail = substr(line, RSTART + RLENGTH); count = split(body, parts, ","); body = ""; \
	    for (i = 1; i <= count; i++) body = body (i > 1 ? "," : "") sprintf("%.5f", parts[i] - 20); \
	    return head body "\"" tail } \
	  /pin\("lane_data\[0\]"\)/ { input = 1 } \
	  input && /timing\(\)/ { setup = 0 } \
	  input && /timing_type : setup_rising/ { setup = 1 } \
	  input && setup && /values\("/ { $$0 = lower($$0); inputs++ } \
	  input && /^    }/ { input = 0; setup = 0 } \
	  /pin\("rdret_out\[0\]"\)/ { output = 1 } \
	  output && /cell_(rise|fall)\(/ { delay = 1 } \
	  output && /_transition\(/ { delay = 0 } \
	  output && delay && /values\("/ { $$0 = lower($$0); outputs++ } \
	  output && /^    }/ { output = 0; delay = 0 } \
	  { print } END { if (inputs == 0 || outputs == 0) exit 1 }' \
	  $(HANDOFF_TOP)/$(TOP_NAME)_slow.lib > $(CASES_WORK)/handoff_view/$(TOP_NAME)_slow.lib \
	  || { echo "case compare_boundary: no lane_data[0] setup or rdret_out[0] clock-to-output to lower"; exit 1; }
	$(call expect_failure,compare_boundary,check-handoff-boundary HANDOFF_CHECK_CORNERS=SS HANDOFF_BOUNDARY_VIEW_DIR=$(CASES_WORK)/handoff_view HANDOFF_WORK=$(CASES_WORK)/handoff_boundary)
	@grep -q '^compare_boundary: lane_data setup_rising lane_clk optimistic' $(CASES_WORK)/compare_boundary.log \
	  || { echo "case compare_boundary: the lowered lane_data setup was not found optimistic"; exit 1; }
	@grep -q '^compare_boundary: rdret_out rising_edge core_clk optimistic by [0-9.]* ps (rdret_out\[0\] ' $(CASES_WORK)/compare_boundary.log \
	  || { echo "case compare_boundary: the lowered rdret_out[0] clock-to-output was not found optimistic"; exit 1; }
