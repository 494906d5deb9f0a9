Release 1.4 run
===============

Run ``release-1.4`` built release 1.4 from a clean checkout of commit
3d7f413, with an empty build folder, by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. It built both grades from synthesis: the 800 MHz
grade's base layers and the supply stacks through the metal-only stage as
in release 1.3, and the 937.5 MHz grade's second base layers with the
stacks in its floorplan. It signed off both grades and the proof case on
the 800 MHz grade's layout, ran the project's own checks and recorded the
figures of the levels in runs/signoff.csv. It took 35 minutes::

  SIGNOFF PASS axum_sch: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS release_def_check: sha256 43fd13abf963fcef1af9173adb5af2bae569193a5d519832bfe619ac6a8fcd56
  PASS release_def_check: sha256 14831a01df779b88451e9a3bbbccf2490cce9716605b21b6d34e1edd00e47cd5
  signoff: wire_cap_check of grade 800 failed
  PASS stage_slack_check
  PASS supply_current_check
  SIGNOFF PASS axum_sch-status_core_reset: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS axum_sch_937: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS release_def_check: sha256 c52e86bdabaeb0ad049eeff917c863b10d05b69eae17d54535f6a4473aa3cff3
  signoff: wire_cap_check of grade 937 failed
  PASS stage_slack_check
  PASS lef_match
  PASS supply_current_check

The make target ended with status 2, because the wire-capacitance check
failed at both grades, as listed in the pending list::

  wire_cap_check: nets over 20 um 1980, within 15% 1637 (82.7%, limit 90%)
  wire_cap_check: nets over 20 um 1959, within 15% 1552 (79.2%, limit 90%)

Every other step passed at each grade: the DEF checks and their cases, the
placed-design check, the reset, scan and SLVT checks with their cases, the
stage-slack check, the clock report, the views check, the abstract against
release 1.2's and, at 937.5 MHz, against the 800 MHz grade's with its
case, and the supply current check with both of its cases. At 800 MHz the
clock report's case, the ECO case, the metal-only guard's case and the
proof case's views check and four-state reset check passed as well.

The 800 MHz grade is release 1.3's: its base-layer DEF has release 1.1's
checksum (43fd13ab...) and its final DEF release 1.3's (14831a01...). The
937.5 MHz grade's DEF (c52e86bd...) is that of run ``1.4-f``, whose
records hold its stage endpoints and read-pin table. No level has a frozen
check at 937.5 MHz, since the grade has new base layers. The stage-slack
check of the grade read::

  stage_slack_check: sign-off setup slack, mode func at SS, extracted: 55.4 ps
  stage_slack_check: 3_place  estimated wires      112.8     73.0         39.8        -15.6
  stage_slack_check: 4_cts    estimated wires       52.7     20.0         32.7        -22.7
  stage_slack_check: 5_1_grt  global routes         45.1      0.0         45.1        -10.3

=================================== ================== ==================
Figure                              800 MHz            937.5 MHz
=================================== ================== ==================
Static drop, VSS and VDD            0.98%, 0.93%       1.15%, 1.08%
Setup, func, SS (ps)                +58.3              +55.4
Hold, worst (ps)                    +12.0              +12.9
Clock skew, port-register skew (ps) 17.0, 5.5          17.9, 8.6
Power, workload window (mW)         63.2               74.0
Leakage at TT (mW)                  1.037              1.042
SLVT share of instances             0.81%              2.41%
Placed cells, cell area (um2)       25,336, 3,332.7    26,472, 3,405.0
Supply current, VDD and VSS (mA)    90.236, 90.237     105.703, 105.706
Supply current view against the     +0.001%            +0.004%
power figure, worst net
Stage slack less margin, under      7.2, 6.0, 7.8      15.6, 22.7, 10.3
sign-off (ps)
Wire capacitance, total             -0.86%             +0.65%
Long nets within 15%                82.7%              79.2%
Macro read pins with a delay cell   \-                 0 of 40
=================================== ================== ==================

The proof case on the 800 MHz grade's layout rerouted 12 nets, and its
sign-off passed with the frozen check against the supply-stack layout
(setup +58.3 ps, hold +11.9 ps).

A first release run of commit b0f047b gave the same lines, DEF checksums
and figures, and left runs/signoff.csv as this run did. The commits between
the two fold a repeated procedure of the placed-design check and of the
trial script, whose outputs were compared before and after, and add
documents. ``.ci/run`` on a clean clone of commit 3d7f413 with an empty
home folder passed 16 of 16 steps.

Not run in this run: ``make stage_endpoints`` and ``make read_pins``, whose
figures come from run ``1.4-f`` with the same DEF, and the proof case on
the 937.5 MHz grade, which run ``metal-eco-937`` made once.
