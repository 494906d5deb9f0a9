Axum-SCH specification
======================

Axum-SCH is the unified instruction scheduler of one core of a 64-core
server processor. The core runs two threads. Rename delivers up to four
micro-ops a cycle from the west, the scheduler holds them until their
sources are ready, and four issue ports leave on the east edge toward the
execution pipes. The block is closed flat as one level, ``axum_sch``, on
ASAP7 at 800 MHz, and a second speed grade of the same RTL and die at
937.5 MHz. This page gives the units, the pipeline, the memories,
the clocks, the floorplan and the main sizes and margins. The ports,
registers and cycle rules are in the Axum-SCH interface page, and the
review findings with the tests that cover them are in the plan review page.

Pipeline
--------

A micro-op taken at the dispatch handshake in cycle t leaves on ``issue_*``
in cycle t+4. The requirement allows five cycles, so one stage is held in
reserve for a placed timing report that needs it.

===== ===== ===================================================================
Stage Cycle Work
===== ===== ===================================================================
D     t     The group is taken and captured by the dispatch register at the west
            edge. Its entries and its thread's counts are reserved. Its sources
            are compared with the tag buses of cycles t-2 to t.
A     t+1   One reserved entry is written in each bank that has a valid slot,
            with both payload copies of the bank and the cluster's age bits.
            Sources are compared with the buses of cycle t+1.
S     t+2   An entry requests its port when both sources are ready or matched
            this cycle. Each port grants its oldest request. The grant drives the
            read address and enable of the one macro copy that holds the entry,
            and the tag mux for ports 0 and 3.
R     t+3   The macro copy delivers the word, the bank mux loads the issue
            register, and the entry's count is released at the end of the cycle.
I     t+4   The issue register drives ``issue_*``.
===== ===== ===================================================================

An entry is freed for allocation only after its R stage, so no macro sees a
read and a write of one word at one edge.

Units
-----

=================== ===================================== =======================================
Unit                Modules                               Function
=================== ===================================== =======================================
Dispatch            ``dispatch_stage``                    handshake, dispatch register, tag history compare
Allocation          ``allocator``                         free-entry pick per bank, entry, payload and age writes
Wakeup array        ``wakeup_array``, ``wakeup_entry``    entry state in flops, source comparators, requests
Age matrix, select  ``age_matrix``, ``port_select``       one matrix per cluster, oldest-ready grant per port
Tag broadcast       ``tag_broadcast``                     tag mux for ports 0 and 3, late-tag registers, four buses
Payload             ``payload_bank``, ``payload_ram``     eight macros behind one wrapper, read muxes, issue registers
Fairness            ``fairness``                          counts, caps, bank-full term, miss hold, flush
Registers           ``axi_lite_slave``,                   AXI4-Lite slave and registers on the register clock,
                    ``control_registers``,                event counters on the core clock
                    ``event_counters``
Clocking            ``clock_gate``, ``reset_sync``,       kit clock-gate wrapper, reset synchronizers,
                    ``register_clock``                    register-clock toggle and gate
Top                 ``axum_sch``                          wiring only
=================== ===================================== =======================================

Issue ports, banks and memories
-------------------------------

The four issue ports form two clusters. Ports 0 and 1 read banks 0 and 1,
and ports 2 and 3 read banks 2 and 3. Dispatch slot s always writes bank s,
and a micro-op's port class binds it to one port of its slot's cluster, so
no entry can be granted by two ports.

==== ================================ ============================ =================================
Port Executes                         Payload copies read          Tag bus
==== ================================ ============================ =================================
0    single-cycle integer and branch  bank 0 copy A, bank 1 copy A bus 0, destination of its grant
1    multi-cycle (multiply, divide)   bank 0 copy B, bank 1 copy B bus 1, ``late_multicycle_tag``
2    load and store                   bank 2 copy A, bank 3 copy A bus 2, ``late_load_tag``
3    single-cycle integer             bank 2 copy B, bank 3 copy B bus 3, destination of its grant
==== ================================ ============================ =================================

The payload sits in eight ``fakeregfile_32x46`` macros (1R1W, 32 words of
46 bits, 6.08 by 16.8 um, pins on M4 along the west edge with the read data
at the bottom). A bank uses ENTRIES/4 of the 32 words.

===== ====================================
Bits  Field
===== ====================================
19:0  operation fields, carried untouched
27:20 source 1 tag
35:28 source 2 tag
43:36 destination tag
44    destination valid
45    thread
===== ====================================

