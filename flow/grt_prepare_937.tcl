# Global routing layers, 937.5 MHz grade

# The released layer adjustments, then M6 without derating. The grade's
# floorplan has the supply stacks, whose M6 landings cover part of a gcell's
# width and often straddle two gcells, and the global router counts a whole
# track as taken in each gcell that a landing touches. Over the macros M6 has
# 4 to 9 tracks a gcell edge after the stacks, so the released tenth takes a
# whole track there, the one track by which seven edges over the west
# macros ended over capacity (run 1.4-a). M6 serves no cell pins, and a
# derating over the macros alone cuts the edges where the regions meet.
source [file join [file dirname [info script]] grt_prepare.tcl]
set_global_routing_layer_adjustment M6 0
