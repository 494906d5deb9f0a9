# Axum-SCH layout settings, 937.5 MHz grade

# The grade is the same RTL and netlist in the same die as the 800 MHz
# grade, so it takes that grade's settings and floorplan and changes only
# what follows the clock, from placement on.
include $(dir $(DESIGN_CONFIG))config.mk

export FLOW_VARIANT = grade_937
export SDC_FILE     = $(PROJECT_ROOT)/constraints/axum_sch_937_func.sdc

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
# margins. Placement repair always runs and ends 44 to 81 ps over its
# margin. With 40 and 60 ps the stage read 0.6 ps under and 3.4 ps over
# sign-off (runs 937-2 and 937-7), so the margin is raised until sign-off
# gains more than the stage reads over it.
export PLACE_SETUP_MARGIN = 90
# The tree and global routing repair only below their margins, and neither
# needed repair with these margins (run 937-8).
export CTS_SETUP_MARGIN   = 20
export GRT_SETUP_MARGIN   = 0
