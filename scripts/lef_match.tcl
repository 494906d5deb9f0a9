# Abstract of a grade against the released one

source [file join [file dirname [info script]] check_common.tcl]

set name lef_match
set options [dict create]
foreach { key value } $argv {
  set key [string trimleft $key -]
  if { [lsearch -exact { reference candidate } $key] < 0 } {
    fail_check $name "unknown option -$key"
  }
  dict set options $key $value
}
foreach key { reference candidate } {
  if { ![dict exists $options $key] || [dict get $options $key] == "" } {
    fail_check $name "option -$key is missing"
  }
}
dict with options {}

# Reading

# Stop the whole check on an input that cannot be read
proc unreadable { reason } {
  if { [info exists ::lef_path] } {
    set reason "$::lef_path line $::lef_line: $reason"
  }
  fail_check lef_match $reason
}

proc next_word { } {
  set entry [lindex $::lef_words $::lef_index]
  incr ::lef_index
  if { $entry == {} } {
    return ""
  }
  set ::lef_line [lindex $entry 1]
  return [lindex $entry 0]
}

# Give the words of a statement up to its semicolon
# A failure is reported at the line of the statement's first word.
proc statement { keyword } {
  set line $::lef_line
  set words {}
  while { [set word [next_word]] != ";" } {
    if { $word == "" } {
      set ::lef_line $line
      unreadable "$keyword statement ends without ';'"
    }
    lappend words $word
  }
  set ::lef_line $line
  return $words
}

proc unparsed { keyword words owner } {
  set text [join [concat $keyword $words]]
  if { [string length $text] > 60 } {
    set text "[string range $text 0 56]..."
  }
  unreadable "unparsed '$text' in $owner"
}

proc expect_count { keyword words counts owner } {
  if { [lsearch -exact $counts [llength $words]] < 0 } {
    unparsed $keyword $words $owner
  }
}

# Coordinates are kept as integers of 0.000001 um, which is finer than any
# LEF database unit, so a shift of one database unit stays a difference.
proc to_units { word } {
  if { ![regexp {^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$} $word] } {
    unreadable "'$word' is not a number"
  }
  scan $word %lf value
  return [expr { round($value * 1000000) }]
}

proc microns { units } {
  regsub {\.?0+$} [format %.6f [expr { $units / 1e6 }]] {} text
  return [expr { $text == "-0" ? "0" : $text }]
}

# Read the shapes of a PORT or of OBS up to their END, each as {layer kind coordinates}
proc read_shapes { owner } {
  set layer ""
  set width ""
  set shapes {}
  while { 1 } {
    set word [next_word]
    switch -- $word {
      "" {
        unreadable "$owner ends without END"
      }
      END {
        return [lsort $shapes]
      }
      LAYER {
        set words [statement $word]
        if { [llength $words] == 0 } {
          unreadable "LAYER without a name in $owner"
        }
        set layer [join $words]
      }
      CLASS {
        lappend shapes [list "" "CLASS [join [statement $word]]"]
      }
      WIDTH {
        set words [statement $word]
        expect_count $word $words 1 $owner
        set width [to_units $words]
      }
      RECT - POLYGON - PATH - VIA {
        set words [statement $word]
        set kind $word
        if { [lindex $words 0] == "MASK" } {
          append kind " MASK [lindex $words 1]"
          set words [lrange $words 2 end]
        }
        if { $word == "VIA" } {
          expect_count $word $words 3 $owner
          lappend shapes [list [lindex $words 2] $kind [to_units [lindex $words 0]] [to_units [lindex $words 1]]]
          continue
        }
        if { $layer == "" } {
          unreadable "$word before any LAYER in $owner"
        }
        set count [llength $words]
        if { ($word == "RECT" && $count != 4) || ($word == "POLYGON" && ($count < 6 || $count % 2))
             || ($word == "PATH" && ($count < 2 || $count % 2 || $width == "")) } {
          unparsed $word $words $owner
        }
        set points [lmap value $words { to_units $value }]

        # Write a rectangle from its lower left to its upper right corner
        if { $word == "RECT" } {
          lassign $points x0 y0 x1 y1
          set points [list [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] [expr { max($x0, $x1) }] \
            [expr { max($y0, $y1) }]]
        }
        if { $word == "PATH" } {
          append kind " WIDTH [microns $width]"
        }
        lappend shapes [list $layer $kind {*}$points]
      }
      default {
        unreadable "unparsed '$word' in $owner"
      }
    }
  }
}

