# Axum-SCH layout settings, 937.5 MHz grade

# The grade is the same RTL and netlist in the same die as the 800 MHz
# grade, so it takes that grade's settings and floorplan up to the tap
# cells, and changes its grid and what follows the clock from placement on.
include $(dir $(DESIGN_CONFIG))config.mk

export FLOW_VARIANT = grade_937
export SDC_FILE     = $(PROJECT_ROOT)/constraints/axum_sch_937_func.sdc

# Power grid
# The grade's own grid file runs the released grid and then release 1.3's
# supply stacks, so that every stage sees the stacks.
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/grid_937.tcl

# Placement
# Cap the timing weights of nets at 4 in global placement, against the stock 5
# At the grade's clock the placer weights the dense select logic of cluster 1
# near the south edge so strongly that one or two of its gcell edges ended a
# track over their adjusted capacity at global routing, in five of six runs
# with the stock cap (runs 937-1 to 937-6). With caps of 3 and 4 the same
# layouts routed without overflow (run 937-trials).
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_weight_max 4

# Setup margins by stage, in ps
# Each margin puts the stage's worst slack less the margin 0 to 40 ps under
# extracted sign-off, and the specification derives them under Stage
# margins on the released run 1.4-f. Placement repair always runs and ends
# 40 to 54 ps over its margin, and sign-off moves with the margin: with 90
# and 62 ps the stage read 48.1 ps under and 1.9 ps over sign-off (runs
# 1.4-c and 1.4-d), so the margin centres the window between them.
export PLACE_SETUP_MARGIN = 73
# The tree and global routing repair only below their margins, and neither
# needed repair with these margins (run 1.4-f).
export CTS_SETUP_MARGIN   = 20
export GRT_SETUP_MARGIN   = 0

# Hold margins, in ps
# Every end keeps the flow's 16 ps but the macro read pins, whose hold
# repair pads only where they miss their own margin. The flow read the read
# pins' hold at the fast corner up to 2.0 ps over sign-off (run
# release-1.3), and the block keeps 6 ps for flat timing at the top, as
# every other end does. The specification derives it under Stage margins.
export READ_PIN_HOLD_MARGIN = 8
export POST_CTS_TCL          = $(PROJECT_ROOT)/flow/cts_repair_937.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/grt_repair_937.tcl

# Global routing
# M6 keeps no share for pin access, because the supply stacks' landings
# cost the router a whole track in each gcell that they touch over the
# macros. With the released tenth, seven gcell edges over the west macros
# ended one track over their adjusted capacity (run 1.4-a).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/grt_prepare_937.tcl
