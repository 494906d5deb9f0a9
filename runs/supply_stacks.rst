Supply stacks at the macros' centre lines
=========================================

Both locked limits now give the block 1.5% of each rail. Release 1.2 read
2.31% (800 MHz) and 2.70% (937.5 MHz), and the worst node of both grades
lay on a payload macro's M4 supply row (record Static drop: the node that
sets it). Each row of a net reached M9 through one stack of four cut
columns under the macro's strap of that net, 1.03 um from the centre line
where the analysis draws the macro's current, over 17.9 ohm. The grid
change gives every row a second path: a stack beside the centre line and an
M8 piece that carries its current to the row's own strap. It is metal and
vias from V4 to M8 alone, made by the metal-only stage on each grade's
released layout (changes/supply_stacks/change.tcl).

The arrangement
---------------

On each of the 22 supply rows of each macro, the script finds the row from
the macro's own pin shapes and the M9 strap of the row's net above the
macro, and adds:

* a stack 0.3 um from the centre line towards that strap, V4 to V7, with
  the kit's four cut columns at 0.114 um: one row of cuts on V4, V5 and V6,
  three rows on V7. M5 and M6 keep the height of the released stacks'
  landings, and M7, which runs north to south, grows to 0.282 um for the
  larger V7 array;
* an M8 piece, 0.288 um high and centred on the row, from the stack over
  the whole width of the strap;
* V8 cuts of 40 nm on a 0.114 um pitch in three rows under the strap, clear
  of the released stack's cuts (25 a row).

The VDD stacks stand east and the VSS stacks west of the centre line, each
on its own strap's side, so a VDD and a VSS piece never run side by side on
neighbouring rows. The change adds 176 stacks, 176 pieces and 4,400 V8 cuts
(5,280 shapes) to each grade. The M9 straps, the released stacks, the pins
and the abstract are unchanged.

.. image:: metal_eco_grade_937_supply_stacks.png
   :width: 720px
   :alt: Metal that the grid change alters over the north-west macro's centre

The picture (``make GRADE=937 metal_eco_image CHANGE=changes/supply_stacks``)
shows 8 by 5.4 um over the centre of the north-west macro at 937.5 MHz,
with every shape that differs from release 1.2: the M7 landings (orange,
with their V7 cuts), the M8 pieces in outline with their V8 cuts (red),
and the old and new wiring of the rerouted signal nets (M5 green, M6
magenta, M4 blue, M2 and M3 yellow). The M9 straps are drawn in grey
outline. The VSS stacks stand west of the centre line and the VDD stacks
east of it.

Trials
------

Each arrangement was judged on the 937.5 MHz grade's release layout before
any reroute: sign-off's power and drop checks on the edited DEF (``signoff
run --only power,ir`` with its own output folder), and ``make grid_demand``,
a global route of the grade's clocked placement without and with the new
shapes. Both arrangements were then carried through the metal-only stage.

===================================== ============== ============== ==============
Figure                                Release 1.2    A: two rows    B: one row
                                                     on V5 and V6   on V5 and V6
===================================== ============== ============== ==============
Drop at 937.5 MHz, VSS / VDD          2.70 / 2.56%   0.99 / 0.93%   1.15 / 1.08%
Worst row, node to M9                 17.9 ohm       6.6 ohm        7.6 ohm
M6 landing height                     0.054 um       0.168 um       0.054 um
Global route, gcell edges over        0              10, on M6      5, on M6
Nets rerouted, 937.5 / 800 MHz        \-             376 / 392      337 / 352
Flow's setup WNS at SS, 937.5 MHz     52.8 ps        35.9 ps        38.7 ps
Flow's setup WNS at SS, 800 MHz       47.7 ps        32.2 ps        36.6 ps
Sign-off setup, 937.5 / 800 MHz       70.6 / 69.3 ps 51.0 / 54.5 ps 54.2 / 58.3 ps
===================================== ============== ============== ==============

Arrangement A gave V5 and V6 two rows of cuts, which needs a 0.168 um M6
landing. The global route of the grade's placement with those landings
left ten gcell edges one track over on M6, all in the gcell column of the
west macros' VSS stacks, where the wires that cross the macros to the
eastern copies run. The landings took five horizontal tracks at each row
where the released stacks under the straps take three, so every row lost
two crossing tracks. The first detailed reroute of A, with the router
allowed to move only the wires within 0.06 um of the new shapes, left 45
spacing violations between rerouted M5 and M6 wires and the new landings;
releasing the wires within 0.15 um as well (twice the spacing that the
router keeps beside wide metal) closed it with none.

Arrangement B keeps the released stacks' M6 height, so the new stacks block
the same horizontal tracks as the stacks under the straps. It halved the
overflow, rerouted 39 and 40 nets fewer and lost 2.8 and 4.4 ps less of
setup, for 0.16% more drop. B meets 1.5% at both grades with 0.35% to spare
at 937.5 MHz, and it is the released arrangement.

The five edges that stay over capacity in B lie in the same gcell column,
one track over each, on the two west macros of each row. The detailed
reroute closes there with no violation, because the global router counts a
whole track as taken where a landing covers only part of its gcell. They
are listed here as the place where a further change over the macros would
first run short of room.

``make grid_demand`` on the 937.5 MHz grade's clocked placement (the
placement of release 1.2), guides' nets over tracks a gcell, mean and worst
gcell, on the two busiest macros of each row. Over the macros M6 carries
the crossing wires, and in front of the pin faces M4 carries the pins. The
global router's totals were 1,228,062 tracks of resource and 283,461 of
demand (23.08%) without the stacks, 1,223,454 and 283,639 (23.18%) with B,
and 1,222,516 and 285,286 (23.34%) with A.