The kit's simulation model of the macro ORs each write into the old word
and ignores the write mask, so the project uses its own model
(``sim/fakeregfile_32x46.sv``), which the sign-off configuration names. The
macro has one typical view (0.7 V, 25 C). Sign-off derates it by 10%, so
its read data arrives 240 ps after the clock and its inputs need 55 ps of
setup and of hold at every corner.

Entries and sizing
------------------

ENTRIES is the one sizing parameter. The trial synthesis counted 18,962
cells at 56 entries and 21,401 at 64 (run ``trial-synthesis``). The plan
had estimated about 50,000, so ENTRIES is set to 64, the accepted value
nearest that estimate, and the planned size is corrected to about 21,500
cells at synthesis. Nothing is added to reach a size.

================================== ======================= ==============
Size                               Derivation              Value at 64
================================== ======================= ==============
Bank                               ENTRIES/4               16 entries
Words used of each macro           one a bank entry        16 of 32
Cluster                            ENTRIES/2               32 entries
Age bits of one cluster            32 x 31 / 2             496 flops
Entry state                        valid, thread, class,   30 flops
                                   two tags and readies,
                                   destination tag, valid
Tag comparators                    64 entries x 2 x 4      512 of 8 bits
Cells at synthesis                 commit 0b7f901          21,428
Registers at synthesis             commit 0b7f901          4,212
================================== ======================= ==============

The core area is the cell area after the scan swap plus the spare cells
plus the macros' LEF footprint (8 x 6.08 x 16.8 um, 817 um2), over 0.46.
At 64 entries that gives 8,394 um2 (3,003 um2 of cells, 41 um2 of spares),
a core of 276 rows (74.52 um) by 112.64 um. The die around it is 1.5 to 1
and 115.02 by 76.68 um (8,820 um2). The outline recorded at the RTL freeze
was 10,431 um2, with a 5.4 um rim that held a supply ring; the rim and the
ring were taken out after the freeze (see Floorplan and the run record
``outline``). The RTL did not change.

Wakeup loop
-----------

A single-cycle micro-op granted in cycle S has its dependent granted in
cycle S+1. The path runs from the tag register through the tag bus across
the array, the 8-bit compare, the request wire to the select column, the
cluster's age-matrix select, the grant wire to the tag mux and the tag mux
back into the tag register. The first budget at the slow corner is below.

========================================= =====
Step                                      ps
========================================= =====
Clock uncertainty and 5% OCV              100
Tag register clock to output (scan flop)  65
Tag bus across the array, buffered        100
Compare, match OR and request             170
Request wire to the select column         50
Age-matrix select over 32 requests        220
Grant wire to the tag mux                 40
Tag mux, 32 to 1                          150
Setup                                     30
Total                                     925
========================================= =====

That leaves 325 ps of the 1,250 ps period for placement and the scan
flops. After placement the loop has +113 ps of setup slack at the slow
corner, and it is among the worst paths of the block (run ``place-64``).

Clocks, resets and modes
------------------------

======== ============================================ ======= ======
Clock    Source                                       Period  Mode
======== ============================================ ======= ======
clk      port ``clk``                                 1.25 ns func
reg_clk  kit clock gate on ``clk``, every second edge 2.5 ns  func
scan_clk port ``clk``                                 10 ns   shift
======== ============================================ ======= ======

The register clock is the core clock passed by a kit ICG cell in every
second cycle, so one clock tree serves both domains and every transfer
between them is timed as synchronous. A toggle register on ``clk`` drives
the gate's enable and is never high in two cycles in a row. ``reg_clk`` is
a generated clock with edges 1, 2 and 5 of ``clk`` on the gate's output.

Each reset is synchronized on ``clk`` for both assertion and release, and
every register of its domain resets synchronously, because no ASAP7 scan
flop has an asynchronous reset and because an asynchronous assertion would
reach the running domain's logic at an untimed moment. The ready and valid
outputs are gated by the synchronized reset, which is a register output, so
they change only at clock edges.

The sign-off modes are ``func`` and ``shift``. Scan uses 16 chains of equal
length within 10%. A flow script swaps every flop for the SDFH cell of the
same drive after the floorplan and stitches the chains by location after
global placement. ``scan_mode`` holds every clock gate open and bypasses the
reset synchronizers. Clock gates are the kit's ICG cells: one per entry for
the fields written only at allocation, and one per cluster for its age
matrix, opened by any allocation into the cluster. Valid and ready bits are
never behind an allocation gate.

Floorplan
---------

