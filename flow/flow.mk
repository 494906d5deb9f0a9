# Layout stages

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK    := $(FLOW_ROOT)/build/flow
# Folder of one kind (results, reports, logs or objects) of a flow variant
flow_folder = $(FLOW_WORK)/$(1)/asap7/axum_sch/$(2)
BASE_RESULTS := $(call flow_folder,results,base)
FLOW_THREADS ?= $(if $(THREADS),$(THREADS),8)

# Settings and variant of the grade
ifeq ($(GRADE),937)
FLOW_CONFIG  := $(FLOW_ROOT)/flow/config_937.mk
GRADE_VARIANT := grade_937
else
FLOW_CONFIG  := $(FLOW_ROOT)/flow/config.mk
GRADE_VARIANT := base
endif
FLOW_RESULTS := $(call flow_folder,results,$(GRADE_VARIANT))
FLOW_REPORTS := $(call flow_folder,reports,$(GRADE_VARIANT))
FLOW_LOGS    := $(call flow_folder,logs,$(GRADE_VARIANT))

# Released layout of the grade
# Release 1.3 added supply stacks over the macros to the 800 MHz grade's
# base-layer layout with metal and vias alone: the metal-only stage makes
# it, and the sign-off level, the views and the checks read it. From release
# 1.4 the 937.5 MHz grade's own grid file adds the same stacks in its
# floorplan, so its flow's final layout is its release.
GRID_CHANGE     := changes/supply_stacks
VARIANT_PREFIX  := $(if $(filter 937,$(GRADE)),grade_937_)
RELEASE_VARIANT := $(if $(filter 937,$(GRADE)),$(GRADE_VARIANT),$(notdir $(GRID_CHANGE)))
RELEASE_RESULTS := $(call flow_folder,results,$(RELEASE_VARIANT))
RELEASE_FINAL   := $(addprefix $(RELEASE_RESULTS)/6_final.,odb def v gds)

# Inputs, named as the top Makefile builds them
FLOW_NETLIST   ?= build/synth/axum_sch.v
FLOW_SDC       ?= $(FUNC_SDC)
FLOW_SHIFT_SDC ?= constraints/axum_sch_shift.sdc
FLOW_DONT_USE  ?= build/tech/dont_use.txt
FLOW_LAYER_RC  ?= flow/layer_rc.tcl
FLOW_KIT_RC    ?= build/tech/layer_rc.tcl
FLOW_RC_FIT    ?= flow/rc_fit.tcl
FLOW_HOLD      ?= build/tech/hold_cells.txt
FLOW_CTS_CELLS ?= build/tech/cts_cells.txt

# The platform sets its own don't-use list after the design's settings, so
# the project's list goes on the command line. Every stage also bars the
# delay cells of each threshold voltage, which port buffering and repair
# would take for buffers. Hold repair from the clock tree on lifts the bar
# on the listed hold cells alone.
FLOW_DELAY_CELLS = HB*xp67_ASAP7_75t_*
ORFS = cd $(FLOW_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  CONSTRAINTS_SDC=$(abspath $(FLOW_SDC)) \
  HOLD_CELL_LIST=$(abspath $(FLOW_HOLD)) \
  LAYER_PARASITICS_FILE=$(abspath $(FLOW_LAYER_RC)) \
  DONT_USE_CELLS="$$(grep -v '^\#' $(abspath $(FLOW_DONT_USE)) | tr '\n' ' ') $(FLOW_DELAY_CELLS)"

# Hooks that the 937.5 MHz grade's tree and global-route stages add
GRADE_HOOKS = $(if $(filter 937,$(GRADE)),$(addprefix $(FLOW_ROOT)/,flow/read_pin_hold.tcl flow/cts_repair_937.tcl \
  flow/grt_prepare_937.tcl \
  flow/grt_repair_937.tcl tools/hooks_hold.tcl))

FLOOR_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,common.tcl floorplan.tcl scan_swap.tcl pins.tcl \
  macros.tcl tapcell.tcl pdn.tcl pdn_finish.tcl)
PLACE_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,common.tcl spare_cells.tcl scan_stitch.tcl place_repair.tcl)

