Layout with spare cells
=======================

Run ``spares-1`` built commit 0c377d3 from synthesis to the hand-off
views with eight threads and ran ``make signoff`` on it. The spare groups
were added in the hook after global placement, before the chains were
stitched, and the floorplan was sized with their area.

Floorplan and groups
--------------------

The sizing added 41.0 um2 of planned spares to the 3,003.0 um2 of cells
after the scan swap and the 817.2 um2 of macros. The core came out 22
sites wider than in release 1.0 (112.644 um), and the die stayed 115.020
by 76.680 um, so the margins east and west fell from 1.782 to 1.188 um::

  Cell area after scan swap 3003.0 um2 (4212 flops), spares 41.0 um2, macros 817.2 um2, core 8393.9 um2
  Core 112.644 x 74.520 um, 276 rows, margins 1.188 um east and west, 1.080 um north and south
  Die 115.020 x 76.680 um, 8819.7 um2, width to height 1.5000
  Spares: grid of 7 x 5 at 16.09 x 14.90 um, 29 points off the macro rows
  Spares: 29 groups of 15 cells, 41.01 um2, 2 flops on reg_clk
  PASS utilization: 46.21% on the placed database, the floorplan's cells with 435 spare cells of 41.0 um2, target 46%
  PASS chains: 16 chains from scan_in to scan_out hold 4241 of 4241 scan flops, broken:
  PASS chain_balance: lengths 264 to 266
  PASS spares: 29 groups of 15 cells, 0 faults

Six of the 35 grid points fell on the macro rows and their channels and were
left out. A pitch setting of 15 um gave an 8 by 5 grid of 34 groups
(48.1 um2), which the floorplan would have had to widen by 26 sites, so the
setting is 16 um. The groups at (22.73, 67.77) and (38.83, 68.04) um, along
the north register band, clock their flop from ``reg_clk``. Register-domain
flops make up 15% of the flops within 8 um of the first and 56% near the
second. The hook takes ``reg_clk`` from a tenth on, because the counters
beside the registers outnumber them near the first. The picture (``make spare_image``) marks each group in red over the
placed cells.

.. image:: spares.png

Every cell lies within 24.0 um of a group, and the 1,100 registers of the
single-copy control logic within 12.8 um (placed-design check, run on the
same layout after commit 0c377d3).

Congestion at the macro pin faces
---------------------------------

Global routing ended without overflow. The router's readout of its tightest
area is the same gcell window as on release 1.0, at the west pin face of
the second macro of the north row, and 0.4% of the die lies above 100%,
against 0.5%::

  release-1.0  Tightest area (85.5, 63.8) (87.8, 66.1) um: 109% of what detailed routing can fill; 0.5% of the die is above 100%.
  spares-1     Tightest area (85.5, 63.8) (87.8, 66.1) um: 109% of what detailed routing can fill; 0.4% of the die is above 100%.
  Total          1228064        282042           22.97%             0 /  0 /  0

``make guide_density`` reads the global routes' guides in the three gcells
(1.71 um) in front of each macro's west face, where its pins are, and
counts on each layer the nets whose guide covers a gcell, over the layer's
tracks in a gcell. Guides reach over neighbouring gcells and layers, so the
figure is a relative measure of demand, not the router's use of its
capacity. Means and worst gcells on M4, the pins' layer, and on M3 and M5:

============================ =========== =========== ===========
Place                        M3          M4          M5
============================ =========== =========== ===========
Every used gcell             0.66, 2.34  0.55, 2.19  0.31, 1.60
North row, macro 1 from west 0.44, 1.20  0.51, 1.18  0.35, 0.93
North row, macro 2           0.37, 1.14  0.56, 1.52  0.28, 0.76
North row, macro 3           0.34, 1.20  0.46, 1.18  0.20, 0.59
North row, macro 4           0.19, 1.01  0.48, 1.09  0.07, 0.34
South row, macro 1           0.34, 1.01  0.42, 1.35  0.29, 0.93
South row, macro 2           0.27, 1.07  0.49, 1.01  0.20, 0.67
South row, macro 3           0.25, 1.39  0.41, 1.01  0.13, 0.59
South row, macro 4           0.20, 1.07  0.49, 1.35  0.08, 0.34
============================ =========== =========== ===========

On release 1.0's guides the same faces read 0.38 to 0.56 on average on M4,
and the worst gcell there was 1.60, in front of the first north macro. With
the spares the M4 means are 0.41 to 0.56 and the worst gcell is 1.52, in
front of the second north macro, where the router also finds its tightest
area. The faces' means stay under the die's average on every layer but M4
in front of the second north macro (0.56 against 0.55). No group lies
within 2 um of a west face, so the spares add no cell to those gcells.

Sign-off
--------

::

  SIGNOFF PASS axum_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  wire_cap_check: nets over 20 um 1980, within 15% 1634 (82.5%, limit 90%)
  FAIL wire_cap_check: nets within 15% 82.5%, under 90%
  stage_slack_check: 3_place  estimated wires       91.1     40.0         51.1        -18.2
  stage_slack_check: 4_cts    estimated wires       72.3      6.0         66.3         -3.0
  stage_slack_check: 5_1_grt  global routes         50.5    -25.0         75.5         +6.2
  FAIL stage_slack_check: 5_1_grt is 6.2 ps more optimistic than sign-off

================================ ================ ==============
Figure                           ``release-1.0``  This run
================================ ================ ==============
Setup, func, SS                  +70.7 ps         +69.3 ps
Setup, func, FF                  +279.6 ps        +271.2 ps
Hold, worst (FF)                 +10.7 ps         +12.6 ps
Clock skew                       17.3 ps          14.9 ps
Port-register skew               8.4 ps           7.2 ps
Static drop                      2.31%            2.31%
Power, workload window           63.2 mW          63.1 mW
SLVT share of instances          1.31%            0.81%
Placed cells                     25,269           25,336
Long nets within 15%             79.6%            82.5%
================================ ================ ==============

Every other check of the project's own passed, among them the reset and
scan checks with the spare flops in the chains and the views check, whose
chain file now lists the 29 spare flops.

Stage margins
-------------

The stage-slack check failed on global routing, 6.2 ps on the optimistic
side. The tree and global routing had met their margins by 66 and 76 ps, so
their setup repair had not run. ``make stage_endpoints`` on this layout
read:

::

  stage_endpoints: sign-off reads 69.27 ps, the flow's session on its parasitics 69.11 ps
  stage_endpoints: place       100 mean        31.6     27.0      4.3      0.2      0.0      3.3
  stage_endpoints: cts         100 mean         5.2      0.9      4.3     -0.0      0.0      3.4
  stage_endpoints: grt         100 mean        -8.8      0.8     -9.6      0.0      0.0      3.5

The margins of the tree and of global routing were set to 20 and 0 ps, so
that each stage reads about 20 ps under sign-off (commit 0c377d3). Both lie
under the stage's worst slack, so no repair ran, and the rebuilt layout was
the same byte for byte::

  Setup repair left out: worst slack 72.3 ps meets the margin of 20 ps
  Setup repair left out: worst slack 50.8 ps meets the margin of 0 ps
  43fd13abf963fcef1af9173adb5af2bae569193a5d519832bfe619ac6a8fcd56  6_final.def, margins 40, 6, -25
  43fd13abf963fcef1af9173adb5af2bae569193a5d519832bfe619ac6a8fcd56  6_final.def, margins 40, 20, 0
  stage_endpoints: place          91.1     40.0         51.1        -18.1
  stage_endpoints: cts            72.2     20.0         52.2        -17.0
  stage_endpoints: grt            50.5      0.0         50.5        -18.7
