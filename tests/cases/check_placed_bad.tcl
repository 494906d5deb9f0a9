# Broken floorplan and scan for the placed-design check

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route signals on M8
set ::env(MAX_ROUTING_LAYER) M8

# Stretch the die 2 um to the east
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr { [$die xMax] + 2 * $dbu }] [$die yMax]]

# Lay a wide M8 strap across the first macro
set macro [lindex [payload_macros] 0]
set box [$macro getBBox]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer M8] [expr { [$box xMin] - $dbu }] \
  [expr { [$box yMin] + $dbu }] [expr { [$box xMax] + $dbu }] [expr { [$box yMin] + 2 * $dbu }] STRIPE

# Lay a VSS stack piece on a VDD supply row of the last macro
set macro [lindex [payload_macros] end]
set box [$macro getBBox]
set row_y ""
foreach mterm [[$macro getMaster] getMTerms] {
  if { [$mterm getName] != "VDD" || $row_y != "" } {
    continue
  }
  set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set rect [odb::Rect]
  $rect init [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]
  [$macro getTransform] apply $rect
  set row_y [expr { ([$rect yMin] + [$rect yMax]) / 2 }]
}
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer M8] [expr { [$box xMin] + $dbu / 5 }] \
  [expr { $row_y - 144 * $dbu / 1000 }] [expr { [$box xMin] + 3 * $dbu / 5 }] [expr { $row_y + 144 * $dbu / 1000 }] STRIPE
puts "check_placed_bad: VSS piece on a VDD row of [$macro getName]"

# Turn the first south macro to R0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" && [$inst getOrient] == "MX" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# Move dispatch_valid[0] to the north edge
set pin [lindex [[$block findBTerm "dispatch_valid\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 20000 [expr { [$die yMax] - 96 }] 20024 [$die yMax]

if { $::check_stage == "floorplan" } {
  # Drop a tenth of the logic cells, so the floorplan is too large
  set dropped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { $dropped < 1500 && [regexp {^(AO|OA|AND|OR|NAND|NOR)} $name] } {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
} else {
  # Cut chain 3 after its first flop, behind the port buffer
  set nets [list [[$block findBTerm "scan_in\[3\]"] getNet]]
  set flop ""
  while { $flop == "" && [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" } {
        set flop [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  [$flop findITerm QN] disconnect

  # Put a cell into a macro keep-out
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      set macro_box [$inst getBBox]
      break
    }
  }
  foreach inst [$block getInsts] {
    if { [regexp {^NAND2} [[$inst getMaster] getName]] } {
      $inst setLocation [expr { [$macro_box xMin] - 108 }] [$macro_box yMin]
      break
    }
  }
}

# Shift the first north macro onto its neighbour
set north {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" && [$inst getOrient] == "R0" } {
    lappend north $inst
  }
}
set moved [lindex $north 0]
set location [$moved getLocation]
$moved setPlacementStatus PLACED
$moved setLocation [expr { [lindex $location 0] + 8000 }] [lindex $location 1]
$moved setPlacementStatus FIRM

# Take the supply off one cell
foreach inst [$block getInsts] {
  if { [regexp {^NOR2} [[$inst getMaster] getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] == "POWER" } {
        $iterm disconnect
      }
    }
    break
  }
}

# Give a spare gate a logic input and clear its dont_touch
if { $::check_stage == "placed" } {
  set spare [$block findInst spare_03_nand0]
  $spare setDoNotTouch 0
  [$block findNet spare_03_low] setDoNotTouch 0
  set input [$spare findITerm A]
  $input disconnect
  $input connect [[$block findBTerm "dispatch_valid\[1\]"] getNet]
}
