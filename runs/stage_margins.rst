Stage margins from the worst sign-off endpoints
===============================================

The layout with the 1.5 to 1 die (commit 7d10cd5) was routed with the
margins of 48, 18 and -15 ps and timed by sign-off (``--only
parasitics,slack``). Sign-off read +91.8 ps at SS, and ``make
stage_slack_check`` failed on placement::

  stage_slack_check: 3_place  estimated wires      155.8     48.0        107.8        +16.0
  stage_slack_check: 4_cts    estimated wires       88.1     18.0         70.1        -21.7
  stage_slack_check: 5_1_grt  global routes         38.0    -15.0         53.0        -38.8
  FAIL stage_slack_check: 3_place is 16.0 ps more optimistic than sign-off

Diagnosis
---------

``make stage_endpoints`` times sign-off's 100 worst setup endpoints at each
stage and splits each difference from sign-off into the clock tree, the
wires and the repairs after the stage. Its reference session read sign-off's
parasitics at +91.9 ps, 0.1 ps from sign-off. Placement read the 100
endpoints 173 ps over sign-off on average, and 144 ps of that came from the
repairs after placement. At sign-off's worst endpoint, the wakeup-loop path
from ``tag_broadcast.multicycle_tag[2]`` through the tag bus into
``tag_broadcast.port3_tag[7]``, placement read 201 ps over sign-off, with
173 ps from repair, 18 ps from the tree and 10 ps from the wires.

The setup repair on the built tree caused it. With every path far above its
margin, it traded the slack for area over the whole design: it removed 457
buffers, inserted 281 and resized 2,820 cells for 0.3% of cell area, and the
tree stage's worst slack fell from 154 to 88 ps. Twenty of the 25 cells on
sign-off's worst path were new after placement, the five repeaters of the tag
bus among them. With the margins of 28, 12 and -23 ps the placement differed
and the tree-stage repair took its buffering step back, and sign-off read
+189.5 ps. The placement of margin 48 rerun with the tree-stage repair left
out gave +170.8 ps at sign-off, and 262.8 ps at the endpoint that had read
91.9 ps.

The outcome of these repairs does not follow the margin. Placement alone,
and the tree stage on two placements, gave these worst slacks:

================ ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Placement margin -5    0     12    20    28    36    48    60    72    84    100
Placed (ps)      159.4 158.7 70.0  186.6 181.4 161.9 155.8 114.4 126.7 145.3 146.2
================ ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

================== =========== ===== ===== ===== ===== =====
Tree margin        -25 to -1   0     6     12    18    30
After placement 48 36.8        32.9  66.7  50.3  88.1  77.8
After placement 28 42.5        49.8  170.5 170.5 170.5 71.6
================== =========== ===== ===== ===== ===== =====

This is why the routed result swung between +54.8 and +94.8 ps on the
earlier layout when the margins moved. That layout was not rebuilt, so the
explanation rests on the same mechanism seen on the current one.

Fix
---

Setup repair on the tree and on global routes now runs only where the stage
misses its margin, and the margins were set from the windows that five
routed runs leave, in the specification's section Stage margins.

=========================== ================ ========== ======== ======== ========== ======
Run                         Margins (ps)     Placement  Tree     Global   Sign-off   Hold
                                                                 routes   setup (ps) (ps)
=========================== ================ ========== ======== ======== ========== ======
Before                      48, 18, -15      +16.0      -21.7    -38.8    +91.8      +13.4
Attempt 1, margins alone    12, 10, -27      \-         \-       \-       \-         \-
Attempt 2, repair held back 20, 10, -27      -23.4      -33.2    -20.6    +190.0     +13.4
Attempt 3, windows centred  20, 6, -18       -23.4      -29.2    -29.6    +190.0     +13.4
=========================== ================ ========== ======== ======== ========== ======

Each stage figure is the stage's worst slack less its margin, against
sign-off's. Hold is the worst of both modes and corners.

Attempt 1 kept the repairs and took the margins from the windows of the
first two runs. Its placement repair ended at 70.0 ps, and
global routing ended with one gcell edge one track over capacity, so the run
stopped there. Attempt 2 held the repairs back, and every stage fell inside
its window. Two more routed runs with the repairs held back, at placement
margins 48 and 28, read sign-off at +170.8 and +191.2 ps and widened the
windows of the tree and of global routing. Attempt 3 moved those two margins
to the middle of the wider windows. They steer no repair while met, so its
layout equals that of attempt 2.

