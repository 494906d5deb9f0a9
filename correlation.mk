# Correlation of the flow's estimates with extraction

include tools/correlation_tools.mk

# Runs compared, and where the comparison goes
CORR_DIR      ?= $(BUILD)/corr$(GRADE_SUFFIX)
CORR_RESULTS  ?= $(FLOW_RESULTS)
# Released layout, which sign-off extracts and times
CORR_FINAL    ?= $(if $(filter $(FLOW_RESULTS),$(CORR_RESULTS)),$(RELEASE_RESULTS),$(CORR_RESULTS))
CORR_SIGNOFF  ?= $(CORR_DIR)/signoff
CORR_LAYER_RC ?= $(FLOW_LAYER_RC)
CORR_WORK     ?= $(CORR_DIR)/estimates
CORR_THREADS  ?= $(THREADS)
# Sign-off flags for the compared run, such as -D layout=base for the 937.5 MHz constraints on the 800 MHz layout
CORR_SIGNOFF_FLAGS ?=

CORR_REPORT = $(CORR_SIGNOFF)/report.json
CORR_SPEF   = $(CORR_SIGNOFF)/parasitics/SS.spef
CORR_LAYOUT = $(CORR_FINAL)/6_final.def
CORR_ROUTED = $(CORR_DIR)/wire/routed.tsv

# Targets of the specification
WIRE_CAP_TOTAL_PCT     = 5
WIRE_CAP_NET_PCT       = 15
WIRE_CAP_SHARE_PCT     = 90
WIRE_CAP_MIN_LENGTH_UM = 20
STAGE_PESSIMISM_PS     = 40

# The flow's session for a script of ours, with its logs under CORR_WORK
corr_run = $(ORFS) run WORK_HOME=$(abspath $(CORR_WORK))/flow \
  LAYER_PARASITICS_FILE=$(abspath $(CORR_LAYER_RC)) RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

.PHONY: rc_fit wire_cap_check stage_slack_check wire_cap_check_case stage_slack_check_case

# Extraction and setup slack of the routed layout, by sign-off
# Sign-off reads the layout that its configuration names, and the checks
# fail where that is not CORR_LAYOUT. A run that fails on slack still gives
# the figures, so only a missing report stops here.
$(CORR_REPORT) $(CORR_SPEF) &: $(CORR_LAYOUT) $(GRADE_DESIGN)
	@echo "corr: sign-off extraction and slack into $(CORR_SIGNOFF)"
	signoff run $(SIGNOFF_CONFIG) --only parasitics,slack -j $(CORR_THREADS) --out $(CORR_SIGNOFF) $(CORR_SIGNOFF_FLAGS) \
	  || echo "corr: sign-off ended with status $$?, its figures are read all the same"
	test -f $(CORR_REPORT) && test -f $(CORR_SPEF)

# Routed wire by net and layer
$(CORR_ROUTED): $(CORR_FINAL)/6_final.odb scripts/routed_wires.tcl
	@mkdir -p $(@D)
	@echo "corr: routed wire of $< into $@"
	ROUTED_ODB=$< ROUTED_TABLE=$@ $(CORR_PNR) scripts/routed_wires.tcl > $(@D)/routed_wires.log 2>&1 \
	  || { tail -n 20 $(@D)/routed_wires.log; exit 1; }
	tail -n 2 $(@D)/routed_wires.log

# Fit of layer R and C to the extraction, written as the flow's hook
# RC_FIT_RUN names the run and commit that the fit comes from.
rc_fit: $(CORR_ROUTED) $(CORR_SPEF) $(CORR_REPORT) $(CORR_LAYER_RC)
	tclsh scripts/fit_rc.tcl $(CORR_ROUTED) $(CORR_SPEF) $(CORR_REPORT) $(CORR_LAYER_RC) $(FLOW_RC_FIT)

# Wire estimate on the global routes
$(CORR_WORK)/estimate.spef: $(CORR_RESULTS)/5_1_grt.odb $(CORR_LAYER_RC) scripts/wire_cap_estimate.tcl
	@mkdir -p $(@D)
	$(call corr_run,scripts/wire_cap_estimate.tcl,wire_cap_estimate) \
	  ESTIMATE_ODB=$(abspath $<) ESTIMATE_SPEF=$(abspath $@)

