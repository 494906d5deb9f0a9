Metal-only proof case on the 937.5 MHz grade
============================================

Release 1.4 gives the 937.5 MHz grade new base layers, so its metal-only
reference becomes its release 1.4 layout. Run ``metal-eco-937`` made the
proof change of tests/cases/status_core_reset (record Metal-only change:
core reset in STATUS) once on that layout, at commit 587049a with the
layout of run ``1.4-f``::

  make GRADE=937 metal_eco
  make GRADE=937 metal_eco_signoff SIGNOFF_FLAGS=--record
  make GRADE=937 metal_eco_reset_check

The sign-off level is signoff/axum_sch_937_metal_eco.toml, the grade's
limits and budgets with the frozen check against the grade's final DEF.
The release's own sign-off does not repeat the case, because the 800 MHz
grade's masks are the ones that a next functional fix is made against.

The stage took four spares, of groups 26 and 27 here against group 26
alone on the 800 MHz layout. The change script takes the nearest free spare
of each role, and the cells that the inverter and the AO22 join stand
elsewhere in this grade's placement. It rerouted 13 nets and left the
other 26,912 as released, byte for byte.

================================ ========== ==========
Figure                           Released   Changed
================================ ========== ==========
Setup WNS, SS, flow's extraction 52.8 ps    52.9 ps
Hold WNS, FF, flow's extraction  13.2 ps    13.3 ps
``clk`` skew, SS                 17.9 ps    17.9 ps
Sign-off setup, SS               +55.4 ps   +55.5 ps
Sign-off hold                    +12.9 ps   +12.9 ps
================================ ========== ==========

Sign-off passed every check, the frozen check with no change to the base
layers, the placement, the pins or the outline and 13 nets rerouted::

  PASS  frozen       4 of 4 items passed, 95 s
  PASS  equiv        6 of 6 items passed, 127 s
  SIGNOFF PASS axum_sch_937-grade_937_status_core_reset: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first sign-off of the case failed only on ``record``, because
runs/signoff.csv had no row for the level. The second run above, with
``--record``, added it. The four-state reset check passed on the changed
netlist (11 control bits known for 64 cycles after both resets).

Not checked
-----------

The views of the changed variant were written but not checked with
``make views_check``, and no picture of the change was drawn.
