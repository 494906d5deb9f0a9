Releases
========

Each release is named by the commit that its release run built from a
clean checkout. The repository holds no tags.

Release 1.4
-----------

Release 1.4 gives the 937.5 MHz grade a second set of base layers from the
same netlist, and the 800 MHz grade keeps release 1.3's masks: its base
layers are release 1.1's and its final layout release 1.3's, byte for byte.
The grade's own grid file builds release 1.3's supply stacks in its
floorplan, so placement, the tree and both routes see them. Hold repair
pads the macros' read pins only where they miss a margin of their own, and
the three stage margins were derived again on the grade's new layouts and
released only with a run whose stages lie inside their windows. The
release run ``release-1.4`` built both grades and the proof case from a
clean checkout of commit 3d7f413 with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, in 35 minutes. Release 1.3 builds from commit
b444a49.

The design is not signed off. The sign-off command passes every check on
both grades and on the proof case, with each grade's drop within the
block's 1.5%, and every check of the project's own passes but the per-net
wire-capacitance correlation, which stands in the pending list for each
grade. The stage-slack window of the 937.5 MHz grade, which release 1.3
missed, is met.

What changed from 1.3
~~~~~~~~~~~~~~~~~~~~~

* flow/grid_937.tcl, named in the grade's settings, runs the released grid
  scripts and then changes/supply_stacks/change.tcl, both unchanged. Every
  script that the 800 MHz grade's build reads stays as released, and ``make
  release_final_def_check`` holds that grade's final DEF to release 1.3's
  beside the base-layer check.
* The grade's global route takes no derating on M6, where the stacks'
  landings cost the router a whole track in each gcell that they touch.
  With the released derating seven gcell edges over the west macros ended
  one track over (run ``1.4-a``).
* The grade's tree and global-route hooks set the read pins aside in hold
  repair and then repair them to 8 ps, padding only pins that miss it
  (flow/read_pin_hold.tcl). ``make read_pins`` measured the flow's read-pin
  hold at most 2.0 ps over sign-off's on release 1.3's layout, and the
  margin adds the block's 6 ps for flat timing at the top.
* The placement margin is 73 ps, derived over runs ``1.4-c`` to ``1.4-f``
  with ``make stage_endpoints``, and the tree and global-route margins stay
  20 and 0 ps. The 800 MHz grade's stages were traced on its release 1.3
  layout and lie 6.0 to 7.8 ps under sign-off.
* ``make GRADE=937 grid_trial`` judged far-end stacks against release 1.3's
  arrangement. The drop gained and the global route did not, so the
  arrangement stays.
* The supply current check compares each stack's place with the layout's
  V8 cuts, and the placed-design check takes the stacks' M8 pieces over a
  macro. The metal-only stage takes the grade's 1.4 layout as its
  reference, and the proof case passed on it once (run ``metal-eco-937``).

Figures of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The 800 MHz grade's figures equal release 1.3's.

================================= ====================== ======================
Figure, 937.5 MHz grade           Release 1.3            Release 1.4
================================= ====================== ======================
Setup, func, SS                   +54.2 ps               +55.4 ps
Hold, worst (FF)                  +14.3 ps               +12.9 ps
Port budgets                      met                    met
Static drop, VSS and VDD          1.15%, 1.08%           1.15%, 1.08%
Power, workload window            74.2 mW                74.0 mW
Leakage at TT                     1.052 mW               1.042 mW
SLVT and LVT share of instances   6.58%, 12.55%          2.41%, 10.34%
Read pins with a delay cell       17 of 40               0 of 40
Stage slack less margin, under    5.6, 8.7, -1.9 ps      15.6, 22.7, 10.3 ps
sign-off (place, tree, routes)
Margins (place, tree, routes)     90, 20, 0 ps           73, 20, 0 ps
Global-route overflow             0 (5 edges with the    0
                                  stacks added after)
