# Database of the metal-only ECO

source [file join [file dirname [info script]] common.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. tools hooks_metal_eco.tcl]

read_abstracts
read_def $::env(METAL_ECO_SPLICED_DEF)

# Check the whole wiring with every net back in its own kind
# Each new wire was routed against the others as special wires, so shorts
# and spacing faults between them show here first.
set report [file join $::env(METAL_ECO_WORK) drc.rpt]
drt::check_drc -output_file $report
set violations [llength [[[ord::get_db_block] findMarkerCategory DRC] getAllMarkers]]
set faults [wiring_faults]
set antennas [check_antennas]
set routed [design_is_routed]
puts "ECO database: $violations rule violations, $faults wiring faults, $antennas antenna violations"
if { $violations > 0 || $faults > 0 || $antennas > 0 || !$routed } {
  utl::error FLW 966 "The spliced design has $violations rule violations, $faults wiring faults and\
    $antennas antenna violations[expr { $routed ? "" : ", and unrouted nets" }], see $report."
}

# Mark the cells and nets that stay dont_touch, as the DEF does not
set block [ord::get_db_block]
set input [open $::env(METAL_ECO_DONT_TOUCH)]
set marked 0
foreach line [split [string trim [read $input]] "\n"] {
  lassign $line kind name
  if { $kind == "" } {
    continue
  }
  set object [expr { $kind == "inst" ? [$block findInst $name] : [$block findNet $name] }]
  if { $object == "NULL" } {
    utl::error FLW 967 "No $kind $name to mark dont_touch."
  }
  $object setDoNotTouch 1
  incr marked
}
close $input
puts "ECO database: $marked cells and nets marked dont_touch"

write_db $::env(METAL_ECO_OUTPUT_ODB)
