# Repair on the routed database

source [file join [file dirname [info script]] common.tcl]

# Collect the misses that the timing sessions found
set misses {}
set timed {}
set figures [open $::env(ECO_FIGURES)]
foreach line [split [read $figures] "\n"] {
  if { [lindex $line 0] != "before" } {
    continue
  }
  set corner [lindex $line 1]
  lappend timed $corner
  foreach { name value } [lrange $line 2 end] {
    if { ([regexp {_wns$} $name] && $value < 0)
         || ([lsearch -exact { slew capacitance fanout } $name] >= 0 && $value > 0) } {
      lappend misses "$corner $name $value"
    }
  }
}
close $figures
if { [lsort $timed] != [lsort $::env(CORNERS)] } {
  utl::error FLW 953 "$::env(ECO_FIGURES) times corners {$timed}, not {$::env(CORNERS)}."
}

# Keep the routed database as it is when nothing misses
set changes [open $::env(ECO_CHANGES) w]
if { [llength $misses] == 0 } {
  puts "ECO: nothing to repair at either corner, so the routed database is kept as it is"
  puts $changes "repair none"
  puts $changes "routing skipped"
  close $changes
  exec cp $::env(ECO_INPUT_ODB) $::env(ECO_OUTPUT_ODB)
  exit
}
puts "ECO: repairing [join $misses {, }]"
puts $changes [list repair {*}$misses]

# Load both corners
# Repair sees both at once, so that hold padding for the fast corner keeps
# setup at the slow one. The register clock's latency then mixes corners
# at the fast corner, and the timing sessions after the change judge the
# result one corner at a time.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed wires for both corners
set spef [file join $::env(ECO_WORK) repair.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Give the pins of each signal net
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Give the extent of each signal net's wire
proc wire_states { block } {
  set states [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire == "NULL" } {
      continue
    }
    set box [$wire getBBox]
    dict set states [$net getName] [list [$wire getLength] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $states
}

set cells_before [cell_states $block]
set pins_before [net_pins $block]
set wires_before [wire_states $block]

# Take out the fillers and follow the edits in the global routes
remove_fillers
source [file join [file dirname [info script]] grt_prepare.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Repair limits, hold, setup and hold again, to zero slack
# Extracted wires need none of the margins that the stages keep for their
# estimates. Setup repair pads the hold misses that it finds with plain
# buffers, so hold is met with the delay cells before it runs.
set ::env(HOLD_SLACK_MARGIN) 0
repair_design
repair_hold_with_delay_cells
repair_timing -setup -setup_margin 0
repair_hold_with_delay_cells

# Put back the unchanged cells that repair moved, and lock them
# Only new and resized cells may move when the rows are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  if { [[$inst getMaster] getName] != $master } {
    continue
  }
  if { [$inst getOrient] != $orient } {
    $inst setOrient $orient
  }
  if { [$inst getLocation] != [list $x $y] } {
    $inst setLocation $x $y
  }
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Sort the cells into added, resized and removed
set cells_after [cell_states $block]
set rerouted_cells {}
dict for { name state } $cells_after {
  set master [lindex $state 0]
  if { ![dict exists $cells_before $name] } {
    puts $changes [list added $name $master]
    lappend rerouted_cells $name
    continue
  }
  set before [dict get $cells_before $name]
  set old_master [lindex $before 0]
  if { $master != $old_master } {
    puts $changes [list resized $name $old_master $master]
    lappend rerouted_cells $name
  }
}
dict for { name state } $cells_before {
  if { ![dict exists $cells_after $name] } {
    puts $changes [list removed $name [lindex $state 0]]
  }
}

# Take the wires off the nets whose pins changed or moved
set rerouted_cells [lsort -unique $rerouted_cells]
dict for { name pins } [net_pins $block] {
  set changed [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins }]
  foreach pin $pins {
    set cell [string range $pin 0 [expr { [string last / $pin] - 1 }]]
    if { [lsearch -sorted -exact $rerouted_cells $cell] >= 0 } {
      set changed 1
    }
  }
  set wire [[$block findNet $name] getWire]
  if { $changed && $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# List the nets left without a wire
# Besides the nets above, the global router takes the wires off every net
# that it saw change in the session.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] || [$net getWire] != "NULL" } {
    continue
  }
  if { [dict exists $wires_before $name] || ![dict exists $pins_before $name] } {
    lappend rerouted $name
    puts $changes [list rerouted $name]
  }
}

# Route them again
if { [llength $rerouted] == 0 } {
  puts "ECO: no net lost its wire, so routing is skipped"
  puts $changes "routing skipped"
} else {
  set route_args [list -output_drc [file join $::env(ECO_WORK) route_drc.rpt] -verbose 1]
  detailed_route {*}$route_args

  # Repair antennas on the new wires once, as the routing stage does
  if { [check_antennas] > 0 } {
    repair_antennas
    detailed_route {*}$route_args
  }
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file [file join $::env(ECO_WORK) antennas.rpt]]
  puts "ECO: [llength $rerouted] nets routed again, $violations routing violations, $antennas antenna violations"
  puts $changes [list routing $violations $antennas]
  if { $violations > 0 } {
    close $changes
    utl::error FLW 951 "Detailed routing of the change left $violations violations."
  }
  if { ![design_is_routed] } {
    close $changes
    utl::error FLW 952 "The change left nets unrouted."
  }

  # Name the neighbours whose wires the router moved to make way
  set rerouted [lsort $rerouted]
  dict for { name state } [wire_states $block] {
    if { [dict exists $wires_before $name] && [dict get $wires_before $name] != $state
         && [lsearch -sorted -exact $rerouted $name] < 0 } {
      puts $changes [list moved_wire $name]
    }
  }
}
close $changes

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT_ODB)
