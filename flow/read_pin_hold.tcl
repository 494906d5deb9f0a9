# Hold margin of the macro read pins, 937.5 MHz grade

# Hold repair keeps slack in hand at ends that meet its margin narrowly, and
# at this grade it padded macro read pins (ren_in, raddr_in) whose hold check
# did not need a delay cell, at about 80 ps of setup each on the block's worst
# setup endpoints. The grade's hooks therefore repair hold in two passes:
# every other end to the flow's margin (HOLD_SLACK_MARGIN) with the read
# pins' hold checks set aside, then the read pins, and any end still under
# it, to READ_PIN_HOLD_MARGIN, padding only ends that miss it. The
# specification derives that margin under Stage margins. Setup repair and
# every other call of the repair are passed through unchanged.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. tools hooks_hold.tcl]

proc macro_read_pins { } {
  set pins {}
  foreach inst [payload_macros] {
    set name [$inst getName]
    lappend pins {*}[get_pins -quiet [list $name/ren_in $name/raddr_in*]]
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 940 "No macro read pins found."
  }
  return $pins
}

if { [info commands ::repair_timing_every_end] == "" } {
  rename ::repair_timing ::repair_timing_every_end
  proc ::repair_timing { args } {
    if { "-hold" ni $args || "-setup" in $args } {
      return [::repair_timing_every_end {*}$args]
    }
    set pins [macro_read_pins]
    puts "Hold repair: [llength $pins] macro read pins set aside"
    set_false_path -hold -to $pins
    ::repair_timing_every_end {*}$args
    unset_path_exceptions -hold -to $pins
    puts "Hold repair: macro read pins to $::env(READ_PIN_HOLD_MARGIN) ps, only where they miss it"
    ::repair_timing_every_end -hold -hold_margin $::env(READ_PIN_HOLD_MARGIN) {*}$::hold_missed_only_args
  }
}
