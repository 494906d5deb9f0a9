Grade 937.5 MHz, net weight cap 4 at a 60 ps margin
===================================================

Run ``937-7`` built the grade with the placer's net weights capped at 4
and a placement margin of 60 ps, on commit 44a087c with those settings.
Global routing ended without overflow, the trial of run ``937-trials`` was
repeated to the picosecond with eight threads, the ECO stage found nothing
to repair, and sign-off's extraction read +50.1 ps at SS.

The stage-slack check failed, because placement read 3.4 ps over
sign-off::

  stage_slack_check: sign-off setup slack, mode func at SS, extracted: 50.1 ps
  stage_slack_check: 3_place  estimated wires      113.5     60.0         53.5         +3.4
  stage_slack_check: 4_cts    estimated wires       62.7     20.0         42.7         -7.4
  stage_slack_check: 5_1_grt  global routes         34.7      0.0         34.7        -15.4
  FAIL stage_slack_check: 3_place is 3.4 ps more optimistic than sign-off

Placement repair always runs and ends well over its margin: 44 ps at
40 ps (run ``937-2``) and 53.5 ps here. Raising the margin moves sign-off
too, so the margin was chosen from trials at 80, 90 and 100 ps with the
same cap, each to the end of global routing.

================ ======= ====== ====== ========
Placement margin Place   Tree   Global Overflow
(ps)             (ps)    (ps)   (ps)
================ ======= ====== ====== ========
60 (this run)    +113.5  +63.8  +34.7  none
80               +161.2  +36.3  +36.9  none
90               +138.6  +65.5  +55.9  none
100              +149.6  +50.9  +53.5  none
================ ======= ====== ====== ========

Sign-off had read about 15 to 23 ps over global routing in runs ``937-2``
and ``937-7``. At 90 ps placement reads 48.6 ps over its margin and global
routing +55.9 ps, so sign-off at about +70 ps puts every stage inside its
window with margins of 90, 20 and 0 ps. That became run ``937-8``.
