# Metal-only ECO routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. tools hooks_metal_eco.tcl]

# Start from the edited DEF
# The router would move neighbouring wires and clock trunks to make way,
# fixed ones too, so this session holds every other net as special wires
# and only the changed nets' new wiring leaves it.
read_abstracts
read_def $::env(METAL_ECO_EDITED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the changed nets
set changed {}
set input [open $::env(METAL_ECO_CHANGES)]
foreach line [split [read $input] "\n"] {
  if { [lindex $line 0] == "net" && [lindex $line 2] == "kept" } {
    lappend changed [lindex $line 1]
  }
}
close $input
set changed [lsort -unique $changed]
foreach name $changed {
  if { [$block findNet $name] == "NULL" } {
    utl::error FLW 961 "Changed net $name is not in $::env(METAL_ECO_EDITED_DEF)."
  }
}

# Give a net's wire as special wires, vias at their origins
proc hold_net { net } {
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set count 0
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr { [$shape xMin] - [$box xMin] }] \
        [expr { [$shape yMin] - [$box yMin] }] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# Hold the other nets
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [lsearch -sorted -exact $changed [$net getName]] >= 0 } {
    continue
  }
  incr held_shapes [hold_net $net]
  incr held
}
puts "ECO routing: $held nets held as $held_shapes special shapes, [llength $changed] nets to route"

# Route the changed nets alone
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] grt_prepare.tcl]
global_route -congestion_report_file [file join $::env(METAL_ECO_WORK) congestion.rpt]
detailed_route -output_drc [file join $::env(METAL_ECO_WORK) route_drc.rpt] -verbose 1 \
  {*}$metal_eco_route_args

set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file [file join $::env(METAL_ECO_WORK) antennas.rpt]]
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    lappend unrouted $name
  }
}
puts "ECO routing: $violations routing violations, $antennas antenna violations, [llength $unrouted] nets unrouted"
if { $violations > 0 || $antennas > 0 || [llength $unrouted] > 0 } {
  utl::error FLW 962 "Routing of the changed nets left $violations violations, $antennas antenna\
    violations and unrouted nets {$unrouted}."
}

# Record the new wire of each changed net by layer
set output [open $::env(METAL_ECO_WIRES) w]
foreach name $changed {
  puts $output [list $name [layer_lengths [$block findNet $name]]]
}
close $output

# Give the entries of a DEF's NETS section, by net name, in their order
proc def_nets { path } {
  set input [open $path]
  set entries [dict create]
  set inside 0
  set name ""
  while { [gets $input line] >= 0 } {
    if { !$inside } {
      set inside [regexp {^NETS [0-9]+ ;} $line]
      continue
    }
    if { $line == "END NETS" } {
      break
    }
    if { $name == "" } {
      if { ![regexp {^ *- (\S+)} $line -> name] } {
        utl::error FLW 963 "Unexpected line in the NETS section of $path: $line"
      }
      set text ""
    }
    append text $line "\n"
    if { [regexp {;\s*$} $line] } {
      dict set entries $name $text
      set name ""
    }
  }
  close $input
  return $entries
}

# Splice the new wiring into the edited DEF
# Every other line of the edited DEF, and so every other net's wiring, is
# copied as it stands.
set routed_def [file join $::env(METAL_ECO_WORK) routed.def]
write_def $routed_def
set routed [def_nets $routed_def]
set input [open $::env(METAL_ECO_EDITED_DEF)]
set output [open $::env(METAL_ECO_SPLICED_DEF) w]
set inside 0
set skipping 0
set spliced 0
while { [gets $input line] >= 0 } {
  if { $skipping } {
    set skipping [expr { ![regexp {;\s*$} $line] }]
    continue
  }
  if { $inside && [regexp {^ *- (\S+)} $line -> name] && [lsearch -sorted -exact $changed $name] >= 0 } {
    if { ![dict exists $routed $name] } {
      utl::error FLW 964 "Net $name is missing from $routed_def."
    }
    puts -nonewline $output [dict get $routed $name]
    incr spliced
    set skipping [expr { ![regexp {;\s*$} $line] }]
    continue
  }
  if { [regexp {^NETS [0-9]+ ;} $line] } {
    set inside 1
  } elseif { $line == "END NETS" } {
    set inside 0
  }
  puts $output $line
}
close $input
close $output
if { $spliced != [llength $changed] } {
  utl::error FLW 965 "$spliced of [llength $changed] changed nets were spliced into $::env(METAL_ECO_SPLICED_DEF)."
}
puts "ECO routing: $spliced nets spliced into $::env(METAL_ECO_SPLICED_DEF)"
