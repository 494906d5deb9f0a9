# Floorplan and scan check

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] macro_rows.tcl]

set passed 0
set failed 0

proc verdict { ok name detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Sum cell and macro area over the core
proc utilization { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_WELLTAP" || [$master isFiller] || [$master isEndCap] } {
      continue
    }
    set area [expr { $area + [master_area $master] }]
  }
  set core [$block getCoreArea]
  return [expr { $area / ([microns [$core dx]] * [microns [$core dy]]) }]
}

# Read the database and apply a test case's edits to it
read_db $::env(CHECK_ODB)
set stage $::env(CHECK_STAGE)
if { [info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) != "" } {
  puts "Case $::env(CHECK_CASE) edits the $stage database"
  set ::check_stage $stage
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "Checking the $stage database $::env(CHECK_ODB)"

# Starting utilization, with the spare groups
# The floorplan counts the groups that the sizing planned, and the placed
# database the groups that exist, over the floorplan's cells and macros.
set used [utilization $block]
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  if { [regexp {^spare_[0-9]+_} [$inst getName]] } {
    set spare_area [expr { $spare_area + [master_area [$inst getMaster]] }]
    incr spare_cells
  }
}
set core_um2 [expr { [microns [$core dx]] * [microns [$core dy]] }]
set start_file $::env(REPORTS_DIR)/2_floorplan_area[expr { [info exists ::check_stage] ? "_case" : "" }].txt
if { $stage == "floorplan" } {
  set planned 0.0
  foreach cell $::env(SPARE_CELLS) {
    set planned [expr { $planned + [master_area [find_master ${cell}_ASAP7_75t_R]] }]
  }
  set planned [expr { $planned * $::env(SPARE_GROUPS) }]
  set start_area [expr { $used * $core_um2 }]
  set record [open $start_file w]
  puts $record $start_area
  close $record
  set start [expr { ($start_area + $planned) / $core_um2 }]
  verdict [expr { abs($start - $::env(TARGET_UTILIZATION)) <= 0.005 && $spare_cells == 0 }] utilization \
    [format "%.2f%% on the floorplan with %.1f um2 of planned spares (%.2f%% without), target %.0f%%" \
    [expr { 100 * $start }] $planned [expr { 100 * $used }] [expr { 100 * $::env(TARGET_UTILIZATION) }]]
} elseif { ![file exists $start_file] } {
  verdict 0 utilization "no floorplan area in $start_file: check the floorplan first"
} else {
  set record [open $start_file]
  set start_area [string trim [read $record]]
  close $record
  set start [expr { ($start_area + $spare_area) / $core_um2 }]
  verdict [expr { abs($start - $::env(TARGET_UTILIZATION)) <= 0.005 && $spare_cells > 0 }] utilization \
    [format "%.2f%% on the placed database, the floorplan's cells with %d spare cells of %.1f um2, target %.0f%%" \
    [expr { 100 * $start }] $spare_cells $spare_area [expr { 100 * $::env(TARGET_UTILIZATION) }]]
  puts [format "Placed utilization %.2f%%, repair and scan buffers included" [expr { 100 * $used }]]
}

# Flow settings
verdict [expr { $::env(MIN_ROUTING_LAYER) == "M2" && $::env(MAX_ROUTING_LAYER) == "M7" }] \
  routing_layers "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), M2 to M7 allowed"
verdict [expr { $::env(TARGET_UTILIZATION) == 0.46 }] utilization_setting \
  "TARGET_UTILIZATION $::env(TARGET_UTILIZATION)"
verdict [expr { $::env(SCAN_CHAINS) == 16 }] chain_setting "SCAN_CHAINS $::env(SCAN_CHAINS)"

# Core shape
set ratio [expr { double([$core dx]) / [$core dy] }]
verdict [expr { abs($ratio / 1.5 - 1) <= 0.03 }] core_shape \
  [format "%.2f x %.2f um, width to height %.3f" [microns [$core dx]] [microns [$core dy]] $ratio]

