# Core outline

source [file join [file dirname [info script]] common.tcl]

# Bar the project's don't-use cells from the floorplan's sizing pass
set_dont_use $::env(DONT_USE_CELLS)

# Keep an outline given in the settings
if { [env_var_exists_and_non_empty CORE_AREA] } {
  puts "Core area $::env(CORE_AREA) as set"
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [find_site $::env(PLACE_SITE)]
set row_height [expr { [$site getHeight] / double($dbu) }]
set site_width [expr { [$site getWidth] / double($dbu) }]

# Sum the cell area after the scan swap and the macros' footprint
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set macro_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set macro_master $master
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin != "" } {
    set master [find_master $twin]
    incr flop_count
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
}
if { $macro_master == "" } {
  utl::error FLW 901 "No payload macro found in the netlist."
}

# Add the spare groups, which the hook after global placement creates
set spare_area 0.0
foreach cell $::env(SPARE_CELLS) {
  set spare_area [expr { $spare_area + [master_area [find_master ${cell}_ASAP7_75t_R]] }]
}
set spare_area [expr { $spare_area * $::env(SPARE_GROUPS) }]
set core_area [expr { ($cell_area + $spare_area + $macro_area) / $::env(TARGET_UTILIZATION) }]
puts [format "Cell area after scan swap %.1f um2 (%d flops), spares %.1f um2, macros %.1f um2, core %.1f um2" \
  $cell_area $flop_count $spare_area $macro_area $core_area]

# Read the M4 track grid that the platform will lay
set tracks [open $::env(MAKE_TRACKS)]
set track_text [read $tracks]
close $tracks
if { ![regexp {make_tracks M4 [^\n]*-y_offset ([0-9.]+) -y_pitch ([0-9.]+)} $track_text \
    -> track_offset track_pitch] } {
  utl::error FLW 902 "No M4 track grid in $::env(MAKE_TRACKS)."
}

# Collect the macro's pin heights
set macro_height [expr { [$macro_master getHeight] / double($dbu) }]
set pin_heights {}
foreach mterm [$macro_master getMTerms] {
  if { [$mterm getSigType] != "SIGNAL" } {
    continue
  }
  set box [$mterm getBBox]
  lappend pin_heights [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
}

# Test one macro edge height against the M4 tracks
proc on_tracks { edge heights mirrored } {
  upvar track_offset offset track_pitch pitch macro_height height
  foreach pin $heights {
    if { $mirrored } {
      set y [expr { $edge + $height - $pin }]
    } else {
      set y [expr { $edge + $pin }]
    }
    set steps [expr { ($y - $offset) / $pitch }]
    if { abs($steps - round($steps)) > 1e-6 } {
      return 0
    }
  }
  return 1
}

# Pick the south margin and the row count
# The south row (MX) sits on the core's lower edge and the north row (R0)
# ends on its upper edge, so both edges decide whether the pins meet tracks.
# Of the row counts that put both rows' pins on tracks, the one whose 1.5 to
# 1 die leaves the narrowest east and west margins above their minimum wins.
# The core is a whole number of site pairs wide, so that equal east and west
# margins keep the die at its even site count.
set margin_y_rows [expr { int(ceil($::env(DIE_MARGIN_Y_UM) / $row_height - 1e-6)) }]
set best ""
for { set south_rows $margin_y_rows } { $south_rows < $margin_y_rows + 16 && $best == "" } \
    { incr south_rows } {
  set margin_y [expr { $south_rows * $row_height }]
  if { ![on_tracks $margin_y $pin_heights 1] } {
    continue
  }
  set ideal_rows [expr { sqrt($core_area / $::env(DIE_ASPECT_RATIO)) / $row_height }]
  set best_die 1e12
  for { set rows [expr { int($ideal_rows) - 12 }] } { $rows <= int($ideal_rows) + 12 } { incr rows } {
    set top [expr { $margin_y + $rows * $row_height - $macro_height }]
    if { ![on_tracks $top $pin_heights 0] } {
      continue
    }
    set height [expr { $rows * $row_height }]
    set width [expr { 2 * ceil($core_area / $height / $site_width / 2) * $site_width }]
    set die_height [expr { $height + 2 * $margin_y }]
    set margin_x_sites [expr { round(($::env(DIE_ASPECT_RATIO) * $die_height - $width) / 2 / $site_width) }]
    set margin_x [expr { $margin_x_sites * $site_width }]
    set die_area [expr { ($width + 2 * $margin_x) * $die_height }]
    if { $margin_x >= $::env(DIE_MARGIN_X_UM) && $die_area < $best_die } {
      set best_die $die_area
      set best [list $margin_y $margin_x $rows $width]
    }
  }
}
if { $best == "" } {
  utl::error FLW 903 "No row count puts both macro rows' pins on M4 tracks."
}
lassign $best margin_y margin_x rows width

# Set the core inside the die
# The north margin equals the south one.
set height [expr { $rows * $row_height }]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr { $margin_x + $width }]
set core_uy [expr { $margin_y + $height }]
set die_ux [expr { $core_ux + $margin_x }]
set die_uy [expr { $core_uy + $margin_y }]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_ux $die_uy]
puts [format "Core %.3f x %.3f um, %d rows, margins %.3f um east and west, %.3f um north and south" \
  $width $height $rows $margin_x $margin_y]
puts [format "Die %.3f x %.3f um, %.1f um2, width to height %.4f" $die_ux $die_uy \
  [expr { $die_ux * $die_uy }] [expr { $die_ux / $die_uy }]]