Long nets within 15%              82.3% (limit 90%)      79.2% (limit 90%)
Clock skew on clk                 16.0 ps                17.9 ps
================================= ====================== ======================

What is open in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The per-net wire-capacitance correlation misses its target on both
  grades, 82.7% and 79.2% against 90%, for the reasons given under release
  1.0, with the RC fit unchanged.
* Mutant 93 survives at a release, as in release 1.0.
* A macro that draws its current at a row's far end would see about 2.9%
  (800 MHz) and 3.4% (937.5 MHz) against the block's 1.5%, a hand estimate.
* At 937.5 MHz the global route has no M6 derating left to spend, its
  tightest area reads 118% of what detailed routing can fill, and the
  global-route estimate reads the worst paths 17 ps slow on average.
* The worst setup endpoints at 937.5 MHz are the event counters and
  fairness counts behind their hold padding, and a VDD cell rail beside the
  north-west macro reads 1.03%.
* Drop and power rest on the macro's typical-only view and the specified
  power, as before.

Release 1.3
-----------

Release 1.3 gives the block 1.5% of each rail, the plan's even share of the
requirements' 3%, at both grades. The payload macros' M4 supply rows each
gain a via stack beside the macro's centre line and an M8 piece with V8
cuts to their own M9 strap. The change is metal and vias alone, made by the
metal-only stage on each grade's released layout: release 1.1's for the
800 MHz grade and release 1.2's for the 937.5 MHz grade, whose first
metal-only change it is. Cells, placement, pins, outline, spare groups,
scan chains and the abstract are those of release 1.2. The release run
``release-1.3`` built both grades and the proof case from a clean checkout
of commit b444a49 with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``.

The design is not signed off. The sign-off command passes every check on
both grades and on the proof case, with each grade's drop within the
block's 1.5%. Two of the project's own checks miss and stand in the
pending list: the per-net wire-capacitance correlation on both grades, and
the stage-slack window at 937.5 MHz, where global routing now reads 1.9 ps
over sign-off because the grid change costs the rerouted nets slack after
every stage.

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

* changes/supply_stacks is a grid change: 176 stacks from V4 to V7,
  176 M8 pieces and 4,400 V8 cuts, found from each macro's pins and the
  straps above it. ``make metal_eco`` makes it at either grade, finds the
  signal wires that the new shapes displace and reroutes them with every
  other net held (352 nets at 800 MHz, 337 at 937.5 MHz). Both levels sign
  off the new layouts with the frozen check against their releases, and
  ``make release_def_check`` holds each grade's base-layer DEF to its
  release checksum.
* The proof case of the metal-only stage starts from the 800 MHz grade's
  new layout, the masks that a next fix is made against.
* ``make supply_current_view`` writes, for each grade and net, the current
  that each stack draws from M9 with its place, from the sign-off run's
  current report, and ``make supply_current_check`` compares its total
  with the sign-off power over the supply voltage. ``make lef_match_base``
  compares each grade's abstract with release 1.2's.
* ``make grid_demand`` routes the grade's placement globally without and
  with a grid change, to judge the change before any reroute.
* The specification states sign-off's power accounting for each macro, the
  supply share and where the levels meet, the per-row resistance that the
  share needs, and a hand estimate of a draw at a row's far end. Records
  trace why hold repair pads the macros' read pins at 937.5 MHz and why
  placement repair overshoots its margin there.

Figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

