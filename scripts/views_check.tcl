# Consistency of the hand-off views

source [file join [file dirname [info script]] check_common.tcl]

set name views_check
set options [dict create tolerance_ps 2]
foreach { key value } $argv {
  dict set options [string trimleft $key -] $value
}
foreach key { views def config timing modes corners tolerance_ps } {
  if { ![dict exists $options $key] || [dict get $options $key] == "" } {
    fail_check $name "option -$key is missing"
  }
}
dict with options {}
if { ![string is double -strict $tolerance_ps] } {
  fail_check $name "tolerance '$tolerance_ps' is not a number"
}

# Stop the whole check on an input that cannot be read
proc unreadable { reason } {
  fail_check views_check $reason
}

proc read_text { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    unreadable "missing or empty file $path"
  }
  set input [open $path r]
  set text [read $input]
  close $input
  return $text
}

proc first_few { items } {
  if { [llength $items] > 5 } {
    return "[join [lrange $items 0 4] {, }] and [expr { [llength $items] - 5 }] more"
  }
  return [join $items {, }]
}

proc base_name { port } {
  regsub {\[[0-9]+\]$} $port {} base
  return $base
}

# Split a bus declaration into its bits
proc bits { base range } {
  if { $range == "" } {
    return [list $base]
  }
  if { ![regexp {^\[\s*(\d+)\s*:\s*(\d+)\s*\]$} $range -> high low] } {
    unreadable "unparsed range $range of $base"
  }
  set names {}
  set step [expr { $high >= $low ? -1 : 1 }]
  for { set bit $high } { $bit != $low + $step } { incr bit $step } {
    lappend names "$base\[$bit\]"
  }
  return $names
}

# Placed design

# Read the die and the pins of the final DEF, in database units from the die's corner
proc read_def { path } {
  set text [read_text $path]
  if { ![regexp {\nUNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $text -> units] } {
    unreadable "no UNITS line in $path"
  }
  if { ![regexp {\nDIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $text -> x0 y0 x1 y1] } {
    unreadable "no rectangular DIEAREA in $path"
  }
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if { $start < 0 || $end < $start } {
    unreadable "no PINS section in $path"
  }
  set section [string range $text $start+1 $end]
  if { ![regexp {^PINS\s+(\d+)\s*;(.*)$} $section -> declared section] } {
    unreadable "unparsed PINS line in $path"
  }
  set pins [dict create]
  foreach statement [lrange [split $section ";"] 0 end-1] {
    set words [regexp -all -inline {\S+} $statement]
    if { [lindex $words 0] != "-" } {
      unreadable "unparsed pin '[string range [string trim $statement] 0 60]' in $path"
    }
    set pin [lindex $words 1]
    set direction ""
    set use SIGNAL
    set ports {}
    set shapes {}
    set index 2
    while { $index < [llength $words] } {
      set word [lindex $words $index]
      switch -- $word {
        + { incr index; continue }
        NET - SPECIAL {
          incr index [expr { $word == "NET" ? 2 : 1 }]
        }
        DIRECTION { set direction [lindex $words $index+1]; incr index 2 }
        USE { set use [lindex $words $index+1]; incr index 2 }
        PORT {
          if { [llength $shapes] > 0 } {
            unreadable "pin $pin has a PORT without a location in $path"
          }
          incr index
        }
        LAYER {
          set layer [lindex $words $index+1]
          incr index 2
          while { [lindex $words $index] != "(" } {
            incr index 2
          }
          lassign [lrange $words $index $index+7] open1 a b close1 open2 c d close2
          if { "$open1$close1$open2$close2" != "()()" } {
            unreadable "unparsed shape of pin $pin in $path"
          }
          lappend shapes [list $layer $a $b $c $d]
          incr index 8
        }
        FIXED - PLACED - COVER {
          lassign [lrange $words $index+1 $index+5] open x y close orient
          if { "$open$close" != "()" } {
            unreadable "unparsed location of pin $pin in $path"
          }
          foreach shape $shapes {
            lappend ports [place_shape $shape $x $y $orient $x0 $y0]
          }
          set shapes {}
          incr index 6
        }
        default {
          unreadable "unparsed word '$word' of pin $pin in $path"
        }
      }
    }
    if { [llength $shapes] > 0 } {
      unreadable "pin $pin has shapes without a location in $path"
    }
    dict set pins $pin [dict create direction $direction use $use shapes [lsort $ports]]
  }
  if { [dict size $pins] != $declared } {
    unreadable "$path declares $declared pins and lists [dict size $pins]"
  }
  return [dict create units $units width [expr { $x1 - $x0 }] height [expr { $y1 - $y0 }] pins $pins]
}

# Turn a pin shape by the pin's orientation and move it to the pin's location
proc place_shape { shape x y orient x0 y0 } {
  lassign $shape layer a b c d
  set corners {}
  foreach { px py } [list $a $b $c $d] {
    switch -- $orient {
      N { set point [list $px $py] }
      S { set point [list [expr { -$px }] [expr { -$py }]] }
      W { set point [list [expr { -$py }] $px] }
      E { set point [list $py [expr { -$px }]] }
      FN { set point [list [expr { -$px }] $py] }
      FS { set point [list $px [expr { -$py }]] }
      FW { set point [list $py $px] }
      FE { set point [list [expr { -$py }] [expr { -$px }]] }
      default { unreadable "unknown pin orientation $orient" }
    }
    lappend corners [expr { [lindex $point 0] + $x - $x0 }] [expr { [lindex $point 1] + $y - $y0 }]
  }
  lassign $corners ax ay bx by
  return [list $layer [expr { min($ax, $bx) }] [expr { min($ay, $by) }] [expr { max($ax, $bx) }] \
    [expr { max($ay, $by) }]]
}

# Abstract

# Read the block's macro from the LEF, with shapes in the DEF's database units
proc read_lef { path units } {
  set text [read_text $path]
  regsub -all {#[^\n]*} $text {} text
  set start [string first "\nMACRO axum_sch" $text]
  set end [string first "\nEND axum_sch" $text]
  if { $start < 0 || $end < $start } {
    unreadable "no MACRO axum_sch in $path"
  }
  set lines [split [string range $text $start $end] "\n"]
  set size {}
  set origin {0 0}
  set pins [dict create]
  set pin ""
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        if { [llength $words] != 4 || [lindex $words 2] != "BY" } {
          unreadable "unparsed SIZE line in $path"
        }
        set size [list [to_units [lindex $words 1] $units] [to_units [lindex $words 3] $units]]
      }
      ORIGIN {
        set origin [list [to_units [lindex $words 1] $units] [to_units [lindex $words 2] $units]]
      }
      PIN {
        set pin [lindex $words 1]
        dict set pins $pin [dict create direction "" use SIGNAL shapes {}]
      }
      DIRECTION - USE {
        if { $pin != "" } {
          dict set pins $pin [string tolower [lindex $words 0]] [lindex $words 1]
        }
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if { $pin == "" } {
          continue
        }
        if { [llength $words] != 5 } {
          unreadable "unparsed RECT of pin $pin in $path"
        }
        lassign [lrange $words 1 4] a b c d
        set shape [list $layer]
        foreach { value offset } [list $a [lindex $origin 0] $b [lindex $origin 1] $c [lindex $origin 0] \
            $d [lindex $origin 1]] {
          lappend shape [expr { [to_units $value $units] + $offset }]
        }
        dict with pins $pin {
          lappend shapes $shape
        }
      }
      POLYGON - ITERATE {
        unreadable "[lindex $words 0] shapes are not read, in $path"
      }
      END {
        if { $pin != "" && [lindex $words 1] == $pin } {
          set pin ""
        }
      }
      OBS {
        set pin ""
      }
    }
  }
  if { $size == {} } {
    unreadable "no SIZE in the macro of $path"
  }
  dict for { pin fields } $pins {
    dict set pins $pin shapes [lsort [dict get $fields shapes]]
  }
  return [dict create width [lindex $size 0] height [lindex $size 1] pins $pins]
}

