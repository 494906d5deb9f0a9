# Metal-only ECO edit

# The change script may use these procedures. INST, NEAR and NET take an
# object or a name, and each returns the object it takes or makes.
#   eco_spare ROLE NEAR      nearest unused spare of ROLE (inv, nand, nor, ao22, oai21,
#                            xor, buf, hold or ff) to an instance or ITerm, with dont_touch cleared
#   eco_spare ff NEAR REG    the same, among the flops clocked from the same tree as REG
#   eco_connect INST PIN NET moves the pin onto NET, off its tie or old net
#   eco_disconnect INST PIN  takes the pin off its net
#   eco_new_net NAME         makes a signal net for the new logic

source [file join [file dirname [info script]] common.tcl]

read_db $::env(METAL_ECO_INPUT)
set block [ord::get_db_block]

set ::eco_roles { inv nand nor ao22 oai21 xor buf hold ff }
set ::eco_spares {}
set ::eco_nets [dict create]
set ::eco_insts [dict create]
set ::eco_cleared_nets {}

proc eco_fail { message } {
  puts "FAIL metal_eco: $message"
  exit 1
}

proc eco_inst { inst } {
  if { [string match "*_p_odb__dbInst" $inst] } {
    return $inst
  }
  set found [[ord::get_db_block] findInst $inst]
  if { $found == "NULL" } {
    eco_fail "no instance $inst"
  }
  return $found
}

proc eco_net { net } {
  if { [string match "*_p_odb__dbNet" $net] } {
    return $net
  }
  set found [[ord::get_db_block] findNet $net]
  if { $found == "NULL" } {
    eco_fail "no net $net"
  }
  return $found
}