.PHONY: floorplan place place_report place_image check_placed check_placed_case

# Floorplan from the synthesized netlist
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

ifeq ($(GRADE_VARIANT),base)
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_DONT_USE) $(FLOW_HOLD) $(FLOW_LAYER_RC) \
    $(FLOW_KIT_RC) $(FLOW_RC_FIT) \
    $(FLOW_CONFIG) $(FLOOR_SCRIPTS)
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	mkdir -p $(FLOW_WORK)
	$(ORFS) clean_synth clean_floorplan
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(ORFS) do-floorplan
else
# The grade takes the 800 MHz grade's floorplan up to its tap cells, with
# its own constraints written beside it, and builds its grid with its own
# grid file: the released grid script and then the supply stacks.
$(BASE_RESULTS)/2_floorplan.odb: FORCE
	$(MAKE) --no-print-directory GRADE=800 floorplan

GRID_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,common.tcl pdn.tcl pdn_finish.tcl grid_937.tcl) \
  $(FLOW_ROOT)/$(GRID_CHANGE)/change.tcl

$(FLOW_RESULTS)/2_floorplan.odb: $(BASE_RESULTS)/2_floorplan.odb $(FLOW_SDC) $(FLOW_CONFIG) \
    $(FLOW_ROOT)/flow/grade_floorplan.tcl $(GRID_SCRIPTS)
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/2_*floorplan*
	cp $(BASE_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/grade_floorplan.tcl RUN_LOG_NAME_STEM=2_grade_floorplan \
	  GRADE_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb GRADE_FLOORPLAN_SDC=$(FLOW_RESULTS)/2_1_floorplan.sdc
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	grep -h '^Supply stacks:' $(FLOW_LOGS)/2_4_floorplan_pdn.log
endif

.PHONY: FORCE
FORCE:

# Placement from the saved floorplan
place: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place.v place_report

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) clean_place
	$(ORFS) do-place

# Placed views for sign-off's early run and for the equivalence check
$(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place.v &: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/write_placed.tcl RUN_LOG_NAME_STEM=3_place_views \
	  ODB_FILE=$< DEF_FILE=$(FLOW_RESULTS)/3_place.def VERILOG_FILE=$(FLOW_RESULTS)/3_place.v

EQ_NETLIST := $(FLOW_RESULTS)/3_place.v

# Timing of the placed design at the slow corner
place_report: $(FLOW_REPORTS)/3_place_timing.rpt

$(FLOW_REPORTS)/3_place_timing.rpt: $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/report_place.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_timing \
	  TIMING_REPORT=$@

# Layout picture
place_image: $(FLOW_ROOT)/runs/place$(GRADE_SUFFIX).png

$(FLOW_ROOT)/runs/place$(GRADE_SUFFIX).png: $(FLOW_RESULTS)/3_place.def $(FLOW_ROOT)/flow/place_image.tcl
	cd $(FLOW_WORK) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit $(FLOW_ROOT)/flow/place_image.tcl

# Floorplan and scan targets on the floorplan and the placed design
# Both databases are checked before the target fails.
CHECK_CASE ?=

check_placed: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_place.odb
	status=0; \
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=2_check_floorplan \
	  CHECK_ODB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_STAGE=floorplan CHECK_CASE=$(CHECK_CASE) || status=1; \
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed \
	  CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_STAGE=placed CHECK_CASE=$(CHECK_CASE) || status=1; \
	exit $$status

# The check must fail on the broken case, on each check that the case breaks
CASE_FAILS = utilization die_shape routing_layers m8_straps macro_rows macro_pin_tracks pin_sides keep_outs chains spares \
  macro_legal supply_pins

check_placed_case: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(FLOW_LOGS)
	if $(MAKE) --no-print-directory check_placed CHECK_CASE=$(FLOW_ROOT)/tests/cases/check_placed_bad.tcl \
	    > $(FLOW_LOGS)/check_placed_case.log 2>&1; then \
	  echo "check_placed passed the broken case"; exit 1; \
	fi
	for name in $(CASE_FAILS); do \
	  grep -q "^FAIL $$name:" $(FLOW_LOGS)/check_placed_case.log || { echo "check $$name missed the case"; exit 1; }; \
	done
	macro=$$(sed -n 's/^check_placed_bad: VSS piece on a VDD row of //p' $(FLOW_LOGS)/check_placed_case.log | head -n 1); \
	grep -F "VSS across $$macro" $(FLOW_LOGS)/check_placed_case.log | grep -q "^FAIL m8_straps:" \
	  || { echo "check m8_straps missed the stack piece on the other net's row"; exit 1; }
	@echo "check_placed fails the broken case on: $(CASE_FAILS)"

# Clock tree from the placed database
CTS_SCRIPTS = $(addprefix $(FLOW_ROOT)/,flow/common.tcl flow/cts_prepare.tcl flow/cts_repair.tcl \
  tools/hooks_cts.tcl) $(GRADE_HOOKS)

.PHONY: cts clock_report clock_report_case

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_CTS_CELLS) $(CTS_SCRIPTS)
	$(ORFS) clean_cts
	$(ORFS) do-cts

