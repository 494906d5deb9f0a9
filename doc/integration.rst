Integration notes
=================

Axum-SCH is delivered as one hardened block, ``axum_sch``, with its GDS,
LEF abstract, Liberty timing models, scan netlist with its chains, SPEF and
constraints. These notes tell you what the core around it must provide and
what each view holds.

Speed grades
------------

The block comes in two speed grades of the same RTL in the same die. The
800 MHz grade serves the processor with LPDDR5-6400 memory, and the
937.5 MHz grade the one with LPDDR5X-7500, whose core clock is 1.0667 ns.
Both grades have the same outline, pins, supply straps, payload macro
places, supply stacks and scan structure, so the core sees one abstract.
``make lef_match GRADE=937`` shows the two LEF files equal shape by shape,
and ``make lef_match_base`` at each grade shows each equal to the abstract
of release 1.2. The cells under them differ, so take the GDS, netlist, SPEF,
timing models and supply current view of the grade that your product uses.

==================================== ======================== ========================
Item                                 800 MHz                  937.5 MHz
==================================== ======================== ========================
Sign-off level                       ``axum_sch``             ``axum_sch_937``
Views                                ``make views``,          ``make views GRADE=937``,
                                     build/views              build/views_937
``clk`` and ``reg_clk``              1.25 and 2.5 ns          1.0667 and 2.1333 ns
Masks, base layers                   release 1.1              release 1.4, the grade's
                                                              second set
Masks, V4 to M9                      release 1.3              release 1.4
Setup at SS, hold at FF              +58.3 ps, +12.0 ps       +55.4 ps, +12.9 ps
SLVT and LVT share of instances      0.81%, 6.12%             2.41%, 10.34%
Power over the workload              63.2 mW                  74.0 mW
Leakage at TT                        1.037 mW                 1.042 mW
Static drop, worst rail              0.98%                    1.15%
Block's and chip grid's share        1.5% and 1.5%            1.5% and 1.5%
Each macro counted at                6.93 mW                  8.11 mW
==================================== ======================== ========================

The figures come from run ``release-1.4``, in which the 800 MHz grade's
layout is release 1.3's byte for byte. The 937.5 MHz grade's timing views,
power figure and supply current view are new in release 1.4, because the
grade has new base layers, so take them again into your timing and grid
analysis. The drop and power figures are
estimates, because they rest on the power assumed for each payload macro,
and sign-off prices leakage at TT, where the macros' typical view gives
most of it. At the slow corner leakage is about seven times higher.

Placement and neighbours
------------------------

The block is a 115.02 by 76.68 um rectangle (8,820 um2), long side west to
east, and the LEF abstract gives that outline. You can abut its neighbours
at every edge: the rim between the die and the rows is 1.08 um north and
south and 1.19 um east and west, and it holds only the pins and the halos
of the payload macros, which sit flush with the north and south core edges
in the east half.

Rename abuts the west edge, and its dispatch outputs must come straight
from registers, because the block budgets 450 ps of the cycle to their
arrival at both grades. The execution pipes sit east of the block. The load pipe is
far, so its late tag arrives 650 ps into the cycle, and the issue outputs
must be captured within 700 ps of the clock (550 ps output budget). The
register interface is on the north edge and is timed against the register
clock with 1.1 ns of its 2.5 ns on each side. Signals use M2 to M7. Pins
are on M4 on the west and east edges and on M5 on the north and south
edges.

Supply
------

The block's supply pins are its M9 straps: VDD and VSS pairs of 1.2 um
straps running north to south at a 5.54 um pitch over the whole height.
ASAP7's metal stack ends at M9 under the pad layer, so your bumps land on
these straps, through V9, at the chip grid's own pitch. Under M9, narrow M8
straps on the rails join the M9 straps at every crossing of their own net,
so the two layers form one mesh that spreads the current between your feed
points.

The 3% rail budget is shared evenly. The block takes at most 1.5% of each
rail at both grades, from the tops of its via stacks down to its cells and
macro rows, and your grid takes the other 1.5%, from the bumps down to the
same stack tops. Sign-off holds every point of every M9 strap at the pin
voltage, so the block's figure leaves out the current along its own M9
straps. Model the block's M9 straps as part of your top layer, and load
them at the stack tops with the supply current view below.

===================================== ============ ============
Static drop, worst rail               800 MHz      937.5 MHz
===================================== ============ ============
Block, measured (VSS)                 0.98%        1.15%
Block, measured (VDD)                 0.93%        1.08%
Block's share                         1.5%         1.5%
Chip grid's share, bumps to the       1.5%         1.5%
block's stack tops
Block, specified macro power alone    0.62%        1.03%
(estimate)
===================================== ============ ============

