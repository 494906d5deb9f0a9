Runs
====

Each row is a run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) in ps, with 5% OCV and 40 ps setup uncertainty. Area
is the placed standard-cell area without taps, in um2. A dash means that the
stage did not produce the figure.

================== ======= ========= ======= ===== ====== ======== ======== === ==========
Run                Commit  Stage     ENTRIES WNS   TNS    Hold WNS Overflow DRC Area
================== ======= ========= ======= ===== ====== ======== ======== === ==========
`trial-synthesis`_ see run synthesis 56, 64  \-    \-     \-       \-       \-  2,377 (56)
`place-56`_        see run placement 56      -43.3 -154.8 21.7     \-       \-  \-
`place-64`_        89dc502 placement 64      113.3 0.0    21.0     \-       \-  3,288
`rc-fit`_          f7ed4ee sign-off  64      43.4  0.0    \-       0        \-  \-
`signoff-1`_       329a58c sign-off  64      82.5  0.0    12.4     0        29  3,256
`signoff-2`_       71844aa sign-off  64      94.8  0.0    12.5     0        0   3,264
`clock-skew`_      see run routing   64      27.2  0.0    11.9     0        \-  3,273
`outline`_         7d10cd5 sign-off  64      91.8  0.0    13.4     0        834 3,273
`signoff-3`_       see run sign-off  64      41.6  0.0    12.3     0        0   3,286
`release-1.0`_     3183038 sign-off  64      70.7  0.0    10.7     0        0   3,326
`spares-1`_        0c377d3 sign-off  64      69.3  0.0    12.6     0        0   3,333
`release-1.1`_     858120c sign-off  64      69.3  0.0    12.6     0        0   3,333
`metal-eco`_       858120c sign-off  64      70.1  0.0    12.0     \-       0   3,333
`ir-drop-node`_    5bd79cb sign-off  64      \-    \-     \-       \-       \-  \-
`metal-eco-reset`_ 5bd79cb reset     64      \-    \-     \-       \-       \-  \-
`937-before`_      44a087c sign-off  64      -114  -10070 12.6     0        0   3,333
`937-1`_           42dd40d global    64      16.0  0.0    -4.7     1        \-  \-
                           routing
`937-2`_           see run sign-off  64      44.4  0.0    13.2     0        0   3,389
`937-3 to 937-6`_  see run global    64      17.4  0.0    \-       1 to 2   \-  \-
                           routing           to
                                             44.7
`937-trials`_      see run global    64      12.2  0.0    \-       0 to 2   \-  \-
                           routing           to
                                             55.9
`937-7`_           see run sign-off  64      50.1  0.0    13.1     0        0   \-
`937-8`_           see run sign-off  64      70.6  0.0    14.6     0        0   3,374
`release-1.2`_     9e9d6d5 sign-off  64      69.3  0.0    12.6     0        0   3,333
`release-1.2`_     9e9d6d5 sign-off, 64      70.6  0.0    14.6     0        0   3,374
                           937
`stacks-A`_        see run sign-off, 64      51.0  0.0    14.6     \-       0   3,374
                           937
`stacks-B`_        b9c2658 sign-off  64      58.3  0.0    12.0     \-       0   3,333
`release-1.3`_     b444a49 sign-off  64      58.3  0.0    12.0     0        0   3,333
`release-1.3`_     b444a49 sign-off, 64      54.2  0.0    14.3     0        0   3,374
                           937
`1.4-a`_           see run global    64      78.9  0.0    8.4      7        \-  \-
                           routing
`1.4-b`_           see run global    64      71.1  0.0    16.0     114      \-  \-
                           routing
`1.4-c`_           see run slack,    64      88.4  0.0    12.0     0        \-  \-
                           937
`1.4-d`_           see run slack,    64      52.3  0.0    13.5     0        \-  \-
                           937
`1.4-e`_           see run slack,    64      55.4  0.0    12.9     0        \-  \-
                           937
`1.4-f`_           a836340 slack,    64      55.4  0.0    12.9     0        \-  \-
                           937
`trial-base`_      b0f52a5 power and 64      \-    \-     \-       0        \-  \-
                           drop, 937
`trial-far-end`_   b0f52a5 power and 64      \-    \-     \-       0        \-  \-
                           drop, 937
`metal-eco-937`_   587049a sign-off, 64      55.5  0.0    12.9     \-       0   3,405
                           937
`release-1.4`_     3d7f413 sign-off  64      58.3  0.0    12.0     0        0   3,333
`release-1.4`_     3d7f413 sign-off, 64      55.4  0.0    12.9     0        0   3,405
                           937
================== ======= ========= ======= ===== ====== ======== ======== === ==========

Two further routed runs tried stage margins fitted to more than one run
(commit ea4e2f8, then margins of 35, 12 and -14 ps). The first read
sign-off at +54.8 ps with placement and global routing a few ps more
optimistic than sign-off, and the second left one gcell edge over
capacity at global routing. Both were set aside, and the margins of
``signoff-2`` were restored (commit 7966c11).