============================ ============ ============ ============ ============
Place                        Over, M6     Over, M6     Face, M4     Face, M4
                             without      with B       without      with B
============================ ============ ============ ============ ============
North row, macro 1 from west 0.72, 1.46   0.67, 1.12   0.50, 1.01   0.51, 1.09
North row, macro 2           0.65, 1.35   0.64, 1.24   0.57, 1.18   0.57, 1.18
South row, macro 1           0.59, 1.12   0.53, 1.24   0.40, 1.01   0.38, 0.93
South row, macro 2           0.63, 1.24   0.59, 1.35   0.51, 1.09   0.49, 1.18
============================ ============ ============ ============ ============

The stacks move a few crossing wires off the macros' gcells, and the pin
faces keep their demand. The router's tightest area stays the gcell window
in front of the second north macro's pin face (109% to 110%).

The path by layer
-----------------

Sign-off's current report of B at 937.5 MHz for the worst row (the sixth
VSS row of the north-west macro), with the resistance of each part from
sign-off's table (0.487 ohm a square on M4, 11.8 ohm a cut on V4 and V5,
8.2 on V6 and V7, 6.3 on V8). The split by part is a hand estimate, and
the solver's node gives 8.02 mV in all.

================================ ========== ======== ======
Part                             Resistance Current  Drop
================================ ========== ======== ======
M4, centre line to the new stack 1.52 ohm   1.054 mA 1.60 mV
New stack, V4 to V7              8.63 ohm   0.639 mA 5.52 mV
M8 piece and V8 cuts             1.4 ohm    0.639 mA 0.90 mV
Released path, in parallel:      15.5 ohm   0.415 mA 6.42 mV
0.73 um of M4 and its stack
================================ ========== ======== ======

From sign-off's current report::

  M4,77.2520,66.5760,M4,77.5520,66.5760,1.054e-03
  M7,77.2520,66.5760,M8,77.2520,66.5760,6.394e-04
  M8,76.7040,66.5760,M8,77.2520,66.5760,6.394e-04
  M4,76.5230,66.5760,M4,77.2520,66.5760,4.146e-04
  M7,76.3520,66.5760,M8,76.2950,66.5760,4.146e-04

Sign-off of the released arrangement
------------------------------------

The release run ``release-1.3`` (commit b444a49) built arrangement B at
both grades from a clean checkout and signed both off::

  SIGNOFF PASS axum_sch: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS axum_sch_937: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  drop/VDD  0.92743 % (at most 1.5), 6.49 mV at cluster_select[0].payload_bank.reader[0].copy[0].memory.memory (77.552, 67.344)
  drop/VSS  0.97971 % (at most 1.5), 6.86 mV at cluster_select[0].payload_bank.reader[0].copy[0].memory.memory (77.552, 66.576)
  drop/VDD  1.0843 % (at most 1.5), 7.59 mV at cluster_select[0].payload_bank.reader[0].copy[0].memory.memory (77.552, 67.344)
  drop/VSS  1.1454 % (at most 1.5), 8.02 mV at cluster_select[0].payload_bank.reader[0].copy[0].memory.memory (77.552, 66.576)

The first pair is the 800 MHz grade's, the second the 937.5 MHz grade's.
The worst node stays on the sixth VSS row of the north-west macro at the
centre line, and the worst cell rail node now reads 4.36 mV (0.62%) at
800 MHz and 5.05 mV (0.72%) at 937.5 MHz, both on VSS at a macro clock
buffer by the south edge.

==================================== ============ ============ ============ ============
Figure                               800 MHz,     800 MHz,     937.5 MHz,   937.5 MHz,
                                     release 1.1  release 1.3  release 1.2  release 1.3
==================================== ============ ============ ============ ============
Drop, VSS                            2.31%        0.98%        2.70%        1.15%
Drop, VDD                            2.19%        0.93%        2.56%        1.08%
Worst cell rail node, VSS            0.62%        0.62%        \-           0.72%
Setup at SS                          +69.3 ps     +58.3 ps     +70.6 ps     +54.2 ps
Hold                                 +12.6 ps     +12.0 ps     +14.6 ps     +14.3 ps
Clock skew on clk                    14.9 ps      17.0 ps      14.4 ps      16.0 ps
Frozen check, nets rerouted          \-           352          \-           339
Wire capacitance, long nets in 15%   82.5%        82.7%        80.7%        82.3%
==================================== ============ ============ ============ ============

Sign-off's frozen check counts the two supply nets among the rerouted nets,
so it reads 339 where the stage rerouted 337 signal nets; at 800 MHz two of
the 352 rerouted nets came back as they were. The grid change costs the
worst setup path 11.0 ps at 800 MHz and 16.4 ps at 937.5 MHz, and the
stage-slack check of the 937.5 MHz grade then finds global routing 1.9 ps
over sign-off (specification, Stage margins).

What was not checked
--------------------

Arrangement A's script is not kept. Its only difference from B is the two
rows of V5 and V6 cuts and the 0.168 um M5 and M6 landings, and its figures
above come from runs on the uncommitted script, with the stage as committed
in b9c2658. No arrangement with M8 pieces to a row's far end was tried,
because a piece from a row's own strap to its far end would pass under the
other net's strap, next to that net's M8 landings on the neighbouring rows.
The drop for a draw at a row's far end is worked by hand in the
specification's section Power grid.
