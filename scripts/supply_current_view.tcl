# Supply current view of a sign-off run

source [file join [file dirname [info script]] check_common.tcl]

set name supply_current_view
set options [dict create]
foreach { key value } $argv {
  set key [string trimleft $key -]
  if { [lsearch -exact { run grade output } $key] < 0 } {
    fail_check $name "unknown option -$key"
  }
  dict set options $key $value
}
foreach key { run grade output } {
  if { ![dict exists $options $key] || [dict get $options $key] == "" } {
    fail_check $name "option -$key is missing"
  }
}
dict with options {}
if { [string match {*[,#]*} $grade] } {
  fail_check $name "grade '$grade' holds a comma or '#'"
}
set run_name [file tail [file normalize $run]]

# Remove the old view, so that a failed run leaves none behind
file delete -force $output

# Read the run's verdict and power figure
package require json
set report_path [file join $run report.json]
require_file $name $report_path
set channel [open $report_path r]
set text [read $channel]
close $channel
if { [catch { json::json2dict $text } report] } {
  fail_check $name "$report_path does not parse: $report"
}
foreach key { name verdict } {
  if { ![dict exists $report $key] } {
    fail_check $name "$report_path has no $key"
  }
}
if { ![dict exists $report figures power_mw] || ![string is double -strict [dict get $report figures power_mw]] } {
  fail_check $name "$report_path has no power_mw figure"
}
set level [dict get $report name]
set verdict [dict get $report verdict]
set power_mw [dict get $report figures power_mw]
puts [format "$name: run %s, level %s, verdict %s, power_mw %.4f" $run_name $level $verdict $power_mw]

# Read the layout's database units, in which the solver names its source shapes
set def_path [file join $run layout final.def]
require_file $name $def_path
set channel [open $def_path r]
set units ""
for { set count 0 } { $count < 100 && [gets $channel line] >= 0 } { incr count } {
  if { [regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units] } {
    break
  }
}
close $channel
if { $units == "" } {
  fail_check $name "$def_path has no UNITS DISTANCE MICRONS line in its header"
}

# Stack rule
# The M9 straps are 1.2 um wide and at least as far apart, so the nodes of a
# strap lie within one width of its first node.
set strap_width 1.2
set stack_gap 0.6
set epsilon 1e-6
set stack_rule "A stack is the V8 resistors whose M9 nodes lie on one M9 strap\
  and chain along it with at most $stack_gap um between neighbours in y."

set volts ""
set nets { VDD VSS }
set rows [dict create]
set totals [dict create]
foreach net $nets {
  set script_path [file join $run ir $net.tcl]
  set log_path [file join $run ir $net.log]
  set current_path [file join $run ir $net.current.csv]
  foreach path [list $script_path $log_path $current_path] {
    require_file $name $path
  }

  # Read the supply voltage and the M9 source shapes from the solver script
  set channel [open $script_path r]
  set text [read $channel]
  close $channel
  if { ![regexp -line {^set ::so::volts "([^"]+)"$} $text -> net_volts] || ![string is double -strict $net_volts]
       || $net_volts <= 0 } {
    fail_check $name "$script_path sets no supply voltage"
  }
  if { $volts == "" } {
    set volts $net_volts
  } elseif { $net_volts != $volts } {
    fail_check $name "$script_path sets $net_volts V, the other net's script $volts V"
  }
  set sources {}
  if { [regexp -line {^set ::so::sources (.*)$} $text -> line] } {
    foreach { - layer x0 y0 x1 y1 } [regexp -all -inline {\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]} $line] {
      if { $layer == "M9" } {
        lappend sources [list [expr { double($x0) / $units }] [expr { double($x1) / $units }]]
      }
    }
  }
  if { [llength $sources] == 0 } {
    fail_check $name "$script_path names no M9 source shapes"
  }

  # Make sure that the solver finished
  set channel [open $log_path r]
  set text [read $channel]
  close $channel
  if { ![regexp -line {^Total power\s*:\s*(\S+) W} $text -> solver_watts] || ![regexp -line {^SCRIPT FINISHED} $text] } {
    fail_check $name "$log_path does not show a finished solver run with its total power"
  }
  puts [format "$name: %s solver total power %.2f mW at %s V, %d M9 source shapes" $net [expr { $solver_watts * 1000 }] \
    $volts [llength $sources]]

  # Read the resistors between M8 and M9, in either order
  puts "$name: reading $current_path"
  set channel [open $current_path r]
  set header [gets $channel]
  if { $header != "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current" } {
    close $channel
    fail_check $name "$current_path starts with '[string range $header 0 60]', not the current report's header"
  }
  set number 1
  set resistors {}
  while { [gets $channel line] >= 0 } {
    incr number
    set fields [split $line ,]
    if { [llength $fields] != 7 } {
      close $channel
      fail_check $name "$current_path line $number does not parse: '[string range $line 0 80]'"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    foreach value [list $x0 $y0 $x1 $y1 $current] {
      if { ![string is double -strict $value] } {
        close $channel
        fail_check $name "$current_path line $number does not parse: '[string range $line 0 80]'"
      }
    }
    if { $layer0 == "M8" && $layer1 == "M9" } {
      lappend resistors [list $x1 $y1 $current]
    } elseif { $layer0 == "M9" && $layer1 == "M8" } {
      lappend resistors [list $x0 $y0 $current]
    }
  }
  close $channel
  if { [llength $resistors] == 0 } {
    fail_check $name "$current_path has no resistor between M8 and M9 on net $net"
  }

  # Find the straps from the M9 nodes
  set straps {}
  foreach x [lsort -real -unique [lmap resistor $resistors { lindex $resistor 0 }]] {
    if { [llength $straps] == 0 || $x - [lindex $straps end 0] > $strap_width + $epsilon } {
      lappend straps [list $x $x]
    } else {
      lset straps end 1 $x
    }
  }

  # Take each strap's x range from the source shape that holds all its nodes
  set strap_ranges {}
  foreach strap $straps {
    lassign $strap first last
    set found {}
    foreach source $sources {
      if { [lindex $source 0] <= $first + $epsilon && $last <= [lindex $source 1] + $epsilon } {
        lappend found $source
      }
    }
    if { [llength $found] != 1 } {
      fail_check $name "$net M9 nodes from x $first to $last um lie on [llength $found] source shapes, not one"
    }
    lappend strap_ranges [lindex $found 0]
  }

  # Group each strap's resistors by y
  set net_rows {}
  set total 0.0
  foreach strap $straps range $strap_ranges {
    lassign $strap first last
    set members [lsort -real -index 1 [lmap resistor $resistors {
      expr { [lindex $resistor 0] >= $first - $epsilon && [lindex $resistor 0] <= $last + $epsilon ? $resistor : [continue] }
    }]]
    set groups {}
    set previous ""
    foreach resistor $members {
      set y [lindex $resistor 1]
      if { $previous == "" || $y - $previous > $stack_gap + $epsilon } {
        lappend groups {}
      }
      lset groups end [concat [lindex $groups end] [list $resistor]]
      set previous $y
    }

    # Place each stack at the plain mean of its M9 nodes
    foreach group $groups {
      set x_sum 0.0
      set y_sum 0.0
      set current 0.0
      foreach resistor $group {
        lassign $resistor x y amperes
        set x_sum [expr { $x_sum + $x }]
        set y_sum [expr { $y_sum + $y }]
        set current [expr { $current + $amperes }]
      }
      set count [llength $group]
      lappend net_rows [list [expr { $x_sum / $count }] [expr { $y_sum / $count }] {*}$range $count \
        [expr { $current * 1000 }]]
      set total [expr { $total + $current * 1000 }]
    }
  }
  dict set rows $net $net_rows
  dict set totals $net $total
  puts [format "$name: %s %d V8 resistors on %d straps, %d stacks, %.4f mA" $net [llength $resistors] \
    [llength $straps] [llength $net_rows] $total]
}

# Write the view
set expected_ma [expr { $power_mw / $volts }]
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "# Axum-SCH supply current view, grade $grade"
puts $channel "# Generated by scripts/supply_current_view.tcl from the current reports of sign-off run $run_name"
puts $channel "# (level $level, verdict $verdict, power_mw [format %.4f $power_mw] in its report.json)."
puts $channel "# $stack_rule"
puts $channel "# Each stack is placed at the plain mean of its M9 nodes, which are the solver's nodes on the strap, not the cuts."
puts $channel "# The strap's x range is that of the net's M9 pin shape that the solver feeds."
puts $channel "# The resistor count is the solver's, which models some V8 vias with more than one resistor."
puts $channel "# Supply voltage: $volts V"
foreach net $nets {
  puts $channel [format "# Total current %s: %.4f mA in %d stacks" $net [dict get $totals $net] \
    [llength [dict get $rows $net]]]
}
puts $channel [format "# Sign-off power: %.4f mW, %.4f mA at %s V" $power_mw $expected_ma $volts]
puts $channel "grade,net,stack,x_um,y_um,strap_x0_um,strap_x1_um,resistors,current_ma"
foreach net $nets {
  set index 0
  foreach row [dict get $rows $net] {
    lassign $row x y strap_x0 strap_x1 count current
    puts $channel [format "%s,%s,%d,%.4f,%.4f,%.4f,%.4f,%d,%.6g" $grade $net [incr index] $x $y $strap_x0 $strap_x1 \
      $count $current]
  }
}
close $channel

puts "$name: wrote $output"
puts "PASS $name"
