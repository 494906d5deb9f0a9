# Tool commands and the rules that run them

SYNTH ?= gatesyn
OPENROAD_EXE ?= $(shell command -v laypnr)
PNR ?= $(OPENROAD_EXE)
SIM ?= poppy
EQCHECK ?= eqcheck

# Synthesis reads the sign-off port-budget procedures through the constraints
SIGNOFF_HOME := $(abspath $(dir $(realpath $(shell command -v signoff)))/..)

SYNTH_VT ?= RVT LVT SLVT
SYNTH_THREADS ?= $(THREADS)

# Synthesize RTL into a folder
# Arguments: the folder, the RTL files.
define synthesize
	@mkdir -p $(1)
	@echo "synth: $(SYNTH) into $(1)"
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) SYNTH_DIR=$(1) \
	    RTL_FILES="$(2)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_VT="$(SYNTH_VT)" \
	    SYNTH_THREADS=$(SYNTH_THREADS) SIGNOFF_HOME=$(SIGNOFF_HOME) ENTRIES=$(ENTRIES) \
	    $(SYNTH) tools/synth.tcl 2>&1 | tee $(1)/synth.log
	grep -h -E '^Note: \[FLOW-04[0-6]\]' $(1)/synth.log >> $(1)/report.txt
	cp $(SYNTH_SDC) $(1)/axum_sch.sdc
endef

SYNTH_INPUTS = $(SYNTH_SDC) tools/synth.tcl $(TECH_FILES) flow/rc_fit.tcl

$(SYNTH_DIR)/axum_sch.v: $(RTL_FILES) $(SYNTH_INPUTS)
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

# Equivalence of the flow's last netlist with the RTL, scan held off
EQ_NETLIST ?= $(SYNTH_DIR)/axum_sch.v
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# eqcheck refuses a path through a symbolic link, so it runs in the real folder behind EQ_DIR
equivalence: $(SYNTH_DIR)/axum_sch.v
	@mkdir -p $(EQ_DIR)/in
	@echo "equivalence: $(EQ_NETLIST) against the RTL"
	$(SYNTH) ref --top axum_sch $(if $(ENTRIES),-G ENTRIES=$(ENTRIES)) \
	    $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	tclsh tools/eqcheck_job.tcl $(EQ_NETLIST) $(SYNTH_DIR)/stages $(EQ_DIR) $(THREADS) \
	    $(foreach lib,$(EQ_LIBS),$(realpath $(lib)))
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.out

.PHONY: equivalence

# Lines of the router's log that give a global route's overflow and use
ROUTE_SUMMARY = 'GRT-(9010|9011|9038)|^M6 |Total +[0-9]+'
