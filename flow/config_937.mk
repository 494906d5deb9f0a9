# Axum-SCH layout settings, 937.5 MHz grade

# The grade is the same RTL and netlist in the same die as the 800 MHz
# grade, so it takes that grade's settings and floorplan and changes only
# what follows the clock, from placement on.
include $(dir $(DESIGN_CONFIG))config.mk

export FLOW_VARIANT = grade_937
export SDC_FILE     = $(PROJECT_ROOT)/constraints/axum_sch_937_func.sdc

# Placement
# Setup margins by stage, in ps, as in the 800 MHz settings
export PLACE_SETUP_MARGIN = 40
export CTS_SETUP_MARGIN   = 20
export GRT_SETUP_MARGIN   = 0

# Aim the routability swelling of cells at 95% of the routing capacity
# The grade's tighter clock draws the selects of cluster 1 together in the
# timing-driven placement, and with the stock aim one M4 gcell edge there
# ended a track over its adjusted capacity at global routing.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.95
