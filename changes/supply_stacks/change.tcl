# Supply stacks at the macros' centre lines

# The change adds special wiring of VDD and VSS alone, found from each
# macro's own supply pins and the M9 straps above it. The metal-only stage
# reroutes the signal wires that it displaces.

set stack_block [ord::get_db_block]
set stack_tech [[ord::get_db] getTech]
set stack_dbu [$stack_block getDbUnitsPerMicron]

# Place each stack 300 nm from the row's centre line towards the row's own
# strap. The VDD and VSS stacks of neighbouring rows then sit on either side
# of the centre line, so that no VDD and VSS M8 pieces run side by side on
# neighbouring rows.
set stack_offset 300
set piece_half 144
set v8_pitch 114
set v8_half 20
set v8_spacing 57

proc stack_nm { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron] / 1000.0) }]
}

# Make a block via from a list of {layer x0 y0 x1 y1} boxes in nm
proc stack_via { name boxes } {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if { $via != "NULL" } {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    if { $tech_layer == "NULL" } {
      utl::error FLW 980 "No layer $layer for via $name."
    }
    odb::dbBox_create $via $tech_layer [stack_nm $x0] [stack_nm $y0] [stack_nm $x1] [stack_nm $y1]
  }
  return $via
}

proc cut_boxes { layer xs ys half_x half_y } {
  set boxes {}
  foreach x $xs {
    foreach y $ys {
      lappend boxes [list $layer [expr { $x - $half_x }] [expr { $y - $half_y }] \
        [expr { $x + $half_x }] [expr { $y + $half_y }]]
    }
  }
  return $boxes
}

# Stack vias, in nm about the stack's centre on its row
# The landings keep the kit stack's four cut columns and widths, under
# 0.48 um on M5 and 0.64 um on M7. M5 and M6 keep its height too, so the new
# stacks take the same horizontal tracks as the stacks under the straps and
# leave the wires that cross the macros on M6 their room. M7 runs north to
# south and grows to 282 nm for three rows of V7 cuts.
set columns { -171 -57 57 171 }
set stack_vias [list \
  [stack_via axum_stack_v45 [list {M4 -194 -48 194 48} {*}[cut_boxes V4 $columns {0} 12 12] {M5 -194 -27 194 27}]] \
  [stack_via axum_stack_v56 [list {M5 -194 -27 194 27} {*}[cut_boxes V5 $columns {0} 12 16] {M6 -198 -27 198 27}]] \
  [stack_via axum_stack_v67 [list {M6 -198 -27 198 27} {*}[cut_boxes V6 $columns {0} 16 16] {M7 -187 -141 187 141}]] \
  [stack_via axum_stack_v78 [list {M7 -187 -141 187 141} {*}[cut_boxes V7 $columns {-114 0 114} 16 16] {M8 -198 -144 198 144}]]]
set v89 [stack_via axum_stack_v89 [list {M8 -20 -20 20 20} {V8 -20 -20 20 20} {M9 -20 -20 20 20}]]

# Give the boxes of a net's special wiring on one layer, or its cuts, as
# {x0 y0 x1 y1} lists
proc special_boxes { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        if { [[$box getTechLayer] getName] == $layer } {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      foreach shape [$box getViaBoxes] {
        if { [[$shape getTechLayer] getName] == $layer } {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return $boxes
}

# Give a macro's supply rows of one net in die coordinates
proc supply_rows { inst net_name } {
  set rows {}
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getName] != $net_name } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] != "M4" } {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend rows [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $rows
}

proc boxes_overlap { a b { gap 0 } } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap }]
}

