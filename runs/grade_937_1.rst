Grade 937.5 MHz, first placement
================================

Run ``937-1`` laid out the 800 MHz grade's netlist on its floorplan with
the grade's constraints from placement on, on commit 42dd40d, with the 800
MHz grade's settings (placement margin 40 ps, tree 20 ps, global routing
0 ps). Placement repair closed every unit at once::

  Iter  | Removed | Resized | Inserted | Cloned | Pin   | Area  |    WNS   |    TNS  | Viol
      0 |       0 |       0 |        0 |      0 |     0 | +0.0% |  -54.893 |  -671.2 |   24
  final |     408 |   11044 |       68 |      0 |    30 | -0.6% |   87.908 |     0.0 |    0
  [INFO RSZ-0051] Resized 11044 instances: 1950 up, 0 up match, 585 down, 8509 VT

The repair moved 8,509 cells to another threshold voltage and left the
worst placed paths on the event counters. The SLVT share of the placed
netlist was 4.88% (slvt_check on 3_place.v).

Global routing then ended one track over on one M4 gcell edge, so the run
stopped before detailed routing::

  M4              208831         77540           37.13%             1 /  0 /  1
  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  violation type: Horizontal congestion
    bbox = (55.8600, 8.5500) - (56.4300, 9.1200)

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
