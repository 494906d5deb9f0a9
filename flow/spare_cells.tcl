# Spare cell groups

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clearance [expr { round($::env(SPARE_MACRO_CLEARANCE_UM) * $dbu) }]

# Name each cell of a group by its role
# Roles that repeat in a group are numbered from 0.
set role_of { INV inv NAND2 nand NOR2 nor AO22 ao22 OAI21 oai21 XOR2 xor BUF buf HB hold SDFH ff
  TIELO tielo TIEHI tiehi }
proc cell_role { cell } {
  upvar role_of role_of
  dict for { prefix role } $role_of {
    if { [string match ${prefix}* $cell] } {
      return [list $prefix $role]
    }
  }
  utl::error FLW 942 "Spare cell $cell has no role."
}
set group_cells {}
set group_width 0
foreach cell $::env(SPARE_CELLS) {
  lassign [cell_role $cell] kind role
  set count [llength [lsearch -all [lmap entry $::env(SPARE_CELLS) { lindex [cell_role $entry] 0 }] $kind]]
  if { $count > 1 } {
    set index [llength [lsearch -all [lmap entry $group_cells { lindex $entry 2 }] $kind]]
    set role "$role$index"
  }
  set master [find_master ${cell}_ASAP7_75t_R]
  lappend group_cells [list $role $master $kind]
  incr group_width [$master getWidth]
}

# Keep groups off each macro row, its channels and the band in front of its west face
set zones {}
foreach inst [payload_macros] {
  set box [$inst getBBox]
  set key [$box yMin]
  if { [dict exists $zones $key] } {
    lassign [dict get $zones $key] x0 y0 x1 y1
    dict set zones $key [list [expr { min($x0, [$box xMin] - $clearance) }] $y0 \
      [expr { max($x1, [$box xMax]) }] $y1]
  } else {
    dict set zones $key [list [expr { [$box xMin] - $clearance }] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set zones [dict values $zones]

proc overlaps { x0 y0 x1 y1 boxes } {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
      return 1
    }
  }
  return 0
}

# Collect the fixed cells and blockages that rows carry
set fixed {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] || [[$inst getMaster] getType] == "CORE_WELLTAP" } {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the free span of row nearest a point
# Spans start on the row's sites and hold the whole group.
proc free_span { x y } {
  upvar block block group_width width fixed fixed zones zones
  set best ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { abs($row_y - $y) > 8000 } {
      continue
    }
    set sites [expr { ($width + $site_width - 1) / $site_width }]
    set row_fixed [lmap item $fixed { expr { [lindex $item 1] < [$box yMax] && [lindex $item 3] > [$box yMin] ? $item : [continue] } }]
    set start [expr { [$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($site_width)) * $site_width }]
    set found ""
    for { set step 0 } { $step < 400 && $found == "" } { incr step } {
      foreach x0 [list [expr { $start + $step * $site_width }] [expr { $start - $step * $site_width }]] {
        set x1 [expr { $x0 + $sites * $site_width }]
        if { $x0 < [$box xMin] || $x1 > [$box xMax] } {
          continue
        }
        if { [overlaps $x0 [$box yMin] $x1 [$box yMax] $zones] || [overlaps $x0 [$box yMin] $x1 [$box yMax] $row_fixed] } {
          continue
        }
        set found $x0
        break
      }
    }
    if { $found == "" } {
      continue
    }
    set distance [expr { hypot($found + $width / 2.0 - $x, $row_y - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best [list $row $found]
    }
  }
  return $best
}

# Lay the grid over the core at about the set pitch
set columns [expr { max(1, round([$core dx] / ($::env(SPARE_PITCH_UM) * double($dbu)))) }]
set rows [expr { max(1, round([$core dy] / ($::env(SPARE_PITCH_UM) * double($dbu)))) }]
set pitch_x [expr { [$core dx] / double($columns) }]
set pitch_y [expr { [$core dy] / double($rows) }]
set points {}
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { round([$core xMin] + ($column + 0.5) * $pitch_x) }]
    set y [expr { round([$core yMin] + ($row + 0.5) * $pitch_y) }]
    set x0 [expr { $x - $group_width / 2 }]
    set x1 [expr { $x + $group_width / 2 }]
    if { ![overlaps $x0 $y $x1 $y $zones] } {
      lappend points [list $x $y]
    }
  }
}
puts [format "Spares: grid of %d x %d at %.2f x %.2f um, %d points off the macro rows" $columns $rows \
  [expr { $pitch_x / $dbu }] [expr { $pitch_y / $dbu }] [llength $points]]
if { [llength $points] != $::env(SPARE_GROUPS) } {
  utl::error FLW 940 "The spare grid has [llength $points] points, and the floorplan was sized for $::env(SPARE_GROUPS) groups."
}

# Sort the flops near each group by clock
# A group takes reg_clk where register-domain flops make up a tenth or more of
# the flops within 8 um, which puts the groups along the north register band
# on it. The counters beside the registers outnumber them there.
set clk_net [[$block findBTerm clk] getNet]
set register_pin [get_full_name [lindex [get_property [get_clocks reg_clk] sources] 0]]
regexp {^(.*)/([^/]+)$} $register_pin -> register_gate register_port
set register_net [[[$block findInst $register_gate] findITerm $register_port] getNet]
set register_nets [list $register_net]
foreach iterm [$register_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [regexp {^ICG} [[$inst getMaster] getName]] } {
    lappend register_nets [[$inst findITerm GCLK] getNet]
  }
}
set flop_sites {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop [$inst getMaster]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set box [$inst getBBox]
  lappend flop_sites [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
    [expr { [lsearch -exact $register_nets $clock_net] >= 0 }]]
}

proc register_side { x y } {
  upvar flop_sites flop_sites
  set register 0
  set total 0
  foreach site $flop_sites {
    if { hypot([lindex $site 0] - $x, [lindex $site 1] - $y) < 8000 } {
      incr total
      incr register [lindex $site 2]
    }
  }
  return [expr { $total > 0 && $register >= 0.1 * $total }]
}

# Create, tie and fix each group
set number 0
set register_groups 0
set area 0.0
foreach point $points {
  lassign $point x y
  set span [free_span $x $y]
  if { $span == "" } {
    utl::error FLW 941 [format "No free row span for a spare group near (%.2f, %.2f) um." \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
  lassign $span row left
  set prefix [format "spare_%02d" $number]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set on_register [register_side $x $y]
  incr register_groups $on_register
  foreach entry $group_cells {
    lassign $entry role master kind
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr left [$master getWidth]
    set area [expr { $area + [master_area $master] }]
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND" } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { $kind == "TIELO" && [$iterm isOutputSignal] } {
        $iterm connect $low
      } elseif { $kind == "TIEHI" && [$iterm isOutputSignal] } {
        $iterm connect $high
      } elseif { $kind == "SDFH" && $pin == "CLK" } {
        $iterm connect [expr { $on_register ? $register_net : $clk_net }]
      } elseif { $kind == "SDFH" && ($pin == "SI" || $pin == "SE") } {
        continue
      } elseif { [$iterm isInputSignal] } {
        $iterm connect $low
      }
    }
    if { $kind != "SDFH" } {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  puts [format "Spares: %s at (%.2f, %.2f) um on %s" $prefix [expr { [lindex $span 1] / double($dbu) }] \
    [expr { [[$row getBBox] yMin] / double($dbu) }] [expr { $on_register ? "reg_clk" : "clk" }]]
  incr number
}
puts [format "Spares: %d groups of %d cells, %.2f um2, %d flops on reg_clk" $number [llength $group_cells] \
  $area $register_groups]
