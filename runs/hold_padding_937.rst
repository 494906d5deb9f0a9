Grade 937.5 MHz, delay cells on the macro read pins
====================================================

Each payload macro reads on ``ren_in`` and ``raddr_in[3:0]`` (``raddr_in[4]``
is tied, because a bank holds 16 of the 32 words), 40 timed read pins in
all. Their setup paths start at the tag registers of ``tag_broadcast`` and
run through the select into the read address, and their shortest paths start
at the age-matrix registers and join the same gates one or two stages before
the pin. On the closed layout of the grade (run ``937-8``) 17 of the 40 pins
carry a delay cell on their worst setup path, and these pins are the worst
setup endpoints of the block. Pins are named below by cluster, reader and copy, so
``1.0.1 ren_in`` is ``cluster_select[1].payload_bank.reader[0].copy[1].memory.memory/ren_in``.

Cause
-----

The read pins do not need the cells. The hold repair of the router keeps
slack in hand at ends that already meet its margin, and the read pins are
such ends. Hold repair runs in the tree hook (flow/cts_repair.tcl), twice,
and twice again in the global-route hook (flow/grt_repair.tcl). Each pass
that has a real miss anywhere in the block also pads ends that meet the
16 ps margin narrowly, and on global routes the repair pads such ends even
with no miss at all, as its log says (61 ends in the second pass of run
``937-8``). Every cell went next to the pin, on the tail that the setup path
from the tag registers shares, where one ``HB1xp67`` into the macro pin
costs about 80 ps at SS for about 31 ps at FF.

Taken out again in a session on the tree database (placement wires, as the
hook times them), the nine cells that the tree stage put on read pins leave
those pins between 13.2 and 37.0 ps of hold slack at FF. Only
``0.0.1 raddr_in[1]`` misses the margin. Running the hook's hold repair
again on that database put 12 delay cells back, seven of them on read pins
that met the margin, and the stage's worst setup slack returned to 65.5 ps.
The same repair told to pad missed ends alone added one cell, on
``0.0.1 raddr_in[1]``, and the stage read 98.9 ps. On the global-route
database (global-route wires) the 14 read-pin cells taken out leave 23.0 to
40.9 ps, so no read pin misses there, and the hook's repair still put three
back. The rule by which the repair picks the ends that it pads in hand is
its own: it took 7 of the 8 at the tree stage and 3 of the 13 on global
routes.

The candidates named in the specification's section Stage margins were
checked as follows.

* The macro's hold check. The Liberty view has one typical table, 50 ps
  of hold on ``ren_in`` and ``raddr_in``, which the constraints raise by 10%
  to 55 ps at every corner. With the 8 ps uncertainty and the derated skew
  below, the data from an age-matrix register must take 78 to 85 ps at FF,
  and 94 to 101 ps to meet the repair's margin. At the tree stage, delay
  cells taken out, it takes 96.8 to 126.9 ps. The check is why the read
  pins sit near the margin, but by itself it makes one pin miss. The 10%
  raise adds 5 ps.
* The clock latency. The tree is balanced: the macro clock pins sit
  within -3.8 and +0.9 ps of the flops' mean at SS. The hold paths start at
  the age-matrix registers behind the cluster clock gates, which arrive
  88.8 to 91.1 ps at FF with the early derate, while the macro clock pins
  capture at 105.9 to 111.8 ps with the late one. Of those 14.8 to 22.5 ps
  about 8 ps are the tree and the rest is the 5% derate on branches that
  part at the clock port, where no reconvergence credit applies. At SS the
  same macro pins capture 26.5 to 31.4 ps before the tag registers launch,
  less 10.6 ps of credit. A latency offset of the macros would trade one
  for the other, ps for ps.
* The flow's hold margin. ``HOLD_SLACK_MARGIN`` of 16 ps puts one read pin
  under it at the tree stage and none on global routes. With a margin of
  8 ps the repair in the tree session padded nothing.
* Placement repair. The shortest paths into the read pins are faster at
  this grade than at 800 MHz, because placement repair resized their gates
  with the setup paths that share them (record Grade 937.5 MHz, placement
  repair over its margin). On the tree databases of runs ``937-8`` and
  ``release-1.1`` the cells on these paths, delay cells left out, are SLVT
  in 100 of 214 against 20 of 213, the data takes 119 ps at FF against
  129 ps on average, and 27 of the 40 pins hold less than 40 ps against 2.
  The 800 MHz tree stage put a delay cell on one read pin.

