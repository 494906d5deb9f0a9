# Metal-only ECO on the released database

# A change folder holds change.tcl and, for a change of function, rtl.patch
# against the project's sources. The variant takes the folder's name.
# On the 800 MHz grade the grid change starts from the base-layer layout and
# gives the released layout. Every other change starts from the grade's
# release, which on the 937.5 MHz grade is its flow's final layout.
CHANGE ?= tests/cases/status_core_reset
CHANGE_NAME       = $(notdir $(patsubst %/,%,$(CHANGE)))
GRID_CHANGE_RUN   = $(if $(filter 937,$(GRADE)),,$(filter $(notdir $(GRID_CHANGE)),$(CHANGE_NAME)))
METAL_ECO_VARIANT = $(VARIANT_PREFIX)$(CHANGE_NAME)
METAL_ECO_START   = $(if $(GRID_CHANGE_RUN),$(FLOW_RESULTS),$(RELEASE_RESULTS))
METAL_ECO_DIR     = build/metal_eco/$(METAL_ECO_VARIANT)
METAL_ECO_WORK    = $(FLOW_ROOT)/$(METAL_ECO_DIR)
METAL_ECO_SOURCE  = $(METAL_ECO_DIR)/source
METAL_ECO_SYNTH   = $(METAL_ECO_DIR)/synth
METAL_ECO_RESULTS = $(call flow_folder,results,$(METAL_ECO_VARIANT))
METAL_ECO_REPORT  = $(call flow_folder,reports,$(METAL_ECO_VARIANT))/metal_eco.rpt
METAL_ECO_VIEWS   = $(if $(GRID_CHANGE_RUN),$(VIEW_DIR),$(FLOW_ROOT)/build/views_$(METAL_ECO_VARIANT))
METAL_ECO_FINAL   = $(addprefix $(METAL_ECO_RESULTS)/6_final.,odb def v gds)
METAL_ECO_CORNERS = slow fast

METAL_ECO_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,common.tcl grt_prepare.tcl metal_eco_edit.tcl \
  metal_eco_route.tcl metal_eco_database.tcl) $(FLOW_ROOT)/tools/hooks_metal_eco.tcl
METAL_ECO_EDIT    = $(METAL_ECO_WORK)/edit
METAL_ECO_FILES = METAL_ECO_WORK=$(METAL_ECO_EDIT) METAL_ECO_CHANGES=$(METAL_ECO_EDIT)/changes.txt \
  METAL_ECO_WIRES=$(METAL_ECO_EDIT)/wires.txt METAL_ECO_EDITED_DEF=$(METAL_ECO_EDIT)/edited.def \
  METAL_ECO_SPLICED_DEF=$(METAL_ECO_EDIT)/spliced.def METAL_ECO_DONT_TOUCH=$(METAL_ECO_EDIT)/dont_touch.txt

.PHONY: metal_eco metal_eco_change metal_eco_case metal_eco_signoff

# The variant must not take the released layout's name
metal_eco_change:
	@test -n "$(CHANGE)" -a -f "$(CHANGE)/change.tcl" -a "$(METAL_ECO_VARIANT)" != "$(GRADE_VARIANT)" \
	  || { echo "metal_eco: CHANGE must name a folder with change.tcl, such as tests/cases/NAME, not $(GRADE_VARIANT)"; exit 1; }
	@test "$(CHANGE_NAME)" != "$(notdir $(GRID_CHANGE))" -o "$(GRADE)" = 800 \
	  || { echo "metal_eco: the 937.5 MHz grade's floorplan has the supply stacks already"; exit 1; }

# A change of function brings its own RTL and netlist, the grid change
# keeps the release's
METAL_ECO_DESIGN = $(if $(GRID_CHANGE_RUN),,$(METAL_ECO_DIR)/design.json $(METAL_ECO_SYNTH)/axum_sch.v)