# Skew and insertion of each clock, one corner a session
CLOCK_ODB ?= $(FLOW_RESULTS)/4_cts.odb
# File that gets each clock's skew, mean insertion and port skew, if set
CLOCK_FIGURES ?=

# Report the clocks of a database
# Arguments: the database, a label for its logs and figures, the report,
# the corners and the variant whose logs get the sessions'.
clock_reports = for corner in $(4); do \
    $(ORFS) FLOW_VARIANT=$(5) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_clocks.tcl \
      RUN_LOG_NAME_STEM=clocks_$(2)_$$corner CLOCK_ODB=$(abspath $(1)) CLOCK_LABEL=$(2) \
      CLOCK_CORNER=$$corner CLOCK_REPORT=$(3) CLOCK_FIGURES=$(CLOCK_FIGURES) || exit 1; \
  done

CLOCK_NAME = $(basename $(notdir $(CLOCK_ODB)))

clock_report: $(CLOCK_ODB) $(FLOW_ROOT)/flow/report_clocks.tcl
	rm -f $(FLOW_REPORTS)/clocks_$(CLOCK_NAME).rpt
	$(call clock_reports,$(CLOCK_ODB),$(CLOCK_NAME),$(FLOW_REPORTS)/clocks_$(CLOCK_NAME).rpt,slow fast typical,$(GRADE_VARIANT))
	cat $(FLOW_REPORTS)/clocks_$(CLOCK_NAME).rpt

# The clock report must fail on a database without a clock tree
clock_report_case: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(FLOW_LOGS)
	if $(MAKE) --no-print-directory clock_report CLOCK_ODB=$(FLOW_RESULTS)/3_place.odb \
	    > $(FLOW_LOGS)/clock_report_case.log 2>&1; then \
	  echo "clock_report passed a database without a tree"; exit 1; \
	fi
	grep -q "^FAIL clock_report: .*no built tree" $(FLOW_LOGS)/clock_report_case.log
	@echo "clock_report fails a database without a tree"

# Global routing, judged before detailed routing
# The router writes a congestion report only where gcell edges are over
# their derated capacity, so the last report of the stage must be missing.
ROUTE_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,common.tcl grt_prepare.tcl grt_repair.tcl) $(GRADE_HOOKS)

.PHONY: grt route stage_report

grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)
	rm -f $(FLOW_REPORTS)/congestion*.rpt
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	grep -h -E 'GRT-(0096|9010|9011)|Total +[0-9]+' $(FLOW_LOGS)/5_1_grt.log
	@if [ -e $(FLOW_REPORTS)/congestion_post_repair_timing.rpt ]; then \
	  echo "Global routing ends with overflow, see congestion_post_repair_timing.rpt"; exit 1; \
	fi
	@echo "Global routing ends without overflow"

# Detailed routing, antenna repair and fill cells from the global routes
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Setup and hold of a saved stage, one corner a session
STAGE_ODB ?= $(FLOW_RESULTS)/5_route.odb
STAGE_NAME = $(basename $(notdir $(STAGE_ODB)))

