# Shared procedures of the checks

proc fail_check { name reason } {
  puts "FAIL $name: $reason"
  exit 1
}

# Count and print one item of a check, and give its verdict
set passed 0
set failed 0

proc verdict { ok check detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS $check: $detail"
  } else {
    incr failed
    puts "FAIL $check: $detail"
  }
  return $ok
}

proc require_file { name path } {
  if { $path == "" || ![file isfile $path] } {
    fail_check $name "missing file [expr { $path == "" ? "(none given)" : $path }]"
  }
}

proc require_env { name variables } {
  foreach variable $variables {
    if { ![info exists ::env($variable)] || $::env($variable) == "" } {
      fail_check $name "$variable is not set"
    }
  }
}

# Read a flat netlist into a list of cell, instance and connections
# Declarations are skipped, and any other statement fails the check.
proc netlist_instances { name path } {
  require_file $name $path
  set input [open $path r]
  set text [read $input]
  close $input
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\mendmodule\M} $text {} text
  set instances {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if { $statement == "" || [regexp {^(module|input|output|inout|wire|assign)\M} $statement] } {
      continue
    }
    if { ![regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> cell inst body] } {
      fail_check $name "unparsed statement '[string range $statement 0 80]' in $path"
    }
    lappend instances [list $cell [string trimleft $inst \\] $body]
  }
  if { [llength $instances] == 0 } {
    fail_check $name "no cells found in $path"
  }
  return $instances
}

# List the kit's cell models where they lie
proc kit_models { name folder } {
  set models [lsort [glob -nocomplain -directory $folder asap7sc7p5t_*_RVT_*.v]]
  lappend models [file join $folder empty.v]
  if { [llength $models] < 6 } {
    fail_check $name "no cell models in $folder"
  }
  return $models
}

# Copy a netlist with its LVT and SLVT cells named as the RVT cells
# The kit has models of the RVT cells alone. The threshold voltage does not change a cell's function.
proc gate_netlist { name source target } {
  require_file $name $source
  set input [open $source r]
  set text [read $input]
  close $input
  set count [regsub -all {_ASAP7_75t_S?L\M} $text _ASAP7_75t_R text]
  set output [open $target w]
  puts -nonewline $output $text
  close $output
  return $count
}

proc write_file_list { path files } {
  set output [open $path w]
  foreach file $files {
    puts $output [file normalize $file]
  }
  close $output
}

# Run a testbench and return its RESULT line
# The command template names the file list as @FILES@ and the top as @TOP@.
proc simulate { name template list_file top log plusargs } {
  set command [string map [list @FILES@ $list_file @TOP@ $top] $template]
  set seconds [expr { [info exists ::env(CHECK_TIMEOUT)] ? $::env(CHECK_TIMEOUT) : 600 }]
  set status 0
  if { [catch { exec timeout $seconds {*}$command {*}$plusargs >& $log } message options] } {
    set code [dict get $options -errorcode]
    if { [lindex $code 0] == "CHILDSTATUS" } {
      set status [lindex $code 2]
    } else {
      fail_check $name "the simulator did not start: $message"
    }
  }
  if { $status == 126 || $status == 127 } {
    fail_check $name "the simulator could not be started, see $log"
  }
  if { $status == 124 } {
    fail_check $name "the simulation timed out after $seconds s, see $log"
  }

  set input [open $log r]
  set result ""
  while { [gets $input line] >= 0 } {
    if { [string match "RESULT *" $line] } {
      set result $line
    }
  }
  close $input
  if { $result == "" } {
    puts "  last lines of $log:"
    foreach line [split [exec tail -n 10 $log] "\n"] {
      puts "    $line"
    }
    fail_check $name "the simulation ended with status $status and no result, see $log"
  }
  if { $status != 0 && [string match "RESULT PASS*" $result] } {
    fail_check $name "the simulation passed but exited with status $status, see $log"
  }
  return $result
}

# Print a log's progress lines
proc show_progress { log prefix } {
  set input [open $log r]
  while { [gets $input line] >= 0 } {
    if { [string match "$prefix*" $line] || [string match "RESULT *" $line] } {
      puts "  $line"
    }
  }
  close $input
}
