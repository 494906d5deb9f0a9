Supply arrangement of the 937.5 MHz grade
=========================================

The 937.5 MHz grade builds release 1.3's supply stacks in its own floorplan
(flow/grid_937.tcl). Each macro supply row has one V4 to V7 stack 0.3 um
from the row's centre line towards the row's own M9 strap, and an M8 piece
with V8 cuts over that strap. The grade's global route ends without
overflow only because flow/grt_prepare_937.tcl takes M6's derating to 0
(record Grade 937.5 MHz, base layers of release 1.4, section Global
routing). Another arrangement is kept only if sign-off's drop and the
global route of the grade's own placement both gain. This record tries one
on the candidate layout of run ``1.4-f`` and does not keep it.

The worst row
-------------

Sign-off's drop of run ``1.4-f`` (run ``trial-base``) is set on both
nets by the sixth supply row of the north-west macro, at the centre line
where the analysis draws the macro's current. The row's 1.054 mA leaves
the centre node towards the west alone::

  M4,77.2520,66.5760,M4,77.5520,66.5760,1.054e-03
  M4,77.2520,66.5760,M5,77.2520,66.5760,6.395e-04
  M4,76.5230,66.5760,M4,77.2520,66.5760,4.146e-04

The stack beside the centre line takes 0.64 mA and loses about 5.5 mV of
the row's 8.02 mV, most of it in the single rows of V4, V5 and V6 cuts, so
a second stack in parallel lowers the figure wherever it stands on the
row. The east half of the row carries no current in the analysis, but it
carries the whole row current if the macro draws it at that end. Worked by
hand with the kit's resistances, a second stack just east of the centre
line would give about 0.78% on the worst row and a stack near the far end
about 0.95%. Only the far one also cuts the far-end draw, from 3.4% to
about 1.7%, and its M6 landings stand in gcell columns of their own
instead of beside the centre line, where run ``1.4-a`` ran short of M6
tracks. So the far end was tried.

The far-end stacks
------------------

flow/grid_937_far_end.tcl is written to run after the grade's grid file.
On each of the 22 supply rows of each macro it finds the row from the
macro's own pins, the row's own strap from the M9 straps above, and release
1.3's stack beside the centre line, and adds:

* a stack with release 1.3's vias (the same cut arrays and landings, under
  0.48 um on M5 and 0.64 um on M7, one row of cuts on V4), centred 0.5 um
  inside the end of the row away from its own strap;
* an M8 piece of the row's net, 0.288 um high and centred on the row, from
  that stack to release 1.3's stack, whose piece and V8 cuts carry the
  current on to the strap.

The piece passes under the other net's strap. The nearest M8 of the other
net is that net's pieces on the neighbouring rows, 0.48 um away, and the
script stops on any shape of the other net within 0.3 um of a piece or
0.1 um of a stack. The file adds 176 stacks and pieces and no V8 cut::

  Far-end stacks: 176 stacks and pieces on 8 macros

The grade's configuration does not read the file. To build with it, you
would source it after flow/grid_937.tcl in the grade's grid step.

How the runs were made
----------------------

``make GRADE=937 grid_trial`` makes every figure below from the committed
files. It routes run ``1.4-f``'s clocked database globally twice in the
flow's session of the grade (flow/grid_trial_route.tcl), as the flow's
global-route stage does before its repair: with the grade's own set-up
(flow/grt_prepare_937.tcl), pin access and ``global_route`` with the flow's
arguments. The second route sources flow/grid_937_far_end.tcl first.
Without the file the route gives run ``1.4-f``'s own global-route figures
exactly. The target then writes the released final database with the
trial's shapes as a DEF (flow/grid_trial_def.tcl), copies the released GDS
beside it, and runs ``signoff run signoff/axum_sch_937.toml --only
power,ir`` with an output folder of its own on the released layout (run
``trial-base``) and on the trial's (run ``trial-far-end``). The
new shapes lie over ``1.4-f``'s signal wiring, which was not rerouted. The
drop analysis solves each supply net on its own shapes, so those wires do
not change its figures. The runs of this page were made with four threads
and again with eight, with the same figures.

Results
-------

The drop rows come from runs ``trial-base`` and
``trial-far-end``, and the global-route rows from the router's log of
the two routes of ``1.4-f``'s placement. The usage is demand over resource,
after the grade's derating.

========================================= ==================== =======================
Figure                                    Release 1.3's        Far-end stacks
                                          arrangement
========================================= ==================== =======================
Drop, VSS                                 1.146% (8.02 mV)     0.930% (6.51 mV)
Drop, VDD                                 1.084% (7.59 mV)     1.039% (7.27 mV)
Worst node, VSS                           NW macro row         NW macro row
                                          (77.552, 66.576)     (77.552, 66.576)
