Grade 937.5 MHz, placement repair over its margin
=================================================

Setup repair after detailed placement (flow/place_repair.tcl) times the
design on ideal clocks and estimated wires and repairs it with the
placement margin. At this grade the placed worst slack starts under zero in
every run, so the repair always runs, and the stage then reads 44 to 81 ps
over its margin. The figures below come from the flow logs of runs
``937-1`` to ``937-8``, ``937-trials`` and the margin trials of run
``937-7``, from the 800 MHz grade's rebuild of run ``release-1.1``, and
from the databases of run ``937-8`` before and after the repair. Nothing
was placed again.

Cause
-----

The repair does not work path by path. Its first step sizes the whole
design together, mostly by swapping threshold voltage, and in every run of
the grade it leaves the worst slack 42 to 70 ps over the margin at once
(94 ps at 800 MHz). The steps after it rebuild some logic and give slack
back for area and leakage on paths that have it to spare, and they end on
such a path. In run ``937-8`` the
64 endpoints under the margin before the repair ended 155 to 262 ps over
zero, and the stage's worst slack of 138.6 ps lies on the event counters,
which met the margin before the repair and lost up to 22 ps in it. The
stage's worst slack is therefore set by where the repair leaves paths that
never failed, not by the margin or by the failing paths. On one placement,
margins of 60, 80, 90 and 100 ps gave 113.5, 161.2, 138.6 and 149.6 ps.

Of the three usual causes this is the first, a repair whose changes move
many paths at once, here by sizing the whole design in one step. The
others do not fit the logs:

* The repair's own estimate and the report after legalization agree. The
  repair's last progress line and the placed report differ by -0.2 to
  +1.2 ps in every run, and the detailed placement after the repair moved
  no cell (total displacement 0.0 um).
* No run stopped on a limit of steps. Every repair had no endpoint under
  its margin after the first step and ended without a warning. The one
  run that repaired only the cells of failing paths (run ``937-5``) ended
  5.7 ps under its margin of 60 ps, the opposite of an overshoot.

The router aims 1 to 1.5% of the period past the margin on a placement,
11 to 16 ps here, for the wires to come. That is a small part of the
overshoot.

Runs
----

Before is the worst slack at the start of the repair and first step the
worst slack after the repair's first step, both from the repair's progress
table, which counts wires a little worse. Placed is the stage's report
after the repair. Resized counts the repair's resizing moves, of them those
to another threshold voltage.

================================ ====== ====== ===== ====== ====== ===============
Run                              Margin Before First Placed Over   Resized (other
                                 (ps)   (ps)   step  (ps)   margin threshold)
                                               (ps)         (ps)
================================ ====== ====== ===== ====== ====== ===============
``937-1``                        40     -54.9  96.1  88.3   48.3   11,044 (8,509)
``937-2``                        40     -49.9  98.3  83.8   43.8   11,195 (8,384)
``937-3``                        60     -49.9  116.8 106.5  46.5   8,953 (6,528)
``937-4``                        60     -64.8  129.9 110.3  50.3   7,839 (5,462)
``937-6``                        60     -54.9  120.2 112.3  52.3   7,518 (5,488)
``937-7``                        60     -44.1  118.4 113.5  53.5   8,504 (6,026)
``937-8``                        90     -44.1  145.0 138.6  48.6   12,590 (9,590)
``937-trials``, density 0.55     60     -11.8  115.3 106.6  46.6   8,572 (5,879)
``937-trials``, weight cap 3     60     -31.5  102.3 111.6  51.6   8,270 (5,865)
``937-trials``, cap 3, aim 95%   60     -26.2  116.4 110.6  50.6   11,550 (8,633)
``937-trials``, cap 3            40     -31.5  104.5 92.8   52.8   14,948 (11,972)
Trial of ``937-7``, cap 4        80     -44.1  131.1 161.2  81.2   10,552 (7,594)
Trial of ``937-7``, cap 4        100    -44.1  142.1 149.6  49.6   20,513 (16,100)
``release-1.1`` at 800 MHz       40     32.8   133.6 91.1   51.1   10,693 (8,147)
================================ ====== ====== ===== ====== ====== ===============

The other trials repeat rows above to the picosecond (routability aim 95%
is run ``937-3``, weight cap 4 at 60 ps is run ``937-7`` and at 90 ps run
``937-8``). Run ``937-7`` and its trials share one placement, so
their rows differ by the margin alone. Run ``937-5`` is left out of the
table because its repair changed few cells (see above). The 800 MHz grade
overshoots by the same 51 ps.

In the log of run ``937-8`` the repair found 57 endpoints under its margin
and repaired all 57, detailed placement then moved no cell, and the stage
read 138.6 ps of worst setup slack with no negative slack left. The lines
stand in tools/README.rst under Log excerpts.

Endpoints before and after
--------------------------

Run ``937-8``'s database before the repair (3_4_place_resized.odb) and
after it (3_5_place_dp.odb), timed at SS with ideal clocks and the flow's
placement estimate. The database before is not yet detail placed, so it
reads -55.1 ps where the repair started from -44.1 ps.

=============================================================== ====== ======
Endpoint                                                        Before After
                                                                (ps)   (ps)
=============================================================== ====== ======
``cluster_select[0].payload_bank.stage_r_valid[1]``             -55.1  157.6
``0.1.1 ren_in``                                                -51.0  167.7
``0.1.0 ren_in``                                                -41.2  161.0
``cluster_select[0].payload_bank.stage_r_bank[1]``              -34.3  174.0
``0.1.1 raddr_in[0]``                                           -17.9  158.5
``cluster_select[0].payload_bank.stage_r_thread[1]``            -11.9  164.7
``event_counters.counter[12].count[30]``                        160.5  138.6
``event_counters.counter[12].count[29]``                        154.9  138.6
``event_counters.counter[12].overflow``                         161.4  141.2
``fairness.ready[0]``                                           108.2  141.2
``event_counters.counter[3].count[29]``                         148.3  143.2
=============================================================== ====== ======

The first six are the worst endpoints before the repair and the last five
the worst after it. Macro read pins are named by cluster, reader and copy,
as in the record Grade 937.5 MHz, delay cells on the macro read pins.

Over all 9,197 endpoints, 64 were under the 90 ps margin before and none
after, and 15 are under 150 ps after. The 20 worst endpoints after the
repair all met the margin before it (19 event counters and
``fairness.ready[0]``), and 11 of them lost slack. Of the endpoints that
met the margin before, 840 gained more than 10 ps and 2,100 lost more than
10 ps.

The repair left 6,078 cells changed: 944 taken out and 5,134 of another
master, with 537 cells added. 5,648 of the 6,078 (93%) had 90 ps of slack
or more before the repair. Of the 5,134, 1,047 went to a faster threshold
voltage, 2,543 to a slower one and 1,544 kept it at another size.

What follows
------------

Because the stage's worst slack does not follow the margin, the margin
can't be set by aiming at sign-off, and the 90 ps of the grade's settings
stays a value chosen from trials, as in the specification's section Stage
margins. A change of netlist, placement settings or RC fit needs those
trials again. The resize also moves the shortest paths into the macro read
pins to SLVT, which the record Grade 937.5 MHz, delay cells on the macro
read pins follows into hold repair.

Not checked
-----------

The repair's choice of cells was read from its results and logs, not from
the router itself. The endpoint comparison covers run ``937-8`` alone, on a
database before detailed placement that reads 11 ps worse than the
repair's start. The trial logs end at global routing, so sign-off has no
figure for them.
