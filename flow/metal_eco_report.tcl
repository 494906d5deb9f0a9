# Metal-only ECO report

lassign $argv edit_dir timing_dir released_def changed_def corners report_file

proc fail { message } {
  puts "FAIL metal_eco_report: $message"
  exit 1
}

source [file join [file dirname [info script]] eco_figures.tcl]

# Read what the edit did and the new wire of each net
set spares {}
set nets [dict create]
set removed {}
set cleared {}
set supply [dict create]
set input [open [file join $edit_dir changes.txt]]
foreach line [split [read $input] "\n"] {
  switch -- [lindex $line 0] {
    spare { lappend spares [lrange $line 1 end] }
    net {
      lassign $line - name state before
      dict set nets $name before $before
      dict set nets $name after {}
      if { $state == "removed" } {
        lappend removed $name
      }
    }
    cleared { lappend cleared [lindex $line 1] }
    supply { dict set supply [lindex $line 1] [lindex $line 2] }
    "" {}
    default { fail "unexpected line in changes.txt: $line" }
  }
}
close $input
set input [open [file join $edit_dir wires.txt]]
foreach line [split [string trim [read $input]] "\n"] {
  lassign $line name after
  if { ![dict exists $nets $name] } {
    fail "wires.txt gives net $name, which the edit did not change"
  }
  dict set nets $name after $after
}
close $input

# Split a DEF into its NETS entries by name and the rest of its lines
# Comments and the count of nets are left out of the rest.
proc read_def_parts { path } {
  set input [open $path]
  set rest {}
  set entries [dict create]
  set inside 0
  set name ""
  while { [gets $input line] >= 0 } {
    if { [string index $line 0] == "#" } {
      continue
    }
    if { !$inside } {
      if { [regexp {^NETS [0-9]+ ;} $line] } {
        set inside 1
      } else {
        lappend rest $line
      }
      continue
    }
    if { $line == "END NETS" } {
      set inside 0
      lappend rest $line
      continue
    }
    if { $name == "" && ![regexp {^ *- (\S+)} $line -> name] } {
      fail "unexpected line in the NETS section of $path: $line"
    }
    append text($name) $line "\n"
    if { [regexp {;\s*$} $line] } {
      dict set entries $name $text($name)
      unset text($name)
      set name ""
    }
  }
  close $input
  return [list $rest $entries]
}

# Compare the changed layout with the released one
# Outside the changed nets, every line of the DEF must be as released: cells,
# pins, supply wiring and every other net's wiring.
# A grid change may add vias and supply shapes and nothing else there:
# every released line must stand in the same order, and each added line
# must lie in the VIAS or SPECIALNETS section. The counts of vias and the
# ends of the supply nets' entries move with the added lines.
lassign [read_def_parts $released_def] released_rest released_nets
lassign [read_def_parts $changed_def] changed_rest changed_nets
proc grid_line { line } {
  return [regsub {\s*;\s*$} [regsub {^VIAS [0-9]+ ;$} $line {VIAS ;}] {}]
}
set added_lines 0
if { [dict size $supply] == 0 } {
  if { $released_rest != $changed_rest } {
    set line 0
    while { [lindex $released_rest $line] == [lindex $changed_rest $line] } {
      incr line
    }
    fail "the DEF differs outside the nets, first at '[lindex $released_rest $line]'\
      against '[lindex $changed_rest $line]'"
  }
} else {
  set index 0
  set section ""
  foreach line $changed_rest {
    if { [regexp {^(VIAS|SPECIALNETS) [0-9]+ ;} $line -> name] } {
      set section $name
    } elseif { [regexp {^END (VIAS|SPECIALNETS)$} $line] } {
      set section ""
    }
    if { $index < [llength $released_rest] && [grid_line $line] == [grid_line [lindex $released_rest $index]] } {
      incr index
    } elseif { $section != "" } {
      incr added_lines
    } else {
      fail "the DEF differs outside the nets and the supply wiring, at '$line'"
    }
  }
  if { $index < [llength $released_rest] } {
    fail "the changed DEF lacks the released line '[lindex $released_rest $index]'"
  }
}
set rewired {}
set kept 0
set faults {}
foreach name [lsort -unique [concat [dict keys $released_nets] [dict keys $changed_nets]]] {
  set same [expr { [dict exists $released_nets $name] && [dict exists $changed_nets $name]
                   && [dict get $released_nets $name] == [dict get $changed_nets $name] }]
  if { $same } {
    incr kept
  } elseif { [dict exists $nets $name] } {
    lappend rewired $name
  } else {
    lappend faults $name
  }
}
if { [llength $faults] > 0 } {
  fail "[llength $faults] nets that the edit did not change differ from the release, such as\
    [join [lrange $faults 0 4] {, }]"
}

