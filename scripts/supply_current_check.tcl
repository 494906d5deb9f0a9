# Supply current view against the sign-off power figure and the layout

source [file join [file dirname [info script]] check_common.tcl]

set name supply_current_check
set options [dict create]
foreach { key value } $argv {
  set key [string trimleft $key -]
  if { [lsearch -exact { view report volts tolerance_pct layout tech_lef } $key] < 0 } {
    fail_check $name "unknown option -$key"
  }
  dict set options $key $value
}
foreach key { view report volts tolerance_pct layout tech_lef } {
  if { ![dict exists $options $key] || [dict get $options $key] == "" } {
    fail_check $name "option -$key is missing"
  }
}
dict with options {}
foreach key { volts tolerance_pct } {
  if { ![string is double -strict [set $key]] || [set $key] <= 0 } {
    fail_check $name "-$key [set $key] is not a positive number"
  }
}
require_file $name $view
require_file $name $report
require_file $name $layout
require_file $name $tech_lef

# Read the sign-off power figure
package require json
set channel [open $report r]
set text [read $channel]
close $channel
if { [catch { json::json2dict $text } signoff] } {
  fail_check $name "$report does not parse: $signoff"
}
if { ![dict exists $signoff figures power_mw] || ![string is double -strict [dict get $signoff figures power_mw]] } {
  fail_check $name "$report has no power_mw figure"
}
set power_mw [dict get $signoff figures power_mw]
set level [expr { [dict exists $signoff name] ? [dict get $signoff name] : "" }]
set expected_ma [expr { $power_mw / $volts }]
puts [format "$name: sign-off level %s, power_mw %.4f, %.4f mA at %s V" $level $power_mw $expected_ma $volts]