proc to_units { microns units } {
  if { ![string is double -strict $microns] } {
    unreadable "'$microns' is not a number"
  }
  return [expr { round($microns * $units) }]
}

# Netlist

# Read the ports of module axum_sch, bit by bit
proc read_netlist_ports { path } {
  set text [read_text $path]
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  if { ![regexp -indices {\mmodule\s+axum_sch\s*\(([^)]*)\)\s*;} $text whole header] } {
    unreadable "no module axum_sch in $path"
  }
  set listed {}
  foreach item [split [string range $text {*}$header] ","] {
    lappend listed [string trim $item]
  }
  set ports [dict create]
  set declared {}
  set position [expr { [lindex $whole 1] + 1 }]
  while { [regexp -start $position -indices {\A\s*(input|output|inout)\s+(\[[^\]]*\])?\s*([^;]+);} \
      $text match direction range names] } {
    set direction [string range $text {*}$direction]
    set range [expr { [lindex $range 0] >= 0 ? [string range $text {*}$range] : "" }]
    foreach base [split [string range $text {*}$names] ","] {
      set base [string trim $base]
      lappend declared $base
      foreach bit [bits $base $range] {
        dict set ports $bit $direction
      }
    }
    set position [expr { [lindex $match 1] + 1 }]
  }
  if { [lsort $declared] != [lsort $listed] } {
    unreadable "the port list and the declarations of axum_sch differ in $path"
  }
  return $ports
}

# Liberty

# Parse a Liberty file into nested groups of {group TYPE ARGS ITEMS}, {simple NAME VALUE}
# and {complex NAME ARGS}
proc read_liberty { path } {
  set text [read_text $path]
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text { } text
  set tokens [regexp -all -inline {"[^"]*"|[{}();:,]|[^\s{}();:,"]+} $text]
  set ::liberty_tokens $tokens
  set ::liberty_index 0
  set ::liberty_path $path
  set items [liberty_items]
  if { $::liberty_index != [llength $tokens] } {
    unreadable "unbalanced braces in $path"
  }
  unset ::liberty_tokens
  return $items
}

proc liberty_token { } {
  set token [lindex $::liberty_tokens $::liberty_index]
  incr ::liberty_index
  return $token
}

