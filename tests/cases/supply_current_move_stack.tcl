# Supply current view with one stack moved off its cuts

lassign $argv source_file output_file
set net VSS

source [file join [file dirname [info script]] supply_current_view_lines.tcl]
set lines [read_view_lines $source_file]

# Read the view's chaining gap
set gap ""
foreach line $lines {
  regexp {chain along it with at most (\S+) um between neighbours in y} $line -> gap
}
if { ![string is double -strict $gap] } {
  puts "supply_current_move_stack: $source_file states no stack rule"
  exit 1
}

set largest [largest_stack $lines $net supply_current_move_stack $source_file]
set fields [split [lindex $lines $largest] ,]
lassign [lrange $fields 5 6] strap_x0 strap_x1

# Move it along its strap to twice the gap past the net's last stack there
# The net's cuts lie within the gap of a stack's place, so none is left
# within the gap of the new place. A place between two macro rows of the
# net would lie only about 0.65 um from their cuts.
set north [lindex $fields 4]
foreach line $lines {
  set other [split $line ,]
  if { [lindex $other 1] == $net && [lindex $other 5] == $strap_x0 && [lindex $other 6] == $strap_x1 } {
    set north [expr { max($north, [lindex $other 4]) }]
  }
}
set moved [format %.4f [expr { $north + 2 * $gap }]]
set original [lindex $fields 4]
lset fields 4 $moved

# Write the view with the stack moved
set output [open $output_file w]
puts $output [join [lreplace $lines $largest $largest [join $fields ,]] "\n"]
close $output
puts "supply_current_move_stack: moved $net stack [lindex $fields 2] on the strap at x $strap_x0 to $strap_x1 um\
  from y $original to $moved um in $output_file"
