# Axum-SCH build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

RTL_FILES := $(shell sed -n '/"files"/,/]/p' design.json | grep -o 'rtl/[^"]*')

# Speed grade
# The 800 MHz grade is the released layout. The 937.5 MHz grade is a second
# layout of the same netlist in the same die, with its own constraints and
# sign-off level. Both grades share the shift constraints.
GRADE ?= 800
ifeq ($(GRADE),800)
LEVEL := axum_sch
GRADE_SUFFIX :=
FUNC_SDC := constraints/axum_sch_func.sdc
GRADE_DESIGN :=
else ifeq ($(GRADE),937)
LEVEL := axum_sch_937
GRADE_SUFFIX := _937
FUNC_SDC := constraints/axum_sch_937_func.sdc
GRADE_DESIGN := build/grade_937/design.json
else
$(error GRADE must be 800 or 937)
endif
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SYNTH_SDC := constraints/axum_sch_func.sdc
SHIFT_SDC := constraints/axum_sch_shift.sdc

BUILD := build
TECH_DIR := $(BUILD)/tech
SYNTH_DIR ?= $(BUILD)/synth
EQ_DIR ?= $(BUILD)/eq$(GRADE_SUFFIX)
EARLY_DIR ?= $(BUILD)/early_synth$(GRADE_SUFFIX)

# ENTRIES overrides the RTL's parameter in synthesis only, for a trial count
ENTRIES ?=

TECH_FILES := $(addprefix $(TECH_DIR)/,dont_use.txt cts_cells.txt hold_cells.txt layer_rc.tcl)

.PHONY: all tech synth early early_placed function test signoff

# Hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC
all: views

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/metal_eco.mk
include checks.mk
include correlation.mk

# Technology set-up from the installed kit
tech: $(TECH_FILES)

$(TECH_FILES) &: flow/tech/make_tech.tcl
	tclsh flow/tech/make_tech.tcl $(PLATFORM_DIR) $(TECH_DIR)

# Regenerate the set-up from the kit and compare it with the committed record
# make tech_record renews flow/tech/record.sha256 from a fresh build.
TECH_FRESH = $(BUILD)/tech_fresh
TECH_RECORD ?= flow/tech/record.sha256

.PHONY: tech_check tech_check_case tech_record

tech_check:
	rm -rf $(TECH_FRESH)
	tclsh flow/tech/make_tech.tcl $(PLATFORM_DIR) $(TECH_FRESH) > /dev/null
	cd $(TECH_FRESH) && sha256sum --check --strict $(abspath $(TECH_RECORD))
	@test "$$(wc -l < $(TECH_RECORD))" -eq $(words $(TECH_FILES)) || { echo "tech_check: $(TECH_RECORD) lists the wrong number of files"; exit 1; }
	@echo "tech_check: the set-up regenerated from the kit equals $(TECH_RECORD)"

tech_record:
	rm -rf $(TECH_FRESH)
	tclsh flow/tech/make_tech.tcl $(PLATFORM_DIR) $(TECH_FRESH) > /dev/null
	cd $(TECH_FRESH) && sha256sum $(notdir $(TECH_FILES)) > $(abspath $(TECH_RECORD))

# The check must fail on a record that does not match
tech_check_case:
	if $(MAKE) --no-print-directory tech_check TECH_RECORD=tests/cases/tech_record_bad.sha256 > $(BUILD)/tech_check_case.log 2>&1; then \
	  echo "tech_check passed a wrong record"; exit 1; fi
	grep -q "hold_cells.txt: FAILED" $(BUILD)/tech_check_case.log
	@echo "tech_check fails a wrong record"

synth: $(SYNTH_DIR)/axum_sch.v

# Design description of the 937.5 MHz grade
# It is the 800 MHz grade's, with the grade's clock for the testbench and
# the grade's layout settings and constraints.
GRADE_937_JSON = sed -e 's\#"period_ns": 1.25, "target_ns": 1.25\#"period_ns": 1.0667, "target_ns": 1.0667\#' \
  -e 's\#"flow/config.mk"\#"flow/config_937.mk"\#' \
  -e 's\#"constraints/axum_sch_func.sdc"\#"constraints/axum_sch_937_func.sdc"\#'
GRADE_937_JSON_CHECK = grep -q '"period_ns": 1.0667' $(1) && grep -q config_937 $(1) && grep -q axum_sch_937_func $(1)

build/grade_937/design.json: design.json
	mkdir -p $(@D)
	$(GRADE_937_JSON) $< > $@
	$(call GRADE_937_JSON_CHECK,$@)

# Constraints checked against the synthesized netlist
early: $(SYNTH_DIR)/axum_sch.v $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_DIR)/axum_sch.v --out $(EARLY_DIR)

# Function checks on the RTL and the testbench
# The 937.5 MHz grade has the same RTL, so it repeats only the bench at its clock.
ifeq ($(GRADE),937)
FUNCTION_CHECKS ?= lock,design,bench
else
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
endif

function: $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff_function$(GRADE_SUFFIX)

# Constraints and taps checked on the placed design
early_placed: $(FLOW_RESULTS)/3_place.def $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out $(BUILD)/early_placed$(GRADE_SUFFIX)

