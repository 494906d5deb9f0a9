# Setup, hold and delay cells of each macro read pin, from the sessions of
# scripts/macro_read_paths.tcl
#
# tclsh read_pin_table.tcl -sessions {label path ...} -flow LABEL -reference LABEL -table FILE
#
# Each session is a table of one layout, wire model, mode and corner. The
# flow's session is the last one that hold repair saw, the reference is the
# same mode and corner on sign-off's parasitics, and the difference of their
# hold slacks is what the read pins' hold margin must cover. A pin without a
# path in every session, a row that does not parse or a missing table fails.

source [file join [file dirname [info script]] check_common.tcl]

set name read_pin_table

set options [dict create]
foreach {key value} $argv {
  dict set options [string trimleft $key -] $value
}
foreach key { sessions flow reference table } {
  if { ![dict exists $options $key] || [dict get $options $key] == "" } {
    fail_check $name "option -$key is missing"
  }
}
dict with options {}

# Short name of a read pin: cluster, reader, copy and pin
proc short_pin { pin } {
  if { ![regexp {cluster_select\[(\d)\]\.payload_bank\.reader\[(\d)\]\.copy\[(\d)\]\.memory\.memory/(\S+)$} \
      $pin -> cluster reader copy port] } {
    fail_check read_pin_table "read pin '$pin' is not named as the payload banks name them"
  }
  return "$cluster.$reader.$copy $port"
}

# Read one session: slack and delay cells by pin and check
proc read_session { path } {
  require_file read_pin_table $path
  set channel [open $path r]
  gets $channel header
  if { [lindex [split $header "\t"] 0] != "pin" } {
    fail_check read_pin_table "$path has no header"
  }
  set rows [dict create]
  while { [gets $channel line] >= 0 } {
    set fields [split $line "\t"]
    if { [llength $fields] != 12 } {
      fail_check read_pin_table "unparsed line in $path: [string range $line 0 80]"
    }
    lassign $fields pin check corner slack
    if { $check ni { max min } || ![string is double -strict $slack] } {
      fail_check read_pin_table "unparsed figures in $path: [string range $line 0 80]"
    }
    set cells {}
    foreach cell [lindex $fields 11] {
      lappend cells [lindex [split $cell =] 0]
    }
    dict set rows [short_pin $pin] $check [list $slack $cells]
  }
  close $channel
  if { [dict size $rows] == 0 } {
    fail_check read_pin_table "$path has no read pin"
  }
  return $rows
}

set labels {}
set tables [dict create]
foreach { label path } $sessions {
  lappend labels $label
  dict set tables $label [read_session $path]
}
foreach label [list $flow $reference] {
  if { $label ni $labels } {
    fail_check $name "session $label is not among -sessions"
  }
}

# Every session must time the same pins, setup and hold
set pins [lsort [dict keys [dict get $tables $reference]]]
foreach label $labels {
  if { [lsort [dict keys [dict get $tables $label]]] != $pins } {
    fail_check $name "session $label times other read pins than $reference"
  }
  foreach pin $pins {
    foreach check { max min } {
      if { ![dict exists $tables $label $pin $check] } {
        fail_check $name "session $label has no $check path at $pin"
      }
    }
  }
}

# One row a pin: the delay cells on the reference's setup and hold paths,
# each session's setup and hold slack, and the flow's hold less the reference's
set output [open $table w]
set header [list pin delay_cells_setup delay_cells_hold]
foreach label $labels {
  lappend header ${label}_setup ${label}_hold
}
lappend header hold_difference
puts $output [join $header "\t"]
set padded {}
set differences {}
foreach pin $pins {
  lassign [dict get $tables $reference $pin max] - setup_cells
  lassign [dict get $tables $reference $pin min] - hold_cells
  if { [llength $setup_cells] } {
    lappend padded $pin
  }
  set fields [list $pin [join $setup_cells " "] [join $hold_cells " "]]
  foreach label $labels {
    lappend fields [lindex [dict get $tables $label $pin max] 0] [lindex [dict get $tables $label $pin min] 0]
  }
  set difference [expr { [lindex [dict get $tables $flow $pin min] 0] - [lindex [dict get $tables $reference $pin min] 0] }]
  lappend differences $difference
  lappend fields [format %.1f $difference]
  puts $output [join $fields "\t"]
}
close $output

set sorted [lsort -real $differences]
puts [format "read_pin_table: %d read pins, %d with a delay cell on the worst setup path: %s" \
  [llength $pins] [llength $padded] [join $padded ", "]]
puts [format "read_pin_table: hold of %s less %s: %.1f to %.1f ps" $flow $reference \
  [lindex $sorted 0] [lindex $sorted end]]
foreach label $labels {
  set holds {}
  set setups {}
  foreach pin $pins {
    lappend setups [lindex [dict get $tables $label $pin max] 0]
    lappend holds [lindex [dict get $tables $label $pin min] 0]
  }
  puts [format "read_pin_table: %s worst setup %.1f ps, worst hold %.1f ps" $label \
    [lindex [lsort -real $setups] 0] [lindex [lsort -real $holds] 0]]
}
puts "read_pin_table: wrote $table"