Worst node, VDD                           NW macro row         cell rail at a macro
                                          (77.552, 67.344)     clock buffer (72.9,
                                                               74.25)
Worst VDD macro row                       7.59 mV              6.08 mV (0.87%)
Power                                     73.99 mW             73.99 mW
Overflow at the end, gcell edges          0                    0
Overflow of the first routes, tracks      2,549 on 1,435 edges 2,817 on 1,533 edges
Extra passes to clear it                  2                    5
M6 resource and demand, tracks            212,121 / 54,888     210,966 / 54,766
M6 usage                                  25.88%               25.96%
All layers, resource and demand           1,250,450 / 282,044  1,245,537 / 282,321
All layers, usage                         22.56%               22.67%
Tightest area                             118%, over north     114%, over south
                                          macro 2              macro 2
Share of the die above 100%               1.5%                 1.4%
Edges over with M6 at the released 0.10   2                    1
========================================= ==================== =======================

The cell rail node that sets the far-end run's VDD figure reads the same
7.27 mV in run ``trial-base``, so the cell rails now limit the VDD
drop. The router's lines of the far-end route stand in tools/README.rst
under Log excerpts.

M6 over the two west macros of each row, as nets over tracks a gcell from
the guides (``scripts/guide_density.py --over``), mean and worst gcell:

============================ ============== ==============
Macro                        Base           Far end
============================ ============== ==============
North row, macro 1 from west 0.71, 1.46     0.73, 1.57
North row, macro 2           0.68, 1.80     0.64, 1.24
South row, macro 1           0.57, 1.12     0.57, 1.35
South row, macro 2           0.63, 1.57     0.62, 1.46
============================ ============== ==============

Decision
--------

The drop gains, by 0.22% on VSS and 0.05% on VDD. The global route does
not. It ends without overflow in both cases, which the plan asks of every
arrangement, but the far-end stacks take 1,155 M6 tracks and 4,913 tracks
in all from the router. The first route leaves 268 more tracks over, the
router needs five extra passes instead of two to clear them, and M6 usage
rises. Over the west macros the worst M6 gcell rises on the first macro of
each row and falls on the second. The tightest area reads lower, but it
moves from the north row to the south row, and the one edge fewer at the
released derating is a single edge, so neither shows more room. Release
1.3's arrangement therefore stays the grade's, and
flow/grid_937_far_end.tcl stays in the repository as the arrangement tried
and not kept.

Far-end draw
------------

The draw at a row's far end is worked by hand for the kept arrangement,
from run ``trial-base``'s current and voltage reports. A row carries
1.054 mA, one eleventh of the macro's 8.11 mW at 0.70 V. The 0.3 um of M4
from the centre line to the stack is 1.52 ohm (0.487 ohm a square, 96 nm
wide). Taking its 1.60 mV off the centre node gives the stack's node, and
that node's drop over the row current is the resistance from the stack to
M9 that the solver reads. A draw at the far end, 3.244 um from the stack,
adds 16.46 ohm of M4 to it.

================== =========== =============== ============ ===============
Row                Centre node Stack node to   Far end to   Far-end drop
                               M9              M9
================== =========== =============== ============ ===============
VSS, sixth row, NW 8.02 mV     6.09 ohm        22.55 ohm    23.8 mV (3.40%)
VDD, sixth row, NW 7.59 mV     5.68 ohm        22.14 ohm    23.3 mV (3.33%)
================== =========== =============== ============ ===============

Both stay far above the block's 1.5% share (10.5 mV), for which a row's
path would need 9.96 ohm or less. This is a hand figure and not a sign-off
result, and it stays the open item of the integration notes. The tried
arrangement would bring the VSS row to about 11.7 mV (1.67%), estimated
with a small network of the same resistances fitted to run
``trial-far-end``'s row currents, so it would not close the item
either.

What was not checked
--------------------

* The signal nets that the far-end stacks displace were not rerouted, so
  no detailed route, DRC, LVS or timing was run with them. The DEF of run
  ``trial-far-end`` overlaps ``1.4-f``'s signal wires and serves the
  drop analysis alone, and its GDS is ``1.4-f``'s without the new shapes.
* The grade was not rebuilt with the file in its floorplan, so placement and
  the clock tree never saw the far-end stacks. The global route used
  ``1.4-f``'s placement as it is.
* The supply current view and its check against the V8 cuts were not run
  on the tried arrangement, which adds current to the existing V8 cuts and
  no new ones.
* The 800 MHz grade was not built. No file that it reads was changed.
* The far-end figures rest on the kit's sheet and cut resistances in a hand
  calculation, and the macro's power is an estimate (Liberty plus the
  specified 2.93 mW).