proc shape_text { shape } {
  return [string trim "[lindex $shape 0] [lindex $shape 1] [join [lmap value [lrange $shape 2 end] { microns $value }]]"]
}

# Read a pin up to its END
# Antenna figures and properties are read but not compared, because they
# follow the gates and wires inside the block, not the abstract's geometry.
proc read_pin { pins_name } {
  upvar $pins_name pins
  set pin [next_word]
  if { $pin == "" } {
    unreadable "PIN without a name"
  }
  if { [dict exists $pins $pin] } {
    unreadable "pin $pin is declared twice"
  }
  set fields [dict create direction "" use SIGNAL shape "" ports {}]
  while { 1 } {
    set word [next_word]
    switch -glob -- $word {
      "" {
        unreadable "pin $pin ends without END"
      }
      DIRECTION {
        set words [statement $word]
        expect_count $word $words { 1 2 } "pin $pin"
        if { [lsearch -exact { INPUT OUTPUT INOUT FEEDTHRU } [lindex $words 0]] < 0 } {
          unparsed $word $words "pin $pin"
        }
        dict set fields direction [join $words]
      }
      USE {
        set words [statement $word]
        expect_count $word $words 1 "pin $pin"
        if { [lsearch -exact { SIGNAL ANALOG POWER GROUND CLOCK } $words] < 0 } {
          unparsed $word $words "pin $pin"
        }
        dict set fields use $words
      }
      SHAPE {
        set words [statement $word]
        expect_count $word $words 1 "pin $pin"
        dict set fields shape $words
      }
      PORT {
        dict lappend fields ports [read_shapes "a PORT of pin $pin"]
      }
      ANTENNA* - TAPERRULE - MUSTJOIN - NETEXPR - SUPPLYSENSITIVITY - GROUNDSENSITIVITY - PROPERTY {
        statement $word
      }
      END {
        set end [next_word]
        if { $end != $pin } {
          unreadable "pin $pin ends with 'END $end'"
        }
        dict set fields ports [lsort [dict get $fields ports]]
        dict set pins $pin $fields
        return
      }
      default {
        unreadable "unparsed '$word' in pin $pin"
      }
    }
  }
}

# Read the macro that starts at the current word, up to its END
proc read_macro { } {
  set macro [next_word]
  if { $macro == "" } {
    unreadable "MACRO without a name"
  }
  set fields [dict create name $macro class "" origin "0 0" foreign "" size "" other {} pins {} obstructions {}]
  set pins [dict create]
  while { 1 } {
    set word [next_word]
    switch -- $word {
      "" {
        unreadable "macro $macro ends without END"
      }
      CLASS {
        dict set fields class [join [statement $word]]
      }
      ORIGIN {
        set words [statement $word]
        expect_count $word $words 2 "macro $macro"
        dict set fields origin [join [lmap value $words { microns [to_units $value] }]]
      }
      FOREIGN {
        set words [statement $word]
        expect_count $word $words { 1 3 4 } "macro $macro"
        foreach index { 1 2 } {
          if { [llength $words] > $index } {
            lset words $index [microns [to_units [lindex $words $index]]]
          }
        }
        dict set fields foreign [join $words]
      }
      SIZE {
        set words [statement $word]
        expect_count $word $words 3 "macro $macro"
        if { [lindex $words 1] != "BY" } {
          unparsed $word $words "macro $macro"
        }
        dict set fields size "[microns [to_units [lindex $words 0]]] BY [microns [to_units [lindex $words 2]]]"
      }
      SYMMETRY - SITE - SOURCE - EEQ - LEQ - PROPERTY - FIXEDMASK {
        dict lappend fields other "$word [join [statement $word]]"
      }
      PIN {
        read_pin pins
      }
      OBS {
        dict set fields obstructions [lsort [concat [dict get $fields obstructions] [read_shapes OBS]]]
      }
      END {
        set end [next_word]
        if { $end != $macro } {
          unreadable "macro $macro ends with 'END $end'"
        }
        if { [dict get $fields size] == "" } {
          unreadable "macro $macro has no SIZE"
        }
        dict set fields pins $pins
        return $fields
      }
      default {
        unreadable "unparsed '$word' in macro $macro"
      }
    }
  }
}

