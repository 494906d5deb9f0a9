# Power grid of the 937.5 MHz grade, after the grid script's straps and stacks

# The grade's floorplan runs the released grid (pdn.tcl and the M8 straps of
# pdn_finish.tcl) and then release 1.3's supply stacks over the macros, both
# unchanged, so that placement, the tree and both routes see the stacks.
source [file join [file dirname [info script]] pdn_finish.tcl]
source [file join [file dirname [info script]] .. changes supply_stacks change.tcl]
