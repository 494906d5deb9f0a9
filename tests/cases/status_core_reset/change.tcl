# Miss hold off at reset, core reset in STATUS
# MISS_HOLD_ENABLE now resets to 0, and STATUS bit 18 reads the core reset as a
# register on reg_clk takes it at each register-clock edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name { object } {
  return [string map { \\ "" } [$object getName]]
}

proc find_register { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first "$name\$" [plain_name $inst]] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 970 "Register $name matches [llength $found] instances."
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 971 "Pin [plain_name $inst]/$pin has no net."
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Trace a net back past the buffers that repair put in front of it
proc source_of { net } {
  while { [set inst [driver_of $net]] != "NULL" && [is_buffer $inst] } {
    set net [pin_net $inst A]
  }
  return $net
}

# List a net and the nets that buffers copy it to
proc copies_of { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_buffer $inst] } {
        lappend nets [pin_net $inst Y]
      }
    }
  }
  return $nets
}

# List the cells of a master family that read any of the nets, with the pin
proc readers { nets family } {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match "${family}*" [[$inst getMaster] getName]] } {
        lappend found [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# List the nets that carry the inverse of a net
proc inverses_of { net } {
  set nets {}
  foreach reader [readers [copies_of $net] INV] {
    lappend nets {*}[copies_of [pin_net [lindex $reader 0] Y]]
  }
  if { [llength $nets] == 0 } {
    utl::error FLW 972 "No inverter reads [plain_name $net]."
  }
  return $nets
}

proc distance { first second } {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr { hypot($x1 - $x0, $y1 - $y0) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Find the next-state gates of MISS_HOLD_ENABLE
# The flop's D gate holds QN while the enable is low, and its B input comes
# from the gate that ORs the register reset with write data bit 0.
set enable_flop [find_register control_registers.miss_hold_enable]
set hold_gate [driver_of [pin_net $enable_flop D]]
if { ![string match OAI21* [[$hold_gate getMaster] getName]]
     || [source_of [pin_net $hold_gate A2]] != [pin_net $enable_flop QN] } {
  utl::error FLW 975 "[plain_name $hold_gate] does not hold MISS_HOLD_ENABLE."
}
set value_gate [driver_of [pin_net $hold_gate B]]
if { ![string match OAI21* [[$value_gate getMaster] getName]]
     || [source_of [pin_net $value_gate B]] != [source_of [pin_net $hold_gate A1]] } {
  utl::error FLW 976 "[plain_name $value_gate] is not the value gate of MISS_HOLD_ENABLE."
}
set data_low [pin_net [find_register axi_lite_slave.write_data\[0\]] QN]

# Tell the write data from the reset on the value gate's OR inputs
set reset_net ""
foreach pin { A1 A2 } {
  set net [pin_net $value_gate $pin]
  set trace $net
  while { [set inst [driver_of $trace]] != "NULL" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
    set trace [pin_net $inst A]
  }
  if { $trace != $data_low } {
    lappend reset_net $net
  }
}
if { [llength $reset_net] != 1 } {
  utl::error FLW 977 "[plain_name $value_gate] has no single register reset input."
}
puts "change: MISS_HOLD_ENABLE value gate [plain_name $value_gate], reset net [plain_name $reset_net]"

# Reset MISS_HOLD_ENABLE to 0
# The NOR of the reset and the inverted write data replaces both OR inputs.
set enable_nor [eco_spare nor [$value_gate getName]]
set enable_value [eco_new_net eco_miss_hold_value]
eco_connect [$enable_nor getName] A [$reset_net getName]
eco_connect [$enable_nor getName] B [$data_low getName]
eco_connect [$enable_nor getName] Y [$enable_value getName]
eco_connect [$value_gate getName] A1 [$enable_value getName]
eco_connect [$value_gate getName] A2 [$enable_value getName]
puts [format "change: %s gives MISS_HOLD_ENABLE its new next value, %.1f um from %s" \
  [plain_name $enable_nor] [distance $enable_nor $value_gate] [plain_name $value_gate]]

# Find the STATUS select from the read term of thread 0 held
# The held bit is ANDed with the select in a two-pin group of its read gate.
set found {}
foreach reader [readers [inverses_of [pin_net [find_register fairness.hold\[0\]] QN]] AOI] {
  lassign $reader gate pin
  set partners [lmap iterm [$gate getITerms] {
    set name [[$iterm getMTerm] getName]
    expr { [string index $name 0] == [string index $pin 0] && $name != $pin ? [$iterm getNet] : [continue] }
  }]
  if { [llength $partners] == 1 } {
    lappend found [lindex $partners 0]
  }
}
if { [llength $found] != 1 } {
  utl::error FLW 978 "Thread 0 held is read with [llength $found] selects."
}
set select [lindex $found 0]
puts "change: STATUS select [plain_name $select]"

# Find the read gate of bit 18
# SCRATCH bit 18 and its select form one pin pair of an AOI22 in the cone of
# the read data register.
set data_flop [find_register axi_lite_slave.axi_rdata\[18\]]
set cone [list [pin_net $data_flop D]]
for { set index 0 } { $index < [llength $cone] && $index < 40 } { incr index } {
  set inst [driver_of [lindex $cone $index]]
  if { $inst != "NULL" && ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend cone [$iterm getNet]
      }
    }
  }
}
set found {}
foreach reader [readers [inverses_of [pin_net [find_register control_registers.scratch\[18\]] QN]] AOI22] {
  lassign $reader gate pin
  if { [lsearch -exact $cone [pin_net $gate Y]] >= 0 } {
    lappend found $reader
  }
}
if { [llength $found] != 1 } {
  utl::error FLW 979 "SCRATCH bit 18 reaches axi_rdata\[18\] through [llength $found] AOI22 gates."
}
lassign [lindex $found 0] read_gate scratch_pin
set group [string index $scratch_pin 0]
set scratch_true [pin_net $read_gate $scratch_pin]
set scratch_select [pin_net $read_gate [expr { [string index $scratch_pin 1] == 1 ? "${group}2" : "${group}1" }]]
puts "change: bit 18 read gate [plain_name $read_gate]"

# Find the core reset
# Stage 2 of the synchronizer is ORed with scan_mode, its bypass, which is
# low in functional mode, so the OR output is the core reset there.
set stage [find_register core_reset_sync.stage2]
set scan_mode [[$block findBTerm scan_mode] getNet]
set core_reset ""
foreach reader [readers [inverses_of [pin_net $stage QN]] OR2] {
  set gate [lindex $reader 0]
  if { [source_of [pin_net $gate A]] == $scan_mode || [source_of [pin_net $gate B]] == $scan_mode } {
    lappend core_reset [pin_net $gate Y]
  }
}
if { [llength $core_reset] != 1 } {
  utl::error FLW 980 "[llength $core_reset] core reset nets after [plain_name $stage]."
}
puts "change: core reset net [plain_name $core_reset]"

# Take the free spare flop on the register clock nearest the read gate
set status_flop [eco_spare ff [$read_gate getName] [$data_flop getName]]
puts [format "change: %s on the register clock, %.1f um from the read gate" [$status_flop getName] \
  [distance $status_flop $read_gate]]

# Register the core reset
eco_connect [$status_flop getName] D [$core_reset getName]

# Invert QN, which keeps feeding the scan chain
set status_low [[$status_flop findITerm QN] getNet]
if { $status_low == "NULL" } {
  set status_low [eco_new_net eco_core_in_reset_n]
  eco_connect [$status_flop getName] QN [$status_low getName]
}
set status_inverter [eco_spare inv [$read_gate getName]]
set status_bit [eco_new_net eco_core_in_reset]
eco_connect [$status_inverter getName] A [$status_low getName]
eco_connect [$status_inverter getName] Y [$status_bit getName]

# OR the status term into bit 18
# The AO22 takes over the scratch pair, and the read gate's pair then reads
# its output on both pins.
set status_or [eco_spare ao22 [$read_gate getName]]
set read_term [eco_new_net eco_status_bit18]
eco_connect [$status_or getName] A1 [$scratch_select getName]
eco_connect [$status_or getName] A2 [$scratch_true getName]
eco_connect [$status_or getName] B1 [$select getName]
eco_connect [$status_or getName] B2 [$status_bit getName]
eco_connect [$status_or getName] Y [$read_term getName]
eco_connect [$read_gate getName] ${group}1 [$read_term getName]
eco_connect [$read_gate getName] ${group}2 [$read_term getName]
puts [format "change: %s and %s read the core reset into STATUS bit 18, %.1f and %.1f um from the read gate" \
  [plain_name $status_inverter] [plain_name $status_or] [distance $status_inverter $read_gate] \
  [distance $status_or $read_gate]]
