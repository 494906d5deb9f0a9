# Shared procedures of the layout scripts

proc find_site { name } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if { $site != "NULL" } {
      return $site
    }
  }
  utl::error FLW 910 "Site $name not found."
}

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 911 "Cell $name not found in the libraries."
  }
  return $master
}

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}

# Name the scan flop that replaces a plain flop, or nothing for other cells
# Only QN flops have a twin, because every ASAP7 scan flop drives QN alone.
proc scan_twin { name } {
  if { [regexp {^DFF([HL])QN(x[0-9]+)(_.*)$} $name -> edge drive suffix] } {
    return "SDF${edge}${drive}${suffix}"
  }
  if { [regexp {^(DFF|DHL|DLL)} $name] } {
    utl::error FLW 912 "Flop $name has no scan twin."
  }
  return ""
}

proc is_scan_flop { master } {
  return [regexp {^SDF[HL]x} [$master getName]]
}

proc payload_macros { } {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      lappend macros $inst
    }
  }
  return $macros
}

# Give each macro slot as {x y orient} in microns, east column first
# Two rows of four sit in the north-east and south-east corners. The north
# row is R0 and the south row MX, so the read data of both faces the middle.
proc macro_slots { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[lindex [payload_macros] 0] getMaster]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  set pitch [expr { $width + $::env(MACRO_CHANNEL_UM) }]
  set east [expr { [$core xMax] / double($dbu) - $width }]
  set north [expr { [$core yMax] / double($dbu) - $height }]
  set south [expr { [$core yMin] / double($dbu) }]
  set slots {}
  foreach { y orient } [list $north R0 $south MX] {
    set row {}
    for { set column 0 } { $column < 4 } { incr column } {
      lappend row [list [expr { $east - $column * $pitch }] $y $orient]
    }
    lappend slots $row
  }
  return $slots
}

# Give the free band of the core edges beside the macro rows, in microns
proc macro_band { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[lindex [payload_macros] 0] getMaster]
  set height [expr { [$master getHeight] / double($dbu) }]
  set slots [macro_slots]
  set west_x [lindex [lindex $slots 0 end] 0]
  set north_y [lindex [lindex $slots 0 0] 1]
  set south_y [expr { [lindex [lindex $slots 1 0] 1] + $height }]
  return [list $west_x $south_y $north_y]
}

# Repair hold with the listed delay cells alone
# Every buffer is barred for this step, so that the padding takes the least
# area and leaves the drive strengths of the data paths alone. The delay
# cells are barred again afterwards with the rest of the don't-use list.
proc repair_hold_with_delay_cells { } {
  set hold_file [open $::env(HOLD_CELL_LIST)]
  set hold_cells [split [string trim [read $hold_file]] "\n"]
  close $hold_file
  set buffers {}
  foreach lib_cell [get_lib_cells */BUF*] {
    lappend buffers [get_name $lib_cell]
  }
  set_dont_use $buffers
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  unset_dont_use $buffers
  set_dont_use $::env(DONT_USE_CELLS)
}

# Repair setup only where a path misses the stage's margin
# On estimated wires the repair trades any slack above its aim for area, even
# with a negative margin. After placement that rebuilt the tag-bus buffer
# trees and moved the routed slack by up to 100 ps from one set of margins to
# the next, so a stage that meets its margin keeps the cells placement chose.
proc repair_setup_below_margin { margin } {
  set worst [sta::worst_slack -max]
  if { $worst >= $margin } {
    puts [format "Setup repair left out: worst slack %.1f ps meets the margin of %s ps" $worst $margin]
    return
  }
  repair_timing -setup -setup_margin $margin -repair_tns $::env(TNS_END_PERCENT)
}

# Give each cell's master, place, orientation and placement status
# Fillers are left out unless asked for, because repair takes them out and
# fills the rows again.
proc cell_states { block { with_fillers 0 } } {
  set states [dict create]
  foreach inst [$block getInsts] {
    if { !$with_fillers && [[$inst getMaster] isFiller] } {
      continue
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}

# Read the technology and cell abstracts, for a session that starts from a DEF
proc read_abstracts { } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Give the wire length of a net on each routing layer, in microns
proc layer_lengths { net } {
  set lengths [dict create]
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $lengths
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if { ![dict exists $lengths $layer] } {
      dict set lengths $layer 0.0
    }
    set length [expr { abs([$shape getDX] - [$shape getDY]) / double($dbu) }]
    dict set lengths $layer [expr { [dict get $lengths $layer] + $length }]
  }
  return [dict map { layer length } $lengths { format %.3f $length }]
}