Figures
-------

Added names the hook that added the cell, the tree's or the global
routes'. Hold before is the pin's hold slack at FF with its delay cell
taken out, at the stage that added the cell. The clock columns give the routed arrival at
the launching age-matrix register and at the macro's ``rclk`` on the hold
path at FF. The routed figures are the flow's layout of run ``937-8``
timed on sign-off's parasitics, which read the block's worst setup slack at
70.1 ps (sign-off 70.6 ps).

================== ================ ======= ====== =========== ====== ====== ======
Read pin           Delay cells      Added   Hold   Clock at FF Hold   Cell   Setup
                                            before launch,     at FF, delay  at SS,
                                            (ps)   capture     routed at SS, routed
                                                   (ps)        (ps)   (ps)   (ps)
================== ================ ======= ====== =========== ====== ====== ======
1.0.1 ren_in       hold4367         tree    33.4   89.8, 108.0 61.1   80.0   70.1
1.0.1 raddr_in[1]  hold4365         tree    31.7   89.8, 108.0 60.0   79.3   70.3
0.1.1 ren_in       hold4375         tree    26.4   90.3, 111.8 52.0   83.5   73.5
1.0.1 raddr_in[2]  hold5666         routes  31.4   90.0, 108.0 57.7   79.8   84.8
1.0.0 ren_in       hold5385         tree    37.0   90.3, 109.9 59.6   77.6   91.5
1.0.0 raddr_in[0]  hold4364 (HB2)   tree    30.9   90.2, 109.9 52.7   102.3  93.0
0.0.1 raddr_in[1]  hold4419,        tree,   13.2   90.7, 110.5 50.2   102.4  93.8
                   hold5830         routes
0.0.1 ren_in       hold5402         tree    30.9   90.7, 110.5 50.0   71.9   94.6
1.1.0 raddr_in[2]  hold4366         tree    32.5   90.6, 109.5 64.6   88.0   95.0
0.1.1 raddr_in[2]  hold5654         routes  31.3   90.6, 111.8 57.0   81.3   100.2
0.1.1 raddr_in[1]  hold5662         routes  32.1   89.3, 111.8 57.2   76.8   106.5
0.1.0 raddr_in[1]  hold5690         routes  32.7   91.1, 110.3 62.2   85.9   114.0
1.1.0 ren_in       hold5832 (side)  routes  \-     89.5, 109.5 43.8   33.2   115.7
1.1.1 raddr_in[2]  hold5831 (side)  routes  \-     89.5, 108.1 47.9   34.4   122.2
1.0.0 raddr_in[3]  hold4362         tree    19.5   90.3, 109.9 50.0   81.5   126.2
0.0.1 raddr_in[3]  hold5828         routes  37.0   90.6, 110.5 53.3   77.7   128.4
1.0.1 raddr_in[0]  hold4374 (side)  tree    \-     89.7, 108.0 36.1   41.9   129.3
================== ================ ======= ====== =========== ====== ====== ======

Every cell is an RVT ``HB1xp67`` but ``hold4364``, an ``HB2xp67``. A cell
marked side sits one gate before the pin on a side input, drives that gate
alone, and was not taken out. The cells cost the 17 pins 75.1 ps of setup
at SS on average (33.2 to 102.4 ps), and 83.4 ps on the 14 pins with the
cell at the pin. The padded pins hold 36.1 to 64.6 ps at FF on the routed
layout and the other 23 read pins 37.3 to 51.4 ps, where the block's worst
hold is 14.6 ps at sign-off. Nine of the ten worst setup endpoints on
sign-off's parasitics are padded read pins, and the worst endpoint without a delay cell is
``fairness.count[9]`` at 85.6 ps.

In the tree hook's log of run ``937-8``, the stage read 111.8 ps of setup
and -29.0 ps of hold before repair. The first hold pass found 1,229 ends
under the margin and added 1,023 delay cells, the second found 107 and added
96, and the stage then read 65.5 ps of setup and 16.0 ps of hold. The lines
stand in tools/README.rst under Log excerpts.

