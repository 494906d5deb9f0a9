# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]

# Add the spare groups first, so that their flops join the chains
source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set buffer_master [find_master BUFx4f_ASAP7_75t_R]
set enable_fanout 24

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Tell a buffer, or with inverters allowed a repeater, by its one input and output
proc is_buffer { inst { inverters 0 } } {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    } elseif { [$iterm isOutputSignal] } {
      incr outputs
    }
  }
  set pattern [expr { $inverters ? {^(BUF|HB|INV)} : {^(BUF|HB)} }]
  return [expr { $inputs == 1 && $outputs == 1 && [regexp $pattern [[$inst getMaster] getName]] }]
}

# Tell whether a net comes from an input port, through buffers or inverters
proc from_port { net } {
  for { set depth 0 } { $depth < 4 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [net_driver $net]
    if { $driver == "NULL" || ![is_buffer [$driver getInst] 1] } {
      return 0
    }
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "NULL" } {
      return 0
    }
  }
  return 0
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if { [is_scan_flop [$inst getMaster]] } {
    lappend flops $inst
  }
}

# Follow a net through buffers and inverters to a lone flop D pin
proc lone_flop_load { net } {
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || [llength [$net getBTerms]] > 0 } {
      return "NULL"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if { [is_scan_flop [$inst getMaster]] && [[$load getMTerm] getName] == "D" } {
      return $inst
    }
    if { ![is_buffer $inst 1] } {
      return "NULL"
    }
    set net [[output_iterm $inst] getNet]
    if { $net == "NULL" } {
      return "NULL"
    }
  }
  return "NULL"
}

# Pair each synchronizer's first stage with its second
# A first stage takes an input port and drives one flop alone. Its second
# stage follows it in the chain, so no chain ends on a first stage and the
# first stage still drives nothing but its second stage.
set second_of [dict create]
foreach inst $flops {
  set output [[$inst findITerm QN] getNet]
  set data [[$inst findITerm D] getNet]
  if { $output == "NULL" || $data == "NULL" || ![from_port $data] } {
    continue
  }
  set second [lone_flop_load $output]
  if { $second != "NULL" } {
    dict set second_of $inst $second
  }
}
set seconds [dict values $second_of]
puts "Scan: [llength $flops] flops, [dict size $second_of] synchronizer first stages"
dict for { first second } $second_of {
  puts "Scan: [$second getName] follows [$first getName]"
}

# Build units of one flop or one synchronizer pair
set units {}
foreach inst $flops {
  if { [lsearch -exact $seconds $inst] >= 0 } {
    continue
  }
  lassign [center $inst] x y
  if { [dict exists $second_of $inst] } {
    lappend units [list $x $y [list $inst [dict get $second_of $inst]]]
  } else {
    lappend units [list $x $y [list $inst]]
  }
}

# Cut the core into columns of equal flop count, west to east
set units [lsort -integer -index 0 $units]
set total [llength $flops]
set columns {}
set column {}
set filled 0
set chain 0
foreach unit $units {
  lappend column $unit
  incr filled [llength [lindex $unit 2]]
  if { $chain < $chain_count - 1 && $filled >= round(($chain + 1) * $total / double($chain_count)) } {
    lappend columns $column
    set column {}
    incr chain
  }
}
lappend columns $column

# Order each column north in its west half and south in its east half
# Both ends of a chain then lie at the south edge, near its scan pins.
set chains {}
foreach column $columns {
  set half [expr { [llength $column] / 2 }]
  set west [lsort -integer -index 1 [lrange $column 0 [expr { $half - 1 }]]]
  set east [lsort -integer -decreasing -index 1 [lrange $column $half end]]
  set order {}
  foreach unit [concat $west $east] {
    lappend order {*}[lindex $unit 2]
  }
  lappend chains $order
}

