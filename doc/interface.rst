Axum-SCH interface
==================

Axum-SCH is the unified scheduler of one core. Rename presents up to four
micro-ops a cycle on the west edge, the scheduler holds them until their
sources are ready, and four issue ports leave on the east edge. This page
gives every port and register and the cycle-level rules that you need to
drive the block and to check it. Cycle numbers count rising edges of
``clk``. "Cycle c" is the core cycle that ends with rising edge c+1, and a
register "in cycle c" holds the value that it took at the start of cycle c.

Sizes
-----

``ENTRIES`` is the one sizing parameter of the top, a multiple of four
from 48 to 64. The derived sizes below are used throughout this page.

============ ================= ==========================================
Name         Value             Meaning
============ ================= ==========================================
E            ``ENTRIES``       entries in the scheduler
B            E/4               entries in one bank
C            E/2               entries in one cluster (two banks)
CAP_RESET    floor(B/2)        reset value of each thread's cap
TIMEOUT      512               longest miss hold, in core cycles
============ ================= ==========================================

Ports
-----

Vector ports carry one field per slot or issue port. Slot or port s
occupies the bits of index s, so ``dispatch_op[20*s+19:20*s]`` belongs to
slot s and ``dispatch_port[2*s+1:2*s]`` is its port class.

Dispatch, retire, flush and miss (west edge, ``clk``)

======================== ===== ====== ==========================================
Port                     Dir   Width  Function
======================== ===== ====== ==========================================
``dispatch_valid``       in    4      slot holds a micro-op
``dispatch_thread``      in    4      thread of the slot's micro-op
``dispatch_port``        in    8      port class, two bits a slot
``dispatch_op``          in    80     operation fields, 20 bits a slot, carried untouched
``dispatch_src1_tag``    in    32     source 1 tag, 8 bits a slot
``dispatch_src1_ready``  in    4      source 1 is ready
``dispatch_src2_tag``    in    32     source 2 tag, 8 bits a slot
``dispatch_src2_ready``  in    4      source 2 is ready
``dispatch_dest_tag``    in    32     destination tag, 8 bits a slot
``dispatch_dest_valid``  in    4      the micro-op writes its destination
``dispatch_ready``       out   2      one bit a thread, a register output
``retire_valid``         in    1      micro-ops retire this cycle
``retire_thread``        in    1      thread that retires
``retire_count``         in    3      micro-ops retired, 0 to 7
``flush_valid``          in    1      flush a thread
``flush_thread``         in    1      thread to flush
``miss_valid``           in    1      a load of the thread missed
``miss_thread``          in    1      thread of the missing load
``miss_tag``             in    8      destination tag of the missing load
======================== ===== ====== ==========================================

Issue and late tags (east edge, ``clk``)

========================== ===== ====== ========================================
Port                       Dir   Width  Function
========================== ===== ====== ========================================
``issue_valid``            out   4      the port issues a micro-op this cycle
``issue_op``               out   80     operation fields
``issue_src1_tag``         out   32     source 1 tag
``issue_src2_tag``         out   32     source 2 tag
``issue_dest_tag``         out   32     destination tag
``issue_dest_valid``       out   4      destination is written
``issue_thread``           out   4      thread
``late_load_valid``        in    1      the load pipe returns a result
``late_load_tag``          in    8      its destination tag
``late_multicycle_valid``  in    1      the multi-cycle pipe returns a result
``late_multicycle_tag``    in    8      its destination tag
========================== ===== ====== ========================================

The data outputs (``issue_op``, the tags, ``issue_dest_valid`` and
``issue_thread``) are defined only in cycles in which ``issue_valid`` of
their port is high. They come from the payload memories and can be unknown
after reset.

Register interface (north edge, ``reg_clk``)