proc liberty_items { } {
  set items {}
  while { $::liberty_index < [llength $::liberty_tokens] } {
    set word [liberty_token]
    if { $word == "\}" } {
      incr ::liberty_index -1
      return $items
    }
    if { $word == ";" } {
      continue
    }
    set next [liberty_token]
    if { $next == ":" } {
      set value {}
      while { [set token [liberty_token]] != ";" } {
        if { $token == "" || $token == "\}" } {
          unreadable "attribute $word ends without ';' in $::liberty_path"
        }
        lappend value [string trim $token \"]
      }
      lappend items [list simple $word [join $value " "]]
    } elseif { $next == "(" } {
      set arguments {}
      while { [set token [liberty_token]] != ")" } {
        if { $token == "" } {
          unreadable "group $word ends without ')' in $::liberty_path"
        }
        if { $token != "," } {
          lappend arguments [string trim $token \"]
        }
      }
      set after [liberty_token]
      if { $after == "\{" } {
        set children [liberty_items]
        if { [liberty_token] != "\}" } {
          unreadable "group $word ends without '\}' in $::liberty_path"
        }
        lappend items [list group $word $arguments $children]
      } elseif { $after == ";" } {
        lappend items [list complex $word $arguments]
      } else {
        incr ::liberty_index -1
        lappend items [list complex $word $arguments]
      }
    } else {
      unreadable "unparsed Liberty statement at '$word $next' in $::liberty_path"
    }
  }
  return $items
}

proc simple_value { items name } {
  foreach item $items {
    if { [lindex $item 0] == "simple" && [lindex $item 1] == $name } {
      return [lindex $item 2]
    }
  }
  return ""
}

# Gather the templates, pins and timing arcs of the model of axum_sch
proc liberty_model { path } {
  set top [read_liberty $path]
  if { [llength $top] != 1 || [lindex $top 0 0] != "group" || [lindex $top 0 1] != "library" } {
    unreadable "$path holds no single library group"
  }
  set library [lindex $top 0 3]
  if { [simple_value $library time_unit] != "1ps" } {
    unreadable "time unit '[simple_value $library time_unit]' of $path is not read"
  }
  set templates [dict create scalar {}]
  set cell ""
  foreach item $library {
    lassign $item kind type arguments children
    if { $kind == "complex" && $type == "capacitive_load_unit" && [join $arguments ,] != "1,fF" } {
      unreadable "load unit [join $arguments ,] of $path is not read"
    }
    if { $kind != "group" } {
      continue
    }
    if { $type == "lu_table_template" } {
      set axes {}
      foreach axis { 1 2 3 } {
        set variable [simple_value $children variable_$axis]
        if { $variable == "" } {
          break
        }
        set index ""
        foreach child $children {
          if { [lindex $child 0] == "complex" && [lindex $child 1] == "index_$axis" } {
            set index [split [join [lindex $child 2] ","] ","]
          }
        }
        lappend axes [list $variable $index]
      }
      if { [llength $axes] > 2 } {
        unreadable "template [lindex $arguments 0] of $path has more than two axes"
      }
      dict set templates [lindex $arguments 0] $axes
    } elseif { $type == "cell" && [lindex $arguments 0] == "axum_sch" } {
      set cell $children
    }
  }
  if { $cell == "" } {
    unreadable "no cell axum_sch in $path"
  }

  set pins [dict create]
  set supplies {}
  foreach item $cell {
    lassign $item kind type arguments children
    if { $kind != "group" } {
      continue
    }
    switch -- $type {
      pg_pin { lappend supplies [lindex $arguments 0] }
      pin { liberty_pin pins [lindex $arguments 0] "" $children $templates $path }
      bus {
        set direction [simple_value $children direction]
        foreach child $children {
          if { [lindex $child 0] == "group" && [lindex $child 1] == "pin" } {
            set bit [lindex $child 2 0]
            if { ![string match "[lindex $arguments 0]\\\[*\\\]" $bit] } {
              unreadable "bus [lindex $arguments 0] holds pin $bit in $path"
            }
            liberty_pin pins $bit $direction [lindex $child 3] $templates $path
          }
        }
      }
    }
  }
  return [dict create pins $pins supplies $supplies]
}

# Record a pin's direction and arcs, each as {type related tables}
# Early and late arcs are both kept, and the checks take the largest value.
proc liberty_pin { pins_name pin direction items templates path } {
  upvar $pins_name pins
  set own [simple_value $items direction]
  if { $own != "" } {
    set direction $own
  }
  set arcs {}
  foreach item $items {
    lassign $item kind type arguments children
    if { $kind != "group" || $type != "timing" } {
      continue
    }
    set timing_type [simple_value $children timing_type]
    set related [simple_value $children related_pin]
    set tables {}
    foreach child $children {
      lassign $child child_kind table template values
      if { $child_kind != "group" } {
        continue
      }
      set template [lindex $template 0]
      if { ![dict exists $templates $template] } {
        unreadable "table $table of pin $pin uses unknown template $template in $path"
      }
      set rows {}
      foreach entry $values {
        if { [lindex $entry 0] == "complex" && [lindex $entry 1] == "values" } {
          foreach row [lindex $entry 2] {
            lappend rows [lmap value [split $row ","] { string trim $value }]
          }
        }
      }
      if { [llength $rows] == 0 } {
        unreadable "table $table of pin $pin has no values in $path"
      }
      lappend tables [list $table [dict get $templates $template] $rows]
    }
    lappend arcs [list $timing_type $related $tables]
  }
  dict set pins $pin [dict create direction $direction arcs $arcs]
}

# Interpolate a table at the given transitions and load, and past its ends linearly
proc table_value { axes rows point } {
  if { [llength $axes] == 0 } {
    return [lindex $rows 0 0]
  }
  set positions {}
  foreach axis $axes {
    lassign $axis variable index
    if { ![dict exists $point $variable] } {
      unreadable "no value for table variable $variable"
    }
    lappend positions [list $index [dict get $point $variable]]
  }
  if { [llength $axes] == 1 } {
    return [interpolate {*}[lindex $positions 0] [lindex $rows 0]]
  }
  set column {}
  foreach row $rows {
    lappend column [interpolate {*}[lindex $positions 1] $row]
  }
  return [interpolate {*}[lindex $positions 0] $column]
}

proc interpolate { index x values } {
  if { [llength $index] != [llength $values] } {
    unreadable "a table's values do not fit its index"
  }
  if { [llength $index] == 1 } {
    return [lindex $values 0]
  }
  set upper 1
  while { $upper < [llength $index] - 1 && [lindex $index $upper] < $x } {
    incr upper
  }
  set x0 [lindex $index $upper-1]
  set x1 [lindex $index $upper]
  set y0 [lindex $values $upper-1]
  set y1 [lindex $values $upper]
  return [expr { $y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0) }]
}

# Give the largest or smallest value of a pin's arcs of one type at a point
proc arc_value { pin_fields timing_type tables point extreme { related "" } } {
  set found {}
  foreach arc [dict get $pin_fields arcs] {
    lassign $arc type arc_related arc_tables
    if { $type != $timing_type || ($related != "" && $arc_related != $related) } {
      continue
    }
    foreach table $arc_tables {
      lassign $table kind axes rows
      if { [lsearch -exact $tables $kind] >= 0 } {
        lappend found [table_value $axes $rows $point]
      }
    }
  }
  if { [llength $found] == 0 } {
    return ""
  }
  return [::tcl::mathfunc::$extreme {*}$found]
}

# Constraints

# Run an SDC file in a safe interpreter that records what it constrains
# The interpreter has no file access, so a file that sources another fails here.
proc read_sdc { path ports } {
  set text [read_text $path]
  set ::sdc [dict create clocks {} inputs {} outputs {} cases {} loads {} max_from {} commands 0]
  set ::sdc_ports $ports
  set sdc [interp create -safe]
  foreach command { get_ports get_pins get_clocks get_lib_cells get_cells get_nets } {
    interp alias $sdc $command {} sdc_get $command
  }
  foreach command { create_clock create_generated_clock set_input_delay set_output_delay set_case_analysis
      set_max_delay set_false_path set_load } {
    interp alias $sdc $command {} sdc_$command
  }
  foreach command { current_design set_clock_uncertainty set_propagated_clock set_timing_derate
      set_clock_latency set_clock_transition set_input_transition set_driving_cell set_max_transition
      set_max_capacitance set_max_fanout set_disable_timing set_min_delay set_multicycle_path
      set_clock_groups set_units set_clock_gating_check set_sense } {
    interp alias $sdc $command {} sdc_count
  }
  if { [catch { $sdc eval $text } error] } {
    interp delete $sdc
    return [list 0 "$error"]
  }
  interp delete $sdc
  return [list 1 $::sdc]
}

proc sdc_count { args } {
  dict incr ::sdc commands
}

proc sdc_get { command args } {
  set patterns [lindex $args end]
  set flags [lrange $args 0 end-1]
  if { [llength $flags] > 0 && $flags != "-quiet" } {
    error "$command $flags is not read"
  }
  set objects {}
  foreach pattern $patterns {
    if { $command != "get_ports" } {
      lappend objects "@[string range $command 4 end-1]:$pattern"
      continue
    }
    if { [dict exists $::sdc_ports $pattern] } {
      lappend objects "@port:$pattern"
      continue
    }
    set glob [string map { \[ \\\[ \] \\\] } $pattern]
    set matched [lsearch -all -inline -glob [dict keys $::sdc_ports] $glob]
    if { [llength $matched] == 0 } {
      error "get_ports $pattern matches no port"
    }
    foreach port $matched {
      lappend objects "@port:$port"
    }
  }
  return $objects
}

# Split a command's arguments into flags and the rest
proc sdc_options { command arguments valued flagged } {
  set options [dict create]
  set rest {}
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set word [lindex $arguments $index]
    if { [lsearch -exact $valued $word] >= 0 } {
      incr index
      dict set options $word [lindex $arguments $index]
    } elseif { [lsearch -exact $flagged $word] >= 0 } {
      dict set options $word 1
    } elseif { [string match -* $word] && ![string is double -strict $word] } {
      error "$command $word is not read"
    } else {
      lappend rest $word
    }
  }
  return [list $options $rest]
}