stage_report: $(STAGE_ODB) $(FLOW_ROOT)/flow/report_stage.tcl
	rm -f $(FLOW_REPORTS)/$(STAGE_NAME)_timing.rpt
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_stage.tcl \
	    RUN_LOG_NAME_STEM=$(STAGE_NAME)_timing_$$corner \
	    STAGE_ODB=$(abspath $(STAGE_ODB)) STAGE_CORNER=$$corner \
	    STAGE_REPORT=$(FLOW_REPORTS)/$(STAGE_NAME)_timing.rpt || exit 1; \
	done
	cat $(FLOW_REPORTS)/$(STAGE_NAME)_timing.rpt

# Final database, DEF, netlist and merged GDS from the ECO's database
# The flow's own fill step would only copy the routed database, because
# metal density fill is off (USE_FILL), so the ECO's database is copied in
# its place. The constraints are those of the routed stage.
FINAL_FILES = $(addprefix $(FLOW_RESULTS)/6_final.,odb def v gds)

.PHONY: final

final: $(FINAL_FILES)

# Final files of a variant from its 6_1_fill.odb and 5_route.sdc
# Argument: the variant.
define finish_variant
	$(ORFS) FLOW_VARIANT=$(1) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	$(ORFS) FLOW_VARIANT=$(1) do-gds
endef

$(FINAL_FILES) &: $(FLOW_RESULTS)/5_eco.odb
	cp $(FLOW_RESULTS)/5_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	$(call finish_variant,$(GRADE_VARIANT))

# Routed layout picture
.PHONY: route_image

route_image: $(FLOW_ROOT)/runs/route$(GRADE_SUFFIX).png

$(FLOW_ROOT)/runs/route$(GRADE_SUFFIX).png: $(FLOW_RESULTS)/6_final.def $(FLOW_ROOT)/flow/route_image.tcl
	cd $(FLOW_WORK) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit $(FLOW_ROOT)/flow/route_image.tcl

# Spare group picture
.PHONY: spare_image

PYTHON_EXE ?= python3
IMAGE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_32x46.lef)

spare_image: $(FLOW_ROOT)/runs/spares$(GRADE_SUFFIX).png

$(FLOW_ROOT)/runs/spares$(GRADE_SUFFIX).png: $(FLOW_RESULTS)/6_final.def $(FLOW_ROOT)/flow/layout_image.py
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/layout_image.py --def $< --image $@ --lef $(IMAGE_LEFS)

# Hand-off views: GDS, scan netlist and chains, abstract, and parasitics,
# constraints and timing model of each mode at each corner
VIEW_DIR := $(FLOW_ROOT)/build/views$(GRADE_SUFFIX)
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
VIEW_TIMING := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
# The views in a folder
view_files = $(addprefix $(1)/axum_sch,.gds .v _scan_chains.txt .lef \
  $(addsuffix .spef,$(addprefix _,$(VIEW_CORNERS))) \
  $(foreach view,$(VIEW_TIMING),_$(view).sdc _$(view).lib))
VIEW_FILES = $(call view_files,$(VIEW_DIR))
VIEW_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,common.tcl write_scan_chains.tcl write_parasitics.tcl \
  write_constraints.tcl write_views.tcl)

.PHONY: views

views: $(VIEW_FILES)