Split of the 100 worst endpoints in attempt 3, mean and standard deviation
in ps, positive where the stage reads over sign-off:

============== ============ ============ ============ ===========
Stage          Difference   Clock tree   Wires        Repair
============== ============ ============ ============ ===========
Placement      +36.6 (18.9) +24.4 (19.2) +12.3 (16.3) 0.0 (8.0)
Clock tree     +8.4 (13.0)  -4.1 (10.3)  +12.3 (16.3) +0.3 (7.1)
Global routing -23.1 (16.7) -9.8 (12.0)  -13.3 (14.8) 0.0
Flow's own     -17.3 (5.4)  -3.5 (8.7)   -13.8 (8.8)  0.0
extraction
============== ============ ============ ============ ===========

Open points
-----------

The reference session of ``make stage_endpoints`` runs the flow's own timer.
On the final layout its worst slack is the ``dispatch_ready[0]`` output at
+179.8 ps, 10.2 ps under sign-off, because the flow takes an output's
required time from the early clock arrival at the port's reference register
with reconvergence credit, where sign-off takes the late arrival (18.9 ps on
that output). The check therefore compares the worst endpoint that is not an
output port, which read 1.6 ps under sign-off. Gates with two inputs on one
net also time slower in the flow, by up to 15 ps at ``fairness.ready[0]``,
which put two runs 5.0 ps under sign-off, at the check's limit.

Placement's ideal clocks hide up to 126 ps on the two age-matrix clock-gate
enables, one of which ranks among the five worst endpoints at sign-off on
the final layout. If one of
them becomes the worst, placement will read over sign-off by more than its
margin.

Only the slow corner in mode ``func`` was split, and only the parasitics and
slack checks of sign-off ran on these layouts.

With the balanced macro clocks
------------------------------

Merged with the clock-tree change that buffers the macro clock pins before
the tree is built, the margins of 20, 6 and -18 ps gave sign-off +41.6 ps
(run ``signoff-3``, failing only the record and the two correlation
checks)::

  stage_slack_check: 3_place  estimated wires       80.3     20.0         60.3        +18.7
  stage_slack_check: 4_cts    estimated wires       15.1      6.0          9.1        -32.5
  stage_slack_check: 5_1_grt  global routes        -18.2    -18.0         -0.2        -41.8

The worst paths now run from the tag registers into the macros' read
addresses. The macros used to join the tree late, which gave these paths
about 40 ps that the balanced tree takes away and that placement, with
ideal clocks, never saw. The placement margin rose to 40 ps, and the global
routing margin fell to -25 ps, since the stage read 59.8 ps under sign-off.
On the next layout (commit 5956f15) ``make stage_endpoints`` read the
reference session 0.65 ps from sign-off, and::

  stage_slack_check: sign-off setup slack, mode func at SS, extracted: 70.7 ps
  stage_slack_check: 3_place  estimated wires      104.8     40.0         64.8         -5.9
  stage_slack_check: 4_cts    estimated wires       72.3      6.0         66.3         -4.4
  stage_slack_check: 5_1_grt  global routes         43.2    -25.0         68.2         -2.5
  stage_endpoints: place       100 mean        32.5     28.0      5.4     -0.8      0.0      5.9
  stage_endpoints: cts         100 mean         5.5     -0.0      5.4      0.1      0.0      4.3
  stage_endpoints: grt         100 mean       -15.3      0.4    -15.7      0.0      0.0      6.1

All three stages read 2.5 to 5.9 ps under sign-off, inside the 0 to 40 ps
window but near its optimistic end, so a change of the floorplan, the RC
fit or the RTL needs ``make stage_endpoints`` again.

Margins on the layout with spares
---------------------------------

The spare groups changed the layout, and on it global routing read 6.2 ps
over sign-off with the margins above (run ``spares-1``). Neither the tree
nor global routing needed repair there, so their margins were set to 20
and 0 ps, each aiming at 20 ps under sign-off, and the rebuilt layout was
the same byte for byte. Placement, the tree and global routing then read
18.2, 17.0 and 18.8 ps under sign-off's +69.3 ps (runs ``spares-1`` and
``release-1.1``). The specification derives the margins under Stage
margins.
