# Scan shift check on a stitched netlist

source [file join [file dirname [info script]] check_common.tcl]

set name scan_check
if { [llength $argv] != 3 } {
  fail_check $name "usage: scan_check.tcl WORK NETLIST CHAINS"
}
lassign $argv work netlist chain_file
require_env $name { SIM_GATE_COMMAND KIT_MODELS MACRO_MODEL }
set testbench [file join [file dirname [info script]] scan_check_tb.sv]
foreach path [list $netlist $chain_file $::env(MACRO_MODEL) $testbench] {
  require_file $name $path
}
set models [kit_models $name $::env(KIT_MODELS)]
file mkdir $work

# Read the chain order
# Each line reads: chain N LENGTH scan_in[N] FLOP... scan_out[N]
# The views' file ends with a line that lists the spare flops, which the chains hold too.
set chains [dict create]
set input [open $chain_file r]
set line_number 0
while { [gets $input line] >= 0 } {
  incr line_number
  if { [string trim $line] == "" } {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  lassign $words keyword index length first
  if { $keyword == "spares" } {
    continue
  }
  set flops [lrange $words 4 end-1]
  if { $keyword != "chain" || ![string is integer -strict $index] || ![string is integer -strict $length]
       || $first != "scan_in\[$index\]" || [lindex $words end] != "scan_out\[$index\]"
       || [llength $flops] != $length || [dict exists $chains $index] } {
    close $input
    fail_check $name "line $line_number of $chain_file is not a chain"
  }
  dict set chains $index [lmap flop $flops { string map { \\ {} } $flop }]
}
close $input
if { [lsort -integer [dict keys $chains]] != [list 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15] } {
  fail_check $name "$chain_file lists chains [lsort -integer [dict keys $chains]], not 0 to 15"
}
puts "scan_check: $chain_file lists 16 chains of [lsort -integer -unique [lmap {index flops} $chains { llength $flops }]] flops"

# Read the netlist's cells and the loads on each net
# Only the pins that carry scan data are kept: buffer and inverter inputs and scan inputs.
set instances [netlist_instances $name $netlist]
foreach instance $instances {
  lassign $instance cell inst body
  set cell_of($inst) $cell
  foreach { -> pin net } [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
    set net [string trimleft [string trim $net] \\]
    set net_of($inst,$pin) $net
    if { $pin == "SI" || ($pin == "A" && [regexp {^(BUF|HB|INV)} $cell]) } {
      lappend loads($net) [list $inst $pin]
    }
  }
}
puts "scan_check: $netlist holds [llength $instances] cells"

# Follow a net through buffers and inverters to a flop's scan input or to a port
# Returns the number of inverters passed, or -1 when the target is not reached.
proc follow { net target } {
  set queue [list [list $net 0]]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue head]
    lassign $head net inversions
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    if { $net == $target } {
      return $inversions
    }
    if { ![info exists ::loads($net)] } {
      continue
    }
    foreach load $::loads($net) {
      lassign $load inst pin
      if { "$inst,$pin" == "$target,SI" } {
        return $inversions
      }
      if { $pin != "A" || ![info exists ::net_of($inst,Y)] } {
        continue
      }
      set inverting [string match INV* $::cell_of($inst)]
      lappend queue [list $::net_of($inst,Y) [expr { $inversions + $inverting }]]
    }
  }
  return -1
}

# Derive each chain's polarity from its cells
set problems {}
set broken_chains {}
set data [open [file join $work chains.txt] w]
for { set index 0 } { $index < 16 } { incr index } {
  set net "scan_in\[$index\]"
  set inversions 0
  set broken ""
  set previous "scan_in\[$index\]"
  foreach flop [dict get $chains $index] {
    if { ![info exists cell_of($flop)] } {
      set broken "$flop is not in the netlist"
      break
    }
    set found [follow $net $flop]
    if { $found < 0 } {
      if { $broken == "" } {
        set broken "no scan path from $previous to $flop"
      }
    } else {
      incr inversions $found
    }

    # Count the flop's own output inversion
    if { [info exists net_of($flop,QN)] } {
      incr inversions
      set net $net_of($flop,QN)
    } elseif { [info exists net_of($flop,Q)] } {
      set net $net_of($flop,Q)
    } else {
      set broken "$flop ($cell_of($flop)) has no connected output"
      break
    }
    set previous $flop
  }
  if { $broken == "" } {
    set found [follow $net "scan_out\[$index\]"]
    if { $found < 0 } {
      set broken "no scan path from $previous to scan_out\[$index\]"
    } else {
      incr inversions $found
    }
  }
  if { $broken != "" } {
    puts "scan_check: chain $index is broken in the netlist: $broken"
    lappend broken_chains $index
  }
  set length [llength [dict get $chains $index]]
  puts $data "$index $length [expr { $inversions % 2 }]"
  puts "scan_check: chain $index, $length flops, $inversions inversions"
}
close $data
if { [llength $broken_chains] > 0 } {
  lappend problems "no scan path in the netlist along chain [join $broken_chains { }]"
}

# Shift patterns through every chain
set copy [file join $work netlist.v]
set mapped [gate_netlist $name $netlist $copy]
puts "scan_check: $mapped LVT and SLVT cells simulated with the RVT models"
set list_file [file join $work scan.f]
write_file_list $list_file [concat [list $copy $::env(MACRO_MODEL)] $models [list $testbench]]
set log [file join $work scan.log]
set result [simulate $name $::env(SIM_GATE_COMMAND) $list_file scan_check_tb $log \
  [list +chains=[file normalize [file join $work chains.txt]]]]
show_progress $log scan_check:
if { ![string match "RESULT PASS*" $result] } {
  lappend problems [string range $result 13 end]
}

if { [llength $problems] > 0 } {
  fail_check $name [join $problems "; "]
}
puts "PASS $name"
