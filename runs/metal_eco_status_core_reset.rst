Metal-only change: core reset in STATUS
=======================================

Run ``metal-eco`` is the proof of the metal-only stage,
made by ``make signoff`` in run ``release-1.1`` (commit 858120c) on the
released layout with spares. The release keeps the released RTL, and the
change lives in tests/cases/status_core_reset.

The change
----------

Two fixes that a software team might ask for after tape-out. The miss hold
(``CONTROL.MISS_HOLD_ENABLE``) now resets to 0 instead of 1, so that it is
off until software turns it on. STATUS bit 18, which read 0, now shows the
core reset through one new register on ``reg_clk``
(``control_registers.core_in_reset``), which takes the synchronized core
reset at every register-clock edge, so that software can wait for the core
to leave reset before it sets the enable. The patch changes the RTL, the
reference model, the testbench's reset and register tests, and the register
table of the interface page.

Its gate-level edit takes four spares of group 26, on the north register
band, whose flop is clocked by ``reg_clk``:

* ``spare_26_nor1`` takes the register reset and write data bit 0, and
  replaces both inputs of the gate that ORed them, so the enable's next
  value is written data while the reset now gives 0.
* ``spare_26_ff`` takes the core reset on D. Its QN keeps feeding the scan
  chain, and ``spare_26_inv2`` makes the true output.
* ``spare_26_ao22`` ORs that output, selected by the STATUS read, with the
  term that bit 18 read before, and takes over both inputs of the read
  gate's pair.

An inverter and its buffer, which gave the old reset value, now drive
nothing, since no cell may be removed.

A register with a write enable built from spares takes the flop, the AO22
and two inverters: 4 cells and 0.60 um2, 2.21 um of row. Each group holds
one flop and one AO22, so the pool holds one gated bit a group, 29 in all.
This change took 4 cells and 0.64 um2.

The stage's report
------------------

::

  Spares used: 4
    role   spare                      distance  joins
    nor    spare_26_nor1              11.26 um  control_registers._119_
    ff     spare_26_ff                 4.08 um  axi_lite_slave._1078_
    inv    spare_26_inv2               8.23 um  axi_lite_slave._1078_
    ao22   spare_26_ao22               6.21 um  axi_lite_slave._1078_
  dont_touch was cleared on these spares and on the nets spare_26_low.
  Nets rerouted: 12 (0 removed)
  Wiring that differs from the release: 12 nets, all of them changed by the edit
  Wiring as released, byte for byte: 25777 nets, with every cell, pin and supply wire

  Wire of the changed nets by layer (um)
    layer     before     after
    M2         33.93      7.10
    M3         47.27      6.79
    M4         35.88    113.47
    M5         16.79     87.32
    M6          7.06      5.09

The stage routes each changed net whole, so the two long nets that gained a
load, the register reset (49.4 um) and the core reset (64.4 um), were
routed again from end to end, and the router put most of their new wire on
M4 and M5. The twelve nets grew from 140.9 to 219.8 um, and sign-off's wire
length grew by 78.5 um (163,842.5 to 163,921.0 um).

Sign-off of the variant
-----------------------

::

  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
          note: compared only with scan_en = 0, scan_mode = 0
  SIGNOFF PASS axum_sch-status_core_reset: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check kept the base layers, the placement, the pins and the
outline of the released layout, with no cell added, removed, resized or
moved. Equivalence proved the variant equal to the synthesized changed
RTL.

=============================== ============ ============
Figure, sign-off                Released     Variant
=============================== ============ ============
Setup, func, SS                 +69.3 ps     +70.1 ps
Setup, func, FF                 +271.2 ps    +270.2 ps
Hold, func, SS                  +31.1 ps     +31.1 ps
Hold, func, FF                  +12.6 ps     +12.6 ps
Hold, shift, FF                 +12.6 ps     +12.0 ps
Clock skew                      14.9 ps      14.9 ps
Port-register skew              7.2 ps       7.2 ps
Static drop                     2.31%        2.31%
Nets rerouted                   \-           12
Cells added, removed, resized,  \-           0
moved
=============================== ============ ============

The stage's own timing, one corner a session on the flow's extraction,
read the same setup and hold at SS (47.7 and 30.9 ps), setup at FF 1.5 ps
lower (267.9 to 266.4 ps) and the same skew on both clocks.

The stage took 1.2 minutes with eight threads (synthesis of the changed
RTL, the edit, the routing session, the check session, the final steps,
the views and the report), the views check of the variant 2.6 minutes and
the variant's sign-off 8.2 minutes. All three run in ``make signoff``,
which then took 23.5 minutes.

The picture shows the metal that the change adds or removes (yellow) over
the placed cells, with the spare groups in red (``make metal_eco_image``).

.. image:: metal_eco_status_core_reset.png

The variant's hand-off views passed the views check, with the scan shift
through its netlist and chain file (``make metal_eco_views_check``). Not
checked: the project's four-state reset check was not run on the variant.
In scan mode the new flop's D differs from the changed RTL,
because the core reset there is ORed with ``scan_mode``. Equivalence holds
scan mode off.