The die is a 1.5 to 1 rectangle, long side west to east, and it is the
outline that the core sees in the block's abstract. The core inside it
holds the rows. Its area is the cell area after the scan swap plus the
macros' LEF footprint and the spare cells, over 0.46, which puts the
starting utilization at 46%. The core is a whole number of site pairs wide,
so that the die keeps its 2,130 sites with equal margins east and west.
The data flows west to east in bands.

* The west band holds the dispatch register, the allocator, the fairness
  unit and the flush, retire and miss registers beside their pins.
* The wakeup array fills the centre as four bank stripes, bank 0 furthest
  north. The four tag buses run north to south over every stripe on the
  vertical layers.
* The payload macros form two rows of four, ports 0 and 1 in the north-east
  corner and ports 2 and 3 in the south-east corner, flush with the north
  and south core edges. The north row is in R0 and the south row in MX, so
  both rows' read data face the middle. Each macro has a channel of 5 um on
  its west side for its pins and read mux. Rows stop 1 um short of a
  macro's pins and one row short of its north and south edges.
* The age matrices, selects, tag mux and tag registers fill the band
  between the two macro rows, with the issue and late-tag registers at its
  east edge.
* The register block and counters lie along the north edge west of the
  macros, and the clock, reset and scan pins along the south edge.

The rim between core and die holds only what pin access, the edge rules
and the macro pin tracks need.

============== ========= ==================================================
Edge           Margin    Reason
============== ========= ==================================================
South          4 rows    Both macro rows' pins meet M4 tracks only with a
               (1.08 um) south margin of 4 rows, or 4 plus a multiple of 8.
                         The north row's pins then meet them with 276 rows.
North          4 rows    Same as the south, for the AXI4-Lite pins on M5.
East and west  1.19 um   Sets the die's width to 1.5 times its height. At
                         least 1 um is kept for the pins' edge rules.
============== ========= ==================================================

Power grid
----------

Signals use M2 to M7, and the supply straps use M8 and M9. The block's
supply pins are the M9 straps, and there is no ring.

M9 straps run north to south in VDD and VSS pairs, each strap 1.2 um wide
with 1.2 um between them. One pair stands centred over each macro column,
and the same pair repeats at half the macro pitch (5.54 um), so that each
channel between two macros gets a pair of its own and the rows get one
every 5.54 um. A strap of 1.2 um meets the 1 um that each macro column
needs and keeps 1.94 um to the next pair, over the 1 um that the rules ask
between wide M9 shapes. M9 joins the M2
rails through stacks of two cut columns at a 0.114 um pitch, which keeps
the vertical signal layers under a strap mostly free, and the macros' M4
supply rows through stacks of four columns.

M8 straps run west to east. M8 lies between the rails and M9 and runs
parallel to the rails and to the macros' M4 supply rows, so a wide M8 strap
would cut every rail or supply row of the other net under it off from its
stacks. So each M8 strap is 0.288 um wide and centred on a rail of its own
net, which keeps 0.086 um to the M8 landing pads of the other net's stacks
on the next rails (the rule asks 0.04 um below 0.5 um of width). The VSS
strap lies 5 rails above the VDD strap, and the pair repeats every 20 rows
(5.4 um), near the M9 pitch, so that the two layers form a square mesh. The
core's M8 straps stop 1 um short of each macro and never cross one, and
each piece in a channel between macros crosses that channel's M9 pair. At
each crossing of its own net, M8 joins M9 through two rows of V8 cuts on a
0.114 um pitch, less the cuts that would come closer than 0.057 um to the
stack's own cuts.

Over a macro, M8 carries only the pieces of the supply stacks described
below. Each piece is 0.288 um high, centred on a supply row of its own net,
and runs from the stack beside the macro's centre line over the whole width
of that net's M9 strap. It never reaches the other net's strap, so it keeps
clear of that net's landings on the neighbouring rows, and no VDD and VSS
pieces run side by side.

Macro supply rows
~~~~~~~~~~~~~~~~~

Each payload macro has eleven M4 supply rows of each net, 96 nm wide,
across its whole width. Each row reaches M9 along two paths, which the grid
scripts find from the macro's own pin shapes and the straps above it.

* A stack of four cut columns at a 0.114 um pitch from V4 to M9, centred
  under the row's own strap (flow/pdn.tcl). The strap's centre lies 1.2 um
  from the macro's centre line, and the stack's nearest column 1.03 um.
* A stack from V4 to V7 beside the centre line, 0.3 um towards the row's
  own strap, and an M8 piece with V8 cuts in three rows under the strap
  (changes/supply_stacks/change.tcl, added in release 1.3 as a metal-only
  change). V4, V5 and V6 have one row of four cuts, because V4 sits on the
  96 nm row and because taller M5 and M6 landings would take horizontal
  tracks from the wires that cross the macros on M6. V7 has three rows.

