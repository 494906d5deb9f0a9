Release run of 1.1
==================

A fresh clone of commit 858120c with an empty build folder and an empty
home folder ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``:
synthesis, floorplan, placement with the spare groups, clock tree, global
and detailed routing, the ECO stage, fill, GDS and the hand-off views, the
whole sign-off run, every check of the project's own, then the metal-only
stage on the proof case, its guard's case, the views check of the variant
and the whole sign-off run of the variant. It took 23.5 minutes, of which
the metal-only stage took 1.2, the variant's views check 2.6 and its
sign-off 8.2.

A run on commit 25bc7c9 before it gave the same layouts byte for byte and
the same figures, and the same verdicts, but it did not check the variant's
views. A run on commit 476d0f2 before that failed the views check of the
released views, because the check read the sign-off configuration's new
list of included files as one missing file name (fixed in 25bc7c9).

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS axum_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  stage_slack_check: 3_place  estimated wires       91.1     40.0         51.1        -18.2
  stage_slack_check: 4_cts    estimated wires       72.3     20.0         52.3        -17.0
  stage_slack_check: 5_1_grt  global routes         50.5      0.0         50.5        -18.8
  PASS stage_slack_check
  wire_cap_check: total extracted 25880.4 fF, estimated 25973.8 fF, estimate off by +0.36% (limit 5%)
  wire_cap_check: nets over 20 um 1980, within 15% 1634 (82.5%, limit 90%)
  FAIL wire_cap_check: nets within 15% 82.5%, under 90%
  PASS eco_case
  PASS views_check
  FAIL metal_eco_guard: the edit changes the base layers, instances 1 added: eco_bad_buffer (BUFx2_ASAP7_75t_R); 1 resized: _14573_ (INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L)
  PASS metal_eco_case
  PASS views_check
  PASS  frozen       4 of 4 items passed
  SIGNOFF PASS axum_sch-status_core_reset: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check of the project's own passed: the placed-design check on
the floorplan and the placed database with its spares check, the reset,
scan and SLVT checks and their broken inputs, the clock report and its
case, the ECO stage's case, the views check and its case, and the views
check and scan shift of the variant's views. The ECO stage
found nothing to repair. The records of both sign-off runs were written to
runs/signoff.csv. The layout is the same byte for byte as that of run
``spares-1`` with the margins of this commit, and every figure below
repeats that run's.

================================ ================ ==============
Figure                           ``release-1.0``  This run
================================ ================ ==============
Die                              8,820 um2        8,820 um2
Core width                       111.46 um        112.64 um
Setup, func, SS                  +70.7 ps         +69.3 ps
Setup, func, FF                  +279.6 ps        +271.2 ps
Setup, shift, SS                 +1,517.1 ps      +1,514.2 ps
Hold, worst (FF)                 +10.7 ps         +12.6 ps
Clock skew                       17.3 ps          14.9 ps
Port-register skew               8.4 ps           7.2 ps
Static drop                      2.31%            2.31%
Power, workload window           63.2 mW          63.1 mW
SLVT share of instances          1.31%            0.81%
Placed cells                     25,269           25,336
Spare cells                      none             435 in 29 groups
Stage slack less margin          2.5 to 5.9 ps    17.0 to 18.8 ps
                                 under            under
Long nets within 15%             79.6%            82.5%
Run time                         12.4 min         23.5 min
================================ ================ ==============

The drop is the same to the tenth of a millivolt (16.2 mV). The cause was
not looked into.
