Static drop: the node that sets it
==================================

The static drop of the 800 MHz layout has read 2.31% (16.2 mV on VSS) on
every sign-off since run ``signoff-2``, ``release-1.0`` and
``release-1.1`` included, while the die, the core width, the spare cells
and the placement changed. The worst node lies on a payload macro's M4
supply row, and its drop is the macro's own current through one short piece
of that row and one via stack to M9. Neither depends on where the standard
cells are, so the figure repeats.

The run
-------

On commit 5bd79cb, sign-off ran its power and drop
checks alone on the layout of ``release-1.1`` (the final DEF has the
released checksum). The power check extracts its own parasitics, so the
``parasitics`` check was not needed. It took about 5 minutes::

  signoff run signoff/axum_sch.toml --only power,ir -j 4 --out build/signoff_ir_800

  PASS  power        3 of 3 items passed, 122 s
          note: the power of fakeregfile_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  ir           2 of 2 items passed, 173 s
          note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 20 pin shapes on M9
  figures: power_mw=63.149

  drop/VDD  2.1919 % (at most 3), 15.3 mV at cluster_select[0].payload_bank.reader[0].copy[0].memory.memory (77.552, 67.344)
  drop/VSS  2.3101 % (at most 3), 16.2 mV at cluster_select[0].payload_bank.reader[0].copy[0].memory.memory (77.552, 66.576)

From the solver's log of VSS::

  Worstcase IR drop: 1.62e-02 V
  Average IR drop  : 2.65e-04 V
  Maximum current    : 9.01e-04 A
  Number of resistors: 261767

The worst node
--------------

Both nets have their worst node on the westmost macro of the north row
(cluster 0, reader 0, copy 0), and all eight macros read within 0.02 mV of
it. This macro draws the most, with 8 uW of data-pin switching. The node
lies on the macro itself, not beside it or in a channel, and on no cell
rail.

=============================== ==============================================
Item                            VSS
=============================== ==============================================
Node                            (77.552, 66.576) um, the macro's centre line
Layer                           M4, the sixth of the macro's eleven VSS
                                supply rows (96 nm wide)
Macro                           74.512 to 80.592 by 58.800 to 75.600 um
VSS M9 strap over the macro     centre at 76.352 um, 1.20 um west of the node,
                                its edge 0.60 um away
Via stack under that strap      four cut columns, the nearest at 76.523 um,
                                1.03 um west of the node along M4
Next VSS straps                 70.812 and 81.892 um, beyond both ends of
                                the macro's M4 rows
=============================== ==============================================

The specification's Power grid section centres a VDD and a VSS M9 strap,
1.2 um wide and 1.2 um apart, over each macro column and joins the macros'
M4 supply rows to them through stacks of four cut columns. So every supply
row of a macro reaches M9 through exactly one stack, whose strap lies
1.2 um from the macro's centre line. The solver puts a macro's current on
its supply rows at the centre line, and the whole row current then runs
west along M4 to the stack and up to M9. Every segment on the way carries
the same 0.901 mA, one eleventh of the macro's 9.92 mA::

  M4,76.5230,66.5760,M4,77.5520,66.5760,9.014e-04
  M5,76.1810,66.5760,M6,76.3520,66.5760,9.014e-04
  M6,76.3520,66.5760,M7,76.3520,66.5760,9.014e-04
  M7,76.3520,66.5760,M8,76.1810,66.5760,9.014e-04
  M8,76.1810,66.5760,M9,76.3520,66.2710,9.014e-04

That is 16.17 mV over 0.901 mA, or 17.9 ohm from the node to M9. By the
resistances in the sign-off's table (0.487 ohm a square on M4, 6.3 to 11.8
ohm a cut from V4 to V8), about 4.7 mV lies in the 1.03 um of 96 nm M4,
about 10.4 mV in the five cut levels of four cuts each, and the rest in the
stack's landings. These shares are a hand estimate.

================ ======== ======= ================== ====================
Net              Drop     mV      Worst node (um)    Worst cell node (mV)
================ ======== ======= ================== ====================
VDD              2.19%    15.3    (77.552, 67.344)   3.20
VSS              2.31%    16.2    (77.552, 66.576)   4.36
================ ======== ======= ================== ====================

VSS reads 0.83 mV more than VDD. The solver joins the stack's upper cuts at
its west cut column, which is the far column under the VSS strap and the
near one under the VDD strap. So 0.65 of the 0.90 mA of a VSS row runs
another 0.34 um of M4, against 0.17 mA of a VDD row.

Why the figure repeats
----------------------

The current is fixed. Each macro counts 6.93 to 6.94 mW, and almost all of
it is independent of the layout and of the workload.

====================================== ============
Part of each macro's power             mW
====================================== ============
Counted by the specification           2.500
Two clock pins, 1.345 pJ an edge       4.304
Leakage                                0.129
Data pins, by activity                 0 to 0.008
Total                                  6.933 to 6.941
====================================== ============

The path is fixed. The analysis holds every M9 strap at the supply, so a
row's path ends at its strap and carries that row's current alone, and no
cell current enters it. The macro script puts the macros flush with the
core's east edge at a fixed pitch, and the grid script places the strap
pairs from the macros' own position. Neither script changed between
release 1.0 and 1.1. The core widened by 1.18 um, the macros moved 0.59 um
east and the straps moved with them, so every row, stack and strap stood
as before relative to its macro.

The figure has moved once. It fell from 2.81% (19.7 mV) in run
``signoff-1`` to 2.31% in ``signoff-2``, when the macros' stacks changed to
four cut columns, and that is the one change to this path so far. The
removal of the ring, the new die, the M8 straps and the spare cells came
later and left it at 16.2 mV.

The cells set only the drop on the rails, and that stays far lower. The
worst cell node reads 3.20 mV on VDD (``clkbuf_leaf_15_clk`` near the north
edge in the channel between the second and third north macros from the
west, at 93.31, 74.25 um) and 4.36 mV on VSS (a macro clock buffer near
the south edge in the channel west of the east macro of the south row, at
106.11, 2.16 um). Half of all cell nodes read under 0.22 mV. A new
placement moves these figures but not the worst node.

So the figure tracks the macro power and the stack under the macro straps.
It moves by about 2.3 mV (0.33% of the supply) for each milliwatt per
macro, and it will not show a change of the cell placement or the rails.

Not checked
-----------

Only the power and drop checks ran. Release 1.0's layout was not built
again, so the statement that its macro paths matched rests on the
unchanged scripts and on its recorded figure. No layout with another stack
or macro power was run, and the 2.3 mV per milliwatt is arithmetic from
this run. The macro's abstract does not say where its current is drawn,
and the east end of each supply row lies about 4 um from its stack, so the
real worst point on the macro may differ from the solver's. The M8 straps
and a chip grid carry no current in this analysis. Current density was not
judged, and the largest segment current is the macro row's 0.901 mA. The
figures rest on the 2.5 mW assumed for each macro and on its typical-only
view, so they are estimates.
