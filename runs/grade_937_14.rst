Grade 937.5 MHz, base layers of release 1.4
===========================================

Release 1.3 left the grade with global routing 1.9 ps over sign-off and with
delay cells on 17 of its 40 macro read pins that their hold check did not
need. Runs ``1.4-a`` to ``1.4-f`` built the grade again from the same
netlist with three changes, each in the grade's own files:

* Its floorplan takes the 800 MHz grade's database up to the tap cells and
  builds the grid with flow/grid_937.tcl, which runs the released grid
  (flow/pdn.tcl, flow/pdn_finish.tcl) and then release 1.3's stack change
  (changes/supply_stacks/change.tcl), both unchanged. The log reads
  ``Supply stacks: 176 stacks and pieces, 4400 V8 cuts on 8 macros``, the
  release 1.3 arrangement, so placement, the tree and both routes see the
  stacks.
* The tree and global-route hooks repair hold in two passes
  (flow/read_pin_hold.tcl): every other end to the flow's 16 ps with the
  read pins' hold checks set aside, then the read pins to 8 ps, padding only
  pins that miss it.
* The stage margins are derived again with ``make stage_endpoints``.

Read pins' hold margin
----------------------

On release 1.3's layout of the grade (run ``release-1.3``), ``make
read_pins`` timed the 40 read pins on the global-route database with the
flow's estimate, as its last hold repair saw them, and on the released
layout with sign-off's parasitics, one mode and corner a session. At FF the
flow read the pins' hold between 4.4 ps under and 2.0 ps over sign-off
(runs/read_pins/release_1_3_937.tsv). The margin is that 2.0 ps plus the
6 ps that the block keeps for flat timing at the top, 8 ps. On the
released run the flow reads the pins up to 4.5 ps over sign-off, so a pin
repaired to 8 ps still holds 3.5 ps or more at sign-off.

Global routing
--------------

Run ``1.4-a`` routed globally with seven gcell edges one track over their
adjusted capacity, all on M6 over the centres of the west macros of both
rows (x 76.95 to 79.23 um), where the wires that cross the macros to the
eastern copies run (the router's lines stand in tools/README.rst under Log
excerpts). The congestion report gives capacities of 4 to 6 tracks on those edges.
Each stack's M6 landing is 0.396 um wide and straddles a gcell boundary, and
the router counts a whole track as taken in each gcell that it touches. On
edges of fewer than ten tracks the released tenth of M6 derating takes one
more whole track, which is the one by which the edges ended over. Run
``1.4-b`` took the M6 derating off over the macros alone, with the tenth set by
region everywhere else, and the region edges cut the gcells where the
regions meet twice: 114 edges ended 187 tracks over. From run ``1.4-c`` on
the grade's global-route set-up (flow/grt_prepare_937.tcl) takes M6's
derating to 0, since M6 serves no cell pins, and every run routed without
overflow. The router's tightest area then reads 118% of what detailed
routing can fill, in front of the second north macro's pin face, against
108% in run ``1.4-a``. Detailed routing ended with no violation in runs
``1.4-c`` to ``1.4-f``, and runs ``1.4-a`` and ``1.4-b`` stopped at global
routing.

Margins
-------

Slacks at SS in ps. Less margin is the stage's worst slack less its margin,
and the window is 0 to 40 ps under sign-off. Sign-off is the setup slack of
``signoff run --only parasitics,slack`` on each layout.

============================ ========== ========== ========== ==========
Figure                       1.4-c      1.4-d      1.4-e      1.4-f
============================ ========== ========== ========== ==========
Margins, place / tree / GRT  90/20/0    62/-6/0    73/-6/0    73/20/0
Placement, worst             130.4      116.2      112.8      112.8
Tree, worst                  62.2       80.1       52.7       52.7
Global routes, worst         68.9       30.9       45.1       45.1
Sign-off setup               +88.4      +52.3      +55.4      +55.4
Sign-off hold                +12.0      +13.5      +12.9      +12.9
Placement against sign-off   48.1 under 1.9 over   15.7 under 15.7 under
Tree against sign-off        46.3 under 33.8 over  3.3 over   22.7 under
Global routes against        19.6 under 21.4 under 10.3 under 10.3 under
sign-off
Read pins with a delay cell  1          0          0          0
============================ ========== ========== ========== ==========

