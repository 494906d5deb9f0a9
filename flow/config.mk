# Axum-SCH layout settings

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

# Design
export DESIGN_NAME     = axum_sch
export DESIGN_NICKNAME = axum_sch
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/axum_sch.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/axum_sch_func.sdc

export WORK_HOME    = $(PROJECT_ROOT)/build/flow
export FLOW_VARIANT = base

# Libraries
# The first threshold voltage gives taps, ties and fillers. Synthesis mixes
# RVT and LVT, and repair may also reach for SLVT within its 28% share.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# The payload macro has one typical view, so both corners read it.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical corner is read only by the clock report, for the clock slew
# limit that sign-off sets there.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/layer_rc.tcl

# Floorplan
# The die is 1.5 to 1. The rim keeps at least four rows north and south,
# which pin access needs and which puts the south macro row's pins on M4
# tracks, and at least 1 um east and west for the pins' edge rules.
export TARGET_UTILIZATION = 0.46
export DIE_ASPECT_RATIO   = 1.5
export DIE_MARGIN_Y_UM    = 1.08
export DIE_MARGIN_X_UM    = 1.0
export MACRO_CHANNEL_UM   = 5.0
export PRE_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS     = $(PROJECT_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export TAPCELL_TCL        = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL            = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL       = $(PROJECT_ROOT)/flow/pdn_finish.tcl

# Rows stop 1 um short of a macro's west pins, and one row short of its
# north and south edges. With 0.5 um, the macro clock buffers and the hold
# cells on the macro inputs crowded the pin face of the west north macro, and
# one gcell edge there ended a track over capacity at global routing.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.27

# Spare cells
# Groups stand on a grid of 15 to 16 um over the rows west of the macros and
# between the macro rows, 2 um or more from any macro's west face. The
# floorplan adds their area to the core, because the netlist has none, and
# the hook after global placement creates them before the chains are
# stitched. Each group holds the cells below, in this order along its row.
export SPARE_GROUPS             = 29
export SPARE_PITCH_UM           = 16
export SPARE_MACRO_CLEARANCE_UM = 2.0
export SPARE_CELLS = INVx1 INVx1 INVx1 NAND2xp5 NAND2xp5 NOR2xp67 NOR2xp67 TIELOx1 TIEHIx1 \
  OAI21xp5 AO22x2 XOR2x2 BUFx4 HB1xp67 SDFHx1

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/place_repair.tcl
export SCAN_CHAINS            = 16

# Setup margins by stage, in ps
# A margin is what the stage's worst slack reads over extracted sign-off, so
# that the stage's slack less its margin lands 0 to 40 ps under sign-off.
# Each margin aims at 20 ps under sign-off on the layout with spares (run
# spares-1), and the specification derives them under Stage margins.
# Placement has ideal clocks, and the tree costs the tag-register paths into
# the macros' read addresses about 40 ps that placement does not see. Its
# repair always runs, and with 40 ps the stage read 18.2 ps under sign-off.
export PLACE_SETUP_MARGIN = 40
# Setup repair on the tree and on the global routes runs only where the
# stage misses its margin, so a margin under the stage's slack changes no
# cell. The tree read 72.3 ps and sign-off 69.3 ps.
export CTS_SETUP_MARGIN = 20
# Global routes read 50.5 ps, because their wire estimate is slower than
# extraction on the paths into the macros.
export GRT_SETUP_MARGIN = 0

# Clock tree
# The tree uses the kit's LVT buffers and inverters, and the design's own
# clock gates stay in it as sinks with subtrees of their own.
export CTS_BUF_LIST = $(shell grep -E '^(BUF|INV|CKINV)' $(PROJECT_ROOT)/build/tech/cts_cells.txt)
export PRE_CTS_TCL  = $(PROJECT_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_repair.tcl

# Repair after the tree runs in the hook, after the constraints are read
# again, so that port delays count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is padded 16 ps past the 8 ps uncertainty. Estimated wires read about
# 8 ps more hold slack than extraction on the port paths, and the block
# keeps 6 ps of its own for flat timing at the top.
export HOLD_SLACK_MARGIN = 16

# Global routing
# Signals stay on M2 to M7 and clocks on M4 to M7, under the M8 and M9
# supply straps. Repair on the global routes runs in the hook, with the hold
# cells alone for hold.
export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M7
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/grt_repair.tcl

# Final
# The payload macro has no layout in the kit, only its LEF abstract.
export GDS_ALLOW_EMPTY = fakeregfile_32x46
