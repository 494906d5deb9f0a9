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
FUNC_SDC := constraints/axum_sch_func.sdc
SHIFT_SDC := constraints/axum_sch_shift.sdc

BUILD := build
TECH_DIR := $(BUILD)/tech
SYNTH_DIR ?= $(BUILD)/synth
EQ_DIR ?= $(BUILD)/eq
EARLY_DIR ?= $(BUILD)/early_synth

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

# Constraints checked against the synthesized netlist
early: $(SYNTH_DIR)/axum_sch.v $(FUNC_SDC) $(SHIFT_SDC)
	signoff run signoff/axum_sch.toml --early $(SYNTH_DIR)/axum_sch.v --out $(EARLY_DIR)

# Function checks on the RTL and the testbench
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function:
	signoff run signoff/axum_sch.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff_function

# Constraints and taps checked on the placed design
early_placed: $(FLOW_RESULTS)/3_place.def $(FUNC_SDC) $(SHIFT_SDC)
	signoff run signoff/axum_sch.toml --early $(FLOW_RESULTS)/3_place.def --out $(BUILD)/early_placed

# Continuous integration, each step reported on its own line
TEST_STEPS = function tech_check tech_check_case place check_placed check_placed_case early_placed equivalence checks check_cases

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "test: make $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS); then \
	    passed=$$((passed + 1)); echo "test: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "test: $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off of the routed layout, then the project's own checks
# Every step runs, and the target fails if any of them failed.
SIGNOFF_STEPS = check_placed checks check_cases wire_cap_check stage_slack_check clock_report clock_report_case \
  eco_case views_check views_check_case metal_eco_case metal_eco_views_check metal_eco_signoff
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: final views
	@status=0; \
	signoff run signoff/axum_sch.toml $(SIGNOFF_FLAGS) || status=1; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step THREADS=$(THREADS) CLOCK_ODB=$(FLOW_RESULTS)/6_final.odb \
	    || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status