The grid fix and the three wire-capacitance attempts are in
`wire-cap-attempts`_.

Run ``clock-skew`` moved the payload macros' clock buffers ahead of the
tree build on the layout of commit 7d10cd5. Its slacks come from the
flow's stage report, with hold at FF, since sign-off ran only its clock
check.

The stage margins were reset from sign-off's worst endpoints traced through
the stages, and setup repair after placement now runs only where a stage
misses its margin (`stage-margins`_). Placement, the tree and global routing
then read 23.4, 29.2 and 29.6 ps under sign-off's +190.0 ps.

The ECO stage on the routed database, which found nothing to repair, and
its case on a damaged copy are in `eco-stage`_.

Run ``spares-1`` added the spare groups and set the tree and global-route
margins anew (`spares-1`_). Run ``metal-eco`` is the proof case of the
metal-only stage, made inside ``release-1.1``. Its area includes the
spares, which it rewires without adding a cell.

Runs ``937-before`` to ``937-8`` closed the 937.5 MHz grade. The rows of
runs ``937-2``, ``937-7`` and ``937-8`` give the layout before the
settings that the next run changed were committed, so each record names the
commit and the settings it ran with. The trials ran in flow variants of
their own with four threads, and the first of them repeated run ``937-3``
exactly.

Runs ``stacks-A`` and ``stacks-B`` are the two arrangements of the supply
stacks of release 1.3, each a metal-only change of the released layouts
(`stacks-A`_). The metal-only stage routes no design globally, so the
overflow column has no figure: a global route of the 937.5 MHz grade's
placement with the stacks left 10 gcell edges one track over with A and 5
with B, and the detailed reroute closed with no violation in both.
Arrangement A ran on a script that differs from the committed one in its V5
and V6 arrays alone. Its row is the 937.5 MHz grade's sign-off, and the row
of B the 800 MHz grade's, which run ``release-1.3`` repeats. The analyses of the 937.5 MHz grade's hold padding
and placement repair (`hold-padding-937`_, `place-repair-937`_) read the
databases and logs of run ``937-8`` and its trials.

Runs ``1.4-a`` to ``1.4-f`` built the 937.5 MHz grade's second base layers
(`1.4-a`_). Runs ``1.4-a`` and ``1.4-b`` stopped at global routing, where
their rows give the stage's own figures, and runs ``1.4-c`` to ``1.4-f``
were timed by ``signoff run --only parasitics,slack``. Runs ``1.4-a`` to
``1.4-e`` ran on the work tree before the settings were committed, and run
``1.4-f`` has the settings of commit a836340. The two arrangement runs are
``signoff run --only power,ir`` on run ``1.4-f``'s layout without and with
the far-end stacks, whose global routes of ``1.4-f``'s placement both ended
without overflow (`trial-base`_). Run ``metal-eco-937`` made the
proof case once on the grade's release 1.4 layout.

The RTL is frozen at commit a1b453d (`RTL freeze`_).

.. _RTL freeze: rtl_freeze.rst
.. _wire-cap-attempts: wire_cap_attempts.rst
.. _stage-margins: stage_margins.rst
.. _eco-stage: eco_stage.rst
.. _trial-synthesis: trial_synthesis.rst
.. _place-56: place_56.rst
.. _place-64: place_64.rst
.. _rc-fit: rc_fit.rst
.. _signoff-1: signoff_1.rst
.. _signoff-2: signoff_2.rst
.. _clock-skew: clock_skew.rst
.. _outline: outline.rst
.. _signoff-3: signoff_3.rst
.. _release-1.0: release_1_0.rst
.. _spares-1: spares_1.rst
.. _release-1.1: release_1_1.rst
.. _metal-eco: metal_eco_status_core_reset.rst
.. _ir-drop-node: ir_drop_node.rst
.. _metal-eco-reset: metal_eco_reset_check.rst
.. _937-before: grade_937_before.rst
.. _937-1: grade_937_1.rst
.. _937-2: grade_937_2.rst
.. _937-3 to 937-6: grade_937_overflow.rst
.. _937-trials: grade_937_overflow.rst
.. _937-7: grade_937_7.rst
.. _937-8: grade_937_8.rst
.. _release-1.2: release_1_2.rst
.. _stacks-A: supply_stacks.rst
.. _stacks-B: supply_stacks.rst
.. _release-1.3: release_1_3.rst
.. _hold-padding-937: hold_padding_937.rst
.. _place-repair-937: place_repair_937.rst
.. _1.4-a: grade_937_14.rst
.. _1.4-b: grade_937_14.rst
.. _1.4-c: grade_937_14.rst
.. _1.4-d: grade_937_14.rst
.. _1.4-e: grade_937_14.rst
.. _1.4-f: grade_937_14.rst
.. _trial-base: supply_arrangement_937.rst
.. _trial-far-end: supply_arrangement_937.rst
.. _metal-eco-937: metal_eco_937.rst
.. _release-1.4: release_1_4.rst