The landings keep the kit stack's width, under 0.48 um on M5 and under
0.64 um on M7, which are the widest that the rule deck allows.

The 800 MHz grade carries the second stack as the metal-only change of
release 1.3. From release 1.4 the 937.5 MHz grade builds it in its
floorplan: its own grid file (flow/grid_937.tcl, named in the grade's
settings) runs the released grid scripts and then the same stack change,
both unchanged, so that placement, the tree and both routes see the
stacks. Any other arrangement goes into a file that this grade alone
reads, and it replaces the released one only if both sign-off's drop and
the global route of the grade's own placement gain. The global route must
end without overflow.

Drop and the supply share
~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements give the supply 3% of drop. The block takes at most 1.5%
of each rail (10.5 mV of 0.70 V) at both grades, and the chip's grid the
other 1.5%. The two levels meet at the tops of the block's stacks. The
sign-off analysis feeds every point of every M9 strap at the pin voltage,
so the block's figure runs from the stack tops down to the cells and the
macro rows, and neither the M9 straps nor the M8 mesh carry current in it.
ASAP7's stack ends at M9, so the chip's bumps land on the block's own M9
straps, and the chip's analysis models those straps as part of its own top
layer. The block's supply current view gives, for each grade and net, the
current that each stack draws from M9 and its place (section Supply in the
integration notes).

Sign-off adds the specified power of each payload macro (2.5 mW at
800 MHz, 2.93 mW at 937.5 MHz) to what the macro's Liberty view states,
and the view gives the two clock pins 1.345 pJ an edge. Sign-off's power
report per macro reads:

============================ ========= ==========
Part of each macro's power   800 MHz   937.5 MHz
============================ ========= ==========
Specified                    2.500 mW  2.930 mW
Two clock pins, from Liberty 4.304 mW  5.047 mW
Leakage, from Liberty        0.129 mW  0.129 mW
Data pins, by activity       0 to      0 to
                             0.009 mW  0.010 mW
Total                        6.93 mW   8.11 mW
============================ ========= ==========

The block signs off on that accounting, and its power figure, with which
the chip sizes its grid, includes it. The solver draws a macro's current on
its supply rows at the macro's centre line, one eleventh of it on each row
of a net: 0.90 mA at 800 MHz and 1.05 mA at 937.5 MHz. The share of 10.5 mV
then allows a row's path from the centre line to M9 at most 11.7 ohm at
800 MHz and 10.0 ohm at 937.5 MHz. The stacks aim at 8 ohm, 1.2% at
937.5 MHz, to leave room. The released row reads 7.6 ohm in sign-off's
current report (record Supply stacks at the macros' centre lines):
1.5 ohm of M4 to the new stack, then the new stack and its M8 piece (10 ohm,
0.64 mA) in parallel with 0.73 um more of M4 and the stack under the strap
(15.5 ohm, 0.41 mA).

Sign-off's drop of the release (run ``release-1.4``), with the worst
cell rail nodes beside it. The last two rows are estimates that scale the
macro rows' drop to the specified power alone (2.5 of 6.93 mW, 2.93 of
8.11 mW), from the same run's row currents. The cells' currents are as
counted, so a cell rail would then set the block's worst node.

=================================== ================= =================
Figure                              800 MHz           937.5 MHz
=================================== ================= =================
Worst node, VSS (a macro row)       0.98% (6.86 mV)   1.15% (8.02 mV)
Worst node, VDD (a macro row)       0.93% (6.49 mV)   1.08% (7.59 mV)
Worst cell rail node, VSS           0.62% (4.36 mV)   0.60% (4.22 mV)
Worst cell rail node, VDD           0.46% (3.20 mV)   1.03% (7.24 mV)
Macro rows with the specified       0.35%             0.41%
power alone (estimate)
Block with the specified power      0.62%, a cell     1.03%, a cell
alone (estimate)                    rail              rail
=================================== ================= =================

The 937.5 MHz grade's worst cell rail lies on the top row beside the
north-west macro's west halo (73.4, 74.25 um). Release 1.3's layout of the
grade read 0.63% there, and the cause of the rise with the new placement
was not traced.