# Read the one macro of a LEF file
proc read_abstract { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    fail_check lef_match "missing or empty file $path"
  }
  set input [open $path r]
  set text [read $input]
  close $input

  # Split the file into words with their line numbers
  set ::lef_words {}
  set number 0
  foreach line [split $text "\n"] {
    incr number
    regsub {#.*$} $line {} line
    foreach word [regexp -all -inline {"[^"]*"|;|[^\s;]+} $line] {
      lappend ::lef_words [list $word $number]
    }
  }
  set ::lef_index 0
  set ::lef_line 0
  set ::lef_path $path

  # Find each macro where a statement starts
  # Property definitions name MACRO as an object type, so they are skipped.
  set macros {}
  set previous ";"
  while { [set word [next_word]] != "" } {
    if { $word == "PROPERTYDEFINITIONS" } {
      while { !([set word [next_word]] == "END" && [next_word] == "PROPERTYDEFINITIONS") } {
        if { $word == "" } {
          unreadable "PROPERTYDEFINITIONS without END"
        }
      }
    } elseif { $word == "MACRO" && ($previous == ";" || [lindex $::lef_words $::lef_index-3 0] == "END") } {
      lappend macros [read_macro]
    }
    set previous $word
  }
  unset ::lef_path
  if { [llength $macros] != 1 } {
    fail_check lef_match "$path holds [llength $macros] macros, not one"
  }
  return [lindex $macros 0]
}

# Comparing

proc first_few { items } {
  if { [llength $items] > 5 } {
    return "[join [lrange $items 0 4] {, }] and [expr { [llength $items] - 5 }] more"
  }
  return [join $items {, }]
}

set failures {}

# Keep each failed item with the names that differ, for the last line
proc item_verdict { ok check detail { names {} } } {
  if { ![verdict $ok $check $detail] } {
    lappend ::failures "$check ([first_few $names])"
  }
}

proc is_supply { fields } {
  return [expr { [lsearch -exact { POWER GROUND } [dict get $fields use]] >= 0 }]
}

# Describe how two lists of shapes differ
proc shape_difference { reference candidate } {
  set parts {}
  foreach { label own other } [list reference $reference $candidate candidate $candidate $reference] {
    set only [lmap shape $own { expr { [lsearch -exact $other $shape] < 0 ? [shape_text $shape] : [continue] } }]
    if { [llength $only] > 2 } {
      lappend parts "$label [join [lrange $only 0 1] {, }] and [expr { [llength $only] - 2 }] more"
    } elseif { [llength $only] > 0 } {
      lappend parts "$label [join $only {, }]"
    }
  }
  if { [llength $parts] == 0 } {
    return "the same shapes in other ports"
  }
  return [join $parts "; "]
}

