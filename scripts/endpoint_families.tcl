# Failing setup endpoints by unit

foreach name { FAMILY_ODB FAMILY_SPEF FAMILY_TABLE } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL endpoint_families: $name is not set"
    exit 1
  }
}

# Resolve relative paths from the project's root, since the session runs in the flow's folder
set project [file dirname [file dirname [file normalize [info script]]]]
foreach name { FAMILY_ODB FAMILY_SPEF FAMILY_TABLE } {
  set ::env($name) [file join $project $::env($name)]
}
foreach name { FAMILY_ODB FAMILY_SPEF } {
  if { ![file isfile $::env($name)] || [file size $::env($name)] == 0 } {
    puts "FAIL endpoint_families: missing or empty file $::env($name)"
    exit 1
  }
}

# Load the slow corner alone with sign-off's wires
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FAMILY_ODB)
read_spef $::env(FAMILY_SPEF)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
puts "endpoint_families: [file tail $::env(FAMILY_ODB)] with $::env(FAMILY_SPEF) and [file tail $::env(CONSTRAINTS_SDC)]"
report_worst_slack -max -digits 1

# Name the unit of an endpoint: its top-level instance, or its port
proc family { pin } {
  set name [get_full_name $pin]
  if { [string first / $name] < 0 } {
    regsub {\[[0-9]+\]$} $name {} port
    return "port $port"
  }
  regsub {[./].*$} [string map { \\ {} } $name] {} unit
  regsub {\[[0-9]+\]$} $unit {} unit
  return $unit
}

# Collect the failing endpoints, one path each
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set counts [dict create]
set worst [dict create]
set totals [dict create]
set from_ports [dict create]
foreach path $paths {
  set slack [expr { [get_property $path slack] }]
  set unit [family [get_property $path endpoint]]
  dict incr counts $unit
  dict set totals $unit [expr { [dict exists $totals $unit] ? [dict get $totals $unit] + $slack : $slack }]
  if { ![dict exists $worst $unit] || $slack < [dict get $worst $unit] } {
    dict set worst $unit $slack
  }
  set start [get_property $path startpoint]
  if { [string first / [get_full_name $start]] < 0 } {
    dict incr from_ports $unit
  }
}

# Write the table, worst unit first, in ps
set table [open $::env(FAMILY_TABLE) w]
puts $table [join { unit failing worst_ps tns_ps from_input_ports } "\t"]
set units [lsort -command { apply { { a b } { expr { [dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1 } } } } [dict keys $counts]]
set all 0
foreach unit $units {
  set ports [expr { [dict exists $from_ports $unit] ? [dict get $from_ports $unit] : 0 }]
  puts $table [join [list $unit [dict get $counts $unit] [format %.1f [dict get $worst $unit]] \
    [format %.1f [dict get $totals $unit]] $ports] "\t"]
  puts [format "endpoint_families: %-24s %5d failing, worst %7.1f ps, TNS %9.1f ps, %d from input ports" \
    $unit [dict get $counts $unit] [dict get $worst $unit] [dict get $totals $unit] $ports]
  incr all [dict get $counts $unit]
}
close $table
puts [format "endpoint_families: %d failing setup endpoints, WNS %.1f ps, TNS %.1f ps" $all \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts "endpoint_families: end"