The macro's abstract does not say where the macro draws its current. A
draw at a row's far end, the end away from the row's own strap, sees
3.24 um of M4 to the new stack (16.5 ohm) and then the 6.1 ohm from that
stack's node to M9 that the solver reads, about 22.6 ohm in all. That gives
20.3 mV (2.9%) at 800 MHz and 23.8 mV (3.4%) at 937.5 MHz on VSS (3.3% on
VDD), against the block's 1.5% share and against about 33 ohm (4.9% at
937.5 MHz) for release 1.2's single stack. Those figures are worked by hand
from sign-off's resistances (run ``trial-base`` for release 1.4) and are
not a sign-off result. The share would need 10.0 ohm or less from the far
end. A second stack near the far end, with an M8 piece that passes under
the other net's strap back to the first stack, brings the 937.5 MHz figure
to about 1.7% and the grade's drop to 1.04%, but it takes 1,155 more M6
tracks from the global route, so release 1.4 does not have it (record
Supply arrangement of the 937.5 MHz grade). The far-end draw stays open
until a macro view states where its current is drawn.

Spare cells
-----------

The layout holds 29 groups of spare cells for functional fixes made with
metal and vias alone. They stand on a grid of 7 by 5 points at a pitch of
16.09 by 14.90 um over the rows west of the macros and in the band between
the two macro rows. The six points on the macro rows and their channels are
left out, which leaves 29 groups where the plan counted on about 30, and no
group lies within 2 um of a macro's west face, because the pin faces are
the most crowded gcells of the block. A pitch of 15 um would give 34 groups
and a core 26 sites wider, near the 28 that the die allows. Cells in a channel are
served from the groups at the channel mouths, over the macros on M5 to M7.

================= ===== ========== ==============================================
Cell (RVT)        Count Area (um2) Use
================= ===== ========== ==============================================
INVx1             87    3.80       inversion, a register's true output from QN
NAND2xp5          58    3.38
NOR2xp67          58    5.07
AO22x2            29    4.23       a register's write enable, an OR of two terms
OAI21xp5          29    2.11
XOR2x2            29    4.65       an inverter or buffer with a tie
BUFx4             29    2.96
HB1xp67           29    1.69       hold padding on a new path
SDFHx1            29    10.57      a new register, clocked by clk or reg_clk
TIELOx1, TIEHIx1  58    2.54       tie-offs
Total             435   41.01      15 cells and 5.24 um of row a group
================= ===== ========== ==============================================

The hook after global placement finds the free row sites nearest each grid
point by query, places the group there and fixes it, before the chains are
stitched. Every gate input and each flop's D is on the group's tie-low net.
Gates, ties and both tie nets are dont_touch. Flops are not, because the
tree builder must connect them: each is an ungated sink of ``clk``, or of
``reg_clk`` for the two groups along the north register band, and each sits
in one of the 16 chains. Every cell lies within 24.0 um of a group, and every
register of the single-copy control logic within 12.8 um (run ``spares-1``).

The pool serves fixes to the single-copy control logic: dispatch,
allocation, fairness, flush, tag broadcast, the selects and tag mux, and the
register block. Because the SDFH flop drives QN alone, a new register
takes a flop and an inverter, and one with a write enable takes the flop, the
AO22 and two inverters (4 cells, 0.60 um2), so each group holds one gated
bit. The 64 entries, their comparators and their age bits are replicated, and
a fix that touches every copy (one more state bit or request term an entry)
needs 64 flops or gates, more than the pool holds. Such a fix needs new base
layers.

Metal-only changes
------------------

A metal-only change starts from a grade's released final database. A
change folder holds the change's script and, for a change of function, a
patch of the RTL. ``make metal_eco CHANGE=DIR`` patches a copy of the
sources, synthesizes it (the netlist that sign-off proves the result equal
to), and sources the change's script on the released database. A change of
function takes the nearest free spares by query and rewires them and the
changed nets. A next fix is made on the 800 MHz grade's masks, and the
937.5 MHz grade's release 1.4 layout takes one as well (``make GRADE=937
metal_eco``). A grid change (changes/supply_stacks) adds supply shapes from
V4 to M8 and keeps the released netlist. The stage refuses an edit that adds, removes, moves or
resizes an instance, or that removes or moves a released supply shape, and
fill, decap and taps stay where they are.

The new supply shapes displace signal wires. The stage widens each new
shape by 0.15 um, twice the spacing that the router keeps beside wide M6,
and reroutes every signal net with a wire or via on the same layer inside
it. With the spacing alone, some displaced wires found no room between the
held ones. The grid change of release 1.3 reroutes 352 nets at 800 MHz and
337 at 937.5 MHz.

