# ============================================================================
# ir.mk  Static drop across both levels and the grid ECO
# ============================================================================

# The partition's and the top's own sign-off runs each give the worst drop
# per rail. Their sum must stay within the total per rail of the
# requirements, since the top's drop adds to the partition's.
IR_SUM_BLOCK         ?= build/signoff/$(CHAN_NAME)
IR_SUM_TOP           ?= build/signoff/$(TOP_NAME)
IR_SUM_RAILS         ?= VDD VSS
IR_SUM_LIMIT         ?= 3.0
IR_SUM_CASES         = $(CASES_WORK)/ir_sum

.PHONY: check-ir-sum case-ir-sum

# ----------------------------------------------------------------------------
# Sum per rail
# ----------------------------------------------------------------------------

check-ir-sum:
	@python3 scripts/ir_sum.py --block $(IR_SUM_BLOCK) --top $(IR_SUM_TOP) \
	  --block-name $(CHAN_NAME) --top-name $(TOP_NAME) --rails $(IR_SUM_RAILS) --limit $(IR_SUM_LIMIT)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# A copy of the top's report whose VSS drop reads 2.99%, under the total
# alone but over it with any partition drop, then a copy whose VDD item
# holds no figure.
case-ir-sum:
	@mkdir -p $(IR_SUM_CASES)/raised $(IR_SUM_CASES)/unread
	@test -f $(IR_SUM_TOP)/report.json || { echo "case ir_sum: missing $(IR_SUM_TOP)/report.json"; exit 1; }
	@sed '/"name": "drop\/VSS"/,/"text"/ s/"text": "[0-9.eE+-]* %/"text": "2.99 %/' \
	  $(IR_SUM_TOP)/report.json > $(IR_SUM_CASES)/raised/report.json
	@grep -q '"text": "2.99 %' $(IR_SUM_CASES)/raised/report.json \
	  || { echo "case ir_sum: the VSS figure was not raised"; exit 1; }
	$(call expect_failure,ir_sum,check-ir-sum IR_SUM_TOP=$(IR_SUM_CASES)/raised)
	@grep -q '^VSS .* over$$' $(CASES_WORK)/ir_sum.log \
	  || { echo "case ir_sum: VSS is not the rail over the total"; exit 1; }
	@sed '/"name": "drop\/VDD"/,/"text"/ s/"text": "[0-9.eE+-]* %/"text": "Error: no solution %/' \
	  $(IR_SUM_TOP)/report.json > $(IR_SUM_CASES)/unread/report.json
	@grep -q '"text": "Error: no solution' $(IR_SUM_CASES)/unread/report.json \
	  || { echo "case ir_sum: the VDD figure was not replaced"; exit 1; }
	$(call expect_failure,ir_sum,check-ir-sum IR_SUM_TOP=$(IR_SUM_CASES)/unread)
	@grep -q '^ir_sum FAIL: .*drop/VDD: unread figure' $(CASES_WORK)/ir_sum.log \
	  || { echo "case ir_sum: the unread VDD figure did not stop the check"; exit 1; }

# ----------------------------------------------------------------------------
# Supply straps over the northmost rows
# ----------------------------------------------------------------------------

# flow/sheepshead_wds/grid_eco.tcl on the routed top of one variant, then
# the flow's final report and GDS again. The fill database before the
# straps is kept beside it, and a second run changes nothing.
TOP_GRID_VARIANT     ?= eco
TOP_GRID_RESULTS      = $(TOP_WORK)/results/asap7/$(TOP_NAME)/$(TOP_GRID_VARIANT)
TOP_GRID_SCRIPT      := flow/sheepshead_wds/grid_eco.tcl

.PHONY: top-grid-eco

top-grid-eco:
	test -s $(TOP_GRID_RESULTS)/6_1_fill.odb
	test -s $(TOP_GRID_RESULTS)/6_1_fill_nogrid.odb \
	  || cp $(TOP_GRID_RESULTS)/6_1_fill.odb $(TOP_GRID_RESULTS)/6_1_fill_nogrid.odb
	{ echo 'read_db $(TOP_GRID_RESULTS)/6_1_fill.odb'; echo 'source $(TOP_GRID_SCRIPT)'; \
	  echo 'write_db $(TOP_GRID_RESULTS)/6_1_fill.odb'; } > $(TOP_GRID_RESULTS)/grid_eco_run.tcl
	openroad -no_init -threads 2 -exit $(TOP_GRID_RESULTS)/grid_eco_run.tcl > $(TOP_GRID_RESULTS)/grid_eco.log 2>&1 \
	  || { tail -5 $(TOP_GRID_RESULTS)/grid_eco.log; exit 1; }
	grep '^grid_eco' $(TOP_GRID_RESULTS)/grid_eco.log
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_GRID_VARIANT) do-6_report do-gds
