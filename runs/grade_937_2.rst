Grade 937.5 MHz, first routed layout
====================================

Run ``937-2`` is run ``937-1`` with the placer's routability aim at 95% of
capacity (``-routability_target_rc_metric 0.95``), on commit 42dd40d with
that setting added to the grade's settings. Global routing ended without
overflow, so the layout was routed, repaired by the ECO stage and signed
off.

The ECO stage found one hold miss at FF, on the input buffer of
``late_multicycle_tag[6]``, and mended it by resizing that buffer into a
delay cell::

  Misses before: fast hold_wns -3.8
  Misses after: none
  input701                                           BUFx3_ASAP7_75t_L to HB1xp67_ASAP7_75t_R

Sign-off passed 28 checks and failed one, ``record``, because
runs/signoff.csv had no row for the new level yet::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  ERROR record       0 of 1 items passed
  figures: ... power_mw=74.093 period_ns=1.0667 setup_slack_ns=0.044441 hold_slack_ns=0.013176

The stage-slack check passed, but placement read 0.6 ps from the
optimistic end of its window::

  stage_slack_check: sign-off setup slack, mode func at SS, extracted: 44.4 ps
  stage_slack_check: 3_place  estimated wires       83.8     40.0         43.8         -0.6
  stage_slack_check: 4_cts    estimated wires       43.3     20.0         23.3        -21.1
  stage_slack_check: 5_1_grt  global routes         21.4      0.0         21.4        -23.0

================================ ================= =================
Figure                           Run 937-before    Run 937-2
================================ ================= =================
Setup WNS, SS (ps)               -114.2            +44.4
Setup TNS, SS (ps)               -10,070.2         0
Failing setup endpoints          168               0
Hold WNS (ps)                    +12.6             +13.2
Cell area (um2)                  3,332.7           3,389.5
Leakage, TT (mW)                 1.037             1.043
Power, workload (mW)             63.1 at 800 MHz   74.1
Static drop                      2.31% at 2.5 mW   2.70% at 2.93 mW
================================ ================= =================

The SLVT share of this run's final netlist was not measured. Its placed
netlist in run ``937-1`` read 4.88%.

Two things were left open. Placement reads about 44 ps over its margin
whatever the margin, so a margin that moves it inside the window changes
the layout. And the next run with a placement margin of 60 ps overflowed
again at the same place (run ``937-3``), so the routability aim had only
moved the overflow by chance.