wire_cap_check: $(CORR_WORK)/estimate.spef $(CORR_ROUTED) $(CORR_SPEF) $(CORR_REPORT)
	tclsh scripts/wire_cap_check.tcl -estimate $(CORR_WORK)/estimate.spef -extracted $(CORR_SPEF) \
	  -routed $(CORR_ROUTED) -report $(CORR_REPORT) -layout $(CORR_LAYOUT) \
	  -total_pct $(WIRE_CAP_TOTAL_PCT) -net_pct $(WIRE_CAP_NET_PCT) -share_pct $(WIRE_CAP_SHARE_PCT) \
	  -min_length_um $(WIRE_CAP_MIN_LENGTH_UM) | tee $(CORR_WORK)/wire_cap_check.log

# Setup slack of each stage at the slow corner, with the flow's own report
CORR_STAGES = 3_place 4_cts 5_1_grt
CORR_STAGE_REPORTS = $(foreach stage,$(CORR_STAGES),$(CORR_WORK)/stages/$(stage)_timing.rpt)

$(CORR_WORK)/stages/%_timing.rpt: $(CORR_RESULTS)/%.odb $(CORR_LAYER_RC) flow/report_stage.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(call corr_run,flow/report_stage.tcl,stage_$*) \
	  STAGE_ODB=$(abspath $<) STAGE_CORNER=slow STAGE_REPORT=$(abspath $@)
	cat $@

stage_slack_check: $(CORR_STAGE_REPORTS) $(CORR_REPORT)
	tclsh scripts/stage_slack_check.tcl -reports "$(CORR_STAGE_REPORTS)" -config $(FLOW_CONFIG) \
	  -report $(CORR_REPORT) -layout $(CORR_LAYOUT) -mode func -corner SS \
	  -pessimism_ps $(STAGE_PESSIMISM_PS) | tee $(CORR_WORK)/stage_slack_check.log

# Worst sign-off endpoints through the stages, one corner a session
# The reference session times the routed database on sign-off's parasitics
# and picks the endpoints. Each stage is then timed on its own database and
# on the final one with the stage's wire estimate, which keeps the tree, the
# wires and the later repairs apart. Each session is name:database:wires:clocks.
ENDPOINT_COUNT        = 100
ENDPOINT_TOLERANCE_PS = 5
ENDPOINT_DIR         ?= $(CORR_WORK)/endpoints
ENDPOINT_SPEF        ?= $(CORR_SPEF)
ENDPOINT_REFERENCE_CASE ?=
ENDPOINT_SESSIONS = place:3_place:placement:ideal place_final:6_final:placement:ideal \
  cts:4_cts:placement:propagated cts_final:6_final:placement:propagated \
  grt:5_1_grt:global_routing:propagated grt_final:6_final:global_routing:propagated \
  extracted:6_final:extracted:propagated