# Place the stacks and pieces
set stack_count 0
set v8_count 0
set stack_faults {}
foreach inst [payload_macros] {
  foreach net_name { VDD VSS } {
    set net [$stack_block findNet $net_name]
    set other [$stack_block findNet [expr { $net_name == "VDD" ? "VSS" : "VDD" }]]
    set straps [special_boxes $net M9]
    set macro_box [$inst getBBox]
    set cuts {}
    foreach cut [special_boxes $net V8] {
      if { [boxes_overlap $cut [list [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [$macro_box yMax]]] } {
        lappend cuts $cut
      }
    }
    set other_m8 [special_boxes $other M8]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach row [supply_rows $inst $net_name] {
      lassign $row row_x0 row_y0 row_x1 row_y1
      set centre_x [expr { ($row_x0 + $row_x1) / 2 }]
      set y [expr { ($row_y0 + $row_y1) / 2 }]

      # The row's own strap: the M9 box of its net over the row, nearest
      # the centre line
      set strap ""
      foreach box $straps {
        lassign $box x0 y0 x1 y1
        if { $x0 >= $row_x0 && $x1 <= $row_x1 && $y0 <= $y && $y1 >= $y } {
          if { $strap == "" || abs(($x0 + $x1) / 2 - $centre_x) < abs(([lindex $strap 0] + [lindex $strap 2]) / 2 - $centre_x) } {
            set strap $box
          }
        }
      }
      if { $strap == "" } {
        lappend stack_faults "[$inst getName] $net_name row at y [expr { $y / double($stack_dbu) }] has no strap above it"
        continue
      }
      lassign $strap strap_x0 - strap_x1 -

      # Stack beside the centre line, towards the strap
      set side [expr { $strap_x1 <= $centre_x ? -1 : 1 }]
      set stack_x [expr { $centre_x + $side * [stack_nm $stack_offset] }]
      foreach via $stack_vias {
        odb::dbSBox_create $swire $via $stack_x $y STRIPE
      }
      incr stack_count

      # M8 piece from the stack over the whole strap
      set landing [stack_nm 198]
      if { $side < 0 } {
        set piece [list $strap_x0 [expr { $y - [stack_nm $piece_half] }] [expr { $stack_x + $landing }] \
          [expr { $y + [stack_nm $piece_half] }]]
      } else {
        set piece [list [expr { $stack_x - $landing }] [expr { $y - [stack_nm $piece_half] }] $strap_x1 \
          [expr { $y + [stack_nm $piece_half] }]]
      }
      foreach box $other_m8 {
        if { [boxes_overlap $piece $box [stack_nm 1000]] && [lindex $box 0] < [lindex $piece 2] \
            && [lindex $box 2] > [lindex $piece 0] } {
          lappend stack_faults "[$inst getName] $net_name piece at y [expr { $y / double($stack_dbu) }] runs within 1 um of the other net's M8 at $box"
          break
        }
      }
      odb::dbSBox_create $swire [$stack_tech findLayer M8] {*}$piece STRIPE

      # V8 cuts under the strap, clear of the released stack's cuts
      set pitch [stack_nm $v8_pitch]
      set half [stack_nm $v8_half]
      set clear [stack_nm $v8_spacing]
      for { set x [expr { $strap_x0 + [stack_nm 40] }] } { $x + $half <= $strap_x1 - [stack_nm 20] } { incr x $pitch } {
        foreach dy [list -$pitch 0 $pitch] {
          set cut [list [expr { $x - $half }] [expr { $y + $dy - $half }] [expr { $x + $half }] [expr { $y + $dy + $half }]]
          set free 1
          foreach old $cuts {
            if { [boxes_overlap $cut $old $clear] } {
              set free 0
              break
            }
          }
          if { $free } {
            odb::dbSBox_create $swire $v89 $x [expr { $y + $dy }] STRIPE
            incr v8_count
          }
        }
      }
    }
  }
}
if { [llength $stack_faults] > 0 } {
  utl::error FLW 981 "Supply stacks: [join $stack_faults {; }]"
}
puts "Supply stacks: $stack_count stacks and pieces, $v8_count V8 cuts on [llength [payload_macros]] macros"
