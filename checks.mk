# Project checks of what sign-off does not measure

include tools/checks_tools.mk

CHECK_DIR ?= build/checks$(GRADE_SUFFIX)
CASE_DIR = $(CHECK_DIR)/cases
CHECK_TIMEOUT ?= 600

# SLVT ceiling of the core leakage budget
SLVT_LIMIT_PCT ?= 28

# Inputs, the newest netlist of each kind
newest = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))))
STITCHED_NETLIST = $(or $(call newest,$(RELEASE_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/3_place.v),$(FLOW_RESULTS)/3_place.v)
RESET_RTL ?= $(RTL_FILES)
RESET_NETLIST ?= $(call newest,$(RELEASE_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.v $(SYNTH_DIR)/axum_sch.v)
SCAN_NETLIST ?= $(STITCHED_NETLIST)
SCAN_ORDER ?= $(FLOW_RESULTS)/scan_chains.txt
SLVT_DESIGN ?= $(STITCHED_NETLIST)
CASE_NETLIST ?= $(STITCHED_NETLIST)

CHECK_ENV = CHECK_TIMEOUT=$(CHECK_TIMEOUT) \
  SIM_RTL_COMMAND='$(CHECK_SIM_RTL)' SIM_GATE_COMMAND='$(CHECK_SIM_GATE)' \
  KIT_MODELS=$(PLATFORM_DIR)/verilog/stdcell MACRO_MODEL=sim/fakeregfile_32x46.sv

RESET_WORK = $(CHECK_DIR)/reset
SCAN_WORK = $(CHECK_DIR)/scan
RESET_CHECK = $(CHECK_ENV) tclsh scripts/reset_check.tcl $(RESET_WORK) "$(RESET_NETLIST)" $(RESET_RTL)
SCAN_CHECK = $(CHECK_ENV) tclsh scripts/scan_check.tcl $(SCAN_WORK) $(SCAN_NETLIST) $(SCAN_ORDER)
SLVT_CHECK = tclsh scripts/slvt_check.tcl $(SLVT_DESIGN) $(SLVT_LIMIT_PCT)

.PHONY: checks check_cases reset_check scan_check slvt_check \
  reset_check_case scan_check_case slvt_check_case

checks: reset_check scan_check slvt_check

check_cases: reset_check_case scan_check_case slvt_check_case

# Run a check, keep its log and end on its verdict
# A script that stops without a verdict line fails here. Arguments: the check, its command, the log.
check_run = $(2) 2>&1 | tee $(3); status=$${PIPESTATUS[0]}; \
  last=$$(tail -n 1 $(3)); \
  if [ $$status -eq 0 ] && [ "$$last" = "PASS $(1)" ]; then true; else \
    case "$$last" in "FAIL $(1):"*) ;; *) echo "FAIL $(1): the script stopped with status $$status";; esac; \
    false; fi

# Run a check on a broken input and pass only when it fails for the expected reason
# Arguments: the check, its command, the expected reason.
check_case = if ( $(call check_run,$(1),$(2),$(CASE_DIR)/$(1).log) ) 2>&1 | tee $(CASE_DIR)/$(1)_case.log; then \
    echo "FAIL $(1)_case: $(1) passed the broken input"; false; \
  elif grep -q -E '^FAIL $(1): .*$(3)' $(CASE_DIR)/$(1)_case.log; then \
    echo "PASS $(1)_case"; \
  else \
    echo "FAIL $(1)_case: $(1) failed for another reason than '$(3)'"; false; fi

# Four-state reset on the RTL and the newest netlist
reset_check:
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,reset_check,$(RESET_CHECK),$(CHECK_DIR)/reset_check.log)

reset_check_case: override RESET_WORK = $(CASE_DIR)/reset
reset_check_case: override RESET_NETLIST =
reset_check_case: override RESET_RTL = $(addprefix $(CASE_DIR)/reset_rtl/,$(RTL_FILES))
reset_check_case:
	rm -rf $(CASE_DIR)/reset_rtl
	mkdir -p $(CASE_DIR)/reset_rtl
	cp --parents $(RTL_FILES) $(CASE_DIR)/reset_rtl
	patch -s -p1 -d $(CASE_DIR)/reset_rtl < tests/cases/reset_check_no_reset.patch
	@$(call check_case,reset_check,$(RESET_CHECK),axi_bvalid unknown)

