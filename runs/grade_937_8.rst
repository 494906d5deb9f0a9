Grade 937.5 MHz, closed layout
==============================

Run ``937-8`` built the grade with the placer's net weights capped at 4
and margins of 90, 20 and 0 ps, on commit 44a087c with the settings that
commit cddeb6d then recorded. Global routing ended without overflow, the
ECO stage found nothing to repair, and the whole sign-off passed every
check but ``record``, since runs/signoff.csv had no row for the level yet::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        7 of 7 items passed
  ERROR record       0 of 1 items passed
  figures: ... power_mw=74.148 period_ns=1.0667 setup_slack_ns=0.070614 hold_slack_ns=0.0146

The worst setup paths run from the tag registers into the macros' read
enables and addresses, as at 800 MHz, and the event counters, the tag
broadcast and the selects all meet. The RTL is unchanged::

  Startpoint: tag_broadcast.port0_tag[3]$_DFF_P_
  Endpoint: cluster_select[1].payload_bank.reader[0].copy[1].memory.memory    0.0706   slack (MET)

The closure bought its speed with threshold voltage. Against the release
1.1 layout timed at the grade's clock:

================================ ================= =================
Figure                           Run 937-before    Run 937-8
================================ ================= =================
Setup WNS, SS (ps)               -114.2            +70.6
Setup TNS, SS (ps)               -10,070.2         0
Failing endpoints: event         81                0
counters
Failing endpoints: cluster       57                0
selects
Failing endpoints: tag broadcast 18                0
Failing endpoints: fairness      7                 0
(dispatch inputs)
Failing endpoints: wakeup array  5                 0
Hold WNS, FF (ps)                +12.6             +14.6
SLVT share of instances          0.81%             6.58%
LVT share of instances           \-                12.55%
Cell area (um2)                  3,332.7           3,373.9
Leakage, TT (mW)                 1.037             1.052
Power, workload (mW)             63.1 at 800 MHz   74.1
================================ ================= =================

The release 1.1 figures of hold, SLVT share, area and power are those of
run ``release-1.1``, and its leakage is from sign-off's power check on that
layout (run recorded in the record of the static-drop node). Sign-off
prices leakage at TT, where each macro's view gives 0.129 mW, so the
cells' share of the 1.052 mW is small at that corner.

The project's own checks passed on the grade, but the wire capacitance,
which misses as at 800 MHz::

  PASS utilization: 46.21% on the placed database, the floorplan's cells with 435 spare cells of 41.0 um2, target 46%
  PASS chains: 16 chains from scan_in to scan_out hold 4241 of 4241 scan flops, broken:
  PASS reset_check
  PASS scan_check
  slvt_check: SLVT share 6.58% of 26094 cells, limit 28%
  stage_slack_check: 3_place  estimated wires      138.6     90.0         48.6        -22.0
  stage_slack_check: 4_cts    estimated wires       65.5     20.0         45.5        -25.1
  stage_slack_check: 5_1_grt  global routes         56.1      0.0         56.1        -14.5
  clk        4241    167.1    175.3    182.0    14.9      63.7        590       8.2
  PASS views_check
  PASS lef_match
  wire_cap_check: total extracted 25881.4 fF, estimated 26037.0 fF, estimate off by +0.60% (limit 5%)
  FAIL wire_cap_check: nets within 15% 80.7%, under 90%

The static drop is 2.70% (18.9 mV) with 2.93 mW for each macro. As at
800 MHz its worst node lies on a macro's M4 supply row, so it follows the
macro power and not the placement.

Not checked in this run: the grade's own metal-only change, which has no
proof case. The spare cells are the 800 MHz grade's groups at the same
places.
