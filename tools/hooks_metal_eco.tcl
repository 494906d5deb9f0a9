# Router options of the metal-only ECO

# Route the changed nets without timing, and cure antennas with metal alone
# The scratch session reads no Liberty, and a diode or repeater would be a
# new cell, which a metal-only change may not add.
set metal_eco_route_args { -no_timing -bridge_antennas }

# Count the opens, dead ends and loops of metal in the wiring
proc wiring_faults { } {
  return [check_wiring]
}