The measured figures come from run ``release-1.4``. The last row scales the
macro rows' drop to the specified macro power alone from the same run's row
currents, and a cell rail then sets the block's worst node. At 937.5 MHz
that is a VDD rail on the top row beside the north-west macro.

The worst node of both grades lies on a payload macro's M4 supply row, so
the block's figure follows the macros' power and not the placement of the
cells. Sign-off counts each macro at 6.93 mW (800 MHz) and 8.11 mW
(937.5 MHz): the specified 2.5 or 2.93 mW plus the 4.30 or 5.05 mW that the
macro's Liberty view gives its two clock pins and 0.13 mW of leakage. The
block's power figure, with which you size your grid, includes that
accounting. With the specified power alone the macro rows would drop less,
as the table's estimate shows. The macro's abstract does not say where the
macro draws its current, and the analysis draws it at the macro's centre
line. A draw at a row's far end would reach about 2.9% at 800 MHz and 3.4%
at 937.5 MHz (a hand estimate in the specification's section Power grid),
above the block's 1.5% share at both grades. This stays open: if your
macro draws at a row's end, count the difference in your share. Far-end
stacks would bring the 937.5 MHz figure to about 1.7%, but they took more
of the global route's room than they freed, and release 1.4 does not have
them (runs/supply_arrangement_937.rst).

Supply current view
~~~~~~~~~~~~~~~~~~~

``make supply_current_view`` writes build/views/axum_sch.supply_current.csv
(``GRADE=937``: build/views_937) from the grade's sign-off run. Each line
is one stack top: the net, the stack's place on its M9 strap in um, the
strap's x range, the number of V8 vias that the solver models in it and the
current it draws from M9 in mA. Cuts that lie along one strap within 0.6 um
of each other form one stack, so a macro row's two paths under its strap
count as one. A header gives the supply voltage, each net's total and the
sign-off power it comes from. Attach each line as a current sink at its
place on the strap in your grid analysis. ``make supply_current_check``
compares each net's total with the sign-off power over 0.7 V, within 0.1%,
and each stack's place with the V8 cuts of the grade's released layout.
Every stack must lie within the 0.6 um chaining gap, in y, of a cut of its
own net under its own M9 strap, and every chained group of the net's cuts
must lie under a stack. The analysis places its own nodes 0.8 um apart
along each strap, so a stack's place can lie up to about 0.4 um from its
cuts. The check compares x only against the strap's range, and the rail
cuts chain into one group a strap, so a missing rail stack is caught by the
current total rather than by the places.

Clocks
------

Drive ``clk`` from the core's clock tree. The register clock is made inside
the block from ``clk`` by a clock gate, so you supply no second clock. Drive
``reg_phase`` from the clock controller's divider, high in each core cycle
that ends with a register-clock edge, and drive the register interface on
that clock. A master on the register interface sees its clock as the core
clock gated by ``reg_phase``. A wrong ``reg_phase`` after reset is counted
in the ``PHASE_ERROR`` event counter and otherwise ignored.

Resets
------

Both resets are asynchronous inputs that are synchronized inside the
block. Hold ``rst_n`` low for at least 4 core cycles and ``reg_rst_n`` for
at least 8 register-clock cycles, with ``clk`` and ``reg_phase`` running.
Either can be applied alone. A core reset empties the scheduler and leaves
the register settings alone, and a register reset restores the caps and
control bits without stopping the core.

Contracts with rename and the pipes
-----------------------------------

* Source ready bits may lag the tag broadcasts by up to three cycles. The
  block catches the rest.
* After a flush of a thread in cycle F, present its new micro-ops from cycle
  F+1 on.
* Present a destination tag again from the third cycle after its last
  broadcast on: from L+4 for a late tag presented in cycle L, and from F+4
  for a tag freed by a flush in cycle F.
* The pipes present no late tag or miss of a flushed micro-op after the
  flush cycle.
* An untaken group may be changed or withdrawn at any time.

Test
----

Hold ``scan_en`` and ``scan_mode`` low in functional operation. In scan
mode every clock gate is open and the reset synchronizers are bypassed, so
the reset ports act directly. The 16 chains start at ``scan_in[n]`` and end
at ``scan_out[n]``, and the chain file of the views lists their flops in
shift order. The SDFH scan flops have an inverting output, so the values
that arrive at ``scan_out`` are the shifted values inverted an odd or even
number of times along the chain, as the scan netlist gives.

Spare cells and metal-only changes
----------------------------------

The block holds 29 groups of spare cells, 435 cells and 41.0 um2 in all,
so that a functional fix after the release can be made with metal and vias
alone. Each group lies in one row and holds three INVx1, two NAND2xp5, two
NOR2xp67, one AO22x2, one OAI21xp5, one XOR2x2, one BUFx4, one HB1xp67, one
SDFHx1 scan flop, one TIELOx1 and one TIEHIx1, all RVT. The groups stand
about 16 um apart west to east and 15 um south to north, over the rows west
of the payload macros and between the two macro rows, and none in a macro
channel or within 2 um of a macro's west face. Their instances are named
``spare_NN_ROLE`` (for example ``spare_07_nand1``).

Every spare gate input and each spare flop's D is tied low by the group's
TIELO cell. Gate outputs are open. Each spare flop is an ungated sink of
``clk``, or of the register clock in the two groups along the north
register band, and sits in a scan chain, where it shifts like any other
flop. In functional mode the spare flops hold 0 and drive nothing but the
chain, so they add no function, and the block's equivalence proof shows
them constant.

A metal-only change is made on the released final database, which since
release 1.3 carries the supply stacks over the macros. You write the
RTL change and a change script that wires the nearest free spares into the
changed logic, and ``make metal_eco CHANGE=DIR`` applies it with no cell
added, removed, moved or resized, routes the changed nets with every other
net held as it is, and writes a new GDS and new views. Sign-off then
compares the new layout with the released one and passes it only where the
cells, their places, the pins and the outline are unchanged, and proves it
equal to the changed RTL. What such a change gives you is a new GDS and new
views of the same outline, pins and supplies. Only the metal and via masks
differ, so the block's place in the chip, its supply connection and its
abstract stay as they were, and you take the new timing models and SPEF
into the chip's timing again.

The pool serves fixes to the single-copy control logic: dispatch,
allocation, fairness, flush, tag broadcast, the selects and tag mux, and the
register block. A fix that touches each of the 64 entries needs more gates
than the pool holds, and so needs new base layers.

The 937.5 MHz grade has the same groups at the same places. Its spare
cells are RVT, like the 800 MHz grade's, while the paths around them close
with LVT and SLVT cells, so a fix on a path that meets the grade's clock
with little slack (the tag registers into the macros' reads, the selects,
the tag broadcast and the event counters) may not meet it with spare
gates, and serves fewer fixes there than at 800 MHz. The 800 MHz grade's
masks are the ones that a next fix is made against, and the release run
proves the stage on them. The 937.5 MHz grade's reference is its release
1.4 layout, and the same proof case passed on it once (run
``metal-eco-937``, ``make GRADE=937 metal_eco``). The 800 MHz grade took
the supply stacks of release 1.3 as a grid change through the stage, while
the 937.5 MHz grade builds them in its own floorplan.

Hand-off views
--------------

``make views`` writes the 800 MHz grade's views into build/views from its
released layout, the final routed database with the supply stacks, and
``make views GRADE=937`` the 937.5 MHz grade's
into build/views_937, with the same file names. The Liberty libraries of
the second grade are named ``axum_sch_937_MODE_CORNER``. Each timing view is written in a session that loads its own
corner alone, because with both corners loaded the fast model takes the
slow corner's delays. The slow corner is SS at 0.63 V and 100 C, and the
fast corner is FF.

=============================== =================================================
File                            Content
=============================== =================================================
``axum_sch.gds``                merged layout of the block
``axum_sch.lef``                abstract with the outline, the pins and
                                obstructions over the whole outline on M1 to M9
``axum_sch.v``                  routed netlist with the scan chains stitched
``axum_sch_scan_chains.txt``    the scan chains, traced from the netlist's nets
``axum_sch_CORNER.spef``        parasitics of the routed wires
``axum_sch_MODE_CORNER.lib``    timing model of mode ``func`` or ``shift``
``axum_sch_MODE_CORNER.sdc``    constraints of mode ``func`` or ``shift``
``axum_sch.supply_current.csv`` the current that each stack draws from M9, from
                                the grade's sign-off run (``make
                                supply_current_view``, section Supply)
