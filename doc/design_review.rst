Plan review
===========

The plan was reviewed five times against the requirements by working concrete
cases through it. The table keeps each finding that held, its severity, the
fix now in the design, and the test or run that covers it. Test names are
runs of the testbench, its assertions, the project's own checks, or flow
and sign-off runs recorded in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A registered ready that ignores groups in flight lets three groups into a bank with one free entry, and a cap of 24 reaches 32.
     - Entries and counts are reserved per thread and bank at the handshake, and ready is computed from the counts after it.
     - run ``caps_and_full_banks`` (full banks and caps, four-wide dispatch every cycle)
   * - R2
     - serious
     - One thread's divides fill a bank, and a shared free-entry term stalls the other thread.
     - Each thread's cap is a share of every bank, the shares never exceed a bank, and each ready bit depends on its own counts.
     - run ``stall_and_stream`` (one thread on a long chain while the other streams at 2.5 issues a cycle or more)
   * - R3
     - serious
     - A group waits on the link past its producer's broadcast and its entry never wakes.
     - The dispatch stage compares each cycle's group with the buses of that cycle and the two before, and rename re-reads its ready bits for every presentation.
     - run ``stall_and_stream`` (groups waiting while their producers broadcast)
   * - R4
     - serious
     - Allocation clock gates miss the age-pair and valid and ready writers, so age decays to index order and wakeups are lost.
     - One gate per cluster for the age matrix, opened by any allocation into it, and valid and ready bits outside every gate.
     - run ``stall_and_stream`` (oldest-first with reused low entries), checked by the scoreboard's own age order in every run
   * - R5
     - serious
     - A reset asserted mid-cycle resets the dispatch register at the edge that completes a handshake.
     - The synchronized reset gates every ready and valid output. Assertion is now synchronized too (R24), so the outputs fall at a clock edge of their own domain.
     - runs ``core_reset`` and ``register_reset`` (resets at six offsets in the cycle, in mid-traffic)
   * - R6
     - serious
     - A doubled or stuck ``reg_phase`` gives register-clock edges 1.25 ns apart or stops the register domain.
     - A toggle register drives the gate, follows ``reg_phase`` only in the register reset, never rises twice in a row, and counts a later disagreement.
     - run ``register_phase`` (held, doubled, shifted and realigned phase)
   * - R7
     - serious
     - A flushed producer's tag, granted as the flush arrives or returned late, wakes a consumer of the reused tag.
     - No tag of the flushed thread is broadcast from the cycle after the flush, its R-stage micro-ops are dropped, and the pipes and rename keep the stated contracts.
     - run ``flush`` (flush in the cycle of a grant and of a late tag, tag reuse four cycles later)
   * - R8
     - serious
     - A miss whose tag returned just before it, or whose load was squashed, holds its thread forever.
     - The hold compares with two cycles of load- bus history and ends at a flush of its thread or after 512 cycles.
     - run ``miss_hold`` (release by tag, flush and time-out, tag before the miss)
   * - R9
     - serious
     - The outline from synthesized area gave 49 to 51% utilization.
     - The outline counts cells after the scan swap and macros by their LEF footprint.
     - floorplan check in CI (``make check_placed``, utilization on the floorplan)
   * - R10
     - serious
     - Corner macro rows pushed the array to about 60% density with the band between them empty.
     - Age matrices, selects, tag mux and tag registers fill the band between the rows.
     - placement run and its picture (runs/)
   * - R11
     - serious
     - M8 straps to the rails block the vertical layers, and a single-cut stack drops 2.7% at one macro.
     - M9 straps join rails and macro pins through multi-cut stacks, M8 joins only M9, each macro has its own M9 pair.
     - sign-off drop check at 3% (run ``signoff-1``: 2.81%)
   * - R12
     - serious
     - Scan cells are on the platform's don't-use list, so no scan cell can be inserted.
     - The project's own don't-use list and a script that swaps flops for SDFH cells.
     - floorplan check in CI (16 chains, balance) and the scan shift simulation through all 16 chains (``make scan_check``)
   * - R13
     - minor
     - The late-tag lead was misstated.
     - A late tag in cycle L lets its dependent leave in cycle L+3.
     - every run (issue cycles checked against the reference model)
   * - R14
     - minor
     - The macro's facts were wrong.
     - The project's own macro model, and the typical view derated by 10%.
     - every run (own model), sign-off configuration
   * - R15
     - minor
     - The loop budget left out the request and grant wires.
     - The budget is 925 of 1,250 ps, and placement decides.
     - placement run (worst path of the loop)
   * - R16
     - minor
     - A copy read with a shared address could read a word being written.
     - Only the copy that holds the granted entry gets a read enable.
     - every run (the macro model returns unknown data on a collision)
   * - R17
     - minor
     - Caps below four locked a thread.
     - Caps of 1 or more with a sum of at most a bank are legal, others are refused.
     - run ``registers`` and ``caps_and_full_banks``
   * - R18
     - minor
     - The counters' clock was unstated.
     - They count on the core clock with a sticky overflow bit.
     - run ``registers``, every run's read of all counters at its end, and run ``long_count`` (port 0 past bit 21 of its counter)
   * - R19
     - minor
     - An illegal port class could leak an entry.
     - It issues on the port of its slot's cluster given by its lower bit and is counted.
     - run ``registers`` and the random runs
   * - R20
     - minor
     - The south macro row in R0 put its read data against the south edge.
     - The south row is MX.
     - floorplan check in CI (macro orientation)
   * - R21
     - minor
     - Data outputs are unknown after reset.
     - The specification names the control outputs, which the four-state check holds.
     - bench checks data only with its valid, and the four-state reset check (``make reset_check``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R22
     - serious
     - Caps rewritten in traffic (10 and 4 to 4 and 10, or a register reset) let a thread below its new cap dispatch into a full bank.
     - Both ready bits are also low while any bank's summed count after the handshake reaches a bank.
     - run ``caps_and_full_banks`` (caps changed while both threads sit at their caps in a full bank)
   * - R23
     - serious
     - A group waiting on the link at a flush of its thread is taken after the flush and issues on the wrong path.
     - A group is judged anew in every cycle, so rename replaces it after the flush, and micro-ops taken up to the flush cycle are dropped.
     - run ``flush`` (flush while a group of the flushed thread is presented and not taken)
   * - R24
     - serious
     - An asynchronous reset assertion reaches the running domain's logic inside its setup window and can corrupt the caps or a counter.
     - Both resets are synchronized for assertion and release in their own domain, and only the synchronized reset drives flops and outputs.
     - runs ``core_reset``, ``register_reset``, ``both_resets``
   * - R25
     - serious
     - A thread held for a miss blocks the other thread's micro-ops in a mixed waiting group.
     - Rename may withdraw or replace an untaken group in any cycle.
     - run ``miss_hold`` (group withdrawn and replaced while a thread is held)

Third review: outline and supply grid
-------------------------------------

The first full layout had a 1.5 to 1 core inside a 5.4 um rim that held an
M8/M9 ring, so the die was 1.43 to 1 and 10,431 um2, and M8 ran only in the
ring. The revised plan makes the die 1.5 to 1 with a narrow rim, takes the
ring out and puts M8 straps into the core. The review worked the grid and
the outline through that plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R26
     - serious
     - A 2 um VDD strap on M8 across a channel between two macros covers three or four VSS rail pieces there, which reach a supply only through stacks from above, and leaves them open. The plan put no strap over these channels.
     - Every M8 strap is 0.288 um wide and centred on a rail of its own net, in the rows and the channels alike, and each channel between two macros has its own M9 pair and stacks.
     - placed-design check ``m8_straps`` and ``supply_pins``, sign-off ``lvs``, ``grid`` and ``ir``
   * - R27
     - serious
     - Wide M8 straps over a macro cover its M4 supply rows of the other net and cut four of the eleven stacks of each column, and the drop rises from 2.31% to about 3.6%.
     - No M8 crosses a macro. The straps stop 1 um short of each macro.
     - placed-design check ``m8_straps``, sign-off ``ir``
   * - R28
     - minor
     - M8 straps joined to their rails only where M9 already joins them carry no current in the sign-off analysis, which holds every M9 strap at the pin voltage, so the analysis cannot show them.
     - The specification says so under Power grid. The straps form the mesh for a chip grid that feeds M9 at its own pitch.
     - specification, Power grid
   * - R29
     - minor
     - The core height alone does not put both macro rows' pins on M4 tracks; the south margin matters too.
     - The south margin is 4 rows (1.08 um), and the core has 276 rows. The floorplan script picks both and fails when no pair fits.
     - floorplan script, placed-design check ``macro_pin_tracks``
   * - R30
     - minor
     - The new outline changes a figure recorded at the RTL freeze (10,431 um2).
     - The run records give the change and its reason. The die is 8,820 um2 and the RTL is unchanged.
     - run record ``outline``, sign-off goal ``die_area_um2``

Fourth review: spare cells and metal-only ECO
---------------------------------------------

Release 1.1 adds spare cells and a metal-only ECO stage to the released
outline and RTL. The review worked cases through the plan against the
released layout and the kit's cell widths.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R31
     - serious
     - The floorplan sizes the core from a netlist without spares, so the released core comes back unchanged and the spares lift utilization to about 46.7%. A widening by an odd number of sites rounds the die to 2,131 sites.
     - The sizing adds the planned spare area, the core is a whole number of site pairs wide (22 sites wider), and utilization is measured on the placed database with the spares.
     - placed-design check ``utilization`` (46.21% on the placed database) and ``die_shape`` (115.020 by 76.680 um), runs ``spares-1`` and ``release-1.1``
   * - R32
     - serious
     - A fix that touches every entry needs 64 flops or gates, more than the pool holds, and a larger pool does not fit the outline.
     - The pool serves the single-copy control logic, and a per-entry fix needs new base layers.
     - specification, Spare cells; integration notes, Spare cells and metal-only changes
   * - R33
     - serious
     - A spare flop on ``clk`` alone cannot stand in for a gated register or a register-domain one, since the scan flops drive QN only.
     - Each group holds a third inverter, and the two groups along the north register band clock their flop from ``reg_clk``.
     - proof case ``status_core_reset`` (spare flop on ``reg_clk``, run ``metal-eco``), which gives the cost of a gated bit
   * - R34
     - serious
     - Groups in the macro channels would sit in the most crowded gcells, and some grid points fell in halos or on macros.
     - No group stands in a channel or within 2 um of a macro's west face.
     - placed-design check ``spares``; global routing without overflow and its tightest area, run ``spares-1``
   * - R35
     - serious
     - Incremental detailed routing moves neighbouring nets and clock trunks, and the database refuses connection changes on a dont_touch instance.
     - The change script clears dont_touch on each spare and tie net it uses, every other net is held as special wires in a session from the DEF, and the new routes are spliced back.
     - ``make metal_eco`` and sign-off ``frozen`` on the proof case (``nets_rerouted`` 12), skew and hold before and after, run ``metal-eco``
   * - R36
     - minor
     - The smallest drives of NOR2, AO22 and XOR2 are on the don't-use list.
     - The spares are explicit instances, and the group uses NOR2xp67, AO22x2 and XOR2x2.
     - placed-design check ``spares`` (15 cells a group, as the settings list them)
   * - R37
     - minor
     - Hold on a new path into the macros needs a delay cell, which an ECO may not add.
     - One HB1xp67 in each group.
     - placed-design check ``spares``
   * - R38
     - minor
     - Without a tie-high, an XOR2 cannot serve as an inverter.
     - One TIEHI in each group.
     - placed-design check ``spares``
   * - R39
     - minor
     - Global routing read 2.5 ps from the optimistic end of the stage-slack window on release 1.0, and the spares change the layout.
     - The margins were derived again on the layout with spares: 40, 20 and 0 ps put each stage 17 to 19 ps under sign-off.
     - ``make stage_slack_check``, runs ``spares-1`` and ``release-1.1``
   * - R40
     - minor
     - Spare flops created after the chains are stitched stay out of them, with scan in and scan enable open.
     - The groups are created in the hook after global placement, before stitching.
     - placed-design check ``chains`` (4,241 of 4,241 flops), ``make scan_check``, views check ``scan_chains``

Fifth review: 937.5 MHz speed grade
-----------------------------------

Release 1.2 adds a second implementation of the same RTL in the same die,
closed at 1.0667 ns. The review worked cases through the plan and the draft
limits against the release 1.1 layout, a timing probe of that layout at the
new period, and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R41
     - serious
     - Port budgets scaled by the period (late tags 555 ps) let a late tag arrive about 29 ps after what the block is signed off against, because its budget is mostly wire, and every scaled figure fell below the requirements' own.
     - The locked budgets stay in ps as at 800 MHz. The dispatch inputs, which then missed by about 41 ps on the unrepaired layout, are closed in the layout.
     - sign-off ``sdc`` and ``slack`` of level ``axum_sch_937``, and ``make endpoint_families`` on the release 1.1 layout at the grade's constraints (run ``937-before``)
   * - R42
     - serious
     - An RTL change built into both grades would move the 800 MHz grade's base layers, and the metal-only stage would then pass changes against masks that were never made.
     - The 800 MHz grade keeps the release 1.1 RTL and layout. The grade needed no RTL change.
     - ``make release_def_check`` (the final DEF against release 1.1's checksum) and ``make metal_eco_signoff``, run ``release-1.2``
   * - R43
     - serious
     - Splitting a counter's carry over two cycles makes a read in the carry cycle return a count 65,536 too low, and the locked testbench reads a counter in that cycle only by chance.
     - An RTL change must keep every port and register behaviour cycle for cycle and bring a directed test of the cycle that it touches. The grade closed with cells, placement and repair, so the RTL is unchanged.
     - sign-off ``rtl`` and ``equiv`` of level ``axum_sch_937`` against the release RTL
   * - R44
     - serious
     - A netlist synthesized at the shorter period grows, and the fixed core leaves about 1.2% of cell area before the starting utilization leaves its window.
     - The grade lays out the 800 MHz grade's netlist on that grade's floorplan and applies its own constraints from placement on.
     - ``make check_placed GRADE=937`` (utilization on the floorplan and on the placed database with the spares)
   * - R45
     - serious
     - The block's drop rises with its power to about 2.7%, which leaves the chip grid about 0.3% of a 3% rail where the integration notes promised about 0.7%.
     - The locked limit stays 3%, and the integration notes give the chip's share of each rail for each grade.
     - sign-off ``ir`` of level ``axum_sch_937`` with 2.93 mW for each macro, run ``release-1.2``
   * - R46
     - minor
     - RVT spare gates near paths that close with little slack at 937.5 MHz serve fewer fixes.
     - The integration notes say so.
     - integration notes, Spare cells and metal-only changes
   * - R47
     - minor
     - The comment on the cell setting called it a ceiling, but the size check allows half as much again.
     - It is called the planned size.
     - the grade's locked limits
   * - R48
     - minor
     - A goal on die area alone passes a die of another shape.
     - Goals on die width and height.
     - sign-off ``goals`` of level ``axum_sch_937``, and ``make lef_match`` on the grade's abstract
   * - R49
     - minor
     - Without a bound on the longest ``set_max_delay``, the grade's constraints could keep the 1,250 ps reset bound.
     - ``max_delay_ns`` of 1.0667 in the grade's limits, and the grade's constraints bound the resets by their one period.
     - sign-off ``sdc`` of level ``axum_sch_937`` (figure ``max_delays_ns``)
   * - R50
     - minor
     - A make target for the grade that ``make signoff`` does not run would leave one level out of the run that signs the design off.
     - ``make signoff`` builds and signs off both grades and the metal-only variant.
     - run ``release-1.2``

Sixth review: the block's share of the rail drop
------------------------------------------------

Release 1.3 gives the block 1.5% of each rail at both grades and the chip's
grid the other 1.5%. The review worked the plan's supply share and macro
stacks through release 1.2's drop analysis, its current report at the worst
node, the macro's Liberty and abstract, and the rule deck.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R51
     - serious
     - Sizing the change on 0.90 mA a row counts 6.9 mW for each macro, where the requirements assume 2.5 mW; the rest is the Liberty's clock-pin power, which sign-off adds to the specified figure.
     - The specification states sign-off's accounting with the power report's figures for each macro, the block signs off on it, and the integration notes give the drop under it and, as an estimate from the same run's row currents, with the specified power alone.
     - sign-off ``power`` (figure ``macro_power_mw``) and ``ir`` of both levels, run ``release-1.3``; specification, Power grid
   * - R52
     - serious
     - Sign-off holds every M9 point at the pin voltage, so the current along the block's own M9 and M8 would be counted by neither level if the chip's share ran "to the M9 straps".
     - The levels meet at the stack tops, the chip models the block's M9 as part of its top layer, and the hand-off gains a supply current view with each stack's current and place per grade and net.
     - ``make supply_current_check`` and its case at both grades, run ``release-1.3``
   * - R53
     - serious
     - Straps on M5 and M6 over the macros break the layer plan, and no stack under the fixed M9 strap joins a row's far end; a far-end draw sees at least 3.6 um of 96 nm M4.
     - No strap on M5 to M7; M8 pieces over the macros stay short and centred on a row of their own net; the centre-line draw is the analysis model, and the specification works the far-end case by hand (about 22.6 ohm, 3.4% at 937.5 MHz).
     - placed-design check ``supply_layers``, sign-off ``drc`` and ``grid``, run ``release-1.3``; specification, Power grid
   * - R54
     - serious
     - A base-layer revision of both grades would move the spare groups, reorder the chains and throw away both grades' masks and the metal-only reference.
     - Release 1.3 is a metal-only change of each grade's released layout, through the metal-only stage.
     - sign-off ``frozen`` of both levels against their releases, ``make release_def_check`` at both grades, run ``release-1.3``
   * - R55
     - minor
     - A second four-column stack under the same strap alone gives about 10.8 ohm a row, 1.6% at 937.5 MHz.
     - The new stack stands beside the centre line and reaches the strap over an M8 piece, with a larger V7 array and V8 cuts across the strap.
     - sign-off ``ir`` of level ``axum_sch_937`` (7.6 ohm a row), record Supply stacks at the macros' centre lines
   * - R56
     - minor
     - Supply metal over the macros changes the coupling of the nets that cross them, so the wire-capacitance figures move.
     - The correlation checks run on the new layouts, and the RC fit is not changed.
     - ``make wire_cap_check`` at both grades, run ``release-1.3``
   * - R57
     - minor
     - Pin-face demand compared with release 1.2's report means little after a new placement.
     - The placement is release 1.2's, so the comparison holds.
     - ``make grid_demand`` (global routes of the same placement without and with the stacks), record Supply stacks at the macros' centre lines
   * - R58
     - minor
     - A pending row could hide the tightened drop of one grade while the notes promise the chip 1.5%.
     - The integration notes give each grade's measured share from the release run.
     - integration notes, Supply, run ``release-1.3``
   * - R59
     - minor
     - The 937.5 MHz grade had no metal-only change.
     - The grid change is its first, through the same stage.
     - ``make GRADE=937 metal_eco``, sign-off ``frozen`` of level ``axum_sch_937``, run ``release-1.3``

Seventh review: the 937.5 MHz grade after the supply stacks
-----------------------------------------------------------

Release 1.3 left the 937.5 MHz grade with global routing 1.9 ps over
sign-off and with delay cells on 17 macro read pins that their hold check
did not need. A first draft made release 1.4 a metal-only change of the
grade that bypassed the cells and raised the tree and global-route margins.
The review worked that draft, and then the base-layer revision that
replaced it, through the stage margins, the read pins' hold and the grid.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R60
     - serious
     - With the 90 ps placement margin, placement stays within 40 ps of sign-off only while sign-off reads 48.6 to 88.6 ps, and a bypass of the padded read pins would lift sign-off toward 120 ps.
     - The grade gets new base layers, and all three margins are derived again on the new layout.
     - ``make GRADE=937 stage_slack_check`` in the release run, record Grade 937.5 MHz, base layers of release 1.4
   * - R61
     - serious
     - An ECO keeps the frozen design's scripts, yet the draft changed the grade's margins, which make reads when it rebuilds the base layout.
     - Release 1.4 is a base-layer revision of the grade with its own scripts and margins, and every script that the 800 MHz grade reads stays as released.
     - ``make release_def_check`` at both grades and ``make release_final_def_check`` at 800 MHz, run ``release-1.4``
   * - R62
     - minor
     - The draft said the grade's masks stay those of release 1.2.
     - The specification and the integration notes name each grade's mask set.
     - specification, Speed grade at 937.5 MHz; integration notes, Speed grades
   * - R63
     - minor
     - A case that shows a bypass script refusing a needed cell tests a build script.
     - Dropped with the bypass. The run record gives each read pin's delay cells and hold slack instead.
     - ``make GRADE=937 read_pins``, runs/read_pins, record Grade 937.5 MHz, base layers of release 1.4
   * - R64
     - serious
     - One delay cell on a read pin costs about 80 ps at SS, twice the 40 ps window, so a margin derived on a run without pads breaks on a run with one, and the reverse.
     - The record names the padded read pins of each run, the read pins' margin keeps a guard, and only a run whose own stage slacks lie in the window is released.
     - record Grade 937.5 MHz, base layers of release 1.4 (runs ``1.4-c`` to ``1.4-f``), ``make GRADE=937 stage_slack_check`` in the release run
   * - R65
     - serious
     - Margins derived on a layout built with the old placement margin would come from a layout that is never released.
     - Rebuild with the derived margins, derive again on that run, and release only a run whose windows hold the margins that it used. The grade's settings cite run ``1.4-f``.
     - ``make GRADE=937 stage_endpoints`` on runs ``1.4-c``, ``1.4-d``, ``1.4-e`` and ``1.4-f``; specification, Stage margins
   * - R66
     - serious
     - Every arrangement first listed takes the same or more M6 tracks at the macros, where release 1.3 already left five edges one track over, and nothing said what decides if none routes clean.
     - Release 1.3's arrangement is the default, global routing must end without overflow, and another arrangement is kept only if both the drop and the global route of the grade's own placement gain.
     - ``make GRADE=937 grt`` (no overflow, with no M6 derating), record Supply arrangement of the 937.5 MHz grade
   * - R67
     - serious
     - A shared grid setting or one source for the stack code would change scripts that the 800 MHz grade reads, and a reordering of the same shapes would change its DEF bytes.
     - The grade has its own grid file that runs the released grid scripts and release 1.3's stack change unchanged, and a new arrangement goes into a file that the grade alone reads.
     - ``make release_def_check`` and ``make release_final_def_check`` at 800 MHz, run ``release-1.4``
   * - R68
     - minor
     - The flow's hold figure ran 1.7 to 4.0 ps over sign-off in release 1.3, so a read-pin margin of 0 ps could land under 0 ps.
     - The read pins' margin, 8 ps, is the measured 2.0 ps plus the block's 6 ps for flat timing at the top, and the record gives each pin's hold at SS and FF in both modes.
     - ``make GRADE=937 read_pins`` on runs ``release-1.3`` and ``1.4-f``; specification, Stage margins
   * - R69
     - minor
     - The far-end draw stays above 1.5% with every arrangement under the same strap.
     - M8 pieces to a row's far end were among the options, and the integration notes state the far-end figure against the share as open.
     - record Supply arrangement of the 937.5 MHz grade; integration notes, Supply
   * - R70
     - minor
     - The grades have had separate base layers since release 1.2, and a changed arrangement also changes the grade's current view and power figure.
     - The integration notes give each grade's mask set, power figure and supply current view.
     - integration notes, Speed grades and Supply, run ``release-1.4``