The detailed router moves neighbouring wires and clock trunks even when they
are fixed. So the stage routes the changed nets in a session from the DEF in
which every other net is held as special wires, splices their new wiring
back, and fails unless every other net's wiring is as released byte for
byte, and every other line of the DEF too, but for the added vias and
supply shapes of a grid change. The result is a flow variant with its own
database, GDS and views, and sign-off runs on it with the frozen check
against the layout that it started from (base layers, placement, pins and
outline), equivalence with the netlist and every other check.

Release 1.3 is the grid change of each grade's base-layer layout: release
1.1's for the 800 MHz grade and release 1.2's for the 937.5 MHz grade. The
800 MHz grade's released layout is still that change (flow variant
supply_stacks), and ``make release_def_check`` and ``make
release_final_def_check`` hold its base-layer and final DEFs to release
1.1's and 1.3's checksums. The next change of function starts from it, as
the proof case tests/cases/status_core_reset does. The 937.5 MHz grade's
released layout is its flow's own final layout of release 1.4 (flow variant
grade_937), held to its checksum by ``make GRADE=937 release_def_check``,
and the proof case passed on it once (record Metal-only proof case on the
937.5 MHz grade).

Speed grade at 937.5 MHz
------------------------

A second product pairs the processor with LPDDR5X-7500 memory, whose
fabric clock, one eighth of 7,500 MT/s, is also the core clock. The block
therefore has a second speed grade, level ``axum_sch_937``, closed at
1.0667 ns. It is the same RTL and the same synthesized netlist in the same
die, with the same floorplan, pins, payload macro places, power grid, spare
groups and scan structure, so the chip sees one abstract and a second set
of timing views. Both grades carry the supply stacks of release 1.3, the
800 MHz grade as a metal-only change of release 1.1's base layers and the
937.5 MHz grade in its second set of base layers, built in release 1.4.

============ ====================================== ==========================
Grade        Base layers (to V3)                    Metal and vias V4 to M9
============ ====================================== ==========================
800 MHz      release 1.1                            release 1.3
937.5 MHz    release 1.4, the grade's second set    release 1.4
============ ====================================== ==========================

======== =================================== ========== ======
Clock    Source                              Period     Mode
======== =================================== ========== ======
clk      port ``clk``                        1.0667 ns  func
reg_clk  the same clock gate, every second   2.1333 ns  func
         cycle
scan_clk port ``clk``                        10 ns      shift
======== =================================== ========== ======

Uncertainty, the 5% derates and the macro's 10% are those of the 800 MHz
grade. The port budgets of the requirements stay in ps, because the wire
to each neighbour does not shrink with the clock, so the block keeps less
of each cycle than at 800 MHz. The project's own budgets are derived in the
same way.

====================== ======== ========== =====================================
Port                   800 MHz  937.5 MHz  Derivation at 937.5 MHz
====================== ======== ========== =====================================
``dispatch_ready``     800 ps   616.7 ps   the period less the 450 ps dispatch
                                           budget, which rename spends after it
                                           reads ready
``reg_phase``          600 ps   600 ps     driven by a register beside the
                                           block over the same wire
``scan_in``,           600 ps   600 ps     idle in mode ``func``, held to the
``scan_out``                               same wire budget
``rst_n``,             1,250 ps 1,066.7 ps one core period, so that an assertion
``reg_rst_n``                              reaches its synchronizer in the next
                                           cycle
shift ports            4 ns     4 ns       mode ``shift`` is the same at both
                                           grades
====================== ======== ========== =====================================

The grade's constraints (constraints/axum_sch_937_func.sdc) are arranged
as the 800 MHz constraints and set the period once, and every figure that
follows the cycle is derived from it. Mode ``shift`` uses the 800 MHz
grade's file. Each macro's specified power is 2.93 mW, the 2.5 mW of the
800 MHz grade scaled with the frequency, and sign-off adds the clock-pin
power of the macro's Liberty view to it (section Power grid).

The grade's flow (``make GRADE=937``, settings in flow/config_937.mk) takes
the 800 MHz grade's floorplan database up to the tap cells, builds its own
grid with the supply stacks (section Macro supply rows) and applies its own
constraints from placement on. Starting utilization is therefore the 800
MHz grade's 46% in the same core, and a netlist synthesized at the grade's
clock would be used only if its floorplan still read 46%. Repair may use
LVT and SLVT logic cells up to the 28% share, because the grade buys speed
with leakage. The technology set-up, the don't-use list, the tree cells
and the hold cells are those of the 800 MHz grade. Hold is met at FF with
the RVT delay cells.

