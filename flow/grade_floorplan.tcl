# Grade constraints on the 800 MHz floorplan

# Read the floorplan with the slow corner, as placement starts it
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GRADE_FLOORPLAN_ODB)
read_sdc $::env(SDC_FILE)

# Write the constraints as the floorplan stage writes them
write_sdc -no_timestamp $::env(GRADE_FLOORPLAN_SDC)
report_clock_properties
puts "Grade floorplan: constraints $::env(SDC_FILE) written to $::env(GRADE_FLOORPLAN_SDC)"