# Die shape
# The die must be 1.5 to 1 within one site of width or one row of height.
set site [find_site $::env(PLACE_SITE)]
set die_ratio [expr { double([$die dx]) / [$die dy] }]
set width_error [expr { abs([$die dx] - $::env(DIE_ASPECT_RATIO) * [$die dy]) }]
set height_error [expr { abs([$die dy] - [$die dx] / $::env(DIE_ASPECT_RATIO)) }]
verdict [expr { $::env(DIE_ASPECT_RATIO) == 1.5 \
    && ($width_error <= [$site getWidth] || $height_error <= [$site getHeight]) }] die_shape \
  [format "%.3f x %.3f um, %.1f um2, width to height %.4f, target %s" [microns [$die dx]] \
  [microns [$die dy]] [expr { [microns [$die dx]] * [microns [$die dy]] }] $die_ratio \
  $::env(DIE_ASPECT_RATIO)]

# Every instance placed, macros from the floorplan on
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] && ($stage == "placed" || [[$inst getMaster] getType] == "BLOCK") } {
    incr unplaced
  }
}
verdict [expr { $unplaced == 0 }] placed "$unplaced instances unplaced"

# Macro rows, orientation and channels
set macros [payload_macros]
set north_row 0
set south_row 0
set misplaced {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if { [$box yMax] == [$core yMax] && $orient == "R0" } {
    incr north_row
  } elseif { [$box yMin] == [$core yMin] && $orient == "MX" } {
    incr south_row
  } else {
    lappend misplaced "[$inst getName] $orient"
  }
  if { [$box xMax] > [$core xMax] || [$box xMin] < [$core xMin] } {
    lappend misplaced "[$inst getName] outside the core"
  }
}
set corners 0
foreach inst $macros {
  if { [[$inst getBBox] xMax] == [$core xMax] } {
    incr corners
  }
}
verdict [expr { [llength $macros] == 8 && $north_row == 4 && $south_row == 4 && $corners == 2 }] \
  macro_rows "[llength $macros] macros, $north_row north in R0, $south_row south in MX,\
  $corners in the east corners $misplaced"

set narrow {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other == $inst || [$other_box yMin] != [$box yMin] || [$other_box xMax] > [$box xMin] } {
      continue
    }
    set gap [microns [expr { [$box xMin] - [$other_box xMax] }]]
    if { $gap < 0.9 * $::env(MACRO_CHANNEL_UM) } {
      lappend narrow [format "%s %.2f um" [$inst getName] $gap]
    }
  }
}
verdict [expr { [llength $narrow] == 0 }] macro_channels \
  "west channels of at least [expr { 0.9 * $::env(MACRO_CHANNEL_UM) }] um $narrow"

# Macro pins on M4 tracks
set tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set off_track 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] == "SIGNAL" } {
      set box [$iterm getBBox]
      if { [lsearch -exact -integer -sorted $tracks [expr { ([$box yMin] + [$box yMax]) / 2 }]] < 0 } {
        incr off_track
      }
    }
  }
}
verdict [expr { $off_track == 0 }] macro_pin_tracks "$off_track macro pins off the M4 tracks"

# Keep-outs around the macros
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron]) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron]) }]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo_x }]
  set x1 [expr { [$box xMax] + $halo_x }]
  set y0 [expr { [$box yMin] - $halo_y }]
  set y1 [expr { [$box yMax] + $halo_y }]
  foreach cell [$block getInsts] {
    if { [[$cell getMaster] getType] == "BLOCK" } {
      continue
    }
    set cell_box [$cell getBBox]
    if { [$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 \
        && [$cell_box yMin] < $y1 } {
      incr intruders
    }
  }
}
verdict [expr { $intruders == 0 }] keep_outs "$intruders cells inside a macro keep-out"

