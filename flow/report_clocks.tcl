# Clock skew and insertion delay at one corner

# Load one corner alone, as sign-off times one corner at a time
set report_corner $::env(CLOCK_CORNER)
set ::env(CORNERS) $report_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)

# Read the constraints with the tree built
# The saved constraints name the slow library in set_driving_cell, so the
# project's own file is read instead, as sign-off reads it.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Extract routed wires, or estimate them from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  set spef [file join $::env(OBJECTS_DIR) clocks_$report_corner.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "estimated wires"
}

# Give a clock pin's latency, midway between its early and late arrival
proc latency { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr { ($early + $late) / 2.0 }]
}

proc is_clock_gate { pin } {
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if { [sta::is_clock $output] } {
      return 1
    }
  }
  return 0
}

proc is_macro { pin } {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  return [expr { $master != "NULL" && [$master isBlock] }]
}

# Collect the registers whose D or Q reaches a port
set port_registers [dict create]
set inputs [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set outputs [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $inputs {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path $outputs {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}

# Report each clock
set report [open $::env(CLOCK_REPORT) a]
puts $report "Clocks at the $report_corner corner, [file tail $::env(CLOCK_ODB)], $wires, times in ps"
puts $report ""
puts $report [format "%-8s %6s %8s %8s %8s %7s %9s %10s %9s" clock flops "min" mean "max" skew \
  "max slew" "port regs" "port skew"]
set details {}
set figures {}
set missing {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    if { [is_clock_gate $pin] } {
      continue
    }
    if { [is_macro $pin] } {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  # Fail on a clock that reaches no flop or has no tree
  if { [llength $flops] == 0 } {
    lappend missing "$name reaches no flop"
    continue
  }

  # Sum the flops' latencies and slews
  set times {}
  set ranked {}
  set slew 0.0
  set slew_pin ""
  foreach pin $flops {
    set time [latency $pin]
    lappend times $time
    lappend ranked [list $time [get_full_name $pin]]
    set pin_slew [get_property $pin slew_max]
    if { $pin_slew > $slew } {
      set slew $pin_slew
      set slew_pin [get_full_name $pin]
    }
  }
  set ranked [lsort -real -index 0 $ranked]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]

  # Measure the port registers and macros against the mean
  set port_worst 0.0
  set port_count 0
  set offsets {}
  foreach pin [concat $flops $macros] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { ![dict exists $port_registers $cell] } {
      continue
    }
    incr port_count
    set offset [expr { [latency $pin] - $mean }]
    lappend offsets [list $offset [get_full_name $pin]]
    set port_worst [expr { max($port_worst, abs($offset)) }]
  }
  puts $report [format "%-8s %6d %8.1f %8.1f %8.1f %7.1f %9.1f %10d %9.1f" $name [llength $flops] \
    $least $mean $most [expr { $most - $least }] $slew $port_count $port_worst]
  lappend details [list $name $offsets $macros $mean $ranked $slew_pin]
  lappend figures $name [list skew [format %.1f [expr { $most - $least }]] mean [format %.1f $mean] \
    port_skew [format %.1f $port_worst]]
}

# List the port registers furthest from the mean, and the macros
foreach entry $details {
  lassign $entry name offsets macros mean ranked slew_pin
  puts $report ""
  puts $report "$name: earliest and latest flops, and the largest slew"
  foreach item [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
    puts $report [format "  %7.1f  %s" {*}$item]
  }
  puts $report "  slew at $slew_pin"
  puts $report "$name: port registers furthest from the mean"
  set sorted [lsort -real -decreasing -index 0 [lmap item $offsets { list [expr { abs([lindex $item 0]) }] {*}$item }]]
  foreach item [lrange $sorted 0 9] {
    puts $report [format "  %+7.1f  %s" [lindex $item 1] [lindex $item 2]]
  }
  set beyond 0
  foreach item $sorted {
    if { [lindex $item 0] > 30.0 } {
      incr beyond
    }
  }
  puts $report "  $beyond of [llength $offsets] more than 30 ps from the mean"
  foreach pin $macros {
    puts $report [format "  macro %+7.1f  %s" [expr { [latency $pin] - $mean }] [get_full_name $pin]]
  }
}
# Fail on a clock port that drives no buffer or inverter, as before the tree
set tree_cells 0
foreach iterm [[[ord::get_db_block] findNet clk] getITerms] {
  if { [$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]] } {
    incr tree_cells
  }
}
if { $tree_cells == 0 } {
  lappend missing "clk has no built tree"
}
foreach clock_name {clk reg_clk} {
  if { [lsearch -index 0 $details $clock_name] < 0 && [lsearch -glob $missing "$clock_name *"] < 0 } {
    lappend missing "$clock_name is not reported"
  }
}
puts $report ""
close $report

# Add the figures of each clock to a file, where one is given
if { [info exists ::env(CLOCK_FIGURES)] && $::env(CLOCK_FIGURES) != "" } {
  set output [open $::env(CLOCK_FIGURES) a]
  puts $output [list $::env(CLOCK_LABEL) $report_corner {*}$figures]
  close $output
}
puts "Clock report for the $report_corner corner appended to $::env(CLOCK_REPORT)"
if { [llength $missing] > 0 } {
  puts "FAIL clock_report: [join $missing {; }]"
  exit 1
}
