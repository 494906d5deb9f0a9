# Figures of the ECO timing sessions

# Read a file of lines "label corner name value ...", with each label
# before and after at each corner once. The caller gives fail.
# Arguments: the file, the corners, the names each line must give, and
# whether their values must be numbers.
proc read_figures { path corners names numbers } {
  set figures [dict create]
  set input [open $path]
  foreach line [split [read $input] "\n"] {
    if { [string trim $line] == "" } {
      continue
    }
    if { [catch { lassign $line label corner } ] || [lsearch -exact { before after } $label] < 0
         || [lsearch -exact $corners $corner] < 0 || [dict exists $figures $label $corner] } {
      fail "unexpected line in $path: $line"
    }
    set values [lrange $line 2 end]
    foreach name $names {
      if { ![dict exists $values $name]
           || ($numbers && ![string is double -strict [dict get $values $name]]) } {
        fail "no figure for $name in $path: $line"
      }
    }
    dict set figures $label $corner $values
  }
  close $input
  foreach label { before after } {
    foreach corner $corners {
      if { ![dict exists $figures $label $corner] } {
        fail "no $label figures for the $corner corner in $path"
      }
    }
  }
  return $figures
}
