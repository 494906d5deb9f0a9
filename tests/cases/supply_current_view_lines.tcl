# Lines of a supply current view

proc read_view_lines { path } {
  set input [open $path r]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input
  return $lines
}

# Give the index of a net's stack with the largest current, a macro row's
proc largest_stack { lines net case path } {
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
    puts "$case: no $net stack in $path"
    exit 1
  }
  return $largest
}