metal_eco: metal_eco_change $(METAL_ECO_DESIGN) $(METAL_ECO_RESULTS)/6_1_fill.odb \
    $(call view_files,$(METAL_ECO_VIEWS)) $(METAL_ECO_REPORT)
	@echo "metal_eco: variant $(METAL_ECO_VARIANT) in $(METAL_ECO_RESULTS), views in $(METAL_ECO_VIEWS)"
	@cat $(METAL_ECO_REPORT)

# Released layout of the grade: the grid change's on the 800 MHz grade, the
# flow's final layout on the 937.5 MHz grade
.PHONY: release_layout

ifeq ($(GRADE),937)
release_layout: $(FINAL_FILES)
else
release_layout:
	$(MAKE) --no-print-directory metal_eco CHANGE=$(GRID_CHANGE)

ifeq ($(GRID_CHANGE_RUN),)
$(RELEASE_FINAL) &: $(FINAL_FILES) $(GRID_CHANGE)/change.tcl $(METAL_ECO_SCRIPTS)
	$(MAKE) --no-print-directory metal_eco_final CHANGE=$(GRID_CHANGE)
endif
endif

.PHONY: metal_eco_final

metal_eco_final: $(METAL_ECO_FINAL)

# Copy the sources and apply the change's patch to the copy
# The copy's design.json names its files from the project's root, as
# sign-off reads it.
$(METAL_ECO_DIR)/design.json: design.json $(RTL_FILES) $(wildcard $(CHANGE)/rtl.patch)
	rm -rf $(METAL_ECO_SOURCE)
	mkdir -p $(METAL_ECO_SOURCE)
	cp -r rtl model tb sim $(METAL_ECO_SOURCE)
	cp --parents design.json doc/interface.rst $(METAL_ECO_SOURCE)
	if [ -f $(CHANGE)/rtl.patch ]; then patch -p1 -d $(METAL_ECO_SOURCE) < $(CHANGE)/rtl.patch; fi
	sed -E 's#"((rtl|model|tb|sim|doc)/[^"]*)"#"$(METAL_ECO_SOURCE)/\1"#g' $(METAL_ECO_SOURCE)/design.json \
	  $(if $(filter 937,$(GRADE)),| $(GRADE_937_JSON)) > $@
	$(if $(filter 937,$(GRADE)),$(call GRADE_937_JSON_CHECK,$@))

# Synthesize the changed RTL, the netlist that sign-off proves the layout equal to
$(METAL_ECO_SYNTH)/axum_sch.v: $(METAL_ECO_DIR)/design.json $(SYNTH_INPUTS)
	$(call synthesize,$(METAL_ECO_SYNTH),$$(sed -n '/"files"/,/]/p' $< | grep -o '$(METAL_ECO_SOURCE)/rtl/[^"]*'))

