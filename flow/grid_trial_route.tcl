# Global route of the grade's clocked placement with a trial arrangement

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GRID_TRIAL_ODB)
read_sdc $::env(GRID_TRIAL_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Add the trial's shapes before the router reads its blockages
if { $::env(GRID_TRIAL_CHANGE) != "" } {
  source $::env(GRID_TRIAL_CHANGE)
}

# Route as the global-route stage does, before its repair
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(GRID_TRIAL_CONGESTION) {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(GRID_TRIAL_GUIDES)
