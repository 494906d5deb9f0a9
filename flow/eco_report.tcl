# ECO report

lassign $argv figures_file changes_file report_file corners

proc fail { message } {
  puts "FAIL eco_report: $message"
  exit 1
}

set fields {
  setup_wns     "setup WNS (ps)"
  setup_tns     "setup TNS (ps)"
  setup_failing "failing setup endpoints"
  hold_wns      "hold WNS (ps)"
  hold_tns      "hold TNS (ps)"
  hold_failing  "failing hold endpoints"
  slew          "slew violations"
  capacitance   "capacitance violations"
  fanout        "fanout violations"
}

# Read the figures of each corner, before and after
source [file join [file dirname [info script]] eco_figures.tcl]
set figures [read_figures $figures_file $corners [dict keys $fields] 1]

# Read what the change did
set repair ""
set routing ""
set added {}
set resized {}
set removed {}
set rerouted {}
set moved_wires {}
set input [open $changes_file]
foreach line [split [read $input] "\n"] {
  if { [string trim $line] == "" } {
    continue
  }
  switch -- [lindex $line 0] {
    repair { set repair [lrange $line 1 end] }
    added { lappend added [lrange $line 1 end] }
    resized { lappend resized [lrange $line 1 end] }
    removed { lappend removed [lrange $line 1 end] }
    rerouted { lappend rerouted [lindex $line 1] }
    moved_wire { lappend moved_wires [lindex $line 1] }
    routing { set routing [lrange $line 1 end] }
    default { fail "unexpected line in $changes_file: $line" }
  }
}
close $input
if { $repair == "" || $routing == "" } {
  fail "$changes_file gives no repair or no routing line"
}

# Name the misses left after the change
set misses {}
foreach corner $corners {
  dict for { name value } [dict get $figures after $corner] {
    if { ([regexp {_wns$} $name] && $value < 0)
         || ([lsearch -exact { slew capacitance fanout } $name] >= 0 && $value > 0) } {
      lappend misses "$corner $name $value"
    }
  }
}

# Write the report
set output [open $report_file w]
puts $output "Repair on the routed database\n"
if { $repair == "none" } {
  puts $output "Misses before: none, so nothing was repaired"
} else {
  puts $output "Misses before: [join $repair {, }]"
}
puts $output "Misses after: [expr { [llength $misses] ? [join $misses {, }] : {none} }]\n"

puts $output "Figures on extracted wires, each corner timed in a session of its own\n"
puts $output [format "%-6s %-26s %10s %10s" Corner Figure Before After]
foreach corner $corners {
  foreach { name title } $fields {
    puts $output [format "%-6s %-26s %10s %10s" $corner $title \
      [dict get $figures before $corner $name] [dict get $figures after $corner $name]]
  }
}

puts $output "\nCells added: [llength $added]"
foreach entry $added {
  puts $output [format "  %-50s %s" {*}$entry]
}
puts $output "\nCells resized: [llength $resized]"
foreach entry $resized {
  puts $output [format "  %-50s %s to %s" {*}$entry]
}
puts $output "\nCells removed: [llength $removed]"
foreach entry $removed {
  puts $output [format "  %-50s %s" {*}$entry]
}
puts $output "\nNets rerouted: [llength $rerouted]"
foreach net $rerouted {
  puts $output "  $net"
}
puts $output "\nNets whose wires the router moved to make way: [llength $moved_wires]"
foreach net $moved_wires {
  puts $output "  $net"
}
if { $routing == "skipped" } {
  set routing_note "skipped, no pin changed or moved"
} else {
  set routing_note "[lindex $routing 0] violations, [lindex $routing 1] antenna violations"
}
puts $output "\nDetailed routing: $routing_note"
close $output

# Summarize
if { $repair == "none" } {
  puts "ECO: nothing to repair, routing skipped"
} else {
  puts [format "ECO: %d cells added, %d resized, %d removed, %d nets rerouted and %d moved, routing %s" \
    [llength $added] [llength $resized] [llength $removed] [llength $rerouted] [llength $moved_wires] \
    $routing_note]
}
foreach corner $corners {
  set before [dict get $figures before $corner]
  set after [dict get $figures after $corner]
  puts [format "ECO: %s setup WNS %s to %s ps, hold WNS %s to %s ps" $corner \
    [dict get $before setup_wns] [dict get $after setup_wns] \
    [dict get $before hold_wns] [dict get $after hold_wns]]
}
puts "ECO: misses after: [expr { [llength $misses] ? [join $misses {, }] : {none} }]"
puts "ECO: report in $report_file"