Timed at 1.0667 ns with its sign-off parasitics, the release 1.1 layout
misses setup by 114.2 ps on 168 of 18,390 endpoints (run ``937-before``).
Placement repair at the grade's constraints closes every family with cells
alone, mostly by moving the cells of the loops to LVT and SLVT, and the
RTL is unchanged. These settings differ from the 800 MHz grade by stage.

* Placement caps the timing weights of nets at 4 against the stock 5,
  because the weights that the grade's clock gives the dense select logic
  of cluster 1 near the south edge left one or two gcell edges there a track
  over capacity at global routing in five of six runs.
* The placement margin is 73 ps, as derived under Stage margins.
* Hold repair pads the macros' read pins only where they miss a margin of
  their own, 8 ps, as derived under Stage margins.
* Global routing takes no derating on M6. Over the macros M6 keeps 4 to 9
  tracks a gcell edge beside the stacks' landings, and the router counts a
  whole track as taken in each gcell that a landing touches, so the
  released tenth took the one track by which seven edges over the west
  macros ended over capacity (run ``1.4-a``). M6 serves no cell pins.

Technology set-up
-----------------

A build-time script derives the set-up from the kit's Liberty and LEF
files and its extraction rules: the don't-use list (the smallest drive of
each function and every SLVT flop, with scan flops and clock gates kept for
explicit use), the clock-tree cells (LVT buffers and inverters and the kit's
ICG cells), the hold cells (RVT ``HB*xp67`` delay cells) and the per-layer R
and C that the kit's rules give. The set-up only ever tightens the kit and
holds nothing of this block. The block's own R and C for placement and
global routing, fitted to its extraction, live in the flow's hooks
(flow/rc_fit.tcl, which names the run that set it), and the flow applies
them over the kit's figures.

Stage margins
-------------

Each stage of the layout flow repairs setup against its own margin, and the
stage's worst slack less that margin must read 0 to 40 ps under the
extracted sign-off slack at SS. A margin is therefore what the stage reads
over sign-off. You find it by tracing sign-off's 100 worst setup endpoints
back through the stages with ``make stage_endpoints``. For each endpoint and
stage the difference from sign-off is split into the clock tree (launch and
capture latency against ideal or estimated clocks), the wires (the stage's
estimate against extraction on the final path) and the repairs that follow
the stage.

Setup repair after placement runs only where a stage misses its margin.
Otherwise the repair on the built tree trades the slack above its aim for
area across the whole design, and whether it takes out the tag-bus buffer
trees decides up to 170 ps on the wakeup-loop paths. On one placement that
gave sign-off +91.8 ps with the repair and +170.8 ps without it. With the
repair held back, the margins of the tree and of global routing steer
nothing while the stage meets them, and only the placement margin changes
the layout.

The table gives the split that ``make stage_endpoints`` read on the 100
worst endpoints of the layout with spares (run ``spares-1``), as means in ps
(positive where the stage reads over sign-off), and each stage's worst
slack less its margin against sign-off's +69.3 ps in that run. Each margin
puts its stage about 20 ps under sign-off, the middle of the window.

============== ============ ====== ========= ================= ======
Stage          Clock tree   Wires  Repair    Worst slack less  Margin
                                             margin, against
                                             sign-off
============== ============ ====== ========= ================= ======
Placement      +27.0        +4.3   +0.2      -18.2             40
Clock tree     +0.9         +4.3   0         -17.0             20
Global routing +0.8         -9.6   0         -18.8             0
============== ============ ====== ========= ================= ======

Placement times ideal clocks on estimated wires. The macros join the tree
as sinks of their own, balanced with the flops, so the worst paths run from
the tag registers into the macros' read addresses, and the tree costs the
worst endpoints 27 ps on average and up to 145 ps on single endpoints.
Its repair always runs, and with a margin of 40 ps the stage read 91.1 ps,
18.2 ps under sign-off.

The tree read 72.3 ps and global routing 50.5 ps. Both stages met their
margins by far, so their repair did not run, and a margin under the
stage's worst slack changes no cell: the layout with margins of 20 and
0 ps was the same byte for byte as with 6 and -25 ps (run ``spares-1``).
The tree stage still estimates its wires from placement, which reads the
worst paths 4 ps fast on average. The wire estimate on global routes reads
them 10 ps slow on average, more on the paths into the macros.

The supply stacks of release 1.3 kept every cell of the 800 MHz grade in
its place, so its stages and margins stand. On its release 1.3 layout
(run ``release-1.3``, sign-off +58.3 ps) ``make stage_endpoints`` reads
the split below, and every stage lies inside its window.