=================== ===== ====== ==============================================
Port                Dir   Width  Function
=================== ===== ====== ==============================================
``axi_awvalid``     in    1      write address valid
``axi_awready``     out   1      write address ready
``axi_awaddr``      in    8      byte address
``axi_wvalid``      in    1      write data valid
``axi_wready``      out   1      write data ready
``axi_wdata``       in    32     write data
``axi_wstrb``       in    4      byte strobes
``axi_bvalid``      out   1      write response valid
``axi_bready``      in    1      write response ready
``axi_bresp``       out   2      OKAY (0) or SLVERR (2)
``axi_arvalid``     in    1      read address valid
``axi_arready``     out   1      read address ready
``axi_araddr``      in    8      byte address
``axi_rvalid``      out   1      read data valid
``axi_rready``      in    1      read data ready
``axi_rdata``       out   32     read data
``axi_rresp``       out   2      OKAY (0) or SLVERR (2)
=================== ===== ====== ==============================================

Clock, reset and scan (south edge)

=============== ===== ====== ==================================================
Port            Dir   Width  Function
=============== ===== ====== ==================================================
``clk``         in    1      core clock, 800 MHz
``rst_n``       in    1      core reset, active low, asynchronous
``reg_rst_n``   in    1      register reset, active low, asynchronous
``reg_phase``   in    1      register-clock phase from the clock controller
``scan_en``     in    1      scan shift enable
``scan_mode``   in    1      scan mode: clock gates open, reset synchronizers bypassed
``scan_in``     in    16     scan chain inputs
``scan_out``    out   16     scan chain outputs, tied low until scan insertion
=============== ===== ====== ==================================================

In functional operation ``scan_en`` and ``scan_mode`` are held low.

The control outputs are ``dispatch_ready``, ``issue_valid``,
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready`` and
``axi_rvalid``. None of them is unknown after both resets have been applied
at their minimum length, and the four-state reset check holds them to that.

Clocks
------

``clk`` runs at 800 MHz (1.25 ns). The register clock ``reg_clk`` is
``clk`` passed by a clock gate in every second cycle, so its rising edges
are rising edges of ``clk`` and every transfer between the two domains is
synchronous. A toggle register on ``clk`` enables the gate. When the
toggle register is high in cycle c, ``reg_clk`` rises at the end of cycle
c. The toggle register is never high in two cycles in a row, so two
register-clock edges are always at least 2.5 ns apart.

``reg_phase`` is high in the core cycles that should end with a
register-clock edge. While the register domain is in reset, the toggle
register goes high in cycle c+1 only if it is low in cycle c and either
``reg_phase`` is low in cycle c or ``reg_phase`` was also high in cycle
c-1. So a correct ``reg_phase`` is followed within two cycles, a late phase
is met by stretching one register-clock cycle to three core cycles, and a
stuck or doubled ``reg_phase`` still gives register-clock cycles of two or
three core cycles. Outside the register reset the toggle register simply
alternates, and every core cycle in which ``reg_phase`` differs from it is
counted by the event ``PHASE_ERROR``. The toggle register's own
synchronizer on ``clk`` decides which cycles are outside the register
reset, for the alignment and for this count alike. ``rst_n`` never acts on the toggle
register.

The bench and the integration drive the register interface from
``reg_clk``, which is the core clock gated by the cycles in which
``reg_phase`` is high, once the register reset has aligned the two.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain.
Each is taken through a two-stage synchronizer in its own domain for both
its assertion and its release, ``rst_n`` on ``clk`` and ``reg_rst_n`` on
``reg_clk``, and every register of the domain is reset synchronously from
the synchronizer output. ``reg_rst_n`` has a second synchronizer on
``clk``, which drives the toggle register and holds ``dispatch_ready`` low,
because the register clock must be aligned while the register domain is in
reset. No output changes between edges of its own clock, so both ends of a
link always agree on a transfer.

While a domain is in reset, the ready and valid outputs of its ports are
low, so no transfer completes. Each domain is in reset from the 2nd edge of
its clock after its reset port falls to the 2nd edge after the port rises.
So ``dispatch_ready`` and ``issue_valid`` are low from the 2nd ``clk`` edge
after ``rst_n`` falls, the five AXI4-Lite ready and valid outputs from the
2nd ``reg_clk`` edge after ``reg_rst_n`` falls, and ``dispatch_ready`` from
the 2nd ``clk`` edge after ``reg_rst_n`` falls to the 2nd after it rises,
because the caps that it depends on are being reset. A handshake at an
earlier edge is taken as usual.

