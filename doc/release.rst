Releases
========

Each release is named by the commit that its release run built from a
clean checkout. The repository holds no tags.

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
