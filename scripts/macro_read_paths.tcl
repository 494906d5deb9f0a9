# Paths into the payload macros' read pins

foreach name { MACRO_PATHS_ODB MACRO_PATHS_SDC MACRO_PATHS_WIRES MACRO_PATHS_TABLE MACRO_PATHS_CORNER HOLD_CELL_LIST } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "macro_read_paths: $name is not set"
    exit 1
  }
}
set wires $::env(MACRO_PATHS_WIRES)
if { $wires ni { spef global_routing placement } } {
  puts "macro_read_paths: wires '$wires' unknown"
  exit 1
}
set paths_corner $::env(MACRO_PATHS_CORNER)
if { $paths_corner ni { slow fast } } {
  puts "macro_read_paths: corner '$paths_corner' unknown"
  exit 1
}
set strip [expr { [info exists ::env(MACRO_PATHS_STRIP)] && $::env(MACRO_PATHS_STRIP) == 1 }]
if { $strip && $wires == "spef" } {
  puts "macro_read_paths: delay cells can be taken out only on estimated wires"
  exit 1
}

# Load one corner a session, since with several loaded a generated clock's
# latency mixes them
set ::env(CORNERS) $paths_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MACRO_PATHS_ODB)
# Read the mode's constraints with the tree built, as the hooks and sign-off do
set ::clock_tree_built 1
source $::env(MACRO_PATHS_SDC)
set_propagated_clock [all_clocks]

# Annotate the wires
switch $wires {
  spef {
    read_spef -corner $paths_corner $::env(MACRO_PATHS_SPEF)
  }
  global_routing {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -global_routing
  }
  placement {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
  }
}
puts "macro_read_paths: [file tail $::env(MACRO_PATHS_ODB)] with $wires wires at the $paths_corner corner"

# Read the delay cells that hold repair may use
set hold_file [open $::env(HOLD_CELL_LIST)]
set hold_cells [split [string trim [read $hold_file]] "\n"]
close $hold_file

# Find the read enable and address pins of every macro
set read_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [$inst getName]
  lappend read_pins {*}[get_pins -quiet [list $name/ren_in $name/raddr_in*]]
}
if { ![llength $read_pins] } {
  puts "macro_read_paths: no macro read pins found"
  exit 1
}
puts "macro_read_paths: [llength $read_pins] read pins"

proc master_of { cell } {
  return [get_name [get_lib_cells -of_objects $cell]]
}

# Give the delay cell that drives a pin, or nothing
proc pin_delay_cell { pin } {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if { [llength $driver] != 1 } {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if { [master_of $cell] in $::hold_cells } {
    return $cell
  }
  return ""
}

# Take out the delay cells on the read pins, to time the paths as repair found them
if { $strip } {
  set padding {}
  foreach pin $read_pins {
    set cell [pin_delay_cell $pin]
    if { $cell != "" } {
      puts "macro_read_paths: taking out [get_full_name $cell] ([master_of $cell]) at [get_full_name $pin]"
      lappend padding $cell
    }
  }
  if { [llength $padding] } {
    remove_buffers $padding
  }
  puts "macro_read_paths: [llength $padding] delay cells taken out"
}

# Give the clock arrival at a path's launching register and at the macro
# The launch time is read from the expanded report, which lists the clock pin
# of the startpoint's instance just before its output.
proc path_clocks { end pin delay corner } {
  set start_inst [get_full_name [[get_property $end startpoint] instance]]
  sta::with_output_to_variable text {
    report_checks -to $pin -path_delay $delay -corner $corner -format full_clock_expanded -digits 3
  }
  set launch ""
  foreach line [split $text "\n"] {
    if { [regexp {^\s+-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> time name]
         && [string first "$start_inst/" $name] == 0 } {
      set launch $time
      break
    }
  }
  if { $launch == "" } {
    puts "macro_read_paths: no launch clock for [get_full_name $pin] in the $delay report"
    exit 1
  }
  return [list $launch [expr { 1e12 * [$end target_clk_delay] }]]
}

# Write the worst path of one check at one pin, with the delay cells on it
proc write_path { table pin delay corner } {
  set end [find_timing_paths -to $pin -path_delay $delay -corner $corner]
  if { $end == "" } {
    return 0
  }
  lassign [path_clocks $end $pin $delay $corner] launch capture
  set cells {}
  set cell_delay 0.0
  set previous 0.0
  foreach point [get_property $end points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { ![$point_pin is_top_level_port] && [$point_pin is_driver] } {
      set cell [get_cells -of_objects $point_pin]
      if { [master_of $cell] in $::hold_cells } {
        lappend cells "[get_full_name $cell]=[master_of $cell]"
        set cell_delay [expr { $cell_delay + $arrival - $previous }]
      }
    }
    set previous $arrival
  }
  set fields [list [get_full_name $pin] $delay $corner \
    [format %.1f [expr { 1e12 * [$end slack] }]] \
    [get_full_name [[get_property $end startpoint] instance]] \
    [format %.1f $launch] [format %.1f $capture] \
    [format %.1f [expr { 1e12 * [$end check_crpr] }]] \
    [format %.1f [expr { 1e12 * [$end margin] }]] \
    [format %.1f [expr { 1e12 * [$end data_arrival_time] - $launch }]] \
    [format %.1f $cell_delay] [join $cells " "]]
  puts $table [join $fields "\t"]
  return 1
}

# Time setup and hold at the corner
set table [open $::env(MACRO_PATHS_TABLE) w]
puts $table [join { pin check corner slack_ps startpoint launch_ps capture_ps crpr_ps check_ps data_ps
  delay_cells_ps delay_cells } "\t"]
set constant {}
foreach pin $read_pins {
  if { ![write_path $table $pin max $paths_corner] } {
    lappend constant [get_full_name $pin]
    continue
  }
  if { ![write_path $table $pin min $paths_corner] } {
    puts "macro_read_paths: [get_full_name $pin] has a setup path and no hold path"
    exit 1
  }
}
close $table

# A pin without a path is tied, as the top address bit of a bank that holds half the macro's words
puts "macro_read_paths: [llength $constant] read pins without a path: [join $constant { }]"
puts "macro_read_paths: wrote $::env(MACRO_PATHS_TABLE)"
