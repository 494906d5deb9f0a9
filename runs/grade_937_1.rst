Grade 937.5 MHz, first placement
================================

Run ``937-1`` laid out the 800 MHz grade's netlist on its floorplan with
the grade's constraints from placement on, on commit 42dd40d, with the 800
MHz grade's settings (placement margin 40 ps, tree 20 ps, global routing
0 ps). Placement repair closed every unit at once. It started from a worst
slack of -54.9 ps (TNS -671.2 ps, 24 endpoints, with no margin) and ended
at +87.9 ps, after it resized 11,044 cells (1,950 up, 585 down and 8,509 to
another threshold voltage), took out 408 buffers and added 68, for 0.6%
less cell area. The worst placed paths were then the event counters. The
SLVT share of the placed netlist was 4.88% (slvt_check on 3_place.v).

Global routing then ended one track over on one M4 gcell edge, a
horizontal edge at x 55.86 to 56.43 and y 8.55 to 9.12 um, and the router
reported that the edge still had free tracks beyond its adjusted capacity.
The run stopped before detailed routing, because the flow routes only
without overflow.

The edge lies in the select logic of cluster 1 (age-matrix bits, select
gates and the read-address logic of the south-west macro), west of the
south macro row. Its cell density matched the 800 MHz grade's in the same
window (0.62 in 48 to 60 by 4 to 14 um), so the extra demand comes from the
wiring, not from more cells.

=============== ============== =============== ==================
Stage           Setup WNS (ps) Hold WNS (ps)   Overflow
=============== ============== =============== ==================
Placement       +88.3          +17.0           \-
Clock tree      +55.3          +16.0           \-
Global routing  +16.0          -4.7            1 edge, 1 track
=============== ============== =============== ==================

Fix tried next: the placer's routability aim at 95% of capacity (run
``937-2``).
