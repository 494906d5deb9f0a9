# Global-route demand with and without a grid change

source [file join [file dirname [info script]] common.tcl]

read_db $::env(GRID_DEMAND_ODB)

# Add the change's supply shapes to the placed and clocked design
if { $::env(GRID_DEMAND_CHANGE) != "" } {
  source $::env(GRID_DEMAND_CHANGE)
}

# Route globally with the layout stage's settings and keep the guides
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] grt_prepare.tcl]
global_route -congestion_report_file $::env(GRID_DEMAND_CONGESTION) {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(GRID_DEMAND_GUIDES)