=============== ========================== =====================================
Reset           Minimum length             After release
=============== ========================== =====================================
``rst_n``       4 cycles of ``clk``        ``dispatch_ready`` is high by the 4th
                                           ``clk`` edge after rst_n rises, when
                                           nothing else holds it low
``reg_rst_n``   8 cycles of ``reg_clk``    ``axi_awready``, ``axi_wready`` and
                (16 of ``clk``)            ``axi_arready`` are high by the 3rd
                                           ``reg_clk`` edge after reg_rst_n rises
=============== ========================== =====================================

After a core reset the core domain takes its inputs (dispatch, retire,
flush, miss and late tags) from the 2nd ``clk`` edge after ``rst_n`` rises,
and ignores those presented before.

A core reset alone empties the scheduler: every entry, credit and count,
the dispatch, select and issue stages, the flush, miss and late-tag
registers, the miss holds and the event counters. The register domain runs
on, keeps the caps, the control bits and a transfer in progress, and reads
every event counter as zero while the core reset lasts.

A register reset alone returns the caps, the control bits and the scratch
register to their reset values and abandons a transfer in progress (its
response is never given). The core runs on and issues what it holds, but
takes no new group until the register reset ends, and then works with the
reset caps. Its occupancy can then exceed a new cap, which is handled as for a
cap written below the occupancy.

Both resets together leave the block as after power-up. The order in which
they are released is free.

In scan mode (``scan_mode`` high) both synchronizers are bypassed and the
reset ports act directly on the synchronous resets.

Dispatch
--------

Each cycle rename presents a group of up to four micro-ops, one in each
slot whose ``dispatch_valid`` bit is high. The group is taken at the end of
the cycle (the handshake) when at least one slot is valid and
``dispatch_ready`` is high for the thread of every valid slot. A group is
taken whole or not at all.

A group that is not taken need not be presented again. Rename may change,
reorder or withdraw it in any cycle, and the scheduler judges each cycle's
group on its own. Rename can so take the slots of a held thread out of a
group and dispatch the other thread's micro-ops at once.

Slot s writes bank s. Slots 0 and 1 carry port classes 0 and 1 (cluster
0), and slots 2 and 3 carry port classes 2 and 3 (cluster 1). A class
whose upper bit does not match its slot's cluster is illegal. Such a
micro-op is taken and issued as the class of its own cluster given by the
lower bit (class 2 in slot 0 issues on port 0, class 1 in slot 3 on port
3), and the event ``ILLEGAL_CLASS`` counts it.

Among micro-ops of one cluster, a micro-op taken in an earlier handshake is
older, and in one handshake the lower slot is older. Micro-ops of different
clusters are never compared.

Source readiness and the ready-bit lag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tag is *broadcast* in one cycle for each producer:

* a micro-op issued on port 0 or 3 with its destination valid broadcasts
  its destination tag in the cycle before it appears on ``issue_*``,
* a tag presented on ``late_multicycle_tag`` or ``late_load_tag`` in cycle
  L is broadcast in cycle L+1.

A source ready bit presented with a group in cycle t must be high if its
producer was broadcast in cycle t-3 or earlier. The scheduler itself
catches every broadcast from cycle t-2 on, so a source whose producer is
broadcast in cycles t-2 to t+1 may be presented not ready and is still
woken. A source that is not used is presented ready.

A destination tag may be presented again as ``dispatch_dest_tag`` from the
third cycle after its last broadcast on (from L+4 for a late tag presented
in L, and from F+4 after a flush). Until then the old broadcast can wake a
consumer of the new producer.

Issue timing
~~~~~~~~~~~~

A micro-op taken in cycle t whose sources are ready, and which has no
older ready micro-op of its port class, appears on ``issue_*`` of its port
in cycle t+4. This is the only path from west to east, so a ready micro-op
with nothing older competing leaves within five cycles.

Each cycle every port issues the oldest micro-op of its class whose
sources are ready. A micro-op whose sources become ready by broadcast in
cycle b can issue in cycle b+2 at the earliest, so:

* a dependent of a single-cycle micro-op on port 0 or 3 can appear on
  ``issue_*`` one cycle after its producer,
* a dependent of a late tag presented in cycle L can appear on ``issue_*``
  in cycle L+3 (the late-tag lead).