================================= ====================== ======================
Figure                            800 MHz                937.5 MHz
================================= ====================== ======================
Static drop, VSS and VDD          0.98%, 0.93%           1.15%, 1.08%
Worst row, centre line to M9      7.6 ohm                7.6 ohm
Setup, func, SS and FF            +58.3 ps, +445.9 ps    +54.2 ps, +256.5 ps
Hold, worst (FF)                  +12.0 ps               +14.3 ps
Clock skew on clk                 17.0 ps                16.0 ps
Power, workload window            63.2 mW                74.2 mW
Macro power counted by sign-off   6.93 mW a macro        8.11 mW a macro
Leakage at TT                     1.037 mW               1.052 mW
Nets rerouted by the grid change  352                    337
Frozen check against the release  pass                   pass
Supply current view against the   +0.001%                +0.005%
power figure, worst net
Stage slack less margin, under    7.2, 6.0, 7.8 ps       5.6, 8.7 ps, and 1.9 ps
sign-off                                                 over (miss)
Wire capacitance, total           -0.86%                 -0.46%
Long nets within 15%              82.7% (limit 90%)      82.3% (limit 90%)
Proof case, sign-off              SIGNOFF PASS, 12 nets  \-
                                  rerouted
================================= ====================== ======================

The release run took 39 minutes with eight threads for both grades and
the proof case. Drop, power and leakage are estimates, because they rest
on sign-off's accounting of each payload macro and on the macro's
typical-only view.

What is open in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The per-net wire-capacitance correlation misses its target on both
  grades, for the reasons given under release 1.0, with the RC fit
  unchanged.
* At 937.5 MHz global routing reads 1.9 ps over sign-off, outside the
  stage-slack window. The tree and global-routing margins could rise to 30
  and 20 ps without changing a cell, but they stay as released with the
  layouts they built.
* Mutant 93 survives at a release, as in release 1.0.
* A macro that draws its current at a row's far end would see about 2.9%
  (800 MHz) and 3.4% (937.5 MHz), a hand estimate. The macro's abstract
  does not say where it draws, and sign-off draws at the centre line.
* The global route with the stacks leaves five gcell edges one track over
  on M6 at the west macros' VSS stacks. The detailed reroute closes there,
  but a further change over those macros would first run short of room.
* At 937.5 MHz, hold repair pads the macros' read pins, which do not need
  it, and costs them about 75 ps of setup. The fix is for the next
  base-layer revision.
* Drop and power rest on the macro's typical-only view and the specified
  power, as before.

Release 1.2
-----------

Release 1.2 adds a 937.5 MHz speed grade, level ``axum_sch_937``, for the
processor paired with LPDDR5X-7500 memory, whose core clock is 1.0667 ns.
The grade is a second layout of the same RTL and netlist in the same die,
with the same floorplan, pins, macros, power grid, spare groups and scan
chains, so the chip sees one abstract for both grades. The 800 MHz grade is
release 1.1 unchanged: its final DEF is release 1.1's byte for byte. The
release run ``release-1.2`` built both grades and the metal-only proof case
from a clean checkout of commit 9e9d6d5 with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``.

The design is not signed off. The sign-off command passes every check on
both grades and on the proof case, and every check of the project's own
passes on both grades except the per-net wire-capacitance correlation,
which stands in the pending list for each grade.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

* ``make GRADE=937`` runs every layout, view and check target for the new
  grade in its own flow variant and folders. The grade takes the 800 MHz
  grade's floorplan database as it is and applies its own constraints from
  placement on, so its starting utilization and equivalence reference are
  the 800 MHz grade's.
* The grade's constraints keep the port budgets in ps, set the period once
  and derive the reset bound and the ``dispatch_ready`` budget from it. Its
  sign-off configuration includes the locked limits of the grade and the
  settings that both grades share.
* Placement caps the timing weights of nets at 4, because at the grade's
  clock the stock weights crowded the selects of cluster 1 over the global
  routes' capacity, and the placement margin is 90 ps. Repair reaches the
  clock by moving the loops' cells to LVT and SLVT (6.58% SLVT). No RTL
  change was needed.
* ``make lef_match`` checks that the grade's abstract equals the 800 MHz
  grade's shape by shape, and ``make release_def_check`` that the 800 MHz
  grade's final DEF is release 1.1's. ``make signoff`` runs both, and
  ``make test`` places the grade and runs its early sign-off and
  equivalence.
* The four-state reset check now runs on the metal-only variant too, and the
  static drop's worst node is traced to a macro's M4 supply rows (runs
  ``metal-eco-reset`` and ``ir-drop-node``).

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

