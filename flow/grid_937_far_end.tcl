# Far-end supply stacks of the 937.5 MHz grade

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] macro_rows.tcl]

set far_block [ord::get_db_block]
set far_tech [[ord::get_db] getTech]
set far_dbu [$far_block getDbUnitsPerMicron]

proc far_units { nanometres } {
  return [expr { round($nanometres * [[ord::get_db_block] getDbUnitsPerMicron] / 1000.0) }]
}

# Set the stack's place and the piece's size, in nm
# The stack stands 0.5 um inside the row's far end, so that its landings keep
# about 0.4 um from the macro's edge and the pin face.
set far_inset 500
set far_landing_half 198
set far_piece_half 144
set far_piece_clearance 300
set far_stack_clearance 100

# Take release 1.3's stack vias from the block
# The new stacks use the same cut arrays and landings, so they fit the same
# width bounds and take the same M6 tracks as the stacks beside the centre line.
set far_vias {}
foreach name { axum_stack_v45 axum_stack_v56 axum_stack_v67 axum_stack_v78 } {
  set via [$far_block findVia $name]
  if { $via == "NULL" } {
    utl::error FLW 982 "The block has no via $name. The far-end stacks extend release 1.3's supply stacks, which must be in the block first."
  }
  lappend far_vias $via
}
set far_top_via [lindex $far_vias end]

# Give a net's special shapes on one layer that touch a box, as {x0 y0 x1 y1}
# lists, via shapes included
proc far_net_boxes { net layer window } {
  lassign $window wx0 wy0 wx1 wy1
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set shapes [$box getViaBoxes]
      } else {
        set shapes [list $box]
      }
      foreach shape $shapes {
        if { [[$shape getTechLayer] getName] != $layer } {
          continue
        }
        if { [$shape xMax] < $wx0 || [$shape xMin] > $wx1 || [$shape yMax] < $wy0 || [$shape yMin] > $wy1 } {
          continue
        }
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# Give the centres of a net's vias of one kind that lie in a box
proc far_via_centres { net via window } {
  lassign $window wx0 wy0 wx1 wy1
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] || [$box getBlockVia] == "NULL" || [[$box getBlockVia] getName] != [$via getName] } {
        continue
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { $x >= $wx0 && $x <= $wx1 && $y >= $wy0 && $y <= $wy1 } {
        lappend centres [list $x $y]
      }
    }
  }
  return $centres
}

proc far_overlap { a b gap } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap }]
}

# Place the stacks and pieces
# Each row gets a second stack near the end away from its own strap, and an
# M8 piece back to release 1.3's stack, whose piece and V8 cuts carry the
# current on to the strap.
set far_count 0
set far_faults {}
foreach inst [payload_macros] {
  set macro [$inst getBBox]
  set window [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]]

  foreach net_name { VDD VSS } {
    set net [$far_block findNet $net_name]
    set other [$far_block findNet [expr { $net_name == "VDD" ? "VSS" : "VDD" }]]
    set straps [far_net_boxes $net M9 $window]
    set near_stacks [far_via_centres $net $far_top_via $window]
    set other_shapes {}
    foreach layer { M4 V4 M5 V5 M6 V6 M7 V7 M8 } {
      dict set other_shapes $layer [far_net_boxes $other $layer $window]
    }

    # Find the macro's own supply rows of the net
    set rows [macro_supply_rows $inst $net_name]

    set swire [odb::dbSWire_create $net ROUTED]
    foreach row $rows {
      lassign $row row_x0 row_y0 row_x1 row_y1
      set centre_x [expr { ($row_x0 + $row_x1) / 2 }]
      set y [expr { ($row_y0 + $row_y1) / 2 }]
      set where "[$inst getName] $net_name row at y [expr { $y / double($far_dbu) }]"

      # Find the row's own strap, nearest the centre line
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
        lappend far_faults "$where has no strap above it"
        continue
      }
      set side [expr { ([lindex $strap 0] + [lindex $strap 2]) / 2 < $centre_x ? 1 : -1 }]

      # Find release 1.3's stack on the row, between the strap and the centre line
      set near ""
      foreach centre $near_stacks {
        lassign $centre x stack_y
        if { $stack_y == $y && ($x - $centre_x) * $side < 0 } {
          set near $x
        }
      }
      if { $near == "" } {
        lappend far_faults "$where has no stack of release 1.3 beside its centre line"
        continue
      }

      # Place the stack inside the far end, clear of the other net's shapes
      set stack_x [expr { $side > 0 ? $row_x1 - [far_units $far_inset] : $row_x0 + [far_units $far_inset] }]
      set landing [far_units $far_landing_half]
      set footprint [list [expr { $stack_x - $landing }] [expr { $y - [far_units $far_piece_half] }] \
        [expr { $stack_x + $landing }] [expr { $y + [far_units $far_piece_half] }]]
      set blocked 0
      foreach layer { M4 V4 M5 V5 M6 V6 M7 V7 } {
        foreach box [dict get $other_shapes $layer] {
          if { [far_overlap $footprint $box [far_units $far_stack_clearance]] } {
            lappend far_faults "$where: the far-end stack meets the other net's $layer at $box"
            set blocked 1
            break
          }
        }
      }
      if { $blocked } {
        continue
      }

      # Check the piece against the other net's M8
      # Pieces of the other net on the neighbouring rows lie 0.48 um away, so
      # a shape within 0.3 um is off its own row.
      set piece [list [expr { min($near, $stack_x - $landing) }] [expr { $y - [far_units $far_piece_half] }] \
        [expr { max($near, $stack_x + $landing) }] [expr { $y + [far_units $far_piece_half] }]]
      foreach box [dict get $other_shapes M8] {
        if { [far_overlap $piece $box [far_units $far_piece_clearance]] } {
          lappend far_faults "$where: the piece comes within [expr { $far_piece_clearance / 1000.0 }] um of the other net's M8 at $box"
          set blocked 1
          break
        }
      }
      if { $blocked } {
        continue
      }

      # Add the stack and the piece
      foreach via $far_vias {
        odb::dbSBox_create $swire $via $stack_x $y STRIPE
      }
      odb::dbSBox_create $swire [$far_tech findLayer M8] {*}$piece STRIPE
      incr far_count
    }
  }
}
if { [llength $far_faults] > 0 } {
  utl::error FLW 983 "Far-end stacks: [join $far_faults {; }]"
}
puts "Far-end stacks: $far_count stacks and pieces on [llength [payload_macros]] macros"