=============================== =================================================

The payload macro ``fakeregfile_32x46`` has only its LEF abstract in the
kit, so the GDS holds an empty cell of that name for each of the eight
macro instances and no layout of the memories. The macro also has a typical
timing view alone, which the models take with the 10% derate of the
constraints, so the arcs that pass through the macros are estimates. The
kit has one set of extraction rules, so both SPEF files hold the same wire
parasitics.

Each line of the chain file reads ``chain N LENGTH scan_in[N] FLOP ...
scan_out[N]``, with the flop next to ``scan_in[N]`` first and each flop by
its instance name in the netlist. A last line, ``spares COUNT FLOP ...``,
lists the spare flops, which the chains hold too. The file is traced from the routed
database, so it follows any buffer or inverter that repair put into a
chain.

The timing models are written without the driving cells of the
constraints, because a driving cell on ``clk`` would be counted into every
arc. Each model holds the block's own clock tree from ``clk`` to the
registers as its shortest and longest clock-tree path, and no latency from
outside the block. The port budgets count from the mean clock arrival at
the registers, so an input's setup in the model, plus its input budget and
the longest tree path, fits the period, and an output's clock-to-output,
plus its output budget, fits the period and the shortest tree path.

The models relate the AXI4-Lite arcs to ``clk``. Time these ports with a
setup multicycle of 2 and a hold multicycle of 1, in ``clk`` cycles,
between the register-clock master and ``clk``, counted at ``clk`` in each
direction, because the register clock rises only at every second ``clk``
edge.

