# Timing repair on global routes, 937.5 MHz grade: the read pins' hold
# margin, then the released hook unchanged
source [file join [file dirname [info script]] read_pin_hold.tcl]
source [file join [file dirname [info script]] grt_repair.tcl]