# Find the net behind an input port's buffer, adding the buffer if it lacks one
# Port buffering passed over the scan inputs, which drove nothing then, and
# scan_en, which is held by case analysis.
proc port_input_net { name } {
  upvar block block buffer_master buffer_master
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    set buffer_net [[output_iterm [[lindex $loads 0] getInst]] getNet]
    if { $buffer_net != "NULL" } {
      return $buffer_net
    }
  }
  set plain [string map { [ _ ] {} } $name]
  set buffer_net [odb::dbNet_create $block "${plain}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "${plain}_buffer"]
  [$buffer findITerm A] connect $net
  [output_iterm $buffer] connect $buffer_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  return $buffer_net
}

# Drive an output port from a net, through its port buffer if it has one
proc drive_port { name net } {
  upvar block block buffer_master buffer_master
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block $name]
    $bterm connect $port_net
  }
  set driver [net_driver $port_net]
  if { $driver != "NULL" && [is_buffer [$driver getInst]] } {
    set buffer [$driver getInst]
  } else {
    if { $driver != "NULL" } {
      $driver disconnect
    }
    set plain [string map { [ _ ] {} } $name]
    set buffer [odb::dbInst_create $block $buffer_master "${plain}_buffer"]
    [output_iterm $buffer] connect $port_net
    set box [lindex [$bterm getBPins] 0]
    set box [$box getBBox]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
  }
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# Stitch the chains
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach order $chains {
  set previous [port_input_net "scan_in\[$index\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if { [$output getNet] == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    set previous [$output getNet]
  }
  drive_port "scan_out\[$index\]" $previous
  puts $record "chain $index [llength $order] scan_in\[$index\] [join [lmap inst $order { $inst getName }]] scan_out\[$index\]"
  puts [format "Scan: chain %2d, %4d flops" $index [llength $order]]
  incr index
}
close $record

# Remove the tie cells that drove the scan outputs
foreach inst [$block getInsts] {
  set output [output_iterm $inst]
  if { $output == "NULL" || ![regexp {^TIE} [[$inst getMaster] getName]] || [regexp {^spare_} [$inst getName]] } {
    continue
  }
  set net [$output getNet]
  if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1 } {
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}

# Buffer scan_en by chain
# Each group of flops along a chain gets its own buffer at the group's center,
# and each chain's buffers hang on one chain buffer at their center.
set enable_root [port_input_net scan_en]
set index 0
foreach order $chains {
  set chain_net [odb::dbNet_create $block "scan_enable_chain_$index"]
  set chain_buffer [odb::dbInst_create $block $buffer_master "scan_enable_chain_buffer_$index"]
  set group_centers {}
  for { set first 0 } { $first < [llength $order] } { incr first $enable_fanout } {
    set group [lrange $order $first [expr { $first + $enable_fanout - 1 }]]
    set group_net [odb::dbNet_create $block "scan_enable_${index}_$first"]
    set group_buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${index}_$first"]
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      set enable [$inst findITerm SE]
      $enable disconnect
      $enable connect $group_net
      lassign [center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr { $sum_x / [llength $group] }]
    set y [expr { $sum_y / [llength $group] }]
    lappend group_centers [list $x $y]
    $group_buffer setLocation $x $y
    $group_buffer setPlacementStatus PLACED
    [output_iterm $group_buffer] connect $group_net
    [$group_buffer findITerm A] connect $chain_net
  }
  set x [expr { round([::tcl::mathop::+ {*}[lmap point $group_centers { lindex $point 0 }]] / double([llength $group_centers])) }]
  set y [expr { round([::tcl::mathop::+ {*}[lmap point $group_centers { lindex $point 1 }]] / double([llength $group_centers])) }]
  $chain_buffer setLocation $x $y
  $chain_buffer setPlacementStatus PLACED
  [output_iterm $chain_buffer] connect $chain_net
  [$chain_buffer findITerm A] connect $enable_root
  incr index
}
puts "Scan: scan_en reaches [llength $flops] flops through $index chain buffers"