# M9 supply straps over each macro's pin span
set bare {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net_name { VDD VSS } {
    set found 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] != "M9" } {
          continue
        }
        if { [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] \
            && [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax] \
            && [$wire getDX] >= [$block getDbUnitsPerMicron] } {
          set found 1
        }
      }
    }
    if { !$found } {
      lappend bare "[$inst getName] $net_name"
    }
  }
}
verdict [expr { [llength $bare] == 0 }] macro_straps "one VDD and one VSS M9 strap of 1 um over each macro $bare"

# M8 straps narrow, on a rail of their own net, and off the macros
# Rail k lies k rows above the core's lower edge, and its net is that of
# the M2 rail drawn there. Over a macro M8 may carry only a supply stack's
# piece: centred on an M4 supply row of its own net and clear of the other
# net's M9 strap, as the 937.5 MHz grade's floorplan has them.
set row_height [[find_site $::env(PLACE_SITE)] getHeight]
set rail_nets [dict create]
foreach net_name { VDD VSS } {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] == "M2" } {
        set rail [expr { round(double(([$wire yMin] + [$wire yMax]) / 2 - [$core yMin]) / $row_height) }]
        dict set rail_nets $rail $net_name
      }
    }
  }
}
set macro_rows [dict create]
set m9_straps [dict create VDD {} VSS {}]
foreach net_name { VDD VSS } {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] == "M9" } {
        dict lappend m9_straps $net_name [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  foreach inst $macros {
    foreach row [macro_supply_rows $inst $net_name] {
      dict lappend macro_rows "[$inst getName] $net_name" [expr { ([lindex $row 1] + [lindex $row 3]) / 2 }]
    }
  }
}

# Tell whether an M8 shape is a stack piece over a macro
proc stack_piece { wire net_name inst } {
  upvar macro_rows macro_rows m9_straps m9_straps
  set box [$inst getBBox]
  if { [$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax] } {
    return 0
  }
  set key "[$inst getName] $net_name"
  set center [expr { ([$wire yMin] + [$wire yMax]) / 2 }]
  if { ![dict exists $macro_rows $key] || [lsearch -exact [dict get $macro_rows $key] $center] < 0 } {
    return 0
  }
  set other [expr { $net_name == "VDD" ? "VSS" : "VDD" }]
  foreach strap [dict get $m9_straps $other] {
    lassign $strap x0 x1
    if { [$wire xMax] > $x0 && [$wire xMin] < $x1 } {
      return 0
    }
  }
  return 1
}

set m8_faults {}
set m8_count 0
set m8_pieces 0
set m8_straps 0
foreach net_name { VDD VSS } {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != "M8" } {
        continue
      }
      incr m8_count
      if { [$wire getDX] > 2 * [$block getDbUnitsPerMicron] } {
        incr m8_straps
      }
      set center [expr { ([$wire yMin] + [$wire yMax]) / 2 }]
      set rail [expr { double($center - [$core yMin]) / $row_height }]
      if { [$wire getDY] > 0.32 * [$block getDbUnitsPerMicron] } {
        lappend m8_faults "[microns [$wire getDY]] um wide at y [microns $center]"
      }
      set over {}
      foreach inst $macros {
        set box [$inst getBBox]
        if { [$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax] \
            && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax] } {
          lappend over $inst
        }
      }
      if { [llength $over] == 1 && [stack_piece $wire $net_name [lindex $over 0]] } {
        incr m8_pieces
        continue
      }
      foreach inst $over {
        lappend m8_faults "$net_name across [$inst getName]"
      }
      if { abs($rail - round($rail)) > 1e-6 || ![dict exists $rail_nets [expr { round($rail) }]] \
          || [dict get $rail_nets [expr { round($rail) }]] != $net_name } {
        lappend m8_faults "$net_name off its rails at y [microns $center]"
      }
    }
  }
}
verdict [expr { $m8_straps > 0 && [llength $m8_faults] == 0 }] m8_straps \
  "$m8_straps M8 straps and [expr { $m8_count - $m8_straps - $m8_pieces }] pads, each at most 0.32 um wide, on a rail of its own net and off the macros,\
  and $m8_pieces stack pieces on macro supply rows of their own net [lrange [lsort -unique $m8_faults] 0 7]"