Capacity and ``dispatch_ready``
-------------------------------

For each thread T and bank b the scheduler keeps *count[T][b]*, the
entries of bank b that thread T holds. An entry counts from the handshake
that takes its micro-op to the end of the cycle in which that micro-op is
read from the payload, which is the cycle before it appears on
``issue_*``, or until a flush of its thread.

``dispatch_ready[T]`` in cycle c+1 is high when all of these hold at the
end of cycle c, counting cycle c's handshake and releases:

* neither the core domain nor the register domain is in reset in cycle
  c+1, the register reset as its synchronizer on ``clk`` gives it,
* thread T is not held for a miss,
* count[T][b] is below cap[T], as ``CAPS`` holds it in cycle c, for every
  bank b,
* count[0][b] + count[1][b] is below B for every bank b.

Since a group puts at most one micro-op into each bank, a thread whose
ready bit is high can always place a full group. ``dispatch_ready`` never
depends on ``dispatch_valid`` in the same cycle.

Caps
~~~~

Each thread's cap limits the entries that it may hold in every bank. The
caps are written together in the register ``CAPS``. A pair is legal when
each cap is at least 1 and their sum is at most B. A write of an illegal
pair is refused with SLVERR and changes nothing, so a thread can never
block the other and never be locked out.

A legal cap below a thread's present occupancy takes effect at once. No
entry is removed. The thread's ready bit stays low until its count in every
bank is below the new cap, and the bank term above keeps the other thread
from placing a micro-op into a bank with no free entry in the meantime.

Flush
-----

A flush presented in cycle F (``flush_valid`` high, thread T) takes effect
in cycle F+1:

* every entry of thread T is cleared at the end of cycle F+1, and its
  counts then hold only the group taken in cycle F+1,
* micro-ops of thread T taken in cycle F or earlier request no port from
  cycle F+1 on, and are never issued unless they were granted by cycle F-1,
  which puts them on ``issue_*`` by cycle F+1 at the latest,
* no tag of thread T is broadcast from ports 0 and 3 from cycle F+1 on,
* a miss hold of thread T ends, and a miss of thread T presented in cycle F
  is ignored.

Micro-ops of thread T that rename presents from cycle F+1 on are new, and
are taken and issued normally. ``dispatch_ready[T]`` in cycle F+1 is what it
was computed to be before the flush. The other thread is not affected.

The scheduler cannot tell the thread of a late tag. The pipes therefore
present no late tag or miss of a flushed micro-op from cycle F+1 on. A late
tag presented in cycle F is broadcast in cycle F+1. Source readiness gives
when a destination tag freed by the flush may be presented again.

A flush presented while the same thread's flush of the previous cycle takes
effect is taken as a second flush. Flushes of both threads in consecutive
cycles are independent.

Miss hold
---------

While the control bit ``MISS_HOLD_ENABLE`` is set, a miss presented in cycle
m (``miss_valid`` high, thread T, tag X) holds thread T's dispatch, unless
``late_load_tag`` X was presented with ``late_load_valid`` in one of cycles
m-2, m-1 or m. The hold starts in cycle m+2, so ``dispatch_ready[T]`` is
low from cycle m+2 on. It ends when any of these happens, and
``dispatch_ready[T]`` can be high again in the next cycle:

* ``late_load_tag`` X is presented with ``late_load_valid`` (in cycle L,
  the hold ends at the end of cycle L+1),
* thread T is flushed (the flush ends the hold at the end of cycle F+1),
* the hold has lasted TIMEOUT cycles. The event ``MISS_TIMEOUT`` counts
  it,
* ``MISS_HOLD_ENABLE`` is cleared (by a write performed at edge e, the hold
  ends at the end of cycle e).

A miss of a thread that is already held, or whose hold starts in the next
cycle, is ignored. Each thread has its own hold, and the other thread's
dispatch is never held.

Registers
---------

The registers are 32 bits wide at word addresses. Reserved bits read as zero
and are ignored on writes.