# Edit the released database, route the changed nets and load the result
# Each step stops the stage on a fault: the guard on the base layers, a net
# left without a driver, routing violations, or a short or open in the
# spliced design.
$(METAL_ECO_RESULTS)/6_1_fill.odb: $(METAL_ECO_START)/6_final.odb $(METAL_ECO_START)/6_final.def \
    $(CHANGE)/change.tcl $(METAL_ECO_SCRIPTS)
	rm -rf $(METAL_ECO_EDIT) $(METAL_ECO_RESULTS)
	mkdir -p $(METAL_ECO_EDIT) $(METAL_ECO_RESULTS)
	@echo "metal_eco: editing $(METAL_ECO_START)/6_final.odb with $(CHANGE)/change.tcl"
	$(ORFS) FLOW_VARIANT=$(METAL_ECO_VARIANT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/metal_eco_edit.tcl \
	  RUN_LOG_NAME_STEM=metal_eco_edit $(METAL_ECO_FILES) METAL_ECO_INPUT=$(METAL_ECO_START)/6_final.odb \
	  METAL_ECO_CHANGE=$(abspath $(CHANGE))/change.tcl
	@echo "metal_eco: routing the changed nets"
	$(ORFS) FLOW_VARIANT=$(METAL_ECO_VARIANT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/metal_eco_route.tcl \
	  RUN_LOG_NAME_STEM=metal_eco_route $(METAL_ECO_FILES)
	@echo "metal_eco: checking the spliced design"
	$(ORFS) FLOW_VARIANT=$(METAL_ECO_VARIANT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/metal_eco_database.tcl \
	  RUN_LOG_NAME_STEM=metal_eco_database $(METAL_ECO_FILES) METAL_ECO_OUTPUT_ODB=$@
	cp $(METAL_ECO_START)/5_route.sdc $(METAL_ECO_RESULTS)/5_route.sdc

# Final database, DEF, netlist, parasitics and GDS of the variant
$(METAL_ECO_FINAL) &: $(METAL_ECO_RESULTS)/6_1_fill.odb
	$(call finish_variant,$(METAL_ECO_VARIANT))

# Hand-off views of the variant
# The grid change's views are the grade's own, which the layout stages write.
ifeq ($(GRID_CHANGE_RUN),)
$(call view_files,$(METAL_ECO_VIEWS)) &: $(METAL_ECO_FINAL) $(VIEW_SCRIPTS) $(FLOW_SDC) $(FLOW_SHIFT_SDC)
	$(call write_views,$(METAL_ECO_VARIANT),$(METAL_ECO_VIEWS))
endif

# Time the released and the changed layout, one corner a session, and report
$(METAL_ECO_REPORT): ECO_WORK = $(METAL_ECO_WORK)/timing
$(METAL_ECO_REPORT): ECO_LOG = metal_eco
$(METAL_ECO_REPORT): ECO_CORNERS = $(METAL_ECO_CORNERS)
$(METAL_ECO_REPORT): CLOCK_FIGURES = $(METAL_ECO_WORK)/timing/clocks.txt
$(METAL_ECO_REPORT): $(METAL_ECO_FINAL) $(FLOW_ROOT)/flow/eco_timing.tcl $(FLOW_ROOT)/flow/report_clocks.tcl \
    $(FLOW_ROOT)/flow/metal_eco_report.tcl $(FLOW_ROOT)/flow/eco_figures.tcl
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK) $(dir $@)
	@echo "metal_eco: timing and clocks of the released and the changed layout"
	$(call eco_timing,$(METAL_ECO_START)/6_final.odb,before,$(METAL_ECO_VARIANT))
	$(call eco_timing,$(METAL_ECO_RESULTS)/6_final.odb,after,$(METAL_ECO_VARIANT))
	$(call clock_reports,$(METAL_ECO_START)/6_final.odb,before,$(ECO_WORK)/clocks.rpt,$(METAL_ECO_CORNERS),$(METAL_ECO_VARIANT))
	$(call clock_reports,$(METAL_ECO_RESULTS)/6_final.odb,after,$(ECO_WORK)/clocks.rpt,$(METAL_ECO_CORNERS),$(METAL_ECO_VARIANT))
	tclsh $(FLOW_ROOT)/flow/metal_eco_report.tcl $(METAL_ECO_EDIT) $(ECO_WORK) $(METAL_ECO_START)/6_final.def \
	  $(METAL_ECO_RESULTS)/6_final.def "$(METAL_ECO_CORNERS)" $@

# The stage must refuse an edit that adds or resizes a cell
metal_eco_case:
	@mkdir -p $(BUILD)
	if $(MAKE) --no-print-directory metal_eco CHANGE=tests/cases/metal_eco_bad_edit \
	    > $(BUILD)/metal_eco_case.log 2>&1; then \
	  echo "FAIL metal_eco_case: the stage took an edit of the base layers"; exit 1; \
	fi
	grep '^FAIL metal_eco_guard: ' $(BUILD)/metal_eco_case.log \
	  || { echo "FAIL metal_eco_case: the stage failed without the guard, see $(BUILD)/metal_eco_case.log"; exit 1; }
	@echo "PASS metal_eco_case"

# Whole sign-off of the variant, with the frozen check against the release
metal_eco_signoff: metal_eco
	signoff run signoff/$(LEVEL)_metal_eco.toml -D change=$(METAL_ECO_VARIANT) -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff_$(METAL_ECO_VARIANT)

# Picture of the changed metal over the cells around the change
.PHONY: metal_eco_image

metal_eco_image: $(FLOW_ROOT)/runs/metal_eco_$(METAL_ECO_VARIANT).png

# The grid change is drawn over the north-west macro's centre, each layer
# in a colour of its own, with the M9 straps in outline.
METAL_ECO_WINDOW = $(if $(GRID_CHANGE_RUN),--window 73.6 63.4 81.6 68.8 --context 90)

$(FLOW_ROOT)/runs/metal_eco_$(METAL_ECO_VARIANT).png: $(METAL_ECO_FINAL) $(FLOW_ROOT)/flow/layout_image.py
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/layout_image.py --def $(METAL_ECO_RESULTS)/6_final.def --image $@ \
	  --lef $(IMAGE_LEFS) --diff $(METAL_ECO_START)/6_final.gds $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO_WINDOW)

# The variant's views checked against one another and against its layout
.PHONY: metal_eco_views_check

metal_eco_views_check: metal_eco
	$(MAKE) --no-print-directory views_check VIEW_DIR=$(METAL_ECO_VIEWS) \
	  VIEWS_LAYOUT=$(METAL_ECO_RESULTS)/6_final.def VIEWS_CHECK_DIR=$(CHECK_DIR)/views_$(METAL_ECO_VARIANT)

# Four-state reset check of the variant
# It runs on the patched copy's RTL and the variant's final netlist, so that
# a change that moves a reset value is checked where it was made.
.PHONY: metal_eco_reset_check

metal_eco_reset_check: metal_eco
	$(MAKE) --no-print-directory reset_check CHECK_DIR=$(BUILD)/checks_metal_eco \
	  RESET_RTL="$$(sed -n '/"files"/,/]/p' $(METAL_ECO_DIR)/design.json | grep -o '$(METAL_ECO_SOURCE)/rtl/[^"]*' | tr '\n' ' ')" \
	  RESET_NETLIST=$(METAL_ECO_RESULTS)/6_final.v