# Read the view
set nets { VDD VSS }
set columns "grade,net,stack,x_um,y_um,strap_x0_um,strap_x1_um,resistors,current_ma"
set channel [open $view r]
set number 0
set view_volts ""
set view_level ""
set stack_gap ""
set grade ""
set seen_columns 0
set stacks [dict create]
set totals [dict create]
set places [dict create]
while { [gets $channel line] >= 0 } {
  incr number
  if { [string index $line 0] == "#" } {
    regexp {^# Supply voltage: (\S+) V$} $line -> view_volts
    regexp {\(level (\S+), verdict} $line -> view_level
    regexp {chain along it with at most (\S+) um between neighbours in y} $line -> stack_gap
    continue
  }
  if { !$seen_columns } {
    if { $line != $columns } {
      close $channel
      fail_check $name "$view line $number is not the column line '$columns'"
    }
    set seen_columns 1
    continue
  }
  set fields [split $line ,]
  lassign $fields row_grade net stack x y strap_x0 strap_x1 resistors current
  set parsed [expr { [llength $fields] == 9 && $row_grade != "" && [lsearch -exact $nets $net] >= 0
    && [string is integer -strict $stack] && [string is integer -strict $resistors] && $resistors > 0 }]
  foreach value [list $x $y $strap_x0 $strap_x1 $current] {
    set parsed [expr { $parsed && [string is double -strict $value] }]
  }
  if { !$parsed } {
    close $channel
    fail_check $name "$view line $number does not parse: '[string range $line 0 80]'"
  }
  if { $grade == "" } {
    set grade $row_grade
  } elseif { $row_grade != $grade } {
    close $channel
    fail_check $name "$view line $number has grade $row_grade, the lines above $grade"
  }
  if { [dict exists $stacks $net $stack] } {
    close $channel
    fail_check $name "$view line $number repeats stack $stack of $net"
  }
  if { $current < 0 || $x < $strap_x0 || $x > $strap_x1 } {
    close $channel
    fail_check $name "$view line $number has a negative current or a centre off its strap: '$line'"
  }
  dict set stacks $net $stack 1
  dict lappend places $net [list $stack $x $y $strap_x0 $strap_x1]
  dict set totals $net [expr { [dict exists $totals $net] ? [dict get $totals $net] + $current : $current }]
}
close $channel
if { !$seen_columns } {
  fail_check $name "$view has no column line"
}
if { ![string is double -strict $stack_gap] || $stack_gap <= 0 } {
  fail_check $name "$view states no stack rule with a gap in um"
}
puts "$name: $view, grade $grade, level $view_level, $number lines"

# Read the kit's fixed vias with their V8 cuts, in um from the via origin
set via_cuts [dict create]
set channel [open $tech_lef r]
set number 0
set via ""
while { [gets $channel line] >= 0 } {
  incr number
  if { [regexp {^\s*VIA\s+(\S+)(\s+\w+)?\s*$} $line -> word] } {
    set via $word
    set layer ""
    dict set via_cuts $via {}
  } elseif { $via == "" || [regexp {^\s*(#.*)?$} $line] } {
    continue
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> word] && $word == $via } {
    set via ""
  } elseif { [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
    continue
  } elseif { [regexp {^\s*LAYERS\s.*\mV8\M} $line] } {
    close $channel
    fail_check $name "$tech_lef line $number: via $via is made from a via rule, which the check does not read"
  } elseif { $layer == "V8" } {
    if { ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]
         || ![string is double -strict $x0] || ![string is double -strict $y0]
         || ![string is double -strict $x1] || ![string is double -strict $y1] } {
      close $channel
      fail_check $name "$tech_lef line $number: unparsed V8 shape of via $via: '[string trim $line]'"
    }
    dict lappend via_cuts $via [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
  }
}
close $channel
if { [dict size $via_cuts] == 0 } {
  fail_check $name "$tech_lef defines no vias"
}
set kit_vias [dict size $via_cuts]

# Read the layout's units, vias and supply wiring, line by line
# Reading stops at the end of the special nets, so the signal nets, most of
# the file, are never read.
set channel [open $layout r]
set number 0
set section header
set units ""
set def_vias ""
set def_vias_read 0
set special_nets ""
set special_nets_read 0
set words {}
set cuts [dict create]
set segments [dict create]
while { [gets $channel line] >= 0 } {
  incr number
  switch -- $section {
    header {
      if { [regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units] } {
        continue
      }
      if { [regexp {^\s*(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)\s} $line -> keyword] } {
        if { $units == "" } {
          close $channel
          fail_check $name "$layout has no UNITS DISTANCE MICRONS line before line $number"
        }
        if { $keyword != "VIAS" } {
          close $channel
          fail_check $name "$layout has no VIAS section before its $keyword section at line $number"
        }
        if { ![regexp {^\s*VIAS\s+(\d+)\s*;} $line -> def_vias] } {
          close $channel
          fail_check $name "$layout line $number: unparsed VIAS line '[string trim $line]'"
        }
        set section vias
      }
    }
    vias {
      if { [regexp {^\s*END\s+VIAS\s*$} $line] } {
        if { $words != {} } {
          close $channel
          fail_check $name "$layout line $number: the VIAS section ends inside a definition"
        }
        if { $def_vias_read != $def_vias } {
          close $channel
          fail_check $name "$layout defines $def_vias_read vias, its VIAS line states $def_vias"
        }
        set section between
        continue
      }
      lappend words {*}[regexp -all -inline {\S+} $line]
      if { [lindex $words end] != ";" } {
        continue
      }

      # Place the definition's V8 cuts, from a via rule's cut array or from its rectangles
      set via [lindex $words 1]
      set settings [dict create ROWCOL { 1 1 } ORIGIN { 0 0 }]
      set shapes {}
      set parsed [expr { [lindex $words 0] == "-" && $via != "" }]
      set index 2
      while { $parsed && [lindex $words $index] == "+" } {
        set keyword [lindex $words $index+1]
        incr index 2
        set values {}
        while { [lsearch -exact { + ; } [lindex $words $index]] < 0 } {
          lappend values [lindex $words $index]
          incr index
        }
        if { [lsearch -exact { RECT POLYGON } $keyword] >= 0 } {
          if { [lindex $words $index] == "+" && [lindex $words $index+1] == "MASK" } {
            lappend values MASK [lindex $words $index+2]
            incr index 3
            while { [lsearch -exact { + ; } [lindex $words $index]] < 0 } {
              lappend values [lindex $words $index]
              incr index
            }
          }
          lappend shapes [list $keyword $values]
        } else {
          dict set settings $keyword $values
        }
      }
      if { !$parsed || $index != [llength $words] - 1 } {
        close $channel
        fail_check $name "$layout line $number: unparsed via definition '[string range [join $words] 0 80]'"
      }
      set words {}
      set offsets {}
      if { [dict exists $settings VIARULE] } {
        foreach keyword { LAYERS CUTSIZE CUTSPACING } {
          if { ![dict exists $settings $keyword] } {
            close $channel
            fail_check $name "$layout line $number: via $via is made from a via rule but has no $keyword"
          }
        }
        if { [lindex [dict get $settings LAYERS] 1] == "V8" } {
          if { [dict exists $settings PATTERN] } {
            close $channel
            fail_check $name "$layout line $number: via $via has a cut PATTERN, which the check does not read"
          }
          set numbers [concat [dict get $settings CUTSIZE] [dict get $settings CUTSPACING] \
            [dict get $settings ROWCOL] [dict get $settings ORIGIN]]
          if { [llength $numbers] != 8 || [llength [lsearch -all -not -regexp $numbers {^-?\d+$}]] > 0 } {
            close $channel
            fail_check $name "$layout line $number: via $via has no readable cut array"
          }
          lassign $numbers cut_width cut_height space_x space_y rows columns origin_x origin_y
          set array_width [expr { $columns * $cut_width + ($columns - 1) * $space_x }]
          set array_height [expr { $rows * $cut_height + ($rows - 1) * $space_y }]
          for { set row 0 } { $row < $rows } { incr row } {
            for { set column 0 } { $column < $columns } { incr column } {
              lappend offsets [list \
                [expr { double($origin_x - $array_width / 2.0 + $cut_width / 2.0 + $column * ($cut_width + $space_x)) / $units }] \
                [expr { double($origin_y - $array_height / 2.0 + $cut_height / 2.0 + $row * ($cut_height + $space_y)) / $units }]]
            }
          }
        }
      } else {
        foreach shape $shapes {
          lassign $shape keyword values
          if { [lindex $values 0] != "V8" } {
            continue
          }
          if { $keyword != "RECT" || ![regexp {^V8( MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $values \
              -> - x0 y0 x1 y1] } {
            close $channel
            fail_check $name "$layout line $number: via $via has a V8 shape that the check does not read: '$keyword $values'"
          }
          lappend offsets [list [expr { ($x0 + $x1) / 2.0 / $units }] [expr { ($y0 + $y1) / 2.0 / $units }]]
        }
      }
      dict set via_cuts $via $offsets
      incr def_vias_read
    }
    between {
      if { [regexp {^\s*SPECIALNETS\s+(\d+)\s*;} $line -> special_nets] } {
        set section special
      } elseif { [regexp {^\s*(NETS\s|END\s+DESIGN)} $line] } {
        close $channel
        fail_check $name "$layout has no SPECIALNETS section before line $number"
      }
    }
    special {
      if { [regexp {^\s*END\s+SPECIALNETS\s*$} $line] } {
        set section done
        break
      }
      lappend words {*}[regexp -all -inline {\S+} $line]
      if { [lindex $words end] != ";" } {
        continue
      }
      incr special_nets_read
      set net [lindex $words 1]
      if { [lindex $words 0] != "-" || [lsearch -exact $nets $net] < 0 } {
        set words {}
        continue
      }

      # Walk the net's wiring, keeping its M9 segments and the V8 cuts of its vias
      set count [expr { [llength $words] - 1 }]
      set index [lsearch -exact $words +]
      set wire_layer ""
      set point {}
      set listed_via ""
      set error ""
      while { $index >= 0 && $index < $count && $error == "" } {
        set word [lindex $words $index]
        incr index
        if { $word == "+" || $word == "NEW" } {
          set keyword [expr { $word == "+" ? [lindex $words $index] : "NEW" }]
          if { $word == "+" } {
            incr index
          }
          set point {}
          set listed_via ""
          switch -- $keyword {
            ROUTED - FIXED - COVER - NEW {
              lassign [lrange $words $index $index+1] wire_layer wire_width
              incr index 2
            }
            SHIELD {
              lassign [lrange $words $index+1 $index+2] wire_layer wire_width
              incr index 3
            }
            SHAPE - STYLE - MASK {
              incr index
            }
            RECT - POLYGON {
              if { [lindex $words $index] == "V8" } {
                set error "a V8 $keyword, which the check does not read"
              }
              set wire_layer ""
              incr index
            }
            VIA {
              set listed_via [lindex $words $index]
              set wire_layer ""
              incr index
              if { ![dict exists $via_cuts $listed_via] } {
                set error "via $listed_via, which neither the VIAS section nor the kit defines"
              } elseif { [regexp {^F?[NSEW]$} [lindex $words $index]] } {
                if { [lindex $words $index] != "N" && [llength [dict get $via_cuts $listed_via]] > 0 } {
                  set error "via $listed_via turned [lindex $words $index], which the check does not read"
                }
                incr index
              }
            }
            default {
              set wire_layer ""
              while { $index < $count && [lindex $words $index] != "+" } {
                incr index
              }
            }
          }
          if { $wire_layer != "" && ![string is integer -strict $wire_width] } {
            set error "wire width '$wire_width' is not a number"
          }
        } elseif { $word == "(" } {
          set closing [lsearch -exact -start $index $words )]
          set values [lrange $words $index [expr { $closing - 1 }]]
          if { $closing < 0 || [llength $values] < 2 || [llength $values] > 3 } {
            set error "a point that does not parse"
            break
          }
          lassign $values x y
          if { $x == "*" && [llength $point] == 2 } {
            set x [lindex $point 0]
          }
          if { $y == "*" && [llength $point] == 2 } {
            set y [lindex $point 1]
          }
          if { ![string is integer -strict $x] || ![string is integer -strict $y] } {
            set error "a point ( [join $values] ) that does not parse"
            break
          }
          if { $wire_layer == "M9" && [llength $point] == 2 } {
            dict lappend segments $net [list {*}$point $x $y $wire_width]
          }
          set point [list $x $y]
          set index [expr { $closing + 1 }]
          if { $listed_via != "" } {
            foreach cut [dict get $via_cuts $listed_via] {
              dict lappend cuts $net [list [expr { $x / double($units) + [lindex $cut 0] }] \
                [expr { $y / double($units) + [lindex $cut 1] }]]
            }
          }
        } elseif { $word == "MASK" } {
          incr index
        } elseif { $wire_layer != "" && [llength $point] == 2 } {
          if { ![dict exists $via_cuts $word] } {
            set error "via $word, which neither the VIAS section nor the kit defines"
            break
          }
          set steps { 1 1 0 0 }
          if { [lindex $words $index] == "DO" } {
            set steps [lmap position { 1 3 5 6 } { lindex $words $index+$position }]
            if { [lindex $words $index+2] != "BY" || [lindex $words $index+4] != "STEP"
                 || [llength [lsearch -all -not -regexp $steps {^-?\d+$}]] > 0 } {
              set error "via array '[lrange $words $index-1 $index+6]' that does not parse"
              break
            }
            incr index 7
          }
          lassign $steps repeat_x repeat_y step_x step_y
          lassign $point x y
          for { set column 0 } { $column < $repeat_x } { incr column } {
            for { set row 0 } { $row < $repeat_y } { incr row } {
              foreach cut [dict get $via_cuts $word] {
                dict lappend cuts $net [list [expr { ($x + $column * $step_x) / double($units) + [lindex $cut 0] }] \
                  [expr { ($y + $row * $step_y) / double($units) + [lindex $cut 1] }]]
              }
            }
          }
        } else {
          set error "'$word' where the check expects a wire, point or via"
        }
      }
      if { $error != "" } {
        close $channel
        fail_check $name "$layout special net $net, ending at line $number, has $error"
      }
      set words {}
    }
  }
}
close $channel
if { $section != "done" } {
  set places_in_file { header "before its VIAS section" vias "inside its VIAS section" between "before its special nets"
    special "inside its special nets" }
  fail_check $name "$layout ends [dict get $places_in_file $section]"
}
if { $special_nets_read != $special_nets } {
  fail_check $name "$layout has $special_nets_read special nets, its SPECIALNETS line states $special_nets"
}
set v8_vias [llength [lsearch -all -not -exact [dict values $via_cuts] {}]]
if { $v8_vias == 0 } {
  fail_check $name "neither $layout nor $tech_lef defines a via with a V8 cut"
}
puts "$name: $layout, $units units per um, $def_vias_read vias in its VIAS section and $kit_vias in the kit,\
  $v8_vias of them with V8 cuts"

# Group each net's V8 cuts by M9 strap and chain, as the view groups its nodes
# The rule is applied to the cuts' centres.
set epsilon 1e-6
set straps [dict create]
set strap_cuts [dict create]
set groups [dict create]
foreach net $nets {
  if { ![dict exists $segments $net] } {
    fail_check $name "$layout has no M9 wire on $net"
  }
  if { ![dict exists $cuts $net] } {
    fail_check $name "$layout has no V8 cut on $net"
  }

  # Take each M9 segment along y as a strap, merging the pieces of one strap
  set spans [dict create]
  foreach segment [dict get $segments $net] {
    lassign $segment x0 y0 x1 y1 width
    if { $x0 != $x1 } {
      fail_check $name "$layout has an M9 wire of $net from ($x0 $y0) to ($x1 $y1) that does not run along y"
    }
    set key [list [expr { ($x0 - $width / 2.0) / $units }] [expr { ($x0 + $width / 2.0) / $units }]]
    set low [expr { min($y0, $y1) / double($units) }]
    set high [expr { max($y0, $y1) / double($units) }]
    if { [dict exists $spans $key] } {
      lassign [dict get $spans $key] other_low other_high
      set low [expr { min($low, $other_low) }]
      set high [expr { max($high, $other_high) }]
    }
    dict set spans $key [list $low $high]
  }
  set keys [lsort -real -index 0 [dict keys $spans]]
  dict set straps $net $keys
  set lows [lmap key $keys { lindex $key 0 }]

  # Give each cut to the strap over it
  set members [dict create]
  set outside {}
  foreach cut [dict get $cuts $net] {
    lassign $cut x y
    set key [lindex $keys [lsearch -sorted -real -bisect $lows [expr { $x + $epsilon }]]]
    if { $key == "" || $x > [lindex $key 1] + $epsilon || $y < [lindex [dict get $spans $key] 0] - $epsilon
         || $y > [lindex [dict get $spans $key] 1] + $epsilon } {
      lappend outside $cut
    } else {
      dict lappend members $key $cut
    }
  }
  if { [llength $outside] > 0 } {
    lassign [lindex $outside 0] x y
    fail_check $name [format "%s has %d V8 cuts of %s under none of its M9 straps, the first at (%.4f, %.4f) um" \
      $layout [llength $outside] $net $x $y]
  }

  # Chain each strap's cuts in y and place each group at the mean of its cuts
  set net_groups {}
  dict for { key strap_members } $members {
    set previous ""
    set ys {}
    set indices {}
    set x_sum 0.0
    set y_sum 0.0
    set size 0
    foreach cut [lsort -real -index 1 $strap_members] {
      lassign $cut x y
      if { $previous != "" && $y - $previous > $stack_gap + $epsilon } {
        lappend net_groups [list {*}$key [expr { $x_sum / $size }] [expr { $y_sum / $size }] $low $previous $size]
        set x_sum 0.0
        set y_sum 0.0
        set size 0
      }
      if { $size == 0 } {
        set low $y
      }
      set x_sum [expr { $x_sum + $x }]
      set y_sum [expr { $y_sum + $y }]
      incr size
      lappend ys $y
      lappend indices [llength $net_groups]
      set previous $y
    }
    lappend net_groups [list {*}$key [expr { $x_sum / $size }] [expr { $y_sum / $size }] $low $previous $size]
    dict set strap_cuts $net $key [list $ys $indices]
  }
  dict set groups $net $net_groups
  puts [format "$name: %s %d V8 cuts under %d M9 straps, %d groups" $net [llength [dict get $cuts $net]] \
    [llength $keys] [llength $net_groups]]
}

# Checks

set failures {}

# Header against the run and the voltage
set ok [expr { $view_level == $level }]
if { ![verdict $ok supply_current_level "view made from level '$view_level', report of level '$level'"] } {
  lappend failures "level $view_level"
}
set ok [expr { [string is double -strict $view_volts] && abs($view_volts - $volts) < 1e-9 }]
if { ![verdict $ok supply_current_volts "view states '$view_volts' V, the check uses $volts V"] } {
  lappend failures "supply voltage '$view_volts' V"
}

# Each net's stacks against the power figure
# The current report's V8 currents add up to power_mw over the supply voltage
# within 0.02% at both grades of release 1.2, as its four significant digits
# allow, so a net is held to a tolerance well under the 1% that one macro
# row's stack carries.
foreach net $nets {
  set count [expr { [dict exists $stacks $net] ? [dict size [dict get $stacks $net]] : 0 }]
  if { $count == 0 } {
    verdict 0 supply_current_$net "no stacks of $net in the view"
    lappend failures "$net has no stacks"
    continue
  }
  set total [dict get $totals $net]
  set error_pct [expr { 100.0 * ($total - $expected_ma) / $expected_ma }]
  set detail [format "%d stacks draw %.4f mA, power over volts %.4f mA, %+.3f%% (at most %s%%)" $count $total $expected_ma \
    $error_pct $tolerance_pct]
  if { ![verdict [expr { abs($error_pct) <= $tolerance_pct }] supply_current_$net $detail] } {
    lappend failures [format "%s total %+.3f%% from the power figure" $net $error_pct]
  }
}

# Each stack on V8 cuts of its net, and each group of cuts under a stack
# The solver meshes a strap with nodes of its own 0.8 um apart and joins each
# via to the nodes near it, so on the 800 MHz grade a node lies up to 0.51 um
# from its cut in y and a stack's place, the mean of its nodes, up to 0.38 um.
# A place is therefore held within the view's own chaining gap of a cut. The
# straps must match to the view's four decimals.
set strap_tolerance 0.0005
foreach net $nets {
  set keys [dict get $straps $net]
  set net_groups [dict get $groups $net]
  set covered [dict create]
  set misplaced {}
  set worst 0.0
  foreach place [dict get $places $net] {
    lassign $place stack x y strap_x0 strap_x1
    set key ""
    foreach candidate $keys {
      if { abs([lindex $candidate 0] - $strap_x0) <= $strap_tolerance
           && abs([lindex $candidate 1] - $strap_x1) <= $strap_tolerance } {
        set key $candidate
        break
      }
    }
    if { $key == "" } {
      lappend misplaced [format "%s stack %d at (%.4f, %.4f) um on no M9 strap of its net" $net $stack $x $y]
      continue
    }
    set distance Inf
    if { [dict exists $strap_cuts $net $key] } {
      lassign [dict get $strap_cuts $net $key] ys indices
      set position [lsearch -sorted -real -bisect $ys $y]
      foreach neighbour [list $position [expr { $position + 1 }]] {
        if { $neighbour >= 0 && $neighbour < [llength $ys] && abs([lindex $ys $neighbour] - $y) < $distance } {
          set distance [expr { abs([lindex $ys $neighbour] - $y) }]
          set group [lindex $indices $neighbour]
        }
      }
    }
    if { $distance > $stack_gap + $epsilon } {
      lappend misplaced [format "%s stack %d at (%.4f, %.4f) um without V8 cuts of its net within %s um" $net $stack \
        $x $y $stack_gap]
      continue
    }
    set worst [expr { max($worst, $distance) }]
    dict set covered $group 1
  }
  set count [llength [dict get $places $net]]
  set detail [format "%d of %d stacks on V8 cuts of %s, at most %.3f um from a cut in y (at most %s um)" \
    [expr { $count - [llength $misplaced] }] $count $net $worst $stack_gap]
  if { [llength $misplaced] > 0 } {
    append detail ", first [lindex $misplaced 0]"
  }
  if { ![verdict [expr { [llength $misplaced] == 0 }] supply_current_place_$net $detail] } {
    lappend failures {*}[lrange $misplaced 0 2]
    if { [llength $misplaced] > 3 } {
      lappend failures "[expr { [llength $misplaced] - 3 }] more $net stacks off their cuts"
    }
  }

  set uncovered {}
  set index 0
  foreach group $net_groups {
    if { ![dict exists $covered $index] } {
      lassign $group - - x - low high size
      lappend uncovered [format "%s cuts at x %.4f um, y %.4f to %.4f um (%d cuts) without a stack" $net $x $low $high $size]
    }
    incr index
  }
  set count [llength $net_groups]
  set detail [format "%d of %d groups of V8 cuts of %s in the layout under a stack of the view" \
    [expr { $count - [llength $uncovered] }] $count $net]
  if { [llength $uncovered] > 0 } {
    append detail ", first [lindex $uncovered 0]"
  }
  if { ![verdict [expr { [llength $uncovered] == 0 }] supply_current_cuts_$net $detail] } {
    lappend failures {*}[lrange $uncovered 0 2]
    if { [llength $uncovered] > 3 } {
      lappend failures "[expr { [llength $uncovered] - 3 }] more $net groups of cuts without a stack"
    }
  }
}

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  fail_check $name "$view: [join $failures {, }]"
}
puts "PASS $name"
