Four-state reset check of the metal-only variant
================================================

The proof case of the metal-only stage (tests/cases/status_core_reset)
moves the reset value of ``CONTROL.MISS_HOLD_ENABLE`` from 1 to 0 and adds
one register on ``reg_clk`` for bit 18 of ``STATUS``. Run ``metal-eco`` did
not run the project's four-state reset check on this variant. This run
does, on the RTL of the patched copy and on the variant's final netlist,
and the check passes on both.

The run
-------

On commit 5bd79cb, with the make target that commit 42dd40d then added, ``make metal_eco THREADS=4``
built the variant again from the released layout of run ``release-1.1`` in
about 1.5 minutes. The stage's report repeats the figures of run
``metal-eco``: 4 spares of group 26, 12 nets rerouted, 25,777 nets as
released, and the same setup, hold and skew before and after (setup at FF
from 267.9 to 266.4 ps).

The new target ``make metal_eco_reset_check`` depends on ``metal_eco`` and
runs the reset check on the 17 RTL files that the patched copy's
design.json lists and on the variant's 6_final.v. The same command typed
by hand passed first, then the target passed with the same lines::

  reset_check: netlist build/flow/results/asap7/axum_sch/status_core_reset/6_final.v, 1756 LVT and SLVT cells simulated with the RVT models
  reset_check: rtl, resets together
    reset_check: rst_n low in cycles 3 to 6, reg_rst_n low in cycles 3 to 18
    reset_check: 11 of 11 control bits unknown before reset
    RESULT PASS: 11 control bits known for 64 cycles after both resets
  reset_check: rtl, resets core_last
    reset_check: rst_n low in cycles 17 to 20, reg_rst_n low in cycles 3 to 18
    reset_check: 11 of 11 control bits unknown before reset
    RESULT PASS: 11 control bits known for 64 cycles after both resets
  reset_check: netlist, resets together
    RESULT PASS: 11 control bits known for 64 cycles after both resets
  reset_check: netlist, resets core_last
    RESULT PASS: 11 control bits known for 64 cycles after both resets
  PASS reset_check

What it covered
---------------

Each run starts with both resets and every control output unknown, and it
checks the eleven control outputs (``dispatch_ready``, ``issue_valid`` and
the ready and valid outputs of the AXI4-Lite port) for 64 cycles after the
last reset ends. In the second order the core reset ends two cycles after
the register reset.

========= ================== ====================== ======
Design    ``rst_n`` low      ``reg_rst_n`` low      Result
========= ================== ====================== ======
RTL       cycles 3 to 6      cycles 3 to 18         PASS
RTL       cycles 17 to 20    cycles 3 to 18         PASS
Netlist   cycles 3 to 6      cycles 3 to 18         PASS
Netlist   cycles 17 to 20    cycles 3 to 18         PASS
========= ================== ====================== ======

The netlist runs simulate the 1,756 LVT and SLVT cells with the RVT models,
without cell delays, and with scan off.

Not checked
-----------

The check reads no register, so it does not show the new reset value of
``CONTROL`` or the new bit of ``STATUS``. The testbench's register and
reset tests cover both on the RTL and the final netlist. They were not run
again here, and they last passed in the variant's sign-off in run
``release-1.1``. The new register has no reset of its own. It takes the
synchronized core reset at every register-clock edge, so it holds a known
value after the first such edge in reset, but no output that the check
watches shows it. Scan mode stayed off, so the new flop's input in scan
mode, where the core reset is ORed with ``scan_mode``, was not exercised.
The variant's sign-off and views check were not run again, and
``make signoff`` does not call the new target yet.