# Continuous integration, each step reported on its own line
# A step is GRADE:TARGET. The 937.5 MHz grade shares the RTL, the bench and the
# netlist, so it repeats the lock, the bench at its own clock, placement and the
# checks on the placed design.
TEST_STEPS = 800:function 800:tech_check 800:tech_check_case 800:place 800:check_placed 800:check_placed_case \
  800:early_placed 800:equivalence 800:checks 800:check_cases \
  937:function 937:place 937:check_placed 937:early_placed 937:equivalence 937:checks

test:
	@passed=0; failed=0; \
	for entry in $(TEST_STEPS); do \
	  grade=$${entry%%:*}; step=$${entry#*:}; \
	  echo "test: make $$step GRADE=$$grade"; \
	  if $(MAKE) --no-print-directory $$step GRADE=$$grade THREADS=$(THREADS); then \
	    passed=$$((passed + 1)); echo "test: $$step of grade $$grade passed"; \
	  else \
	    failed=$$((failed + 1)); echo "test: $$step of grade $$grade failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off of both grades' released layouts, then the project's own checks
# Every step runs, and the target fails if any of them failed. The metal-only
# proof case is made on the 800 MHz grade's released masks.
SIGNOFF_STEPS_800 = release_def_check release_def_check_case release_final_def_check release_final_def_check_case check_placed checks check_cases wire_cap_check \
  stage_slack_check clock_report clock_report_case eco_case views_check views_check_case \
  lef_match_base supply_current_check supply_current_check_case supply_current_check_case_moved \
  metal_eco_case metal_eco_views_check metal_eco_signoff metal_eco_reset_check
SIGNOFF_STEPS_937 = release_def_check release_def_check_case check_placed checks wire_cap_check stage_slack_check clock_report views_check \
  lef_match lef_match_case lef_match_base supply_current_check supply_current_check_case_moved
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: grade_signoff

signoff:
	@status=0; \
	for grade in 800 937; do \
	  $(MAKE) --no-print-directory grade_signoff GRADE=$$grade THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status

grade_signoff: release_layout views $(GRADE_DESIGN)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for step in $(SIGNOFF_STEPS_$(GRADE)); do \
	  $(MAKE) --no-print-directory $$step THREADS=$(THREADS) CLOCK_ODB=$(RELEASE_RESULTS)/6_final.odb \
	    || { echo "signoff: $$step of grade $(GRADE) failed"; status=1; }; \
	done; \
	exit $$status

# Each grade's layout must stay its release byte for byte: the 800 MHz
# grade's base layers those of release 1.1 and its final layout release
# 1.3's, the 937.5 MHz grade's layout that of release 1.4
RELEASE_DEF ?= $(FLOW_RESULTS)/6_final.def
RELEASE_DEF_RECORD ?= $(if $(filter 937,$(GRADE)),flow/release_1_4_937_def.sha256,flow/release_1_1_def.sha256)
RELEASE_FINAL_DEF_RECORD = flow/release_1_3_def.sha256

.PHONY: release_def_check release_def_check_case release_final_def_check release_final_def_check_case

release_def_check:
	@echo "release_def_check: $(RELEASE_DEF) against $(RELEASE_DEF_RECORD)"
	@test -s $(RELEASE_DEF) || { echo "FAIL release_def_check: $(RELEASE_DEF) is missing or empty"; exit 1; }
	@recorded=$$(cut -d' ' -f1 $(RELEASE_DEF_RECORD)); built=$$(sha256sum < $(RELEASE_DEF) | cut -d' ' -f1); \
	if [ -n "$$recorded" ] && [ "$$recorded" = "$$built" ]; then \
	  echo "PASS release_def_check: sha256 $$built"; \
	else \
	  echo "FAIL release_def_check: sha256 $$built, $(RELEASE_DEF_RECORD) has $$recorded"; exit 1; \
	fi

release_final_def_check:
	@$(MAKE) --no-print-directory release_def_check RELEASE_DEF=$(RELEASE_RESULTS)/6_final.def \
	  RELEASE_DEF_RECORD=$(RELEASE_FINAL_DEF_RECORD)

# The check must fail on a copy of the DEF with one cell placed elsewhere
RELEASE_DEF_CASE ?= $(BUILD)/release_def_case$(GRADE_SUFFIX)/6_final.def

release_def_check_case:
	@mkdir -p $(dir $(RELEASE_DEF_CASE))
	awk '!moved && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "&0"); moved = 1 } { print }' \
	  $(RELEASE_DEF) > $(RELEASE_DEF_CASE)
	@if $(MAKE) --no-print-directory release_def_check RELEASE_DEF=$(RELEASE_DEF_CASE) \
	    > $(dir $(RELEASE_DEF_CASE))check.log 2>&1; then \
	  echo "FAIL release_def_check_case: the check passed a changed layout"; exit 1; \
	fi
	@grep -q '^FAIL release_def_check: sha256' $(dir $(RELEASE_DEF_CASE))check.log \
	  || { echo "FAIL release_def_check_case: the check failed for another reason"; cat $(dir $(RELEASE_DEF_CASE))check.log; exit 1; }
	@echo "PASS release_def_check_case"

release_final_def_check_case:
	@$(MAKE) --no-print-directory release_def_check_case RELEASE_DEF=$(RELEASE_RESULTS)/6_final.def \
	  RELEASE_DEF_RECORD=$(RELEASE_FINAL_DEF_RECORD) RELEASE_DEF_CASE=$(BUILD)/release_final_def_case/6_final.def
