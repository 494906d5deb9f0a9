Release 1.3 run
===============

Run ``release-1.3`` built release 1.3 from a clean checkout of commit
b444a49, with an empty build folder, by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. It built both grades from synthesis, added the
supply stacks to each grade's base-layer layout with the metal-only stage,
signed off both grades and the proof case on the 800 MHz grade's new
layout, and recorded the figures of both levels in runs/signoff.csv. It
took 39 minutes::

  SIGNOFF PASS axum_sch: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS release_def_check: sha256 43fd13abf963fcef1af9173adb5af2bae569193a5d519832bfe619ac6a8fcd56
  signoff: wire_cap_check of grade 800 failed
  PASS supply_current_check
  SIGNOFF PASS axum_sch-status_core_reset: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS axum_sch_937: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS release_def_check: sha256 92eac37f101234e15981df9f78ad6061df2cf7cb715dd988d5f41090515c94d6
  signoff: wire_cap_check of grade 937 failed
  signoff: stage_slack_check of grade 937 failed
  PASS lef_match
  PASS supply_current_check

The make target ended with status 2. Three steps failed, and each stands
in the pending list: the wire-capacitance check on both grades and the
stage-slack check of the 937.5 MHz grade::

  wire_cap_check: nets over 20 um 1980, within 15% 1637 (82.7%, limit 90%)
  wire_cap_check: nets over 20 um 1956, within 15% 1610 (82.3%, limit 90%)
  stage_slack_check: sign-off setup slack, mode func at SS, extracted: 54.2 ps
  stage_slack_check: 3_place  estimated wires      138.6     90.0         48.6         -5.6
  stage_slack_check: 4_cts    estimated wires       65.5     20.0         45.5         -8.7
  stage_slack_check: 5_1_grt  global routes         56.1      0.0         56.1         +1.9
  FAIL stage_slack_check: 5_1_grt is 1.9 ps more optimistic than sign-off

Every other step passed at each grade: the base-layer DEF check and its
case, the placed-design check, the reset, scan and SLVT checks with their
cases, the clock report, the views check (with its case at 800 MHz), the
abstract against release 1.2's (``lef_match_base``) and, at 937.5 MHz,
against the 800 MHz grade's with its case, and the supply current check
(with its case at 800 MHz). At 800 MHz the stage-slack check, the clock
report's case, the ECO case, the metal-only guard's case, the proof case's
views check, sign-off and four-state reset check passed as well.

Both base-layer DEFs have their release checksums: the 800 MHz grade's is
release 1.1's (43fd13ab...) and the 937.5 MHz grade's release 1.2's
(92eac37f...). Sign-off's frozen check holds base layers, placement, pins
and outline of each grade against that DEF.

=================================== ================== ==================
Figure                              800 MHz            937.5 MHz
=================================== ================== ==================
Static drop, VSS and VDD            0.98%, 0.93%       1.15%, 1.08%
Setup, func, SS and FF (ps)         +58.3, +445.9      +54.2, +256.5
Hold, worst (ps)                    +12.0              +14.3
Clock skew, port-register skew (ps) 17.0, 5.5          16.0, 8.5
Power, workload window (mW)         63.2               74.2
Leakage at TT (mW)                  1.037              1.052
SLVT share of instances             0.81%              6.58%
Placed cells, cell area (um2)       25,336, 3,332.7    26,094, 3,373.9
Nets rerouted by the grid change    352                337
Supply current, VDD and VSS (mA)    90.236, 90.237     105.948, 105.952
Stage slack less margin, under      7.2, 6.0, 7.8      5.6, 8.7, -1.9
sign-off (ps)
Wire capacitance, total             -0.86%             -0.46%
Long nets within 15%                82.7%              82.3%
=================================== ================== ==================

The metal-only stage's reports of the grid change, timed by the flow's
own extraction at each corner in a session of its own (ps)::

  800 MHz    slow   setup WNS     47.7  to  36.6    hold WNS   30.9 to 31.7   clk skew 15.5 to 17.0
             fast   setup WNS    267.9  to 267.9    hold WNS   11.9 to 11.3   clk skew 14.8 to 15.5
  937.5 MHz  slow   setup WNS     52.8  to  38.7    hold WNS   32.5 to 32.0   clk skew 14.9 to 16.0
             fast   setup WNS    249.0  to 249.1    hold WNS   14.8 to 14.4   clk skew 10.9 to 11.8

The proof case on the 800 MHz grade's new layout took the same four
spares as on release 1.1's layout and rerouted 12 nets, and its sign-off
passed with the frozen check against the supply-stack layout (setup
+58.3 ps, hold +11.9 ps).

Not run: the stage-endpoint trace (``make stage_endpoints``) on the new
layouts, so the split of each stage's difference from sign-off was not
derived again. The supply current view is checked against the power
figure in total, and the place of each stack was not compared with the
layout's vias.