# Scan shift through every chain of the stitched netlist
scan_check:
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,scan_check,$(SCAN_CHECK),$(CHECK_DIR)/scan_check.log)

scan_check_case: override SCAN_WORK = $(CASE_DIR)/scan
scan_check_case: override SCAN_NETLIST = $(CASE_DIR)/scan_broken.v
scan_check_case:
	mkdir -p $(CASE_DIR)
	tclsh tests/cases/scan_check_broken_link.tcl $(CASE_NETLIST) $(SCAN_ORDER) $(SCAN_NETLIST)
	@$(call check_case,scan_check,$(SCAN_CHECK),wrong bits at scan_out of chain 3$$)

# SLVT share of the standard cells
slvt_check:
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,slvt_check,$(SLVT_CHECK),$(CHECK_DIR)/slvt_check.log)

slvt_check_case: override SLVT_DESIGN = $(CASE_DIR)/slvt_swapped.v
slvt_check_case:
	mkdir -p $(CASE_DIR)
	tclsh tests/cases/slvt_check_swap.tcl $(CASE_NETLIST) $(SLVT_DESIGN)
	@$(call check_case,slvt_check,$(SLVT_CHECK),SLVT share .* limit $(SLVT_LIMIT_PCT)%)

# Hand-off views against one another and against the placed design
# Bare timer sessions read each mode's hand-off constraints at each corner,
# and the project's own constraints for comparison: OpenSTA to show that the
# hand-off files load alone, and the place-and-route tool's timer, which
# wrote them, to compare the timing.
STA ?= sta
VIEWS_CHECK_DIR = $(CHECK_DIR)/views
VIEWS_INPUT ?= $(VIEW_DIR)
VIEWS_LAYOUT ?= $(RELEASE_RESULTS)/6_final.def
VIEWS_TIMERS = opensta pnr
VIEWS_TIMER_opensta = $(STA) -no_splash -exit
VIEWS_TIMER_pnr = $(OPENROAD_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit
# In mode shift the hand-off constraints count from another register near the mean, a picosecond or so away
VIEWS_TOLERANCE_PS ?= 2

# The kit's libraries of one corner, in the releases that the platform reads
VIEW_LIB_RELEASES = AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120 SEQ:220123
view_libs = $(foreach vt,RVT LVT SLVT,$(foreach release,$(VIEW_LIB_RELEASES), \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(firstword $(subst :, ,$(release)))_$(vt)_$(1)_nldm_$(lastword \
  $(subst :, ,$(release))).lib*))) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
VIEWS_LIBS_slow = $(call view_libs,SS)
VIEWS_LIBS_fast = $(call view_libs,FF)
VIEWS_FIGURES = $(foreach view,$(VIEW_TIMING),$(foreach kind,handoff project,$(foreach timer,$(VIEWS_TIMERS), \
  $(VIEWS_CHECK_DIR)/timing_$(view)_$(kind)_$(timer).txt)))

# Run a bare timer on one view
# Arguments: mode_corner, kind of constraints, timer, figures file.
views_timing = mkdir -p $(VIEWS_CHECK_DIR); \
  sdc=$(if $(filter handoff,$(2)),$(VIEW_DIR)/axum_sch_$(1).sdc,$(if $(filter func_%,$(1)),$(FLOW_SDC),$(FLOW_SHIFT_SDC))); \
  echo "views_check: $(1) with the $(2) constraints $$sdc in $(3)"; \
  VIEWS_LIBS="$(VIEWS_LIBS_$(lastword $(subst _, ,$(1))))" VIEWS_NETLIST=$(VIEW_DIR)/axum_sch.v \
  VIEWS_SPEF=$(VIEW_DIR)/axum_sch_$(lastword $(subst _, ,$(1))).spef VIEWS_SDC=$$sdc VIEWS_KIND=$(2) \
  VIEWS_FIGURES=$(4) timeout $(CHECK_TIMEOUT) $(VIEWS_TIMER_$(3)) scripts/views_timing.tcl \
  > $(basename $(4)).log 2>&1 || { tail -n 20 $(basename $(4)).log; exit 1; }; \
  grep -qx end $(4) || { tail -n 20 $(basename $(4)).log; rm -f $(4); exit 1; }