# Write the views of a variant's final database into a folder
# Each corner is written in sessions of its own, because with several corners
# loaded the fast model takes the slow corner's delays.
# Arguments: the variant, the folder.
define write_views
	mkdir -p $(2) $(call flow_folder,objects,$(1))
	cp $(call flow_folder,results,$(1))/6_final.gds $(2)/axum_sch.gds
	cp $(call flow_folder,results,$(1))/6_final.v $(2)/axum_sch.v
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(FLOW_ROOT)/flow/write_scan_chains.tcl RUN_LOG_NAME_STEM=views_scan_chains \
	  VIEW_ODB=$(call flow_folder,results,$(1))/6_final.odb VIEW_CHAINS=$(2)/axum_sch_scan_chains.txt
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(FLOW_ROOT)/flow/write_parasitics.tcl RUN_LOG_NAME_STEM=views_$${corner}_spef \
	    VIEW_ODB=$(call flow_folder,results,$(1))/6_final.odb VIEW_CORNER=$$corner VIEW_SPEF=$(2)/axum_sch_$$corner.spef || exit 1; \
	  for mode in $(VIEW_MODES); do \
	    view=$${mode}_$$corner; \
	    mode_sdc=$$([ $$mode = func ] && echo $(abspath $(FLOW_SDC)) || echo $(abspath $(FLOW_SHIFT_SDC))); \
	    $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(FLOW_ROOT)/flow/write_constraints.tcl RUN_LOG_NAME_STEM=views_$${view}_sdc \
	      VIEW_ODB=$(call flow_folder,results,$(1))/6_final.odb VIEW_CORNER=$$corner VIEW_SPEF=$(2)/axum_sch_$$corner.spef \
	      VIEW_MODE_SDC=$$mode_sdc VIEW_SDC=$(2)/axum_sch_$$view.sdc || exit 1; \
	    grep -v '^set_driving_cell' $(2)/axum_sch_$$view.sdc > $(call flow_folder,objects,$(1))/views_$$view.sdc; \
	    $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(FLOW_ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$${view}_lib \
	      VIEW_ODB=$(call flow_folder,results,$(1))/6_final.odb VIEW_CORNER=$$corner VIEW_SPEF=$(2)/axum_sch_$$corner.spef \
	      VIEW_MODEL_SDC=$(call flow_folder,objects,$(1))/views_$$view.sdc VIEW_LIBRARY=$(LEVEL)_$$view \
	      VIEW_LIB=$(2)/axum_sch_$$view.lib \
	      VIEW_LEF=$$([ $$view = func_slow ] && echo $(2)/axum_sch.lef) || exit 1; \
	  done; \
	done
endef

$(VIEW_FILES) &: $(RELEASE_FINAL) $(VIEW_SCRIPTS) $(FLOW_SDC) $(FLOW_SHIFT_SDC)
	$(call write_views,$(RELEASE_VARIANT),$(VIEW_DIR))

# Abstract of the 800 MHz grade's base-layer layout, the one that release
# 1.2 handed off for both grades
BASE_LEF := $(FLOW_ROOT)/build/views_base/axum_sch.lef

.PHONY: base_lef

base_lef: $(BASE_LEF)

ifneq ($(GRADE_VARIANT),base)
$(BASE_LEF): FORCE
	$(MAKE) --no-print-directory GRADE=800 base_lef
else
$(BASE_LEF): $(FINAL_FILES) $(VIEW_SCRIPTS) $(FLOW_SDC)
	mkdir -p $(@D) $(call flow_folder,objects,$(GRADE_VARIANT))
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/write_parasitics.tcl RUN_LOG_NAME_STEM=base_lef_spef \
	  VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_CORNER=slow VIEW_SPEF=$(@D)/axum_sch_slow.spef
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/write_constraints.tcl RUN_LOG_NAME_STEM=base_lef_sdc \
	  VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_CORNER=slow VIEW_SPEF=$(@D)/axum_sch_slow.spef \
	  VIEW_MODE_SDC=$(abspath $(FLOW_SDC)) VIEW_SDC=$(@D)/axum_sch_func_slow.sdc
	grep -v '^set_driving_cell' $(@D)/axum_sch_func_slow.sdc > $(@D)/model_func_slow.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=base_lef \
	  VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_CORNER=slow VIEW_SPEF=$(@D)/axum_sch_slow.spef \
	  VIEW_MODEL_SDC=$(@D)/model_func_slow.sdc VIEW_LIBRARY=$(LEVEL)_func_slow \
	  VIEW_LIB=$(@D)/axum_sch_func_slow.lib VIEW_LEF=$@
endif

# Route-guide density in front of each macro's west face
# The macro's size and the track pitches are the kit's LEF figures, in dbu.
.PHONY: guide_density

guide_density: $(FLOW_RESULTS)/6_final.def $(FLOW_ROOT)/scripts/guide_density.py
	python3 $(FLOW_ROOT)/scripts/guide_density.py --guides $(FLOW_RESULTS)/route.guide --def $< \
	  --macro-size 6080 16800 --gcell 570 --pitch M2=39 M3=36 M4=48 M5=48 M6=64 M7=64