================================= ====================== ======================
Figure                            800 MHz                937.5 MHz
================================= ====================== ======================
Die                               115.02 x 76.68 um      115.02 x 76.68 um
Cells at synthesis, placed        21,457, 25,336         21,457, 26,094
Setup, func, SS and FF            +69.3 ps, +271.2 ps    +70.6 ps, +256.7 ps
Hold, worst (FF)                  +12.6 ps               +14.6 ps
Clock skew on clk                 14.9 ps                14.4 ps
Static drop                       2.31% (16.2 mV)        2.70% (18.9 mV)
Power, workload window            63.1 mW                74.1 mW
Leakage at TT                     1.037 mW               1.052 mW
SLVT and LVT share of instances   0.81%, 6.12%           6.58%, 12.55%
Sustained issue rate              4.00 a cycle           4.00 a cycle
Stage slack less margin           17.0 to 18.8 ps under  14.5 to 25.1 ps under
Wire capacitance, total           +0.36%                 +0.60%
Long nets within 15%              82.5% (limit 90%)      80.7% (limit 90%)
================================= ====================== ======================

The release run took 34 minutes with eight threads for both grades and
the proof case. Drop, power and leakage are estimates, because they rest on the power
assumed for each payload macro (2.5 mW at 800 MHz, 2.93 mW at 937.5 MHz)
and on the macro's typical-only view.

What is open in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The per-net wire-capacitance correlation misses its target on both
  grades, for the reasons given under release 1.0. The grade uses the same
  RC fit.
* Mutant 93 survives at a release, as in release 1.0.
* The metal-only stage is proven on the 800 MHz grade alone, and the RVT
  spares serve fewer fixes on the paths that meet 937.5 MHz narrowly.
* The chip grid keeps 0.30% of each rail at 937.5 MHz, against 0.69% at
  800 MHz.

Release 1.1
-----------

Release 1.1 adds spare cells and a metal-only ECO stage to release 1.0, on
the same RTL and the same die of 115.02 by 76.68 um, so that a functional
fix after tape-out needs new metal and via masks alone. The release run
``release-1.1`` built it from a clean checkout of commit 858120c with ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record``. The commits after it add
documents, that run's records and ``make guide_density``, a report of the
global routes' demand in front of the macros, which changes no build
product.

The design is not signed off. The sign-off command passes every check on
the block and on the proof case of the metal-only stage, and every check of
the project's own passes except the per-net wire-capacitance correlation,
which stands in the pending list.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

* 29 groups of 15 spare cells (435 cells, 41.0 um2) on a grid of about
  16 by 15 um west of the macros and between the macro rows. Each group
  holds three inverters, two NAND2, two NOR2, an AO22, an OAI21, an XOR2, a
  buffer, a delay cell, a scan flop and a tie-low and tie-high cell. The
  spare flops sit in the 16 chains, and two of them are clocked by
  ``reg_clk``. Without them any functional fix would need every mask again.
* The floorplan adds the spare area, so the core is 22 sites wider
  (112.64 um) and the die is unchanged. Utilization reads 46.21% on the
  placed database with the spares.
* The tree and global-route margins are 20 and 0 ps (6 and -25 in 1.0),
  which put every stage 17 to 19 ps under sign-off, the middle of its
  window. The layout with the new margins is the same byte for byte as with
  the old ones, because neither stage needed repair.
* ``make metal_eco CHANGE=DIR`` makes a functional change with spare cells,
  metal and vias alone, as a flow variant with its own GDS and views, and
  ``make metal_eco_signoff`` runs sign-off on it with the frozen check
  against the released layout. ``make signoff`` runs both on the proof case
  tests/cases/status_core_reset, and the stage's guard is seen to refuse an
  edit that adds and resizes cells.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