define views_timing_rule
$(VIEWS_CHECK_DIR)/timing_%_$(1)_$(2).txt: $(VIEW_FILES) scripts/views_timing.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC)
	@$$(call views_timing,$$*,$(1),$(2),$$@)
endef
$(foreach kind,handoff project,$(foreach timer,$(VIEWS_TIMERS),$(eval $(call views_timing_rule,$(kind),$(timer)))))

VIEWS_CHECK = tclsh scripts/views_check.tcl -views $(VIEWS_INPUT) -def $(VIEWS_LAYOUT) \
  -config $(SIGNOFF_CONFIG) -timing $(VIEWS_CHECK_DIR) -modes "$(VIEW_MODES)" \
  -corners "$(VIEW_CORNERS)" -tolerance_ps $(VIEWS_TOLERANCE_PS)

.PHONY: views_check views_check_case

# The scan shift runs through the hand-off netlist along the hand-off chain file first
views_check: $(VIEW_FILES) $(VIEWS_FIGURES)
	@$(MAKE) --no-print-directory scan_check CHECK_DIR=$(VIEWS_CHECK_DIR) SCAN_NETLIST=$(VIEW_DIR)/axum_sch.v \
	  SCAN_ORDER=$(VIEW_DIR)/axum_sch_scan_chains.txt
	@$(call check_run,views_check,$(VIEWS_CHECK),$(VIEWS_CHECK_DIR)/views_check.log)

# The check must fail on broken copies of the views, on each check that they break
VIEWS_CASE_FAILS = lef_ports lef_outline pin_edges sdc_ports liberty_budgets scan_chains

views_check_case: override VIEWS_INPUT = $(CASE_DIR)/views
views_check_case: $(VIEW_FILES) $(VIEWS_FIGURES)
	rm -rf $(CASE_DIR)/views
	mkdir -p $(CASE_DIR)/views
	cp $(filter %.lef %.v %.lib %.sdc %.txt,$(VIEW_FILES)) $(CASE_DIR)/views
	tclsh tests/cases/views_check_bad.tcl $(CASE_DIR)/views
	@if $(VIEWS_CHECK) > $(CASE_DIR)/views_check_case.log 2>&1; then \
	  echo "FAIL views_check_case: views_check passed the broken views"; exit 1; \
	fi
	@grep '^FAIL' $(CASE_DIR)/views_check_case.log
	@for check in $(VIEWS_CASE_FAILS); do \
	  grep -q "^FAIL $$check:" $(CASE_DIR)/views_check_case.log \
	    || { echo "FAIL views_check_case: $$check missed the broken views"; exit 1; }; \
	done
	@echo "PASS views_check_case: views_check fails the broken views on $(VIEWS_CASE_FAILS)"

# Abstract of the grade against the 800 MHz grade's
# Both grades give the chip one abstract, with the same outline, pins and
# obstructions.
LEF_REFERENCE ?= build/views/axum_sch.lef
LEF_CANDIDATE ?= $(VIEW_DIR)/axum_sch.lef
LEF_MATCH = tclsh scripts/lef_match.tcl -reference $(LEF_REFERENCE) -candidate $(LEF_CANDIDATE)

.PHONY: lef_match lef_match_case

lef_match:
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,lef_match,$(LEF_MATCH),$(CHECK_DIR)/lef_match.log)

# Abstract of the grade against the one of its base-layer layout, which
# release 1.2 handed off: a metal-only change keeps outline, pins and
# obstructions
.PHONY: lef_match_base