======= ================= ==== ============================================
Address Name              Type Fields
======= ================= ==== ============================================
0x00    ``INFO``          RO   [7:0] E, [15:8] number of event counters (16)
0x04    ``CAPS``          RW   [7:0] cap of thread 0, [15:8] cap of thread 1
0x08    ``CONTROL``       RW   [0] ``MISS_HOLD_ENABLE``
0x0C    ``SCRATCH``       RW   [31:0] free for software
0x10    ``EVENT_CLEAR``   WO   [15:0] a one clears that event counter, reads 0
0x14    ``STATUS``        RO   [7:0] entries of thread 0, [15:8] entries of
                               thread 1, [16] thread 0 held, [17] thread 1 held
0x40+4n ``EVENT[n]``      RO   [30:0] count of event n, [31] overflow
======= ================= ==== ============================================

Reset values: ``CAPS`` holds CAP_RESET for both threads, ``CONTROL`` is 1,
``SCRATCH`` is 0. ``STATUS`` gives the sums over the four banks of
count[T][b] and the hold of each thread. A read at edge e gives the counts
and holds of cycle e-1, before that cycle's dispatch handshake and releases.

Accesses
~~~~~~~~

The slave handles one write and one read at a time, on the register clock.

* It takes a write address and write data in either order, or together.
  ``axi_awready`` is high while it has no write address and no response
  pending, and ``axi_wready`` likewise for write data.
* A write whose address and data are both held from a register-clock edge
  is performed at the next register-clock edge, and ``axi_bvalid`` rises
  with it. The response stays until ``axi_bready``.
* ``axi_arready`` is high while no read response is pending. The register
  is read at the read address handshake, and ``axi_rvalid`` rises with it.

A write and a read of one register performed at the same edge read the old
value. A read at a later edge sees the write.

A write is refused with SLVERR, and changes nothing, when its address is not
a multiple of four, names no register, names a read-only register, has any
strobe low, or writes an illegal cap pair to ``CAPS``. A read of an address
that is not a multiple of four or names no register returns zero with
SLVERR. Other accesses return OKAY.

Event counters
~~~~~~~~~~~~~~

The counters count on the core clock. An event in core cycle c is added at
the end of cycle c+1. A counter that passes 2\ :sup:`31` - 1 wraps and sets
its overflow bit, which stays set until the counter is cleared.

== ================== ========================================================
n  Name               Counts, in each core cycle outside core reset
== ================== ========================================================
0  ``CYCLES``         one
1  ``DISPATCH_T0``    micro-ops of thread 0 taken
2  ``DISPATCH_T1``    micro-ops of thread 1 taken
3  ``ISSUE_P0``       micro-ops on ``issue_*`` of port 0
4  ``ISSUE_P1``       micro-ops on port 1
5  ``ISSUE_P2``       micro-ops on port 2
6  ``ISSUE_P3``       micro-ops on port 3
7  ``RETIRE_T0``      ``retire_count`` when ``retire_valid`` for thread 0
8  ``RETIRE_T1``      the same for thread 1
9  ``STALL_T0``       cycles with a valid slot of thread 0 and its ready bit low
10 ``STALL_T1``       the same for thread 1
11 ``FLUSH``          flushes presented
12 ``MISS_HOLD``      miss holds started
13 ``MISS_TIMEOUT``   miss holds ended by time-out
14 ``ILLEGAL_CLASS``  micro-ops taken with an illegal port class
15 ``PHASE_ERROR``    cycles in which ``reg_phase`` disagreed with the register clock
== ================== ========================================================

A write to ``EVENT_CLEAR`` performed at a register-clock edge sets the
selected counters and their overflow bits to zero at that edge. A clear at
edge e loses the events of cycles e-2 and e-1. Events from cycle e on are
counted. A read at edge e returns the counter as it stood before edge e.

Integration
-----------

* Drive ``dispatch_*`` from registers in rename, which abuts the west edge.
  The inputs are budgeted to arrive 450 ps after the clock.
* Hold ``scan_en`` and ``scan_mode`` low outside test.
* Drive ``reg_phase`` from the clock controller's divider, high in every
  second core cycle. A disagreement after the register reset is counted and
  otherwise ignored.
* Present late tags and misses only for micro-ops that are still live, and
  present a destination tag again from the third cycle after its last
  broadcast on (Source readiness).