# Compare one class of pins, by name, the listed fields and shape
proc compare_pins { check supply keys label } {
  global reference_macro candidate_macro
  set reference_pins [dict get $reference_macro pins]
  set candidate_pins [dict get $candidate_macro pins]
  set names {}
  dict for { pin fields } $reference_pins {
    if { [is_supply $fields] == $supply } {
      lappend names $pin
    }
  }
  dict for { pin fields } $candidate_pins {
    if { ![dict exists $reference_pins $pin] && [is_supply $fields] == $supply } {
      lappend names $pin
    }
  }

  set differences {}
  set differing {}
  set layers {}
  set shape_count 0
  foreach pin [lsort -dictionary $names] {
    if { ![dict exists $candidate_pins $pin] } {
      lappend differences "$pin missing in the candidate"
      lappend differing $pin
      continue
    }
    if { ![dict exists $reference_pins $pin] } {
      lappend differences "$pin only in the candidate"
      lappend differing $pin
      continue
    }
    set reference [dict get $reference_pins $pin]
    set candidate [dict get $candidate_pins $pin]
    set problems {}
    foreach key $keys {
      if { [dict get $reference $key] != [dict get $candidate $key] } {
        lappend problems "[string toupper $key] [dict get $reference $key], candidate [dict get $candidate $key]"
      }
    }
    set reference_shapes [concat {*}[dict get $reference ports]]
    if { [dict get $reference ports] != [dict get $candidate ports] } {
      lappend problems [shape_difference $reference_shapes [lsort [concat {*}[dict get $candidate ports]]]]
    }
    if { [llength $reference_shapes] == 0 } {
      lappend problems "no shapes in the reference"
    }
    foreach shape $reference_shapes {
      if { [lindex $shape 0] != "" } {
        lappend layers [lindex $shape 0]
      }
    }
    incr shape_count [llength $reference_shapes]
    if { [llength $problems] > 0 } {
      lappend differences "$pin ([join $problems {; }])"
      lappend differing $pin
    }
  }
  set layers [lsort -dictionary -unique $layers]
  if { [llength $names] == 0 } {
    item_verdict 0 $check "no $label pins in the reference" [list "no $label pins"]
    return
  }
  set detail "[llength $names] $label pins, $shape_count shapes on [join $layers { and }]"
  if { [llength $differences] > 0 } {
    item_verdict 0 $check "$detail, [llength $differing] differ: [first_few $differences]" $differing
  } else {
    item_verdict 1 $check "$detail, every one equal in name, [join [string toupper $keys] {, }] and port shapes with their layers"
  }
}

# Checks

set reference_macro [read_abstract $reference]
set candidate_macro [read_abstract $candidate]
foreach { label path macro } [list reference $reference $reference_macro candidate $candidate $candidate_macro] {
  set supplies [llength [lmap fields [dict values [dict get $macro pins]] { expr { [is_supply $fields] ? 1 : [continue] } }]]
  puts "$name: $label $path, macro [dict get $macro name] of [dict get $macro size] um,\
    [dict size [dict get $macro pins]] pins of which $supplies supplies, [llength [dict get $macro obstructions]] obstruction shapes"
}

# Outline
set outline {}
set differences {}
set keys {}
foreach { key label } { name MACRO class CLASS origin ORIGIN foreign FOREIGN size SIZE other {other statements} } {
  set expected [dict get $reference_macro $key]
  set found [dict get $candidate_macro $key]
  if { $key == "other" } {
    if { $expected == {} && $found == {} } {
      continue
    }
    set expected [join $expected {, }]
    set found [join $found {, }]
  }
  set expected [expr { $expected == "" ? "none" : $expected }]
  set found [expr { $found == "" ? "none" : $found }]
  lappend outline "$label $expected"
  if { $expected != $found } {
    lappend differences "$label '$found' in the candidate"
    lappend keys $label
  }
}
if { [llength $differences] > 0 } {
  item_verdict 0 lef_outline "reference [join $outline {, }]; [join $differences {, }]" $keys
} else {
  item_verdict 1 lef_outline "[join $outline {, }] in both"
}

# Pins
compare_pins lef_signal_pins 0 { direction use shape } signal
compare_pins lef_supply_pins 1 { use shape } supply

# Obstructions are compared as well, because the chip's router works around them
set expected [dict get $reference_macro obstructions]
set found [dict get $candidate_macro obstructions]
set layers [lsort -dictionary -unique [lmap shape $expected { lindex $shape 0 }]]
if { $expected != $found } {
  item_verdict 0 lef_obstructions "[llength $expected] shapes in the reference, [llength $found] in the candidate:\
    [shape_difference $expected $found]" [list OBS]
} else {
  item_verdict 1 lef_obstructions [expr { [llength $expected] == 0 ? "no obstructions in either" :
    "[llength $expected] shapes on [llength $layers] layers ([join $layers { }]) in both" }]
}

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  fail_check $name "$candidate differs from $reference in [join $failures {, }]"
}
puts "PASS $name"