ENDPOINT_DATABASES = $(addprefix $(CORR_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 6_final.odb)

# Run one session: name, database, wires, clocks, further settings
endpoint_log = $(abspath $(ENDPOINT_DIR))/$(1).log
endpoint_run = ( $(call corr_run,scripts/stage_endpoints.tcl,endpoints_$(1)) \
  ENDPOINT_ODB=$(abspath $(CORR_RESULTS))/$(2).odb ENDPOINT_WIRES=$(3) ENDPOINT_CLOCKS=$(4) \
  ENDPOINT_TABLE=$(abspath $(ENDPOINT_DIR))/$(1).tsv $(5) ) > $(call endpoint_log,$(1)) 2>&1 \
  || { tail -n 20 $(call endpoint_log,$(1)); exit 1; }; \
  grep '^stage_endpoints:' $(call endpoint_log,$(1))

.PHONY: stage_endpoints stage_endpoints_case

stage_endpoints: $(CORR_REPORT) $(ENDPOINT_SPEF) $(ENDPOINT_DATABASES) $(CORR_LAYER_RC) $(FLOW_RC_FIT) \
    scripts/stage_endpoints.tcl scripts/stage_endpoints_table.tcl
	@mkdir -p $(ENDPOINT_DIR)
	rm -f $(ENDPOINT_DIR)/*.tsv
	@echo "stage_endpoints: the $(ENDPOINT_COUNT) worst endpoints on $(ENDPOINT_SPEF)"
	@$(call endpoint_run,signoff,6_final,spef,propagated,ENDPOINT_SPEF=$(abspath $(ENDPOINT_SPEF)) \
	  ENDPOINT_COUNT=$(ENDPOINT_COUNT) ENDPOINT_CASE=$(ENDPOINT_REFERENCE_CASE))
	@for session in $(ENDPOINT_SESSIONS); do \
	  IFS=: read name stage wires clocks <<< "$$session"; \
	  echo "stage_endpoints: $$stage with $$wires wires and $$clocks clocks"; \
	  $(call endpoint_run,$$name,$$stage,$$wires,$$clocks,ENDPOINT_LIST=$(abspath $(ENDPOINT_DIR))/signoff.tsv); \
	done
	tclsh scripts/stage_endpoints_table.tcl -dir $(ENDPOINT_DIR) -config $(FLOW_CONFIG) \
	  -report $(CORR_REPORT) -layout $(CORR_LAYOUT) -mode func -corner SS \
	  -tolerance_ps $(ENDPOINT_TOLERANCE_PS) -table $(ENDPOINT_DIR)/stage_endpoints.tsv \
	  | tee $(ENDPOINT_DIR)/stage_endpoints_table.log

# The reference session must fail on ideal clocks
stage_endpoints_case:
	@mkdir -p $(CORR_DIR)/cases
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) stage_endpoints \
	    ENDPOINT_DIR=$(CORR_DIR)/cases/stage_endpoints ENDPOINT_REFERENCE_CASE=tests/cases/stage_endpoints_ideal_clocks.tcl \
	    > $(CORR_DIR)/cases/stage_endpoints.log 2>&1; then \
	  echo "FAIL stage_endpoints_case: stage_endpoints passed tests/cases/stage_endpoints_ideal_clocks.tcl"; exit 1; \
	fi; \
	grep '^FAIL stage_endpoints:' $(CORR_DIR)/cases/stage_endpoints.log || tail -n 20 $(CORR_DIR)/cases/stage_endpoints.log; \
	if grep -q '^FAIL stage_endpoints: the reference session reads' $(CORR_DIR)/cases/stage_endpoints.log; then \
	  echo "PASS stage_endpoints_case"; \
	else \
	  echo "FAIL stage_endpoints_case: stage_endpoints failed for another reason"; exit 1; \
	fi

# Layer capacitance given in pF, an optimistic set-up that each check must fail
CORR_CASE_RC = tests/cases/layer_rc_in_pf.tcl

# Run a check on the case and pass only when it fails for the expected reason
# Arguments: the check, the reason that its FAIL line must give.
corr_case = mkdir -p $(CORR_DIR)/cases; \
  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) \
      CORR_WORK=$(CORR_DIR)/cases/$(1) CORR_LAYER_RC=$(CORR_CASE_RC) > $(CORR_DIR)/cases/$(1).log 2>&1; then \
    echo "FAIL $(1)_case: $(1) passed $(CORR_CASE_RC)"; exit 1; \
  fi; \
  grep '^FAIL $(1):' $(CORR_DIR)/cases/$(1).log || tail -n 20 $(CORR_DIR)/cases/$(1).log; \
  if grep -q -E '^FAIL $(1): .*$(2)' $(CORR_DIR)/cases/$(1).log; then \
    echo "PASS $(1)_case"; \
  else \
    echo "FAIL $(1)_case: $(1) failed for another reason than '$(2)'"; exit 1; \
  fi

wire_cap_check_case:
	@$(call corr_case,wire_cap_check,total off by -)

stage_slack_check_case:
	@$(call corr_case,stage_slack_check,more optimistic than sign-off)

# Failing setup endpoints by unit on sign-off's parasitics
# make GRADE=937 endpoint_families CORR_RESULTS=$(BASE_RESULTS) CORR_DIR=build/corr_937_on_800
# CORR_SIGNOFF_FLAGS="-D layout=base" times the 800 MHz layout at the grade's constraints.
.PHONY: endpoint_families

endpoint_families: $(CORR_REPORT) $(CORR_SPEF) $(CORR_RESULTS)/6_final.odb scripts/endpoint_families.tcl
	@mkdir -p $(CORR_WORK)
	( $(call corr_run,scripts/endpoint_families.tcl,endpoint_families) FAMILY_ODB=$(CORR_RESULTS)/6_final.odb \
	  FAMILY_SPEF=$(CORR_SPEF) FAMILY_TABLE=$(CORR_WORK)/endpoint_families.tsv ) > $(CORR_WORK)/endpoint_families.log 2>&1 \
	  || { tail -n 20 $(CORR_WORK)/endpoint_families.log; exit 1; }
	@grep -qx 'endpoint_families: end' $(CORR_WORK)/endpoint_families.log \
	  || { echo "FAIL endpoint_families: the session stopped early"; tail -n 20 $(CORR_WORK)/endpoint_families.log; exit 1; }
	@grep '^endpoint_families:' $(CORR_WORK)/endpoint_families.log

# Setup, hold and delay cells of each macro read pin, one mode and corner a
# session: the global-route database with the estimate that the flow's last
# hold repair saw, and the released layout on sign-off's parasitics in both
# modes. Each session is name:database:wires:mode:corner, where a database
# under CORR_FINAL is named final.
READ_PIN_DIR ?= $(CORR_WORK)/read_pins
READ_PIN_SESSIONS = flow_func_slow:5_1_grt:global_routing:func:slow flow_func_fast:5_1_grt:global_routing:func:fast \
  func_slow:final:spef:func:slow func_fast:final:spef:func:fast \
  shift_slow:final:spef:shift:slow shift_fast:final:spef:shift:fast

.PHONY: read_pins

read_pins: $(CORR_REPORT) $(CORR_FINAL)/6_final.odb $(CORR_RESULTS)/5_1_grt.odb scripts/macro_read_paths.tcl \
    scripts/read_pin_table.tcl
	@mkdir -p $(READ_PIN_DIR)
	rm -f $(READ_PIN_DIR)/*.tsv
	@for session in $(READ_PIN_SESSIONS); do \
	  IFS=: read label stage wires mode corner <<< "$$session"; \
	  odb=$$([ $$stage = final ] && echo $(abspath $(CORR_FINAL))/6_final.odb || echo $(abspath $(CORR_RESULTS))/$$stage.odb); \
	  sdc=$$([ $$mode = func ] && echo $(abspath $(FLOW_SDC)) || echo $(abspath $(FLOW_SHIFT_SDC))); \
	  spef=$$([ $$corner = slow ] && echo $(abspath $(CORR_SIGNOFF))/parasitics/SS.spef || echo $(abspath $(CORR_SIGNOFF))/parasitics/FF.spef); \
	  echo "read_pins: $$odb with $$wires wires in mode $$mode at the $$corner corner"; \
	  ( $(call corr_run,scripts/macro_read_paths.tcl,read_pins_$$label) MACRO_PATHS_ODB=$$odb MACRO_PATHS_SDC=$$sdc \
	    MACRO_PATHS_WIRES=$$wires MACRO_PATHS_CORNER=$$corner MACRO_PATHS_SPEF=$$spef \
	    MACRO_PATHS_TABLE=$(abspath $(READ_PIN_DIR))/$$label.tsv ) > $(READ_PIN_DIR)/$$label.log 2>&1 \
	    || { tail -n 20 $(READ_PIN_DIR)/$$label.log; exit 1; }; \
	  grep '^macro_read_paths: wrote' $(READ_PIN_DIR)/$$label.log || { tail -n 20 $(READ_PIN_DIR)/$$label.log; exit 1; }; \
	done
	tclsh scripts/read_pin_table.tcl -flow flow_func_fast -reference func_fast -table $(READ_PIN_DIR)/read_pins.tsv \
	  -sessions "$(foreach session,$(READ_PIN_SESSIONS),$(firstword $(subst :, ,$(session))) $(READ_PIN_DIR)/$(firstword $(subst :, ,$(session))).tsv)" \
	  | tee $(READ_PIN_DIR)/read_pins.log