lef_match_base: $(BASE_LEF) $(VIEW_DIR)/axum_sch.lef
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,lef_match,tclsh scripts/lef_match.tcl -reference $(BASE_LEF) -candidate $(VIEW_DIR)/axum_sch.lef,$(CHECK_DIR)/lef_match_base.log)

# The check must fail on a copy of the reference with one pin moved
lef_match_case: override LEF_CANDIDATE = $(CASE_DIR)/lef_moved_pin.lef
lef_match_case:
	mkdir -p $(CASE_DIR)
	tclsh tests/cases/lef_match_moved_pin.tcl $(LEF_REFERENCE) $(LEF_CANDIDATE)
	@$(call check_case,lef_match,$(LEF_MATCH),dispatch_valid\[0\])

# Supply current view, the current that each stack draws from M9
# The chip's grid analysis models the block's M9 straps and takes the block's
# load at the tops of its stacks, from the sign-off run of the grade.
SIGNOFF_RUN ?= build/signoff/$(LEVEL)
SUPPLY_VIEW ?= $(VIEW_DIR)/axum_sch.supply_current.csv
SUPPLY_GRADE_800 = 800MHz
SUPPLY_GRADE_937 = 937.5MHz
# Nominal supply of the kit, at which sign-off solves the drop, and which the
# view's header must state
SUPPLY_VOLTS ?= 0.7
# The current report's four significant digits bound its sum to 0.05%, and
# one macro row's stack carries about 1% of a net.
SUPPLY_TOLERANCE_PCT ?= 0.1
SUPPLY_CHECK_VIEW ?= $(SUPPLY_VIEW)
# The grid's M8 rails reach M9 through the kit's own V8 via as well, which
# the layout names but does not define
SUPPLY_TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SUPPLY_VIEW_WRITE = tclsh scripts/supply_current_view.tcl -run $(SIGNOFF_RUN) -grade $(SUPPLY_GRADE_$(GRADE)) \
  -output $(SUPPLY_VIEW)
SUPPLY_CHECK = tclsh scripts/supply_current_check.tcl -view $(SUPPLY_CHECK_VIEW) -report $(SIGNOFF_RUN)/report.json \
  -volts $(SUPPLY_VOLTS) -tolerance_pct $(SUPPLY_TOLERANCE_PCT) -layout $(RELEASE_RESULTS)/6_final.def \
  -tech_lef $(SUPPLY_TECH_LEF)

.PHONY: supply_current_view supply_current_check supply_current_check_case supply_current_check_case_moved

# The view is written anew each time, because SIGNOFF_RUN may name another run
supply_current_view:
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,supply_current_view,$(SUPPLY_VIEW_WRITE),$(CHECK_DIR)/supply_current_view.log)

supply_current_check: supply_current_view
	@$(call check_run,supply_current_check,$(SUPPLY_CHECK),$(CHECK_DIR)/supply_current_check.log)

# The check must fail on a copy of the view without the largest VSS stack
supply_current_check_case: override SUPPLY_CHECK_VIEW = $(CASE_DIR)/supply_current_drop_stack.csv
supply_current_check_case: supply_current_view
	mkdir -p $(CASE_DIR)
	tclsh tests/cases/supply_current_drop_stack.tcl $(SUPPLY_VIEW) $(SUPPLY_CHECK_VIEW)
	@$(call check_case,supply_current_check,$(SUPPLY_CHECK),VSS total -[0-9.]+% from the power figure)

# The check must fail on a copy of the view with the largest VSS stack moved off its cuts
supply_current_check_case_moved: override SUPPLY_CHECK_VIEW = $(CASE_DIR)/supply_current_move_stack.csv
supply_current_check_case_moved: supply_current_view
	mkdir -p $(CASE_DIR)
	tclsh tests/cases/supply_current_move_stack.tcl $(SUPPLY_VIEW) $(SUPPLY_CHECK_VIEW)
	@$(call check_case,supply_current_check,$(SUPPLY_CHECK),VSS stack [0-9]+ at .* without V8 cuts of its net)