proc eco_iterm { inst pin } {
  set inst [eco_inst $inst]
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    eco_fail "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# Give the centre of an instance or ITerm in database units
proc eco_centre { object } {
  if { [string match "*_p_odb__dbITerm" $object] } {
    set box [$object getBBox]
  } elseif { [string match "*_p_odb__dbInst" $object] } {
    set box [$object getBBox]
  } elseif { [set inst [[ord::get_db_block] findInst $object]] != "NULL" } {
    set box [$inst getBBox]
  } elseif { [set iterm [[ord::get_db_block] findITerm $object]] != "NULL" } {
    set box [$iterm getBBox]
  } else {
    eco_fail "no instance or pin $object"
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco_name { object } {
  if { [string match "*_p_odb__dbITerm" $object] } {
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  if { [string match "*_p_odb__dbInst" $object] } {
    return [$object getName]
  }
  return $object
}

# Note a net that the edit touches, with its released wire
proc eco_record_net { net } {
  if { $net != "NULL" && ![dict exists $::eco_nets [$net getName]] } {
    dict set ::eco_nets [$net getName] [layer_lengths $net]
  }
}

# A spare is free while every input but clock and scan sits on a tie net
# of its group.
proc eco_spare_is_free { inst } {
  if { [dict exists $::eco_insts [$inst getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [lsearch -exact { CLK SE SI } [[$iterm getMTerm] getName]] >= 0 } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || ![regexp {^spare_[0-9]+_(low|high)$} [$net getName]] } {
      return 0
    }
  }
  return 1
}

# Give the net at the head of a clock pin's tree, past buffers and inverters
proc eco_clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver "NULL"
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] } {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc eco_spare { role near { clocked_like "" } } {
  if { [lsearch -exact $::eco_roles $role] < 0 } {
    eco_fail "no spare role $role, only $::eco_roles"
  }
  set root ""
  if { $clocked_like != "" } {
    set register [eco_inst $clocked_like]
    if { [$register findITerm CLK] == "NULL" } {
      eco_fail "[$register getName] has no clock pin CLK"
    }
    set root [eco_clock_root [$register findITerm CLK]]
  }
  lassign [eco_centre $near] near_x near_y
  set best "NULL"
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp "^spare_\[0-9\]+_${role}\[0-9\]*\$" [$inst getName]] || ![eco_spare_is_free $inst] } {
      continue
    }
    if { $root != "" && ([$inst findITerm CLK] == "NULL" || [eco_clock_root [$inst findITerm CLK]] != $root) } {
      continue
    }
    lassign [eco_centre $inst] x y
    set distance [expr { abs($x - $near_x) + abs($y - $near_y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    eco_fail "no unused spare of role $role is left[expr { $root == "" ? "" : " on the clock of $clocked_like" }]"
  }
  $best setDoNotTouch 0
  dict set ::eco_insts [$best getName] 1
  set distance_um [expr { $best_distance / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  lappend ::eco_spares [list $role [$best getName] [eco_name $near] $distance_um]
  puts [format "ECO: spare %s for %s, %.2f um from %s" [$best getName] $role $distance_um [eco_name $near]]
  return $best
}

# Run an edit of a pin, clearing dont_touch on its nets
# The database refuses a connection change on a dont_touch net, such as a
# spare group's tie net. Spares must be taken with eco_spare, which clears
# their own flag.
proc eco_change_pin { iterm nets script } {
  set inst [$iterm getInst]
  if { [$inst isDoNotTouch] } {
    eco_fail "[$inst getName] is dont_touch; take spares with eco_spare"
  }
  foreach net $nets {
    if { $net != "NULL" && [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend ::eco_cleared_nets [$net getName]
      puts "ECO: dont_touch cleared on net [$net getName]"
    }
  }
  uplevel 1 $script
  dict set ::eco_insts [$inst getName] 1
}

proc eco_connect { inst pin net } {
  set iterm [eco_iterm $inst $pin]
  set net [eco_net $net]
  set old [$iterm getNet]
  if { $old == $net } {
    return $net
  }
  eco_record_net $old
  eco_record_net $net
  eco_change_pin $iterm [list $old $net] {
    if { $old != "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
  puts "ECO: [eco_name $iterm] from [expr { $old == "NULL" ? "no net" : [$old getName] }] to [$net getName]"
  return $net
}

proc eco_disconnect { inst pin } {
  set iterm [eco_iterm $inst $pin]
  set old [$iterm getNet]
  if { $old == "NULL" } {
    return $old
  }
  eco_record_net $old
  eco_change_pin $iterm [list $old] {
    $iterm disconnect
  }
  puts "ECO: [eco_name $iterm] off [$old getName]"
  return $old
}

proc eco_new_net { name } {
  set block [ord::get_db_block]
  if { [$block findNet $name] != "NULL" } {
    eco_fail "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  eco_record_net $net
  puts "ECO: new net $name"
  return $net
}

# Give every shape of the supply nets' special wiring, as a sorted list
proc supply_shapes { block } {
  set shapes {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] || [lsearch -exact { POWER GROUND } [$net getSigType]] < 0 } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          set layer [[$box getTechLayer] getName]
        } elseif { [$box getTechVia] != "NULL" } {
          set layer [[$box getTechVia] getName]
        } else {
          set layer [[$box getBlockVia] getName]
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Apply the change
set ::eco_cells_before [cell_states $block 1]
set ::eco_supply_before [supply_shapes $block]
puts "ECO: sourcing $::env(METAL_ECO_CHANGE)"
source $::env(METAL_ECO_CHANGE)
set block [ord::get_db_block]
set cells_before $::eco_cells_before

# Refuse an edit that reaches the base layers
# Name, master, place, orientation and placement status of every cell,
# fill, decap and taps included, must be as released.
set cells_after [cell_states $block 1]
set added {}
set removed {}
set resized {}
set moved {}
dict for { name state } $cells_after {
  if { ![dict exists $cells_before $name] } {
    lappend added "$name ([lindex $state 0])"
    continue
  }
  set before [dict get $cells_before $name]
  if { [lindex $state 0] != [lindex $before 0] } {
    lappend resized "$name ([lindex $before 0] to [lindex $state 0])"
  } elseif { $state != $before } {
    lappend moved "$name ([lrange $before 1 end] to [lrange $state 1 end])"
  }
}
dict for { name state } $cells_before {
  if { ![dict exists $cells_after $name] } {
    lappend removed "$name ([lindex $state 0])"
  }
}
set faults {}
foreach { kind names } [list added $added removed $removed resized $resized moved $moved] {
  if { [llength $names] > 0 } {
    lappend faults "[llength $names] $kind: [join [lrange $names 0 4] {, }][expr { [llength $names] > 5 ? ", ..." : "" }]"
  }
}
if { [llength $faults] > 0 } {
  puts "FAIL metal_eco_guard: the edit changes the base layers, instances [join $faults {; }]"
  exit 1
}
puts "ECO: guard passed, [dict size $cells_after] instances keep their masters and places"

# Refuse a change that removes or moves supply wiring
# A grid change may only add shapes, so the released grid stays as it is.
set supply_after [supply_shapes $block]
set removed_shapes {}
set added_shapes {}
set index 0
foreach shape $supply_after {
  while { $index < [llength $::eco_supply_before] && [lindex $::eco_supply_before $index] < $shape } {
    lappend removed_shapes [lindex $::eco_supply_before $index]
    incr index
  }
  if { $index < [llength $::eco_supply_before] && [lindex $::eco_supply_before $index] == $shape } {
    incr index
  } else {
    lappend added_shapes $shape
  }
}
lappend removed_shapes {*}[lrange $::eco_supply_before $index end]
if { [llength $removed_shapes] > 0 } {
  puts "FAIL metal_eco_guard: the edit removes or moves [llength $removed_shapes] supply shapes, such as\
    [join [lrange $removed_shapes 0 2] {, }]"
  exit 1
}
puts "ECO: [llength $added_shapes] supply shapes added, every released supply shape kept"

# Give the boxes that a special or wire shape covers, as {layer x0 y0 x1 y1}
# A via gives one box on each of its layers.
proc shape_boxes { shape via } {
  if { $via == "NULL" } {
    return [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set origin_x [expr { [$shape xMin] - [[$via getBBox] xMin] }]
  set origin_y [expr { [$shape yMin] - [[$via getBBox] yMin] }]
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr { [$box xMin] + $origin_x }] \
      [expr { [$box yMin] + $origin_y }] [expr { [$box xMax] + $origin_x }] [expr { [$box yMax] + $origin_y }]]
  }
  return $boxes
}

# Find the signal nets whose wires the new supply shapes displace
# Every new box is widened by 0.15 um and kept in 2 um buckets, and every
# wire and via of the signal nets is tested against the boxes of its layer.
# The margin is twice the spacing that the router keeps beside wide metal
# (0.072 um on M6), so that the nets on the tracks next to a displaced wire
# are rerouted too. With the spacing alone, the router found no room for
# some displaced wires between the held ones.
set displaced {}
if { [llength $added_shapes] > 0 } {
  set margin [expr { round(0.15 * [$block getDbUnitsPerMicron]) }]
  set bucket [expr { 2 * [$block getDbUnitsPerMicron] }]
  array set new_boxes {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set key [list [$net getName] [expr { [$box isVia] ? ([$box getTechVia] != "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]) : [[$box getTechLayer] getName] }] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if { [lsearch -sorted -exact $added_shapes $key] < 0 } {
          continue
        }
        if { [$box isVia] } {
          set via [expr { [$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
        } else {
          set via "NULL"
        }
        foreach item [shape_boxes $box $via] {
          lassign $item layer x0 y0 x1 y1
          set wide [list [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] [expr { $y1 + $margin }]]
          for { set i [expr { [lindex $wide 0] / $bucket }] } { $i <= [lindex $wide 2] / $bucket } { incr i } {
            for { set j [expr { [lindex $wide 1] / $bucket }] } { $j <= [lindex $wide 3] / $bucket } { incr j } {
              lappend new_boxes($layer,$i,$j) $wide
            }
          }
        }
      }
    }
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [set wire [$net getWire]] == "NULL" } {
      continue
    }
    set hit 0
    $shapes begin $wire
    while { !$hit && [$shapes next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
      } else {
        set via "NULL"
      }
      foreach item [shape_boxes $shape $via] {
        lassign $item layer x0 y0 x1 y1
        for { set i [expr { $x0 / $bucket }] } { !$hit && $i <= $x1 / $bucket } { incr i } {
          for { set j [expr { $y0 / $bucket }] } { !$hit && $j <= $y1 / $bucket } { incr j } {
            if { ![info exists new_boxes($layer,$i,$j)] } {
              continue
            }
            foreach wide $new_boxes($layer,$i,$j) {
              lassign $wide wx0 wy0 wx1 wy1
              if { $x0 < $wx1 && $wx0 < $x1 && $y0 < $wy1 && $wy0 < $y1 } {
                set hit 1
                break
              }
            }
          }
        }
        if { $hit } {
          break
        }
      }
    }
    if { $hit } {
      lappend displaced [$net getName]
      eco_record_net $net
    }
  }
  puts "ECO: [llength $displaced] signal nets have wires within reach of the new supply shapes"
}

# Check the changed nets and the pins of the touched cells
# Every changed net that has loads has exactly one driver. A net that the
# edit left with no pin is removed.
set faults {}
set removed_nets {}
foreach name [dict keys $::eco_nets] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers == 0 && $loads == 0 } {
    puts "ECO: net $name has no pin left and is removed"
    odb::dbNet_destroy $net
    lappend removed_nets $name
  } elseif { $drivers != 1 && $loads > 0 } {
    lappend faults "net $name has $drivers drivers"
  }
}
foreach name [dict keys $::eco_insts] {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] == "NULL" } {
      lappend faults "input $name/[[$iterm getMTerm] getName] is left open"
    }
  }
}
if { [llength $faults] > 0 } {
  eco_fail [join $faults {; }]
}
if { [dict size $::eco_nets] == 0 && [llength $added_shapes] == 0 } {
  eco_fail "the change script changes no net and adds no supply shape"
}

# Write the edited design and what the edit did
write_def $::env(METAL_ECO_EDITED_DEF)
set output [open $::env(METAL_ECO_CHANGES) w]
foreach spare $::eco_spares {
  puts $output [list spare {*}$spare]
}
dict for { name lengths } $::eco_nets {
  puts $output [list net $name [expr { [lsearch -exact $removed_nets $name] >= 0 ? "removed" : "kept" }] $lengths]
}
foreach name $::eco_cleared_nets {
  puts $output [list cleared $name]
}
foreach name { VDD VSS } {
  set count 0
  foreach shape $added_shapes {
    if { [lindex $shape 0] == $name } {
      incr count
    }
  }
  if { $count > 0 } {
    puts $output [list supply $name $count]
  }
}
close $output

# List what stays dont_touch, which a session from the DEF must set again
set output [open $::env(METAL_ECO_DONT_TOUCH) w]
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    puts $output [list inst [$inst getName]]
  }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    puts $output [list net [$net getName]]
  }
}
close $output
puts "ECO: [llength $::eco_spares] spares taken, [dict size $::eco_nets] nets changed, [llength $added_shapes] supply shapes added"
