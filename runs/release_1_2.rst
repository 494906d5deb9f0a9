Release 1.2 run
===============

Run ``release-1.2`` built release 1.2 from a clean checkout of commit
9e9d6d5, with an empty build folder, by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. It built and signed off the 800 MHz grade, the
metal-only proof case on that grade and the 937.5 MHz grade in one run of
34 minutes, and recorded the figures of both levels in runs/signoff.csv::

  SIGNOFF PASS axum_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS release_def_check: sha256 43fd13abf963fcef1af9173adb5af2bae569193a5d519832bfe619ac6a8fcd56
  SIGNOFF PASS axum_sch-status_core_reset: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS axum_sch_937: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS lef_match
  signoff: wire_cap_check of grade 800 failed
  signoff: wire_cap_check of grade 937 failed

The make target ended with status 2, because the wire-capacitance check
missed on both grades, as the pending list records. Every other step
passed: the placed-design check, the reset, scan and SLVT checks with their
cases, the stage-slack check, the clock report and its case, the ECO case,
the views check of each grade and of the metal-only variant with its case,
the metal-only stage's guard case, the four-state reset check of the
variant, the release-DEF check with its case and the abstract check with its
case.

The 800 MHz grade's final DEF has release 1.1's checksum, and the 937.5 MHz
grade's final DEF equals that of run ``937-8`` byte for byte.

=================================== ================== ==================
Figure                              800 MHz            937.5 MHz
=================================== ================== ==================
Setup, func, SS and FF (ps)         +69.3, +271.2      +70.6, +256.7
Hold, worst (ps)                    +12.6              +14.6
Clock skew, port-register skew (ps) 14.9, 7.2          14.4, 8.0
Static drop                         2.31% (16.2 mV)    2.70% (18.9 mV)
Power, workload window (mW)         63.1               74.1
Leakage at TT (mW)                  1.037              1.052
SLVT share of instances             0.81%              6.58%
Placed cells, cell area (um2)       25,336, 3,332.7    26,094, 3,373.9
Lines and branches covered          100%, 98.97%       100%, 98.97%
Stage slack less margin, under      18.2, 17.0, 18.8   22.0, 25.1, 14.5
sign-off (ps)
Wire capacitance, total             +0.36%             +0.60%
Long nets within 15%                82.5%              80.7%
=================================== ================== ==================

A first release run on commit c5564c4 stopped every check of level
``axum_sch_937`` on a missing file, because nothing had written the grade's
design description before its sign-off::

  ERROR grid         0 of 1 items passed, 0 s
          error run: design: there is no file build/grade_937/design.json
  SIGNOFF FAIL axum_sch_937 (not signed off): 1 passed; failed: design, bench, ...

The earlier runs had built that file in the working tree. Commit 9e9d6d5
made the whole sign-off and the correlation run depend on it, and the run
was made again from a clean checkout. The 800 MHz grade and the proof case
had passed in the first run with the same figures.

Commit 42adac7, which shares the checks' item verdict between views_check
and lef_match, came between the two runs, so this run covers it. Not run:
the metal-only stage on the 937.5 MHz grade, which ``make metal_eco``
refuses.