# Global-route demand of the grid change
# The grade's placed and clocked design is routed globally without and with
# the change's supply shapes, and the guides' density over each macro and in
# front of its pin face is compared.
GRID_DEMAND_DIR = $(FLOW_ROOT)/build/grid_demand$(GRADE_SUFFIX)
GUIDE_DENSITY = python3 $(FLOW_ROOT)/scripts/guide_density.py --def $(FLOW_RESULTS)/6_final.def \
  --macro-size 6080 16800 --gcell 570 --pitch M2=39 M3=36 M4=48 M5=48 M6=64 M7=64

.PHONY: grid_demand

grid_demand: $(FLOW_RESULTS)/4_cts.odb $(GRID_CHANGE)/change.tcl $(FLOW_ROOT)/flow/grid_demand.tcl \
    $(FLOW_ROOT)/scripts/guide_density.py
	mkdir -p $(GRID_DEMAND_DIR)
	for case in without with; do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/grid_demand.tcl RUN_LOG_NAME_STEM=grid_demand_$$case \
	    GRID_DEMAND_ODB=$(FLOW_RESULTS)/4_cts.odb GRID_DEMAND_GUIDES=$(GRID_DEMAND_DIR)/$$case.guide \
	    GRID_DEMAND_CONGESTION=$(GRID_DEMAND_DIR)/$$case.congestion.rpt \
	    GRID_DEMAND_CHANGE=$$([ $$case = with ] && echo $(FLOW_ROOT)/$(GRID_CHANGE)/change.tcl) || exit 1; \
	  grep -h -E 'Total +[0-9]+|Tightest' $(FLOW_LOGS)/grid_demand_$$case.log | tee $(GRID_DEMAND_DIR)/$$case.txt; \
	  $(GUIDE_DENSITY) --guides $(GRID_DEMAND_DIR)/$$case.guide | tee -a $(GRID_DEMAND_DIR)/$$case.txt; \
	  $(GUIDE_DENSITY) --guides $(GRID_DEMAND_DIR)/$$case.guide --over | sed 's/guide_density: /guide_density over: /' \
	    | tee -a $(GRID_DEMAND_DIR)/$$case.txt; \
	done

