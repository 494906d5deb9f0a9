# Abstract with one pin moved by a track

lassign $argv source_file output_file
set pin {dispatch_valid[0]}
set track 0.048

set input [open $source_file r]
set text [read $input]
close $input

# Find the pin's first rectangle
set start [string first "  PIN $pin\n" $text]
set end [string first "  END $pin\n" $text $start]
if { $start < 0 || $end < 0 } {
  puts "lef_match_moved_pin: no pin $pin in $source_file"
  exit 1
}
set block [string range $text $start $end]
if { ![regexp -indices {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $block rectangle] } {
  puts "lef_match_moved_pin: no RECT in pin $pin of $source_file"
  exit 1
}
set old [string range $block {*}$rectangle]
regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $old -> x0 y0 x1 y1

# Shift it north by one M4 track
set moved {}
foreach value [list $x0 [expr { $y0 + $track }] $x1 [expr { $y1 + $track }]] {
  regsub {\.?0+$} [format %.6f $value] {} value
  lappend moved $value
}
set new "RECT [join $moved] ;"
set block [string replace $block {*}$rectangle $new]
set text [string replace $text $start $end $block]

set output [open $output_file w]
puts -nonewline $output $text
close $output
puts "lef_match_moved_pin: moved pin $pin from '$old' to '$new' in $output_file"