# Supply and signal layers
set stray {}
foreach net_name { VDD VSS } {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set long [expr { max([$wire getDX], [$wire getDY]) > 2 * [$block getDbUnitsPerMicron] }]
      if { $long && [lsearch { M1 M2 M8 M9 } $layer] < 0 } {
        lappend stray "$net_name $layer"
      }
    }
  }
}
verdict [expr { [llength $stray] == 0 }] supply_layers "supply wires on M1, M2, M8 and M9 [lsort -unique $stray]"

# Pin sides, layers and tracks
proc pin_side { name } {
  if { [regexp {^(dispatch|retire|flush|miss)_} $name] } {
    return west
  }
  if { [regexp {^(issue|late)_} $name] } {
    return east
  }
  if { [regexp {^axi_} $name] } {
    return north
  }
  return south
}

set wrong {}
set west_slots [dict create]
set east_ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] != 1 } {
    lappend wrong "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set side [pin_side $name]
  switch $side {
    west { set ok [expr { [$box xMin] == [$die xMin] && $layer == "M4" }] }
    east { set ok [expr { [$box xMax] == [$die xMax] && $layer == "M4" }] }
    north { set ok [expr { [$box yMax] == [$die yMax] && $layer == "M5" }] }
    south { set ok [expr { [$box yMin] == [$die yMin] && $layer == "M5" }] }
  }
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if { $side == "west" || $side == "east" } {
    set on_track [expr { [lsearch -exact -integer -sorted [$grid getGridY] $y] >= 0 }]
  } else {
    set on_track [expr { [lsearch -exact -integer -sorted [$grid getGridX] $x] >= 0 }]
  }
  if { !$ok || !$on_track } {
    lappend wrong "$name ($side, $layer)"
  }

  # Record the heights of each slot and port
  if { [regexp {^(dispatch|issue)_.*\[([0-9]+)\]$} $name -> kind bit] && ![string match dispatch_ready* $name] } {
    regexp {^(.*)\[} $name -> base
    set width 0
    while { [$block findBTerm "$base\[$width\]"] != "NULL" } {
      incr width
    }
    if { $width % 4 == 0 } {
      set slot [expr { $bit / ($width / 4) }]
      if { $kind == "dispatch" } {
        dict lappend west_slots $slot $y
      } else {
        dict lappend east_ports $slot $y
      }
    }
  }
}
verdict [expr { [llength $wrong] == 0 }] pin_sides "[llength $wrong] pins off their edge, layer or track [lrange $wrong 0 9]"

# Slot 0 and port 0 furthest north
proc ordered { heights } {
  for { set slot 1 } { $slot < 4 } { incr slot } {
    set above [dict get $heights [expr { $slot - 1 }]]
    set below [dict get $heights $slot]
    if { [::tcl::mathfunc::min {*}$above] <= [::tcl::mathfunc::max {*}$below] } {
      return 0
    }
  }
  return 1
}
verdict [expr { [dict size $west_slots] == 4 && [ordered $west_slots] }] slot_order \
  "dispatch slots 0 to 3 north to south"
verdict [expr { [dict size $east_ports] == 4 && [ordered $east_ports] }] port_order \
  "issue ports 0 to 3 north to south"

# Scan chains exist from global placement on
if { $stage == "floorplan" } {
  # Legal macros
# Each macro lies inside the core on the manufacturing grid and overlaps no other.
set grid [expr { round([$tech getManufacturingGrid]) }]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax] } {
    lappend illegal "[$inst getName] outside the core"
  }
  if { $grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0) } {
    lappend illegal "[$inst getName] off the grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$other getName] <= [$inst getName] } {
      continue
    }
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict [expr { [llength $illegal] == 0 }] macro_legal "[llength $illegal] illegal macros [lrange $illegal 0 3]"