# Trial of another supply arrangement of the 937.5 MHz grade
# The grade's clocked placement is routed globally without and with the
# trial's shapes, and sign-off's power and drop read the released layout
# without and with them. The trial's DEF keeps the released signal wires
# under the new shapes, which the drop analysis does not read.
GRID_TRIAL        ?= $(FLOW_ROOT)/flow/grid_937_far_end.tcl
GRID_TRIAL_DIR    = $(FLOW_ROOT)/build/grid_trial$(GRADE_SUFFIX)
GRID_TRIAL_LAYOUT = $(VARIANT_PREFIX)grid_trial

.PHONY: grid_trial

grid_trial: $(FLOW_RESULTS)/4_cts.odb $(RELEASE_FINAL) $(GRID_TRIAL) $(FLOW_ROOT)/flow/grid_trial_route.tcl \
    $(FLOW_ROOT)/flow/grid_trial_def.tcl
	@test "$(GRADE)" = 937 || { echo "grid_trial: the sign-off level of the 937.5 MHz grade names its layout"; exit 1; }
	mkdir -p $(GRID_TRIAL_DIR) $(call flow_folder,results,$(GRID_TRIAL_LAYOUT))
	for case in without with; do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/grid_trial_route.tcl RUN_LOG_NAME_STEM=grid_trial_$$case \
	    GRID_TRIAL_ODB=$(FLOW_RESULTS)/4_cts.odb GRID_TRIAL_SDC=$(FLOW_RESULTS)/4_cts.sdc \
	    GRID_TRIAL_GUIDES=$(GRID_TRIAL_DIR)/$$case.guide GRID_TRIAL_CONGESTION=$(GRID_TRIAL_DIR)/$$case.congestion.rpt \
	    GRID_TRIAL_CHANGE=$$([ $$case = with ] && echo $(GRID_TRIAL)) || exit 1; \
	  grep -h -E $(ROUTE_SUMMARY) $(FLOW_LOGS)/grid_trial_$$case.log | tee $(GRID_TRIAL_DIR)/$$case.txt; \
	done
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/grid_trial_def.tcl RUN_LOG_NAME_STEM=grid_trial_def \
	  GRID_TRIAL_ODB=$(RELEASE_RESULTS)/6_final.odb GRID_TRIAL_CHANGE=$(GRID_TRIAL) \
	  GRID_TRIAL_DEF=$(call flow_folder,results,$(GRID_TRIAL_LAYOUT))/6_final.def
	cp $(RELEASE_RESULTS)/6_final.gds $(call flow_folder,results,$(GRID_TRIAL_LAYOUT))/6_final.gds
	for layout in $(RELEASE_VARIANT) $(GRID_TRIAL_LAYOUT); do \
	  signoff run $(SIGNOFF_CONFIG) --only power,ir -j $(THREADS) --out $(GRID_TRIAL_DIR)/signoff_$$layout \
	    -D layout=$$layout > $(GRID_TRIAL_DIR)/signoff_$$layout.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR) +(power|ir) ' $(GRID_TRIAL_DIR)/signoff_$$layout.log \
	    || { tail -n 20 $(GRID_TRIAL_DIR)/signoff_$$layout.log; exit 1; }; \
	done
