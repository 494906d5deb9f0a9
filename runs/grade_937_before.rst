Release 1.1 layout at 937.5 MHz
===============================

Run ``937-before`` timed the release 1.1 layout, unchanged, at the
937.5 MHz grade's constraints, to find what the grade has to close. On
commit 44a087c sign-off extracted the layout and timed it with the
grade's configuration (``-D layout=base``), and ``make endpoint_families``
grouped the failing endpoints by unit on sign-off's SS parasitics::

  make GRADE=937 endpoint_families CORR_RESULTS=build/flow/results/asap7/axum_sch/base \
    CORR_DIR=build/corr_937_on_800 CORR_SIGNOFF_FLAGS="-D layout=base"

  fail setup/func/SS: -0.11406 ns (at least 0), event_counters.counter[13].count[0]$_DFF_P_/QN to
    event_counters.counter[13].count[30]$_DFF_P_/D; 168 of 8952 endpoints miss, by 10.04 ns in all

The misses fall into five units. The fairness endpoints are the dispatch
inputs, which miss at the 450 ps budget that the grade keeps in ps.

================= ========= ========== ============ =======================
Unit              Failing   Worst (ps) TNS (ps)     Paths from input ports
================= ========= ========== ============ =======================
event_counters    81        -114.2     -5,154.1     0
tag_broadcast     18        -113.1     -1,421.7     0
cluster_select    57        -104.8     -3,230.4     0
fairness          7         -43.9      -175.0       7
wakeup_array      5         -25.6      -89.0        0
Total             168       -114.2     -10,070.2
================= ========= ========== ============ =======================

The worst paths are the 32-bit event-counter increments, the tag
broadcast back into its own registers and the cluster selects into the
payload read. They are built almost all of RVT cells, because the 800 MHz
grade met its clock with them (SLVT share 0.81%, run ``release-1.1``), so
each family needs about 11% of its delay back, which faster threshold
voltages and sizing give without new logic. Hold at FF read +12.6 ps.

Not run here: any repair. The figures are those of sign-off's extraction
at SS, mode ``func``.
