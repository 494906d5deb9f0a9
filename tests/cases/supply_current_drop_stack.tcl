# Supply current view with one stack left out

lassign $argv source_file output_file
set net VSS

source [file join [file dirname [info script]] supply_current_view_lines.tcl]
set lines [read_view_lines $source_file]
set largest [largest_stack $lines $net supply_current_drop_stack $source_file]

# Write the view without it
set removed [lindex $lines $largest]
set output [open $output_file w]
puts $output [join [lreplace $lines $largest $largest] "\n"]
close $output
puts "supply_current_drop_stack: left out '$removed' in $output_file"