Run ``1.4-c`` kept release 1.3's margins. Placement and the tree read 48.1
and 46.3 ps under sign-off, out of the window. Placement repair ended 40 ps
over its margin, and the later hold repair took 96 ps from sign-off's worst
endpoint (``fairness.count[19]``), so the placement margin had to come down,
to 62 ps for 20 ps under. The tree stage read 26 ps under sign-off, which
put its margin at -6 ps. Neither tree nor global-route repair ran at any of
these margins, so those two steer no cell.

Run ``1.4-d`` showed that sign-off follows the placement margin: it fell to
52.3 ps, and placement read 1.9 ps over it. The gap between placement's
worst slack and sign-off was 42.0 ps at a margin of 90 and 63.9 ps at 62,
and a margin of 73 ps puts both inside its window [33, 73]. Run ``1.4-e``
took 73 ps and landed placement 15.7 ps under sign-off and global routes
10.3 ps under, while the tree read 3.3 ps over with -6 ps. On that layout
the tree's window is -2.7 to 37.3 ps, so run ``1.4-f`` went back to the
released 20 ps. The tree read 52.7 ps and did not repair, and the final DEF
is that of ``1.4-e`` byte for byte (sha256 c52e86bd...). ``make
stage_slack_check`` passes on it. A rebuild from the committed settings
gave the same DEF again.

Delay cells on the read pins
----------------------------

Runs/read_pins holds each run's table from ``make read_pins``: for each read
pin the delay cells on its worst setup path at SS and worst hold path at FF,
and its setup and hold at SS and FF in modes ``func`` and ``shift`` on
sign-off's parasitics, beside the flow's global-route figures.

================================== ======== ======== ======== ========
Figure (40 read pins)              1.3      1.4-c    1.4-d    1.4-f
================================== ======== ======== ======== ========
Pins with a delay cell             17       1        0        0
Worst setup, SS, func              53.6     118.2    72.6     76.2
Worst hold, SS, func and shift     147.3    108.3    117.5    122.8
Worst hold, FF, func and shift     38.2     19.9     21.5     24.6
Flow's hold less sign-off's, FF    -4.4 to  -4.3 to  -6.0 to  -3.1 to
                                   2.0      0.8      2.2      4.5
================================== ======== ======== ======== ========

Run ``1.4-e`` has the layout of run ``1.4-f`` and so the same table.
Shift mode reads the same hold as ``func`` at every pin, because both clocks
come from the same port through the same tree. The one pin padded in run
``1.4-c``, ``0.0.1 raddr_in[1]`` (``cluster_select[0].payload_bank.reader[0].copy[1]``),
got ``hold5597`` in the read pins' pass on global routes, and with the cell
taken out it reads 6.8 ps at FF on that database, under its 8 ps margin. In
the released run no read pin carries a delay cell, and their worst setup is
76.2 ps. The block's worst setup endpoints are now the event counters and
the fairness counts (``fairness.count[9]``, +55.4 ps), whose hold padding
after the tree costs them 70 to 96 ps.

Not checked
-----------

Runs ``1.4-a`` to ``1.4-e`` were built from the work tree before the
settings were committed, and only run ``1.4-f`` was rebuilt from the
commit. The sign-off figures of this page come from ``--only
parasitics,slack`` runs, and the whole sign-off of the release is in
runs/release_1_4.rst. The reason why the placement margin moves sign-off by
36 ps between 62 and 90 ps was not traced beyond the hold padding on the
counters.
