Grade 937.5 MHz, overflow at the selects of cluster 1
=====================================================

With a placement margin of 60 ps, each of runs ``937-3`` to ``937-6``
ended global routing one or two tracks over on one or two gcell edges in
the same window as run ``937-1``, x 53.6 to 56.4 and y 8.6 to 11.4 um, in
the select logic of cluster 1 west of the south macro row. Each edge was
horizontal, on M2, M4 or M6 in turn, so the horizontal capacity of that
gcell row is what runs out, not one layer. None of these runs was routed.
They ran on commit 44a087c with the grade's settings as below.

======= ================================================ ======= ====== ====== ===========
Run     Change to the grade's settings                   Place   Tree   Global Overflow
                                                         (ps)    (ps)   (ps)
======= ================================================ ======= ====== ====== ===========
937-3   routability aim 95%, placement margin 60 ps      +106.5  +65.1  +44.7  2 edges
937-4   routability aim 90%                              +110.3  +66.4  +28.0  1 edge
937-5   setup repair after placement on failing paths    +54.3   +39.3  +25.0  1 edge
        alone, aim 90%
937-6   stock aim, 60 rounds of congestion repair in     +85.9   +37.7  +17.4  2 edges
        global routing
======= ================================================ ======= ====== ====== ===========

Run ``937-4`` counted the delay cells after the tree: 1,403 against the 800
MHz grade's 1,032, because the repair had moved paths that met to LVT and
SLVT. Run ``937-5`` limited the repair to the cells of failing paths to
test whether those cells caused the crowding. Only 3 of the 1,123 cells in
the window (48 to 64 by 4 to 16 um) were delay cells, and the overflow
stayed, while placement reached only +54.3 ps of its 60 ps margin, so the
change was taken back. In run ``937-6`` the router stopped its congestion
rounds after six passes with two edges left, as it had at 800 MHz, where
it reached none after the same six, so more rounds do not help.

The placer's timing weights were left as the cause: at the grade's clock
the select nets of cluster 1 are the most critical in the block, and the
stock cap of 5 draws them tightly together. Placement trials to the end of
global routing, each in a flow variant of its own with four threads, tested
that and the density (run ``937-trials``). The first trial repeated run
``937-3`` to the picosecond, so the trials stand for eight-thread runs.

====================================== ======= ====== ====== ===========
Trial, placement margin 60 ps          Place   Tree   Global Overflow
                                       (ps)    (ps)   (ps)
====================================== ======= ====== ====== ===========
routability aim 95%                    +106.5  +65.1  +44.7  2 edges
placement density 0.55                 +106.6  +76.3  +45.6  1 edge
net weight cap 3                       +111.6  +22.9  +16.7  none
net weight cap 3, aim 95%              +110.6  +37.1  +12.2  none
net weight cap 4                       +113.5  +63.8  +34.7  none
net weight cap 3, margin 40 ps         +92.8   +39.3  +17.8  1 edge
====================================== ======= ====== ====== ===========

A cap of 4 routed without overflow and kept the most slack through the
tree and global routing, and it became the grade's setting (run
``937-7``). With a cap of 3 the tree's hold repair took 57 ps of setup
from the paths into the macros.
