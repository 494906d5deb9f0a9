# Scan chains of the final database

source [file join [file dirname [info script]] common.tcl]

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Follow a net back through buffers and inverters to the port or flop that drives it
# Hold repair may have put buffers into a chain after stitching.
proc scan_source { net } {
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return [list none ""]
    }
    set inst [$driver getInst]
    if { [is_scan_flop [$inst getMaster]] } {
      return [list flop $inst]
    }
    if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      return [list cell $inst]
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return [list none ""]
}

# Name an instance as the netlist does, without the database's escapes
proc netlist_name { inst } {
  return [string map { \\ {} } [$inst getName]]
}

proc describe { source } {
  lassign $source kind object
  switch $kind {
    port { return "port $object" }
    flop - cell { return "$kind [netlist_name $object]" }
    default { return "no driver" }
  }
}

# Link every scan flop to the flop or port ahead of it
set flops {}
set next [dict create]
foreach inst [$block getInsts] {
  if { ![is_scan_flop [$inst getMaster]] } {
    continue
  }
  lappend flops $inst
  set source [scan_source [[$inst findITerm SI] getNet]]
  lassign $source kind object
  if { $kind == "flop" } {
    set key [netlist_name $object]
  } elseif { $kind == "port" } {
    set key $object
  } else {
    utl::error FLW 920 "Scan input of [netlist_name $inst] comes from [describe $source]."
  }
  if { [dict exists $next $key] } {
    utl::error FLW 921 "$key feeds the scan inputs of [dict get $next $key] and [netlist_name $inst]."
  }
  dict set next $key [netlist_name $inst]
}

# Walk each chain from its scan_in port to its scan_out port
set chain_file [open $::env(VIEW_CHAINS) w]
set listed 0
set lengths {}
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
  set key "scan_in\[$chain\]"
  set order {}
  while { [dict exists $next $key] } {
    set key [dict get $next $key]
    lappend order $key
    if { [llength $order] > [llength $flops] } {
      utl::error FLW 925 "Chain $chain runs in a loop."
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_out == "NULL" } {
    utl::error FLW 922 "Chain $chain has no scan_out port."
  }
  set source [scan_source [$scan_out getNet]]
  if { [lindex $source 0] != "flop" || [netlist_name [lindex $source 1]] != [lindex $order end] } {
    utl::error FLW 923 "scan_out\[$chain\] comes from [describe $source], not from the chain's last flop."
  }
  puts $chain_file "chain $chain [llength $order] scan_in\[$chain\] [join $order] scan_out\[$chain\]"
  puts [format "Scan: chain %2d, %4d flops" $chain [llength $order]]
  incr listed [llength $order]
  lappend lengths [llength $order]
}

# List the spare flops, which hold no function until a metal-only change uses one
set spares [lsort [lmap inst $flops { expr { [regexp {^spare_[0-9]+_} [$inst getName]] ? [netlist_name $inst] : [continue] } }]]
puts $chain_file "spares [llength $spares] [join $spares]"
close $chain_file
puts "Scan: [llength $spares] spare flops"
if { $chain == 0 } {
  utl::error FLW 924 "The design has no scan_in ports."
}
puts "Scan: $chain chains of [::tcl::mathfunc::min {*}$lengths] to [::tcl::mathfunc::max {*}$lengths] flops\
  hold $listed of [llength $flops] scan flops"
puts "Wrote $::env(VIEW_CHAINS)"