============== ============ ====== ========= ================= ======
Stage          Clock tree   Wires  Repair    Worst slack less  Margin
                                             margin, against
                                             sign-off
============== ============ ====== ========= ================= ======
Placement      +26.6        +9.1   +0.2      -7.2              40
Clock tree     +0.6         +9.1   0         -6.1              20
Global routing +0.6         -5.2   0         -7.8              0
============== ============ ====== ========= ================= ======

The rerouted nets took 11 ps from sign-off, which moved every stage about
11 ps nearer to it than on release 1.1's layout.

Releasing a margin
~~~~~~~~~~~~~~~~~~

A margin traces to the run that uses it. You derive all three with ``make
stage_endpoints`` on a layout, rebuild the layout with them, derive them
again on that run, and release only a run whose own stage slacks lie 0 to
40 ps under its own sign-off. The flow's settings cite that run. The tree
and global-route margins change no cell while their stage meets them, so
they can be set inside the window of the run that is read. The placement
margin cannot. At the 937.5 MHz grade placement repair always runs, because
the placed worst slack starts under zero, and it sizes the whole design to
its margin, mostly by threshold voltage. A new placement margin therefore
changes the sizes, the short paths that hold repair pads later and sign-off
itself. The repair ends 40 to 81 ps over its margin whatever the margin is,
so you cannot steer the stage with its margin alone.

The 937.5 MHz grade's second base layers (release 1.4) were derived in
three steps (record Grade 937.5 MHz, base layers of release 1.4). With
release 1.3's margins of 90, 20 and 0 ps on the new floorplan (run
``1.4-c``), sign-off read +88.4 ps and placement and the tree 48.1 and
46.3 ps under it. With 62 and -6 ps, derived from that run for 20 ps under
(run ``1.4-d``), sign-off fell to +52.3 ps and placement read 1.9 ps over
it. Placement's worst slack stood 42.0 and 63.9 ps over sign-off in the
two runs, and a margin of 73 ps holds both gaps inside its window. The
released run ``1.4-f`` uses 73, 20 and 0 ps.

============== ============ ====== ========= ================= ======
Stage          Clock tree   Wires  Repair    Worst slack less  Margin
                                             margin, against
                                             sign-off
============== ============ ====== ========= ================= ======
Placement      +27.6        +5.0   +13.2     -15.7             73
Clock tree     -0.1         +5.0   -0.5      -22.7             20
Global routing +1.0         -16.9  0         -10.3             0
============== ============ ====== ========= ================= ======

Sign-off reads +55.4 ps, and its worst endpoints are the event counters
and the fairness counts, whose short paths hold repair pads after the tree.
The tree read 52.7 ps and global routes 45.1 ps, and neither repaired. The
global-route estimate reads the worst paths 17 ps slow on average, against
11 ps in run ``937-8``, and the cause of that was not traced.

Hold margins
~~~~~~~~~~~~

Hold repair pads every end to 16 ps past the 8 ps uncertainty at FF, and it
also keeps slack in hand at ends that meet that margin narrowly. At the
937.5 MHz grade that put delay cells on 17 of the 40 macro read pins
(``ren_in``, ``raddr_in``) in release 1.3, which their check did not need.
The read pins are the ends that the tag registers reach last, and one
``HB1xp67`` at a read pin costs about 80 ps of setup at SS for about 31 ps
of hold at FF.

From release 1.4 the grade's hooks repair hold in two passes: every other
end to 16 ps with the read pins' hold checks set aside, and then the read
pins, and any end still under it, to 8 ps, padding only ends that miss it
(flow/read_pin_hold.tcl). The read pins' margin must be at least the
difference between the flow's hold slack and sign-off's on those pins, so
that no pin that the flow leaves at its margin lands under 0 ps. ``make
read_pins`` measured it on release 1.3's layout of the grade: the flow's
global-route estimate read the read pins between 4.4 ps under and 2.0 ps
over sign-off at FF. The margin adds to that the 6 ps that the block keeps
for flat timing at the top, as every other end does. On the released run
the flow reads the pins up to 4.5 ps over sign-off, and a pin left at 8 ps
would still hold 3.5 ps. In that run no read pin carries a delay cell, and
the pins' worst hold at sign-off is 24.6 ps at FF in both modes.

A change of the RC fit, the floorplan or the RTL needs ``make
stage_endpoints`` on the new routed layout, to check that each stage's
worst slack still falls inside its window.

The flow's own extraction of the routed layout reads the worst paths about
15 ps under sign-off's (21.6 ps at the worst endpoint, run ``spares-1``), so
the flow's final report is pessimistic by about that much.
