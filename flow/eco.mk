# Repair on the routed database

ECO_INPUT  ?= $(FLOW_RESULTS)/5_route.odb
ECO_OUTPUT ?= $(FLOW_RESULTS)/5_eco.odb
ECO_REPORT ?= $(FLOW_REPORTS)/5_eco.rpt
ECO_WORK   ?= $(call flow_folder,objects,$(GRADE_VARIANT))/eco
ECO_LOG    ?= 5_eco
ECO_CORNERS = slow fast

ECO_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,common.tcl grt_prepare.tcl eco.tcl eco_timing.tcl eco_report.tcl \
  eco_figures.tcl)
ECO_FILES = ECO_WORK=$(abspath $(ECO_WORK)) ECO_FIGURES=$(abspath $(ECO_WORK))/figures.txt \
  ECO_CHANGES=$(abspath $(ECO_WORK))/changes.txt

# Time a database at each corner, one corner a session
# Arguments: the database, before or after, and the variant whose logs get
# the sessions' (the grade's if left out).
eco_timing = for corner in $(ECO_CORNERS); do \
    $(ORFS) FLOW_VARIANT=$(or $(3),$(GRADE_VARIANT)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_timing.tcl \
      RUN_LOG_NAME_STEM=$(ECO_LOG)_$(2)_$$corner \
      $(ECO_FILES) ECO_TIMING_ODB=$(abspath $(1)) ECO_TIMING_LABEL=$(2) ECO_CORNER=$$corner || exit 1; \
  done

.PHONY: eco eco_case

eco: $(ECO_OUTPUT)

# Time, repair and time again
# The stage writes its database whether or not it changed anything, so
# that the final stage always reads the ECO's output.
$(ECO_OUTPUT) $(ECO_REPORT) &: $(ECO_INPUT) $(ECO_SCRIPTS) $(FLOW_SDC) $(FLOW_HOLD) $(FLOW_DONT_USE) \
    $(FLOW_LAYER_RC) $(FLOW_CONFIG)
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK) $(dir $(ECO_REPORT))
	@echo "eco: timing of $(ECO_INPUT)"
	$(call eco_timing,$(ECO_INPUT),before)
	@echo "eco: repair into $(ECO_OUTPUT)"
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(ECO_LOG) $(ECO_FILES) \
	  ECO_INPUT_ODB=$(abspath $(ECO_INPUT)) ECO_OUTPUT_ODB=$(abspath $(ECO_OUTPUT))
	@echo "eco: timing of $(ECO_OUTPUT)"
	$(call eco_timing,$(ECO_OUTPUT),after)
	tclsh $(FLOW_ROOT)/flow/eco_report.tcl $(ECO_WORK)/figures.txt $(ECO_WORK)/changes.txt $(ECO_REPORT) \
	  "$(ECO_CORNERS)"

# The stage must repair a damaged copy of the routed database
# The copy misses setup, hold and slew. The stage must find the misses,
# leave none, and route the change without a violation.
ECO_CASE_DIR = $(call flow_folder,objects,$(GRADE_VARIANT))/eco_case

eco_case: $(FLOW_RESULTS)/5_route.odb
	rm -rf $(ECO_CASE_DIR)
	mkdir -p $(ECO_CASE_DIR)
	@echo "eco_case: damaging a copy of $<"
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/eco_damage.tcl RUN_LOG_NAME_STEM=eco_case_damage \
	  ECO_CASE_SOURCE=$(abspath $<) ECO_CASE_OUTPUT=$(ECO_CASE_DIR)/5_damaged.odb
	$(MAKE) --no-print-directory eco ECO_INPUT=$(ECO_CASE_DIR)/5_damaged.odb \
	  ECO_OUTPUT=$(ECO_CASE_DIR)/5_eco.odb ECO_REPORT=$(ECO_CASE_DIR)/5_eco.rpt \
	  ECO_WORK=$(ECO_CASE_DIR)/work ECO_LOG=eco_case
	@if grep -q '^Misses before: none' $(ECO_CASE_DIR)/5_eco.rpt; then \
	  echo "FAIL eco_case: the stage found nothing to repair"; exit 1; fi
	@grep -q '^Misses after: none$$' $(ECO_CASE_DIR)/5_eco.rpt \
	  || { echo "FAIL eco_case: misses remain, see $(ECO_CASE_DIR)/5_eco.rpt"; exit 1; }
	@grep -q '^Detailed routing: 0 violations' $(ECO_CASE_DIR)/5_eco.rpt \
	  || { echo "FAIL eco_case: the change was not routed clean"; exit 1; }
	@echo "PASS eco_case"
