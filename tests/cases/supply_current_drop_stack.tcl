# Supply current view with one stack left out

lassign $argv source_file output_file
set net VSS

set input [open $source_file r]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input

# Find the net's stack with the largest current, a macro row's
set largest -1
set largest_current 0.0
set index -1
foreach line $lines {
  incr index
  set fields [split $line ,]
  if { [lindex $fields 1] == $net && [string is double -strict [lindex $fields 8]]
       && [lindex $fields 8] > $largest_current } {
    set largest $index
    set largest_current [lindex $fields 8]
  }
}
if { $largest < 0 } {
  puts "supply_current_drop_stack: no $net stack in $source_file"
  exit 1
}

# Write the view without it
set removed [lindex $lines $largest]
set output [open $output_file w]
puts $output [join [lreplace $lines $largest $largest] "\n"]
close $output
puts "supply_current_drop_stack: left out '$removed' in $output_file"