================================= ==========================================
Figure                            Run ``release-1.1``
================================= ==========================================
Die                               115.02 x 76.68 um, 8,820 um2
Cells at synthesis, placed        21,457, 25,336 (435 spare cells)
Setup, func, SS and FF            +69.3 ps, +271.2 ps
Hold, worst (FF)                  +12.6 ps
Clock skew, port-register skew    14.9 ps, 7.2 ps
Static drop                       2.31% (16.2 mV), an estimate
Power, workload window            63.1 mW, an estimate
SLVT share of instances           0.81%
Sustained issue rate              4.00 a cycle
Stage slack less margin           17.0 to 18.8 ps under sign-off
Wire capacitance, total           +0.36%
Long nets within 15%              82.5% (limit 90%)
Proof case, sign-off              SIGNOFF PASS, frozen base layers, 12 nets
                                  rerouted
Release run time                  23.5 minutes with eight threads
================================= ==========================================

What is open in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The per-net wire-capacitance correlation misses its target (82.5%
  against 90%), for the reasons given under release 1.0.
* Mutant 93 survives at a release, as in release 1.0.
* The figures through the payload macros rest on their typical-only view,
  and the drop and power on 2.5 mW assumed for each macro.
* The spare pool serves the single-copy control logic only. A fix to every
  entry needs new base layers.
* The metal-only stage routes a changed net whole, so a net that gains one
  load is rerouted along its full length, and the router lifts much of the
  new wire to M4 and M5.

Release 1.0
-----------

Release 1.0 of Axum-SCH is the 64-entry scheduler closed flat on ASAP7 at
800 MHz in a 1.5 to 1 die of 115.02 by 76.68 um. The release run
``release-1.0`` built it from a clean checkout of commit 3183038 with
``make signoff``, and you build it again from that commit. The commits that
follow it up to b72ce8e add only documents: that run's records, this note
and the stage margins' derivation from it.

The design is not signed off. The sign-off command passes every check, and
every check of the project's own passes except the per-net wire-capacitance
correlation, which stands in the pending list.

What release 1.0 holds
~~~~~~~~~~~~~~~~~~~~~~

* The RTL (frozen at commit a1b453d), the reference model, the testbench
  and the macro's own model.
* Constraints for modes ``func`` and ``shift``.
* The flow from synthesis to GDS with its hooks: floorplan, M8/M9 power
  grid, scan swap and stitch, clock tree, repair, routing, the ECO stage and
  the hand-off views. The technology set-up regenerates from the kit, and
  the block's RC fit and stage margins each name the run that set them.
* The hand-off views that ``make`` writes into build/views, described in the
  integration notes, and their consistency check.
* The specification, the interface, the integration notes and the plan
  reviews in doc/, and the run records in runs/.

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

================================= ==========================================
Figure                            Run ``release-1.0``
================================= ==========================================
Die                               115.02 x 76.68 um, 8,820 um2
Cells at synthesis, placed        21,457, 25,269
Setup, func, SS and FF            +70.7 ps, +279.6 ps
Setup, shift, SS                  +1,517.1 ps
Hold, worst (shift, FF)           +10.7 ps
Clock skew, port-register skew    17.3 ps, 8.4 ps
Static drop                       2.31% (16.2 mV), an estimate
Power, workload window            63.2 mW, an estimate
SLVT share of instances           1.31%
Sustained issue rate              4.00 a cycle
Stage slack less margin           2.5 to 5.9 ps under sign-off
Wire capacitance, total           +1.41%
Long nets within 15%              79.6% (limit 90%)
================================= ==========================================

What was open at release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The per-net wire-capacitance correlation misses its target (79.6%
  against 90%). Lone wires extract at about half the capacitance per um of
  crowded ones, and the flow's estimate prices each global route by layer.
  Three attempts reached at most 82.0%.
* Mutant 93 is killed only by the extra bench ``long_count``, so at a
  release, where sign-off counts the design's own bench alone, it survives.
* The figures through the payload macros rest on their typical-only view,
  and the drop and power on 2.5 mW assumed for each macro.