# Read the timing and clock figures
set fields {
  setup_wns "setup WNS"
  setup_tns "setup TNS"
  hold_wns  "hold WNS"
  hold_tns  "hold TNS"
}
set timing [read_figures [file join $timing_dir figures.txt] $corners [dict keys $fields] 1]
set clocks [read_figures [file join $timing_dir clocks.txt] $corners { clk reg_clk } 0]

# Sum the changed nets' wire by layer
set layers [dict create]
dict for { name wire } $nets {
  foreach label { before after } {
    dict for { layer length } [dict get $wire $label] {
      if { ![dict exists $layers $layer] } {
        dict set layers $layer { before 0.0 after 0.0 }
      }
      dict set layers $layer $label [expr { [dict get $layers $layer $label] + $length }]
    }
  }
}

# Write the report
set output [open $report_file w]
puts $output "Metal-only ECO of [file tail [file dirname $edit_dir]]\n"
puts $output "Spares used: [llength $spares]"
puts $output [format "  %-6s %-24s %10s  %s" role spare "distance" "joins"]
foreach spare $spares {
  lassign $spare role name near distance
  puts $output [format "  %-6s %-24s %7.2f um  %s" $role $name $distance $near]
}
puts $output "Distances are Manhattan, between the spare's centre and that of the cell or pin it joins."
puts $output "dont_touch was cleared on these spares and on the nets [expr { [llength $cleared] ? [join $cleared {, }] : {(none)} }]."

puts $output "\nNets rerouted: [dict size $nets] ([llength $removed] removed)"
foreach name [dict keys $nets] {
  set total 0.0
  foreach length [dict values [dict get $nets $name after]] {
    set total [expr { $total + $length }]
  }
  puts $output [format "  %-40s %8.2f um%s" $name $total \
    [expr { [lsearch -exact $removed $name] >= 0 ? ", removed" : "" }]]
}
puts $output "Wiring that differs from the release: [llength $rewired] nets, all of them changed by the edit"
if { [dict size $supply] == 0 } {
  puts $output "Wiring as released, byte for byte: $kept nets, with every cell, pin and supply wire"
} else {
  puts $output "Wiring as released, byte for byte: $kept nets, with every cell and pin"
  puts $output "Supply shapes added: [join [lmap { name count } $supply { list $name $count }] {, }]\
    ($added_lines DEF lines); every released supply shape and via stands as it was"
}

puts $output "\nWire of the changed nets by layer (um)"
puts $output [format "  %-6s %9s %9s" layer before after]
foreach layer [lsort -dictionary [dict keys $layers]] {
  lassign [dict values [dict get $layers $layer]] before after
  if { $before == 0.0 && $after == 0.0 } {
    continue
  }
  puts $output [format "  %-6s %9.2f %9.2f" $layer $before $after]
}

puts $output "\nTiming on extracted wires, each corner in a session of its own (ps)"
puts $output [format "  %-6s %-26s %9s %9s" corner figure before after]
foreach corner $corners {
  foreach { name title } $fields {
    puts $output [format "  %-6s %-26s %9s %9s" $corner $title \
      [dict get $timing before $corner $name] [dict get $timing after $corner $name]]
  }
  foreach clock { clk reg_clk } {
    foreach { name title } { skew "skew" port_skew "port register skew" } {
      puts $output [format "  %-6s %-26s %9s %9s" $corner "$clock $title" \
        [dict get $clocks before $corner $clock $name] [dict get $clocks after $corner $clock $name]]
    }
  }
}
close $output

# Summarize
puts "metal_eco: [llength $spares] spares, [dict size $nets] nets rerouted, $kept nets as released"
foreach corner $corners {
  puts [format "metal_eco: %s setup WNS %s to %s ps, hold WNS %s to %s ps, clk skew %s to %s ps" $corner \
    [dict get $timing before $corner setup_wns] [dict get $timing after $corner setup_wns] \
    [dict get $timing before $corner hold_wns] [dict get $timing after $corner hold_wns] \
    [dict get $clocks before $corner clk skew] [dict get $clocks after $corner clk skew]]
}
puts "metal_eco: report in $report_file"