The constraint files stand alone and source nothing. They are written from
the project's constraints after the routed parasitics are read, with every
port delay counted from the clock pin of one register near the mean clock
arrival at that corner, so you load the file of the corner that you time.
The files keep the driving cells and loads of the project's constraints,
and they propagate the clocks, as the routed netlist needs. In mode
``func`` they count from the same registers as the project's constraints.
In mode ``shift`` scan holds every clock gate open, and a timer that passes
no clock through a gate held open by case analysis, as OpenSTA does, would
drop every port delay that counts from a register behind one. There the
file counts from the register without such a gate that is nearest in clock
arrival, a picosecond or so away. The clock reconvergence pessimism removed
between that register and a port's register can then differ from the
project's constraints by their common clock path, which is small against
the 4 ns budgets of the shift ports.

Checking the views
------------------

``make views_check`` checks the views against one another and against the
final DEF, and ``make views_check_case`` shows that it fails on broken
copies of them (tests/cases/views_check_bad.tcl). The check first shifts
data through every chain of the hand-off netlist in the simulator, along
the chain file. It stops on any file that it cannot find or read. It times
each constraint file in two bare sessions that read only the Liberty files
of the kit, the netlist and the SPEF: OpenSTA, to show that the file loads
alone, and the place-and-route tool's timer, to compare the port timing
with that of the project's own constraints.

===================== ==============================================================
Check                 Pass condition
===================== ==============================================================
``lef_ports``         the abstract has every signal port of the DEF, in its direction,
                      and no other (``netlist_ports`` and ``liberty_ports`` likewise
                      for the netlist and each model)
``lef_supplies``      the abstract has the DEF's supply pins (``liberty_supplies``
                      likewise for each model)
``lef_outline``       the abstract's size equals the die
``pin_edges``         every pin shape of the abstract equals the placed one, and every
                      signal pin lies on a die edge
``sdc_read``          the file runs with no file access and no unknown command
``sdc_ports``         every input is a clock, held by case analysis, given input
                      delays or bounded by ``set_max_delay``, and every output has
                      output delays
``sdc_clocks``        each clock's period is within the limits of its mode
``sdc_standalone``    OpenSTA reads the file with no message, and its own setup
                      checks list what they list with the project's constraints
``sdc_timing``        every port's setup and hold slack, and the worst and total
                      slack, are within 2 ps of those with the project's
                      constraints
``liberty_budgets``   every budgeted port arc fits its budget as above, and the model
                      holds no arc type that the check does not read
``liberty_period``    the model's minimum period fits the shortest clock
``scan_chains``       the chain file lists every scan flop of the netlist once, from
                      ``scan_in[N]`` to ``scan_out[N]``, with its stated length
===================== ==============================================================

The budgets are read from the locked limits of the sign-off configuration
and then from the project's own entries, and the first entry that names a
port in its mode binds. The outputs that the configuration allows to be
constant need no arc. The tables of a model are read at the slew that the
constraints' driving cell gives at each port, as the hand-off timer session
reports it, and at the constraints' load.

The timing is compared without clock reconvergence pessimism removal,
because in mode ``shift`` the hand-off file counts from another register
than the project's, as above. OpenSTA's slack gaps are reported but not
judged, because with the project's constraints OpenSTA picks the register
nearest the mean by its own delays, and in mode ``shift`` it leaves the
registers behind the open gates out of the mean.
