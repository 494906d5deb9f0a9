# Supply current view against the sign-off power figure

source [file join [file dirname [info script]] check_common.tcl]

set name supply_current_check
set options [dict create]
foreach { key value } $argv {
  set key [string trimleft $key -]
  if { [lsearch -exact { view report volts tolerance_pct } $key] < 0 } {
    fail_check $name "unknown option -$key"
  }
  dict set options $key $value
}
foreach key { view report volts tolerance_pct } {
  if { ![dict exists $options $key] || [dict get $options $key] == "" } {
    fail_check $name "option -$key is missing"
  }
}
dict with options {}
foreach key { volts tolerance_pct } {
  if { ![string is double -strict [set $key]] || [set $key] <= 0 } {
    fail_check $name "-$key [set $key] is not a positive number"
  }
}
require_file $name $view
require_file $name $report

# Read the sign-off power figure
package require json
set channel [open $report r]
set text [read $channel]
close $channel
if { [catch { json::json2dict $text } signoff] } {
  fail_check $name "$report does not parse: $signoff"
}
if { ![dict exists $signoff figures power_mw] || ![string is double -strict [dict get $signoff figures power_mw]] } {
  fail_check $name "$report has no power_mw figure"
}
set power_mw [dict get $signoff figures power_mw]
set level [expr { [dict exists $signoff name] ? [dict get $signoff name] : "" }]
set expected_ma [expr { $power_mw / $volts }]
puts [format "$name: sign-off level %s, power_mw %.4f, %.4f mA at %s V" $level $power_mw $expected_ma $volts]

# Read the view
set nets { VDD VSS }
set columns "grade,net,stack,x_um,y_um,strap_x0_um,strap_x1_um,resistors,current_ma"
set channel [open $view r]
set number 0
set view_volts ""
set view_level ""
set grade ""
set seen_columns 0
set stacks [dict create]
set totals [dict create]
while { [gets $channel line] >= 0 } {
  incr number
  if { [string index $line 0] == "#" } {
    regexp {^# Supply voltage: (\S+) V$} $line -> view_volts
    regexp {\(level (\S+), verdict} $line -> view_level
    continue
  }
  if { !$seen_columns } {
    if { $line != $columns } {
      close $channel
      fail_check $name "$view line $number is not the column line '$columns'"
    }
    set seen_columns 1
    continue
  }
  set fields [split $line ,]
  lassign $fields row_grade net stack x y strap_x0 strap_x1 resistors current
  set parsed [expr { [llength $fields] == 9 && $row_grade != "" && [lsearch -exact $nets $net] >= 0
    && [string is integer -strict $stack] && [string is integer -strict $resistors] && $resistors > 0 }]
  foreach value [list $x $y $strap_x0 $strap_x1 $current] {
    set parsed [expr { $parsed && [string is double -strict $value] }]
  }
  if { !$parsed } {
    close $channel
    fail_check $name "$view line $number does not parse: '[string range $line 0 80]'"
  }
  if { $grade == "" } {
    set grade $row_grade
  } elseif { $row_grade != $grade } {
    close $channel
    fail_check $name "$view line $number has grade $row_grade, the lines above $grade"
  }
  if { [dict exists $stacks $net $stack] } {
    close $channel
    fail_check $name "$view line $number repeats stack $stack of $net"
  }
  if { $current < 0 || $x < $strap_x0 || $x > $strap_x1 } {
    close $channel
    fail_check $name "$view line $number has a negative current or a centre off its strap: '$line'"
  }
  dict set stacks $net $stack 1
  dict set totals $net [expr { [dict exists $totals $net] ? [dict get $totals $net] + $current : $current }]
}
close $channel
if { !$seen_columns } {
  fail_check $name "$view has no column line"
}
puts "$name: $view, grade $grade, level $view_level, $number lines"

# Checks

set failures {}

# Header against the run and the voltage
set ok [expr { $view_level == $level }]
if { ![verdict $ok supply_current_level "view made from level '$view_level', report of level '$level'"] } {
  lappend failures "level $view_level"
}
set ok [expr { [string is double -strict $view_volts] && abs($view_volts - $volts) < 1e-9 }]
if { ![verdict $ok supply_current_volts "view states '$view_volts' V, the check uses $volts V"] } {
  lappend failures "supply voltage '$view_volts' V"
}

# Each net's stacks against the power figure
# The current report's V8 currents add up to power_mw over the supply voltage
# within 0.02% at both grades of release 1.2, as its four significant digits
# allow, so a net is held to a tolerance well under the 1% that one macro
# row's stack carries.
foreach net $nets {
  set count [expr { [dict exists $stacks $net] ? [dict size [dict get $stacks $net]] : 0 }]
  if { $count == 0 } {
    verdict 0 supply_current_$net "no stacks of $net in the view"
    lappend failures "$net has no stacks"
    continue
  }
  set total [dict get $totals $net]
  set error_pct [expr { 100.0 * ($total - $expected_ma) / $expected_ma }]
  set detail [format "%d stacks draw %.4f mA, power over volts %.4f mA, %+.3f%% (at most %s%%)" $count $total $expected_ma \
    $error_pct $tolerance_pct]
  if { ![verdict [expr { abs($error_pct) <= $tolerance_pct }] supply_current_$net $detail] } {
    lappend failures [format "%s total %+.3f%% from the power figure" $net $error_pct]
  }
}

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  fail_check $name "$view: [join $failures {, }]"
}
puts "PASS $name"