# List the ports among objects, through nested lists
proc objects_of { value kind } {
  set names {}
  foreach item $value {
    if { [regexp "^@$kind:(.*)\$" $item -> object] } {
      lappend names $object
    } elseif { [llength $item] > 1 } {
      lappend names {*}[objects_of $item $kind]
    }
  }
  return $names
}

proc ports_of { value } {
  return [objects_of $value port]
}

proc sdc_create_clock { args } {
  dict incr ::sdc commands
  lassign [sdc_options create_clock $args { -name -period -waveform } { -add }] options rest
  if { ![dict exists $options -name] || ![dict exists $options -period] } {
    error "create_clock without -name or -period"
  }
  dict set ::sdc clocks [dict get $options -name] \
    [dict create period [dict get $options -period] ports [ports_of $rest]]
}

proc sdc_create_generated_clock { args } {
  dict incr ::sdc commands
  lassign [sdc_options create_generated_clock $args \
    { -name -source -edges -divide_by -multiply_by -master_clock -edge_shift -duty_cycle } \
    { -add -invert -combinational }] options rest
  set source [ports_of [dict get $options -source]]
  set master ""
  dict for { clock fields } [dict get $::sdc clocks] {
    if { [dict get $fields ports] == $source } {
      set master $clock
    }
  }
  if { [dict exists $options -master_clock] } {
    set master [lindex [objects_of [list [dict get $options -master_clock]] clock] 0]
  }
  if { $master == "" } {
    error "generated clock [dict get $options -name] has no master clock"
  }
  set period [dict get $::sdc clocks $master period]
  if { [dict exists $options -edges] } {
    set edges [dict get $options -edges]
    set period [expr { ([lindex $edges 2] - [lindex $edges 0]) * $period / 2.0 }]
  } elseif { [dict exists $options -divide_by] } {
    set period [expr { $period * [dict get $options -divide_by] }]
  } elseif { [dict exists $options -multiply_by] } {
    set period [expr { $period / double([dict get $options -multiply_by]) }]
  }
  dict set ::sdc clocks [dict get $options -name] [dict create period $period ports {}]
}

proc sdc_port_delay { key command arguments } {
  dict incr ::sdc commands
  lassign [sdc_options $command $arguments { -clock -reference_pin } \
    { -min -max -add_delay -clock_fall -rise -fall -network_latency_included -source_latency_included }] \
    options rest
  lassign $rest value objects
  if { ![string is double -strict $value] || ![dict exists $options -clock] || [llength [ports_of $objects]] == 0 } {
    error "$command without a delay value or a clock"
  }
  set clock [lindex [objects_of [list [dict get $options -clock]] clock] 0]
  if { ![dict exists $::sdc clocks $clock] } {
    error "$command names clock '$clock', which is not defined"
  }
  set sides {}
  foreach side { min max } {
    if { [dict exists $options -$side] } {
      lappend sides $side
    }
  }
  if { $sides == {} } {
    set sides { min max }
  }
  foreach port [ports_of $objects] {
    foreach side $sides {
      dict set ::sdc $key $port $side $clock $value
    }
  }
}

proc sdc_set_input_delay { args } {
  sdc_port_delay inputs set_input_delay $args
}

proc sdc_set_output_delay { args } {
  sdc_port_delay outputs set_output_delay $args
}

proc sdc_set_case_analysis { value objects } {
  dict incr ::sdc commands
  foreach port [ports_of $objects] {
    dict set ::sdc cases $port $value
  }
}

proc sdc_set_max_delay { args } {
  dict incr ::sdc commands
  lassign [sdc_options set_max_delay $args { -from -to -through -rise_from -fall_from } \
    { -ignore_clock_latency -rise -fall -reset_path }] options rest
  if { [dict exists $options -from] } {
    foreach port [ports_of [dict get $options -from]] {
      dict set ::sdc max_from $port [lindex $rest 0]
    }
  }
}

proc sdc_set_false_path { args } {
  dict incr ::sdc commands
  sdc_options set_false_path $args { -from -to -through -rise_from -fall_from -rise_to -fall_to } \
    { -setup -hold -rise -fall -reset_path }
}

proc sdc_set_load { args } {
  dict incr ::sdc commands
  lassign [sdc_options set_load $args { -min -max } { -pin_load -wire_load -subtract_pin_load }] options rest
  lassign $rest value objects
  foreach port [ports_of $objects] {
    dict set ::sdc loads $port $value
  }
}

# Limits