# Connected supplies
# Every supply pin of every instance is on a power or ground net.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr { [llength $floating] == 0 }] supply_pins \
  "[llength $floating] supply pins off their net [lrange $floating 0 3]"

puts "$passed passed, $failed failed"
  exit [expr { $failed > 0 }]
}

# Trace the scan chains from scan_in to scan_out
# List the nets that a net reaches through buffers and inverters, itself first
# Repair may put buffers or inverter pairs between a flop and its scan successor.
proc buffered_nets { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc scan_load { net } {
  foreach reached [buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" && [is_scan_flop [[$iterm getInst] getMaster]] } {
        return [$iterm getInst]
      }
    }
  }
  return "NULL"
}

proc reaches_port { net name } {
  foreach reached [buffered_nets $net] {
    foreach bterm [$reached getBTerms] {
      if { [$bterm getName] == $name } {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [is_scan_flop [$inst getMaster]] } {
    incr scan_flops
  }
}
set lengths {}
set broken {}
set seen [dict create]
set last_flops {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    lappend broken $chain
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last "NULL"
  while { [set flop [scan_load $net]] != "NULL" && ![dict exists $seen $flop] } {
    dict set seen $flop 1
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
    if { $net == "NULL" } {
      break
    }
  }
  if { $net == "NULL" || ![reaches_port $net "scan_out\[$chain\]"] } {
    lappend broken $chain
  }
  lappend lengths $length
  lappend last_flops $last
}
verdict [expr { [llength $broken] == 0 && [dict size $seen] == $scan_flops && $scan_flops > 0 }] \
  chains "16 chains from scan_in to scan_out hold [dict size $seen] of $scan_flops scan flops, broken: $broken"
set longest [::tcl::mathfunc::max {*}$lengths]
set shortest [::tcl::mathfunc::min {*}$lengths]
verdict [expr { $shortest > 0 && $longest <= 1.1 * $shortest }] chain_balance \
  "lengths $shortest to $longest"

# No chain ends on a synchronizer's first stage
# A first stage drives, apart from its scan output, one flop D pin alone,
# through buffers or inverters at most.
proc first_stage { flop } {
  set net [[$flop findITerm QN] getNet]
  for { set depth 0 } { $depth < 4 && $net != "NULL" } { incr depth } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SI" } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return 0
    }
    set load [lindex $loads 0]
    if { [is_scan_flop [[$load getInst] getMaster]] } {
      return [expr { [[$load getMTerm] getName] == "D" }]
    }
    if { ![regexp {^(BUF|HB|INV)} [[[$load getInst] getMaster] getName]] } {
      return 0
    }
    foreach iterm [[$load getInst] getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}
set bad_ends {}
foreach flop $last_flops {
  if { $flop != "NULL" && [first_stage $flop] } {
    lappend bad_ends [$flop getName]
  }
}
verdict [expr { [llength $bad_ends] == 0 }] chain_ends "no chain ends on a synchronizer's first stage $bad_ends"

# Buffered scan enable
# Every enable hangs on a buffer or inverter, and none carries the whole tree.
set unbuffered 0
set widest 0
foreach inst [$block getInsts] {
  if { ![is_scan_flop [$inst getMaster]] } {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set driver ""
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  if { ![regexp {^(BUF|HB|INV)} $driver] } {
    incr unbuffered
    continue
  }
  set widest [expr { max($widest, [llength [$net getITerms]] - 1) }]
}
verdict [expr { $unbuffered == 0 && $widest <= 64 }] scan_enable \
  "$unbuffered scan enables without a buffer, widest buffer drives $widest"

# Spare groups
# Each group is fixed, off the macro rows and 2 um clear of their west faces,
# with every gate input and flop D on its tie-low net. Gates and ties are
# dont_touch and flops are not, and each flop is clocked by clk or reg_clk.
set clearance [expr { round($::env(SPARE_MACRO_CLEARANCE_UM) * [$block getDbUnitsPerMicron]) }]
set spare_faults {}
set groups [dict create]
set spare_clocks [list [[$block findBTerm clk] getNet] [[[$block findInst register_clock.gate.gate] findITerm GCLK] getNet]]
foreach inst [$block getInsts] {
  if { ![regexp {^(spare_[0-9]+)_(.*)$} [$inst getName] -> group role] } {
    continue
  }
  dict lappend groups $group $inst
  set master [[$inst getMaster] getName]
  set flop [is_scan_flop [$inst getMaster]]
  if { ![$inst isFixed] } {
    lappend spare_faults "[$inst getName] not fixed"
  }
  if { [$inst isDoNotTouch] == $flop } {
    lappend spare_faults "[$inst getName] dont_touch [$inst isDoNotTouch]"
  }
  set box [$inst getBBox]
  foreach macro [payload_macros] {
    set macro_box [$macro getBBox]
    if { [$box yMin] < [$macro_box yMax] && [$box yMax] > [$macro_box yMin] \
        && [$box xMax] > [$macro_box xMin] - $clearance } {
      lappend spare_faults "[$inst getName] beside or east of [$macro getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr { $net == "NULL" ? "" : [$net getName] }]
    if { $flop && $pin == "CLK" } {
      if { [lsearch -exact $spare_clocks $net] < 0 } {
        lappend spare_faults "[$inst getName]/CLK on '$net_name'"
      }
      continue
    }
    if { $flop && ($pin == "SI" || $pin == "SE") } {
      continue
    }
    if { $net_name != "${group}_low" } {
      lappend spare_faults "[$inst getName]/$pin on '$net_name'"
    }
  }
}
set group_sizes [lsort -unique [lmap group [dict keys $groups] { llength [dict get $groups $group] }]]
verdict [expr { [llength $spare_faults] == 0 && [dict size $groups] == $::env(SPARE_GROUPS) \
    && $group_sizes == [llength $::env(SPARE_CELLS)] }] spares \
  "[dict size $groups] groups of $group_sizes cells, [llength $spare_faults] faults [lrange $spare_faults 0 3]"

# Reach of the spare pool
# The single-copy control logic is named by its registers' units. Distances
# run from a cell's centre to the nearest edge of a group, in x plus y.
set group_boxes [lmap group [dict keys $groups] {
  set members [dict get $groups $group]
  list [::tcl::mathfunc::min {*}[lmap inst $members { [$inst getBBox] xMin }]] \
    [::tcl::mathfunc::min {*}[lmap inst $members { [$inst getBBox] yMin }]] \
    [::tcl::mathfunc::max {*}[lmap inst $members { [$inst getBBox] xMax }]] \
    [::tcl::mathfunc::max {*}[lmap inst $members { [$inst getBBox] yMax }]]
}]
set control_units {^(dispatch_stage|fairness|tag_broadcast|axi_lite_slave|control_registers|event_counters|register_clock|[a-z_]+_reset_sync)[.\\[]}
set reach_all 0.0
set reach_control 0.0
set control_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [$master isFiller] || [regexp {^spare_} [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest 1e12
  foreach group $group_boxes {
    lassign $group x0 y0 x1 y1
    set reach [expr { max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1) }]
    set nearest [expr { min($nearest, $reach) }]
  }
  set nearest [microns $nearest]
  set reach_all [expr { max($reach_all, $nearest) }]
  if { [is_scan_flop $master] && [regexp $control_units [$inst getName]] } {
    incr control_count
    set reach_control [expr { max($reach_control, $nearest) }]
  }
}
puts [format "Spare reach: every cell within %.1f um of a group, the %d control registers within %.1f um" \
  $reach_all $control_count $reach_control]

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