Lines of the worst routed path at SS, and of the hold path of the same pin
at FF::

   6.1  188.3 ^ tag_broadcast.port0_tag[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  24.8  988.1 ^ cluster_select[1].payload_bank._0446_/Y (OR4x2_ASAP7_75t_SL)
  81.0 1069.2 ^ hold4367/Y (HB1xp67_ASAP7_75t_R)
   1.8 1224.2 ^ cluster_select[1].payload_bank.reader[0].copy[1].memory.memory/rclk (fakeregfile_32x46)
  10.6 1194.7   clock reconvergence pessimism
 -55.0 1139.7   library setup time
         70.1   slack (MET)

   1.6   89.8 ^ cluster_select[1].age_matrix.older[421]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  11.8  199.8 ^ cluster_select[1].payload_bank._0446_/Y (OR4x2_ASAP7_75t_SL)
  31.9  231.7 ^ hold4367/Y (HB1xp67_ASAP7_75t_R)
   1.9  108.0 ^ cluster_select[1].payload_bank.reader[0].copy[1].memory.memory/rclk (fakeregfile_32x46)
   0.0  116.0   clock reconvergence pessimism
  55.0  171.0   library hold time
         61.1   slack (MET)

``scripts/macro_read_paths.tcl`` writes the table of each read pin's worst
setup path at SS and hold path at FF, with the delay cells on each path and
their delay. It runs in the flow's session with its paths in
``MACRO_PATHS_ODB``, ``MACRO_PATHS_SDC``, ``MACRO_PATHS_WIRES`` (spef,
global_routing or placement), ``MACRO_PATHS_TABLE`` and, for spef, the two
corners' SPEF files. With ``MACRO_PATHS_STRIP=1`` on estimated wires it
first takes out the delay cells that drive read pins, which gave the hold
before column. The repeated hold repairs ran in sessions of their own on the
databases of run ``937-8``, in memory, and are not kept, because the
variant for missed ends passes an option of the router's own.

Weakness and suggested fix
--------------------------

Delay cells are base-layer cells, so the metal-only stage of release 1.3
cannot take them out. For the next base-layer revision:

1. Give the read pins a hold margin of their own. In the tree and
   global-route hooks, hold the nets into ``ren_in`` and ``raddr_in`` out of
   the general hold repair (``set_dont_touch``) and repair them in a pass of
   their own that pads only ends under the 16 ps margin, with the router's
   option for that kept in tools/. Every other end keeps today's repair. In
   the tree session that left one delay cell on the read pins and raised
   the stage's worst setup slack from 65.5 to 98.9 ps. On the routed layout
   the 17 pins would gain their 33 to 102 ps, and the block's worst
   endpoint would become ``fairness.count[9]`` at about 85.6 ps, 15 ps over
   today. Both routed figures are estimates from the cell delays, not a
   rerun. The hold slack of the routed read pins less their cells' delay at
   FF is 9.2 ps or more, which meets sign-off but two pins
   (``1.0.0 raddr_in[0]`` and ``0.0.1 raddr_in[1]``) fall under 16 ps, so
   the pass would still pad those.
2. Where a read pin still misses, pad the age-matrix branch before it joins
   the setup path (for ``1.0.1 ren_in`` the input of
   ``cluster_select[1].payload_bank._0438_`` from ``_23136_``), which setup
   from the tag registers does not see. The hooks can force this by holding
   the shared tail out of the pass as well.
3. A clock-latency offset of the macros is not proposed. It moves setup and
   hold of the same pins by the same amount in opposite directions.

The placement margin of 90 ps was chosen with this padding in place (the
repair column of the grade's table in the specification's section Stage
margins, +59.9 ps on placement), so the stage margins have to be derived
again on the revised layout.

Not checked
-----------

No layout was built with the fix, and the routed gains above are cell
delays, not a timed rerun. Only mode ``func`` was timed, so hold at the
read pins in mode ``shift`` is unchecked. The 800 MHz grade was looked at
on its tree database alone (run ``release-1.1``, rebuilt to the same DEF).
The router's rule for the ends that it pads in hand was observed, not
read. Whether the age-matrix branches of item 2 have
the setup slack to take a delay cell was not timed.