# Read the TOML subset of the sign-off files into records of {header fields}
# Only tables, arrays of tables and single-line key = value pairs are read,
# and any other line stops the check.
proc read_toml { path } {
  set records [list [list "" [dict create]]]
  set number 0
  foreach line [split [read_text $path] "\n"] {
    incr number
    set line [string trim [toml_strip_comment $line]]
    if { $line == "" } {
      continue
    }
    if { [regexp {^\[\[\s*([\w.]+)\s*\]\]$} $line -> header] || [regexp {^\[\s*([\w.]+)\s*\]$} $line -> header] } {
      lappend records [list $header [dict create]]
      continue
    }
    if { ![regexp {^([\w.-]+|"[^"]*")\s*=\s*(.+)$} $line -> key value] } {
      unreadable "unparsed line $number of $path"
    }
    set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|'[^']*'|[\[\]{},=]|[^\s\[\]{},=]+} $value]
    set ::toml_tokens $tokens
    set ::toml_index 0
    if { [catch { set parsed [toml_value] } error] || $::toml_index != [llength $tokens] } {
      unreadable "unparsed value on line $number of $path"
    }
    set record [lindex $records end]
    lset records end 1 [dict replace [lindex $record 1] [string trim $key \"] $parsed]
  }
  return $records
}

proc toml_strip_comment { line } {
  set quoted 0
  for { set index 0 } { $index < [string length $line] } { incr index } {
    set character [string index $line $index]
    if { $character == "\"" && [string index $line $index-1] != "\\" } {
      set quoted [expr { !$quoted }]
    } elseif { $character == "#" && !$quoted } {
      return [string range $line 0 $index-1]
    }
  }
  return $line
}

proc toml_value { } {
  set token [lindex $::toml_tokens $::toml_index]
  incr ::toml_index
  if { $token == "\[" } {
    set items {}
    while { [lindex $::toml_tokens $::toml_index] != "\]" } {
      lappend items [toml_value]
      if { [lindex $::toml_tokens $::toml_index] == "," } {
        incr ::toml_index
      } elseif { [lindex $::toml_tokens $::toml_index] != "\]" } {
        error "array"
      }
    }
    incr ::toml_index
    return $items
  }
  if { $token == "\{" } {
    set table [dict create]
    while { [lindex $::toml_tokens $::toml_index] != "\}" } {
      set key [string trim [lindex $::toml_tokens $::toml_index] \"]
      if { [lindex $::toml_tokens $::toml_index+1] != "=" } {
        error "inline table"
      }
      incr ::toml_index 2
      dict set table $key [toml_value]
      if { [lindex $::toml_tokens $::toml_index] == "," } {
        incr ::toml_index
      }
    }
    incr ::toml_index
    return $table
  }
  if { [regexp {^"(.*)"$} $token -> text] || [regexp {^'(.*)'$} $token -> text] } {
    return [string map { \\\" \" \\\\ \\ } $text]
  }
  set plain [string map { _ {} } $token]
  if { [string is double -strict $plain] || $token == "true" || $token == "false" } {
    return $plain
  }
  error "value $token"
}

# Collect the port budgets and clock periods, the included files' first
# The include key names one file or a list of them.
proc read_limits { config } {
  set records [read_toml $config]
  if { ![dict exists [lindex $records 0 1] include] } {
    unreadable "$config includes no limits file"
  }
  set include [dict get [lindex $records 0 1] include]
  foreach path $include {
    if { ![file exists $path] } {
      unreadable "$config includes $path, which is missing"
    }
  }
  set budgets {}
  set clocks {}
  set constants {}
  foreach path [concat $include [list $config]] {
    foreach record [read_toml $path] {
      lassign $record header fields
      if { $header == "timing.port" } {
        dict set fields source $path
        lappend budgets $fields
      } elseif { $header == "timing.clock" } {
        lappend clocks $fields
      } elseif { $header == "allow" && [dict exists $fields what] && [dict get $fields what] == "constant_output" } {
        lappend constants {*}[dict get $fields names]
      }
    }
  }
  if { [llength $budgets] == 0 || [llength $clocks] == 0 } {
    unreadable "no port budgets or clocks in [join $include {, }] and $config"
  }
  return [list $budgets $clocks $constants [join $include {, }]]
}

# Find the first budget of a port for a key in a mode
proc budget_of { budgets port mode key } {
  foreach entry $budgets {
    if { ![dict exists $entry $key] } {
      continue
    }
    if { [dict exists $entry modes] && [lsearch -exact [dict get $entry modes] $mode] < 0 } {
      continue
    }
    foreach pattern [dict get $entry name] {
      if { [string match $pattern $port] || [string match $pattern [base_name $port]] } {
        return [list [expr { 1000.0 * [lindex [dict get $entry $key] 1] }] [expr { $pattern != "*" }] \
          [file tail [dict get $entry source]]]
      }
    }
  }
  return ""
}

# Figures

# Read the port timing that a bare timer session wrote
proc read_figures { path } {
  set lines [split [string trim [read_text $path]] "\n"]
  if { [lindex $lines end] != "end" } {
    unreadable "$path stops before its end line"
  }
  set figures [dict create messages {} ports {}]
  foreach line [lrange $lines 0 end-1] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      kind { dict set figures kind [lindex $words 1] }
      message { dict lappend figures messages [lrange $words 1 end] }
      slack { dict set figures [lindex $words 1] [lrange $words 2 3] }
      port {
        lassign $words -> port direction setup hold slew
        dict set figures ports $port [dict create direction $direction setup $setup hold $hold slew $slew]
      }
      default { unreadable "unparsed line '$line' in $path" }
    }
  }
  return $figures
}

# Give the gap between two slacks, where an unconstrained port reads INF
proc difference { first second } {
  if { $first == $second } {
    return 0.0
  }
  if { ![finite $first] || ![finite $second] } {
    return Inf
  }
  return [expr { abs($first - $second) }]
}

proc finite { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e20 }]
}

# Checks

set view_names {}
foreach mode $modes {
  foreach corner $corners {
    lappend view_names ${mode}_$corner
  }
}
puts "$name: views in $views, modes $modes, corners $corners"

# Placed design and abstract
set design [read_def $def]
set units [dict get $design units]
set design_pins [dict get $design pins]
set abstract [read_lef [file join $views axum_sch.lef] $units]
set abstract_pins [dict get $abstract pins]
set signals [dict create]
set supplies {}
dict for { pin fields } $design_pins {
  if { [dict get $fields use] == "SIGNAL" } {
    dict set signals $pin [string tolower [dict get $fields direction]]
  } else {
    lappend supplies $pin
  }
}
puts "$name: $def has [dict size $signals] signal pins and supplies [join [lsort $supplies] { and }]"

# Compare a view's ports with the design's, by name and direction
proc compare_ports { check label ports } {
  global signals
  set missing {}
  set extra {}
  set turned {}
  dict for { port direction } $signals {
    if { ![dict exists $ports $port] } {
      lappend missing $port
    } elseif { [string tolower [dict get $ports $port]] != $direction } {
      lappend turned "$port [dict get $ports $port]"
    }
  }
  foreach port [dict keys $ports] {
    if { ![dict exists $signals $port] } {
      lappend extra $port
    }
  }
  set detail "$label has [dict size $ports] of [dict size $signals] signal ports"
  foreach { items text } [list $missing missing $extra extra $turned "other direction"] {
    if { [llength $items] > 0 } {
      append detail ", $text: [first_few $items]"
    }
  }
  verdict [expr { [llength $missing] + [llength $extra] + [llength $turned] == 0 }] $check $detail
}

set lef_signals [dict create]
set lef_supplies {}
dict for { pin fields } $abstract_pins {
  if { [dict get $fields use] == "SIGNAL" } {
    dict set lef_signals $pin [dict get $fields direction]
  } else {
    lappend lef_supplies $pin
  }
}
compare_ports lef_ports axum_sch.lef $lef_signals
verdict [expr { [lsort $lef_supplies] == [lsort $supplies] }] lef_supplies \
  "axum_sch.lef supplies [join [lsort $lef_supplies] { and }], design [join [lsort $supplies] { and }]"

# Outline and pin shapes against the placed design
set width_um [expr { [dict get $design width] / double($units) }]
set height_um [expr { [dict get $design height] / double($units) }]
verdict [expr { [dict get $abstract width] == [dict get $design width] \
    && [dict get $abstract height] == [dict get $design height] }] lef_outline \
  [format "abstract %.3f x %.3f um, die %.3f x %.3f um" [expr { [dict get $abstract width] / double($units) }] \
    [expr { [dict get $abstract height] / double($units) }] $width_um $height_um]

set sides [dict create west 0 east 0 north 0 south 0 none 0]
set moved {}
dict for { pin fields } $design_pins {
  set shapes [dict get $fields shapes]
  if { ![dict exists $abstract_pins $pin] } {
    continue
  }
  set lef_shapes [dict get $abstract_pins $pin shapes]
  if { $lef_shapes != $shapes } {
    set detail "$pin"
    if { [llength $lef_shapes] == 1 && [llength $shapes] == 1 } {
      lassign [lindex $shapes 0] layer x0 y0
      lassign [lindex $lef_shapes 0] lef_layer lef_x0 lef_y0
      append detail [format " (%s at %.3f %.3f um in the abstract, %s at %.3f %.3f um placed)" $lef_layer \
        [expr { $lef_x0 / double($units) }] [expr { $lef_y0 / double($units) }] $layer \
        [expr { $x0 / double($units) }] [expr { $y0 / double($units) }]]
    }
    lappend moved $detail
  }
  if { [dict get $fields use] != "SIGNAL" } {
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  if { $x0 == 0 } {
    dict incr sides west
  } elseif { $x1 == [dict get $design width] } {
    dict incr sides east
  } elseif { $y1 == [dict get $design height] } {
    dict incr sides north
  } elseif { $y0 == 0 } {
    dict incr sides south
  } else {
    dict incr sides none
  }
}
verdict [expr { [llength $moved] == 0 && [dict get $sides none] == 0 }] pin_edges \
  "[dict size $design_pins] pins compared shape by shape, signal pins west [dict get $sides west],\
  east [dict get $sides east], north [dict get $sides north], south [dict get $sides south],\
  off the edges [dict get $sides none], differing [llength $moved][expr { [llength $moved] ? ": [first_few $moved]" : "" }]"

# Netlist ports
set netlist [file join $views axum_sch.v]
compare_ports netlist_ports axum_sch.v [read_netlist_ports $netlist]

# Limits
lassign [read_limits $config] budgets limit_clocks constant_outputs limits_file
puts "$name: [llength $budgets] port budgets and [llength $limit_clocks] clocks from $limits_file and $config,\
  constant outputs [join $constant_outputs {, }]"

# Constraints of each mode at each corner
# Every input must be a clock, held by case analysis, given input delays at
# both ends or bounded by set_max_delay, and every output given output delays.
foreach view $view_names {
  set mode [lindex [split $view _] 0]
  set file axum_sch_$view.sdc
  lassign [read_sdc [file join $views $file] $signals] read_ok constraints
  verdict $read_ok sdc_read "$file [expr { $read_ok ? "runs alone with [dict get $constraints commands] commands" \
    : "does not run alone: $constraints" }]"
  if { !$read_ok } {
    continue
  }
  set sdc_of($view) $constraints
  set clock_ports {}
  dict for { clock fields } [dict get $constraints clocks] {
    lappend clock_ports {*}[dict get $fields ports]
  }
  set open {}
  set counts [dict create clock 0 case 0 delay 0 max_delay 0 output 0]
  dict for { port direction } $signals {
    if { $direction == "output" } {
      if { [dict exists $constraints outputs $port min] && [dict exists $constraints outputs $port max] } {
        dict incr counts output
      } else {
        lappend open $port
      }
    } elseif { [lsearch -exact $clock_ports $port] >= 0 } {
      dict incr counts clock
    } elseif { [dict exists $constraints cases $port] } {
      dict incr counts case
    } elseif { [dict exists $constraints inputs $port min] && [dict exists $constraints inputs $port max] } {
      dict incr counts delay
    } elseif { [dict exists $constraints max_from $port] } {
      dict incr counts max_delay
    } else {
      lappend open $port
    }
  }
  verdict [expr { [llength $open] == 0 }] sdc_ports \
    "$file: inputs as clocks [dict get $counts clock], by case analysis [dict get $counts case],\
    with input delays [dict get $counts delay], by set_max_delay [dict get $counts max_delay];\
    outputs with output delays [dict get $counts output]; unconstrained [llength $open][expr { [llength $open] \
    ? ": [first_few $open]" : "" }]"

  # Clock periods within the limits
  set wrong {}
  set periods {}
  dict for { clock fields } [dict get $constraints clocks] {
    set limit ""
    foreach entry $limit_clocks {
      if { [lsearch -exact [dict get $entry name] $clock] >= 0 && [dict exists $entry period_ns] \
          && (![dict exists $entry modes] || [lsearch -exact [dict get $entry modes] $mode] >= 0) } {
        set limit [expr { 1000.0 * [dict get $entry period_ns] }]
        break
      }
    }
    lappend periods [format "%s %.0f ps (limit %s)" $clock [dict get $fields period] \
      [expr { $limit == "" ? "none" : [format %.0f $limit] }]]
    if { $limit == "" || [dict get $fields period] > $limit + 0.001 } {
      lappend wrong $clock
    }
  }
  verdict [expr { [llength $wrong] == 0 }] sdc_clocks "$file: [join $periods {, }]"
}

# Compare the port timing of two sessions, and give the largest gap and where it is
proc timing_gap { first second } {
  set worst 0.0
  set where ""
  set compared 0
  dict for { port fields } [dict get $second ports] {
    if { ![dict exists $first ports $port] } {
      return [list Inf "$port (missing)" $compared]
    }
    foreach key { setup hold } {
      set gap [difference [dict get $first ports $port $key] [dict get $fields $key]]
      if { $gap > $worst } {
        set worst $gap
        set where "$port $key"
      }
    }
    incr compared
  }
  foreach key { setup hold } {
    foreach index { 0 1 } {
      set gap [difference [lindex [dict get $first $key] $index] [lindex [dict get $second $key] $index]]
      if { $gap > $worst } {
        set worst $gap
        set where "worst $key"
      }
    }
  }
  return [list $worst $where $compared]
}

# Hand-off constraints against the project's own, in bare timer sessions
# OpenSTA shows that the hand-off file loads alone and leaves the timer's own
# setup checks as the project's file does. Its slack gaps are only reported,
# because with the project's file it picks the register nearest the mean by
# its own delays, and in mode shift it leaves the registers behind the open
# clock gates out of the mean. The timing is compared in the place-and-route
# tool's timer, which picked the reference registers.
foreach view $view_names {
  foreach kind { handoff project } {
    foreach timer { opensta pnr } {
      set timing_figures($kind,$timer) [read_figures [file join $timing timing_${view}_${kind}_$timer.txt]]
    }
  }
  set figures_of($view) $timing_figures(handoff,pnr)
  set messages [dict get $timing_figures(handoff,opensta) messages]
  set read_messages [lsearch -all -inline -index 0 $messages read]
  set setup_handoff [lsearch -all -inline -index 0 $messages check_setup]
  set setup_project [lsearch -all -inline -index 0 [dict get $timing_figures(project,opensta) messages] check_setup]
  lassign [timing_gap $timing_figures(handoff,opensta) $timing_figures(project,opensta)] opensta_gap opensta_where
  verdict [expr { [llength $read_messages] == 0 && $setup_handoff == $setup_project }] sdc_standalone \
    [format "axum_sch_%s.sdc read alone in OpenSTA with %d messages%s, check_setup lines %d against %d with\
    the project's constraints, slack gaps up to %.2f ps%s" $view [llength $read_messages] \
    [expr { [llength $read_messages] ? ": [first_few [lmap message $read_messages { lrange $message 1 end }]]" : "" }] \
    [llength $setup_handoff] [llength $setup_project] $opensta_gap \
    [expr { $opensta_where == "" ? "" : " at $opensta_where" }]]

  lassign [timing_gap $timing_figures(handoff,pnr) $timing_figures(project,pnr)] worst worst_port compared
  set totals {}
  foreach key { setup hold } {
    lappend totals [format "%s WNS %.2f against %.2f ps" $key [lindex [dict get $timing_figures(handoff,pnr) $key] 0] \
      [lindex [dict get $timing_figures(project,pnr) $key] 0]]
  }
  verdict [expr { $worst <= $tolerance_ps && $compared == [dict size $signals] }] sdc_timing \
    [format "%s in the place-and-route timer without pessimism removal: %d ports, largest slack gap %.2f ps%s\
      (limit %s ps), %s" $view \
      $compared $worst [expr { $worst_port == "" ? "" : " at $worst_port" }] $tolerance_ps [join $totals {, }]]
}

# Keep the smallest margin of each budget file, and list every margin under zero
proc record_margin { worst_name over_name source margin text } {
  upvar $worst_name worst $over_name over
  if { ![dict exists $worst $source] || $margin < [lindex [dict get $worst $source] 0] } {
    dict set worst $source [list $margin $text]
  }
  if { $margin < 0 } {
    lappend over [format "%s (%.1f ps over)" $text [expr { -$margin }]]
  }
}

# Timing models
# Port budgets count from the mean clock arrival at the registers, which
# lies between the model's shortest and longest clock-tree path, so setup is
# held to the longest and clock-to-output to the shortest. Tables are read
# at the slew that the constraints' driver gives at each port and at the
# constraints' load.
foreach view $view_names {
  set mode [lindex [split $view _] 0]
  set file axum_sch_$view.lib
  set model [liberty_model [file join $views $file]]
  set pins [dict get $model pins]
  set ports [dict create]
  dict for { pin fields } $pins {
    dict set ports $pin [dict get $fields direction]
  }
  compare_ports liberty_ports $file $ports
  verdict [expr { [lsort [dict get $model supplies]] == [lsort $supplies] }] liberty_supplies \
    "$file supplies [join [lsort [dict get $model supplies]] { and }], design [join [lsort $supplies] { and }]"
  if { ![info exists sdc_of($view)] || ![info exists figures_of($view)] } {
    verdict 0 liberty_budgets "$file: no readable constraints or port timing for $view"
    continue
  }
  set constraints $sdc_of($view)
  set figures $figures_of($view)

  # Clock pin, its slew and its tree
  set clock_pins {}
  dict for { clock fields } [dict get $constraints clocks] {
    lappend clock_pins {*}[dict get $fields ports]
  }
  set clock_pins [lsort -unique $clock_pins]
  if { [llength $clock_pins] != 1 || ![dict exists $pins [lindex $clock_pins 0]] } {
    verdict 0 liberty_budgets "$file: clock ports '$clock_pins' are not one pin of the model"
    continue
  }
  set clock_pin [lindex $clock_pins 0]
  set clock_slew [dict get $figures ports $clock_pin slew]
  set at_clock [dict create input_net_transition $clock_slew related_pin_transition $clock_slew]
  set tree_longest [arc_value [dict get $pins $clock_pin] max_clock_tree_path { cell_rise cell_fall } $at_clock max]
  set tree_shortest [arc_value [dict get $pins $clock_pin] min_clock_tree_path { cell_rise cell_fall } $at_clock min]
  if { $tree_longest == "" || $tree_shortest == "" } {
    verdict 0 liberty_budgets "$file: no clock-tree paths on $clock_pin"
    continue
  }

  # Every arc type must be one that this check reads
  set unread {}
  dict for { pin fields } $pins {
    foreach arc [dict get $fields arcs] {
      set type [lindex $arc 0]
      if { [lsearch -exact { setup_rising hold_rising rising_edge combinational min_clock_tree_path
          max_clock_tree_path min_pulse_width minimum_period } $type] < 0 } {
        lappend unread "$pin $type"
      }
      if { [lsearch -exact { setup_rising hold_rising rising_edge } $type] >= 0 && [lindex $arc 1] != $clock_pin } {
        lappend unread "$pin $type from [lindex $arc 1]"
      }
    }
  }

  set checked 0
  set constants 0
  set unbudgeted 0
  set missing_arcs {}
  set over {}
  set worst [dict create]
  dict for { pin fields } $pins {
    set direction [dict get $fields direction]
    if { $pin == $clock_pin } {
      continue
    }
    if { $direction == "input" } {
      set delays [expr { [dict exists $constraints inputs $pin max] ? [dict get $constraints inputs $pin max] : {} }]
      set budget [budget_of $budgets $pin $mode input_ns]
    } else {
      set delays [expr { [dict exists $constraints outputs $pin max] ? [dict get $constraints outputs $pin max] : {} }]
      set budget [budget_of $budgets $pin $mode output_ns]
    }
    if { $budget == "" || $delays == {} } {
      incr unbudgeted
      continue
    }
    lassign $budget allowed named source
    if { ![dict exists $figures ports $pin] } {
      unreadable "no port timing of $pin for $view"
    }
    set point [dict create input_net_transition $clock_slew related_pin_transition $clock_slew \
      constrained_pin_transition [dict get $figures ports $pin slew] \
      total_output_net_capacitance [expr { [dict exists $constraints loads $pin] ? [dict get $constraints loads $pin] : 0 }]]
    if { $direction == "input" } {
      set value [arc_value $fields setup_rising { rise_constraint fall_constraint } $point max $clock_pin]
      set label setup
    } else {
      set value [arc_value $fields rising_edge { cell_rise cell_fall } $point max $clock_pin]
      set label "clock to output"
    }
    if { $value == "" } {
      if { [lsearch -exact $constant_outputs $pin] >= 0 } {
        incr constants
      } elseif { $named } {
        lappend missing_arcs $pin
      }
      continue
    }
    incr checked
    foreach { clock delay } $delays {
      set period [dict get $constraints clocks $clock period]
      if { $direction == "input" } {
        set margin [expr { $period - $allowed - $tree_longest - $value }]
      } else {
        set margin [expr { $period + $tree_shortest - $allowed - $value }]
      }
      set text [format "%s %s %.1f ps, budget %.0f of %.0f ps on %s" $pin $label $value $allowed $period $clock]
      record_margin worst over $source $margin $text
    }
  }

  # Paths straight through the block use both ports' budgets
  dict for { pin fields } $pins {
    foreach arc [dict get $fields arcs] {
      lassign $arc type related
      if { $type != "combinational" } {
        continue
      }
      set input_budget [budget_of $budgets $related $mode input_ns]
      set output_budget [budget_of $budgets $pin $mode output_ns]
      if { $input_budget == "" || $output_budget == "" || ![dict exists $constraints outputs $pin max] } {
        continue
      }
      set clock [lindex [dict get $constraints outputs $pin max] 0]
      set period [dict get $constraints clocks $clock period]
      set point [dict create input_net_transition [dict get $figures ports $related slew] \
        total_output_net_capacitance [expr { [dict exists $constraints loads $pin] ? [dict get $constraints loads $pin] : 0 }]]
      set value [arc_value $fields combinational { cell_rise cell_fall } $point max $related]
      set margin [expr { $period - [lindex $input_budget 0] - [lindex $output_budget 0] - $value }]
      set text [format "%s to %s %.1f ps, budgets %.0f and %.0f of %.0f ps" $related $pin $value \
        [lindex $input_budget 0] [lindex $output_budget 0] $period]
      incr checked
      record_margin worst over [lindex $output_budget 2] $margin $text
    }
  }
  set margins {}
  dict for { source entry } $worst {
    lappend margins [format "worst margin of the budgets in %s %.1f ps (%s)" $source {*}$entry]
  }
  set detail [format "%s: %d port arcs against budgets, %s; clock tree %.1f to %.1f ps at a clock slew of %.1f ps,\
    %d ports without a budget, %d constant" $file $checked [join $margins "; "] $tree_shortest $tree_longest \
    $clock_slew $unbudgeted $constants]
  foreach { items text } [list $over "over budget" $missing_arcs "budgeted without an arc" $unread "arcs not read"] {
    if { [llength $items] > 0 } {
      append detail "; $text: [first_few $items]"
    }
  }
  verdict [expr { [llength $over] + [llength $missing_arcs] + [llength $unread] == 0 && $checked > 0 }] \
    liberty_budgets $detail

  # The model's own minimum period fits the clock
  set minimum [arc_value [dict get $pins $clock_pin] minimum_period { rise_constraint fall_constraint } $at_clock max]
  set shortest_period [::tcl::mathfunc::min {*}[lmap { clock fields } [dict get $constraints clocks] \
    { dict get $fields period }]]
  verdict [expr { $minimum != "" && $minimum <= $shortest_period }] liberty_period \
    "$file: minimum period [expr { $minimum == "" ? "missing" : [format "%.1f ps" $minimum] }],\
    shortest clock [format "%.0f ps" $shortest_period]"
}

# Scan chains against the scan netlist
# Each line reads: chain N LENGTH scan_in[N] FLOP... scan_out[N]
set chain_path [file join $views axum_sch_scan_chains.txt]
set scan_cells [dict create]
foreach instance [netlist_instances $name $netlist] {
  lassign $instance cell inst
  if { [regexp {^SDF[HL]x} $cell] } {
    dict set scan_cells $inst $cell
  }
}
set listed [dict create]
set problems {}
set lengths {}
set chain_count 0
set spare_lines {}
foreach line [split [string trim [read_text $chain_path]] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  lassign $words keyword chain length first
  if { $keyword == "spares" } {
    lappend spare_lines [lrange $words 1 end]
    continue
  }
  set flops [lrange $words 4 end-1]
  if { $keyword != "chain" || $chain != $chain_count || $first != "scan_in\[$chain\]" \
      || [lindex $words end] != "scan_out\[$chain\]" } {
    unreadable "line [expr { $chain_count + 1 }] of $chain_path is not a chain"
  }
  if { $length != [llength $flops] } {
    lappend problems "chain $chain gives $length flops and lists [llength $flops]"
  }
  foreach flop $flops {
    if { ![dict exists $scan_cells $flop] } {
      lappend problems "$flop is no scan flop of the netlist"
    } elseif { [dict exists $listed $flop] } {
      lappend problems "$flop is listed twice"
    }
    dict set listed $flop $chain
  }
  lappend lengths [llength $flops]
  incr chain_count
}
set scan_ports 0
dict for { port direction } $signals {
  if { [string match {scan_in\[*\]} $port] } {
    incr scan_ports
  }
}
if { $chain_count != $scan_ports } {
  lappend problems "$chain_count chains for $scan_ports scan_in ports"
}
set unlisted 0
foreach flop [dict keys $scan_cells] {
  if { ![dict exists $listed $flop] } {
    incr unlisted
  }
}
if { $unlisted > 0 } {
  lappend problems "$unlisted scan flops of the netlist in no chain"
}

# Spare flops, listed once and held by the chains
set spare_flops [lsort [lmap flop [dict keys $scan_cells] { expr { [regexp {^spare_[0-9]+_} $flop] ? $flop : [continue] } }]]
if { [llength $spare_lines] != 1 } {
  lappend problems "[llength $spare_lines] lines of spare flops, not one"
} else {
  set spare_words [lindex $spare_lines 0]
  if { [lindex $spare_words 0] != [llength $spare_words] - 1 \
      || [lsort [lrange $spare_words 1 end]] != $spare_flops } {
    lappend problems "the spare line lists [expr { [llength $spare_words] - 1 }] flops, the netlist holds [llength $spare_flops] spare flops"
  }
}
verdict [expr { [llength $problems] == 0 && $chain_count > 0 }] scan_chains \
  "axum_sch_scan_chains.txt lists $chain_count chains of [::tcl::mathfunc::min {*}$lengths] to\
  [::tcl::mathfunc::max {*}$lengths] flops, [dict size $listed] of [dict size $scan_cells] scan flops[expr { \
  [llength $problems] ? "; [first_few $problems]" : "" }]"

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  fail_check $name "$failed checks failed"
}
puts "PASS $name"
