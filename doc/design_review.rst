==========================
Design review of the plan
==========================

The architecture plan was reviewed before design work by reviewers who had no
part in it. Each finding below was worked through a concrete case, and the
specification carries its fix. A second reading of the plan and the
requirements added cases S1 to S6. A row is marked covered only when the named
test or run exists and passes, and the status names that run.

Findings
========

.. list-table:: Findings and their cover
   :header-rows: 1
   :widths: 4 30 8 30 24 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - A at 8 ports rank 1 and B at 8 ports rank 2: a cross entry of R_BA needs 1/sqrt(128), so a right shift of the Gram entries leaves the matrix indefinite in about half of the subbands
     - high
     - Gram entries stay unscaled; each layer's diagonal is regularized by σ²·r·P and its term is log2(d²) − log2(σ²·r·P)
     - model: pairs mixing ranks and port counts against floating-point log2 det; bench runs mixed and workload
     - covered: model tests test_mixed_ranks_against_float and test_mixed_ports_against_float; bench runs mixed and workload pass (sign-off bench check, sign-off runs route3 and route5)
   * - R2
     - a core reset in mid-traffic accepts a channel beat on the edge at which the store clears, and a cut report runs into the next one
     - high
     - ready and valid forced low by the registered reset flag; pair-start bit and resynchronisation (S1); report header code; encoder shares rst_n
     - bench runs reset_core, reset_axil and framing (short and long points)
     - covered: bench runs reset_core, reset_axil and framing pass (sign-off runs route3 and route5)
   * - R3
     - the factor order [A, B] gives per-layer terms of another decoding (3.459 and 0.126 bits against 2.585 and 1.000)
     - medium
     - order kept; only the joint score, which does not depend on the order, is ranked and reported
     - model: one-subband case (3.585 bits) and the floating-point comparison
     - covered: model tests test_review_example_scores and test_review_example_through_search
   * - R4
     - with 64 B hypotheses per A the whole-search figure cannot reach 16 cycles
     - medium
     - figure measured with 128 B hypotheses per A; goal 16.5
     - bench run workload, FIGURE subband_hypothesis_cycles
     - covered: bench run workload gives 16.151 cycles (sign-off runs route3 and route5)
   * - R5
     - a search can start on register defaults or a half-written configuration
     - medium
     - ENABLE defaults off; COMMIT register; configuration sampled per pair (S3); report buffer decoupled from the ranker
     - bench runs reset_axil, backpressure and regs
     - covered: bench runs reset_axil, backpressure and regs pass (sign-off runs route3 and route5)
   * - R6
     - synchronous resets miss registers behind closed clock gates; the first report carries phantom entries
     - medium
     - every clock gate held open while its domain's reset is asserted
     - sign-off gatesim from random starts; the four-state reset simulation
     - covered: sign-off gatesim passes (sign-off runs route3 and route5); make own-reset-x passes on the routed netlist
   * - R7
     - scan shift at clk/2 on the AXI4-Lite segment misaligns the chains
     - medium
     - the clock generator bypasses its divider in shift; shift mode times both clocks at 5 ns
     - scan shift simulation with both clock pins on the test clock
     - covered: make own-scan shifts every chain of the routed netlist with both clock pins on the test clock
   * - R8
     - SRAM power counted on all ten macros, and twice
     - medium
     - wrappers gate the macro clock on chip enable; macro power added only where the Liberty falls short of 1.5 mW per accessed macro
     - sign-off power per macro; IR-drop run with the stated sources
     - covered: sign-off power and ir pass with the M9 bump sources of signoff/csi_engine.toml, IR drop 2.30% (sign-off run route3) and 2.29% (route5)
   * - R9
     - an outline sized from the synthesized area starts near 58%
     - low
     - utilization measured after the scan swap, with taps
     - layout check on the placed design
     - covered: make layout-check reads 54.03% after the scan swap, with taps
   * - R10
     - Q1.9 saturates +1 and +j, biasing co-phasing
     - low
     - table holds exp(jπ(2e+1)/16); the rotation cancels in every Gram entry
     - model test of rotation invariance; table formula test
     - covered: model tests test_common_rotation_float, test_common_rotation_fixed_point and test_phase_table_formula
   * - S1
     - a core reset released between packets loses P0(1), then pairs P1(1) with P0(2) and the slip never ends
     - high
     - pair-start bit in s_chan_tuser[1]; after a reset or a discarded point the store empties and waits for a pair start
     - bench run framing (slip after reset)
     - covered: bench run framing passes (sign-off runs route3 and route5)
   * - S2
     - a full store keeps accepting beats until the search starts and overwrites the waiting pair
     - high
     - s_chan_tready falls after the completing beat; a beat already accepted waits in a skid register until the last channel read
     - bench runs framing and backpressure
     - covered: bench runs framing and backpressure pass (sign-off runs route3 and route5)
   * - S3
     - ingest and search can use different port counts for one stored pair
     - high
     - configuration sampled at the pair-start beat and used for the pair's ingest and search
     - bench run framing (commit between the two points); no beat accepted before a commit
     - covered: bench run framing passes (sign-off runs route3 and route5)
   * - S4
     - pin skew between clk and axil_clk breaks hold on paths between the clocks
     - medium
     - integration limit of 10 ps between the pins; 10 ps added to the uncertainty of paths between the clocks
     - sign-off sdc and slack checks on the constraints
     - covered: sign-off sdc and slack pass in both modes (sign-off runs route3 and route5)
   * - S5
     - a committed configuration may be lost by a core reset while the registers still show it
     - medium
     - committed configuration and CONFIG_VALID kept in the AXI4-Lite domain, cleared only by axil_rst_n
     - bench run reset_core (no commit after the reset)
     - covered: bench run reset_core passes (sign-off runs route3 and route5)
   * - S6
     - two rules disagree on whether a search may start while a report waits
     - medium
     - the report buffer is no start condition; a finished search waits for the buffer
     - bench run backpressure (commit while a report waits)
     - covered: bench run backpressure passes (sign-off runs route3 and route5)

Budgets checked and found sound in the review: the hypothesis counts and the
16-entry phase table, single-port macro bandwidth in every slot, the
four-context budget of the triangular update, the full-search cycle count,
the macro area (3,530 um²), pin counts per edge, the derated macro read, the
port budgets and the shared edge of the two clocks.

Release 1.1
===========

The change of release 1.1 was read by a reviewer who had no part in it, with
the requirements, the plan, and the specification and RTL of release 1.0. The
first draft put the powers in two read-only registers loaded at the search
start behind one new clock gate.

.. list-table:: Findings on release 1.1 and their cover
   :header-rows: 1
   :widths: 4 30 8 30 24 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - E1
     - back-to-back 8-port pairs: the next pair's search start reloads the power registers while the previous report still waits on m_rpt_tready, or between the two 32-bit reads of its interrupt handler
     - serious
     - the powers travel in the report as beat 5, copied at the search start and moved into the report buffer with the list
     - bench run backpressure: three pairs of different powers, the second searched while the first report is held; each report's beat 5 against the model
     - covered: bench run backpressure passes on release 1.1 (sign-off bench check, run eco1)
   * - E2
     - a new gate enabled by the search start alone, which a core reset holds low, leaves the copied powers old or random after a core reset in mid-search and from power-up
     - serious
     - every new gate's enable includes core_rst, and both copies clear to zero in a core reset
     - bench run reset_core (reset in the search of one pair, then a pair of other powers with beat 5 checked); gate-level simulation from random starts on the synthesized and ECO netlists; the four-state simulation on both
     - covered: bench run reset_core passes; sign-off gatesim (22 of 22) and the own reset check pass on the synthesized and ECO netlists (run eco1)
   * - E3
     - one ICGx1 driving 64 clock pins (about 31 fF) gives a clock transition of 235 to 275 ps at TT against the clock slew limit, and the ECO has no clock-tree step
     - serious
     - the ECO builds four leaf buffers of sixteen loads below each new gate and takes its clock from the leaf net that balances the new loads against their kept neighbours
     - sign-off clocks and electrical checks on the ECO layout; the project's skew figure before and after
     - covered: sign-off clocks (16 of 16, clock slew 25.5 ps at most) and electrical (13 of 13) pass on the ECO layout; clk skew at SS 36.7 ps against 38.1 ps before (run eco1)
   * - E4
     - pow0 = 8 and pow1 = 9: point 1 is A, and both rounded fields read 2, though equal powers select point 0
     - minor
     - the specification says that point A is chosen on the unrounded sums
     - bench run degenerate, pair 12 (powers 8 and 9, both fields 2, point 1 as A)
     - covered: bench run degenerate passes on release 1.1 (run eco1)
   * - E5
     - the read multiplexer's and the report transmitter's cones are replaced, so each removed start cell fails the frozen placement item and each added flip-flop the clock-tree item
     - minor
     - the removed cells and the new clock sinks are the frozen table's exceptions, written from the ECO's report, and goals bound the cells added, removed, moved and resized and the nets routed again
     - sign-off frozen check on the ECO layout, passing with the listed exceptions and their figures
     - covered: sign-off frozen passes, 7 of 7, with the exceptions of ``signoff/csi_engine_eco1_removed.toml``; goals 952 added, 196 removed, 0 moved, 0 resized, 1,701 nets routed again (run eco1)

Release 2.0
===========

The plan of the compact derivative was read by a reviewer with the
requirements, the whole plan and the records of releases 1.0 and 1.1, who
worked its outline, density, pins and grid through by hand.

.. list-table:: Findings on release 2.0 and their cover
   :header-rows: 1
   :widths: 4 30 8 30 24 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - C1
     - under 16,500 um² the die is at most 155.9 um wide, and four bump columns of each rail span 148 um between the outer bumps, more than the M9 straps allow; one rail drops to six bumps, and scaled from release 1.0 its drop reaches 2.5 to 3.05%
     - serious
     - four columns on VSS and three on VDD, at positions that the integration notes state; the drop of the first routed layout is a condition for freezing the outline, and the strap offset may become a setting of the derivative
     - sign-off ir check on the compact layout for each rail, with the bump positions of ``signoff/csi_engine_compact.toml``
     - covered: sign-off ir passes on the compact layout, VDD (three columns) 2.02% and VSS (four columns) 1.41% (run compact2); the strap offset needed no setting
   * - C2
     - at 54%, release 1.1's cells need about 18,900 um² of die, and at 65% the sizing gives 16,620 um², over the bound; a core of 153 x 100.5 um is off the 2.16 um height step
     - serious
     - the outline changes on purpose: the die-area bound rules and the utilization follows, 155.736 x 105.84 um on the height step, derived in ``doc/plan.rst`` (Release 2.0)
     - sign-off goal die_area_um2 against the locked 16,500 um²; the layout check on the compact outline, its ratio and utilization
     - covered: goal die_area_um2 16,483 (at most 16,500) passes in the whole sign-off; the layout check passes on the placed and routed compact layout, die and core as set, ratio 1.4714, starting utilization 65.32% (66 +- 1) (run compact2)
   * - C3
     - about 1,580 um² of the free area lies in the array's pin channels and band, sized for about 194 um² of read registers; with that content the region east of the array runs near 78%, and a global density that high fills the pin channels with logic
     - serious
     - density budgeted by region: partial blockages hold the pin channels and the band near their designed content, density and the placer's routability target set for the east region from the congestion map at global route; a trial through global route before the outline is frozen
     - the trial's congestion map and pin density at global route in its run record; the routing and DRC checks of the sign-off on the compact layout
     - covered: without blockages the channels filled to 67 to 68% and held the fullest gcell (102%, run compact0); the trial with blockages (run compact1) and the frozen layout (run compact2) keep the channels at 29 to 31%, route globally with no overflow in compact2, and pass the sign-off's routing and DRC checks (``runs/compact.rst``)
   * - C4
     - the plan claimed the pin order is kept, but the pin script gives each interface a side, not an order, and the report pins at y = 79.6 to 84.6 um in release 1.0 fall in the compact keep-out's rows
     - minor
     - claim dropped: each interface keeps its edge, the order follows placement, and the integration notes list the new positions
     - the layout check of pin sides on the compact layout; the abstract in ``views/compact``
     - covered: the layout check passes, 306 pins on their sides, clk at the middle of the south edge, keep-out empty; the abstract ``views/compact/csi_engine.lef`` is rebuilt and compared by the sign-off's rebuilt check (run compact2)

Release 3.0
===========

The plan of the speed grade was read by a reviewer with the requirements,
the whole plan, the released specification, RTL, locked testbench, settings
and run records, who worked its budgets, schedule and power through by hand.

.. list-table:: Findings on release 3.0 and their cover
   :header-rows: 1
   :widths: 4 30 8 30 24 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - F1
     - with a stage more in each of SCL, CMU and RSQ, the B0 column step at rank 2 on both points grows from 15 to about 20 cycles, over the 16 that four interleaved subbands allow, and a program past 32 cycles reads the next subband's slot register and an overwritten Gram entry, so a rank-1 B hypothesis followed by a rank-2 one scores with the wrong rank
     - serious
     - SCL, CMU and RSQ keep their stage counts, closed by synthesis, Vt and placement; a stage only off the recursion; a third slot register past 32 cycles and a second register for a value read more than 16 cycles after it arrives
     - top-level bench (mixed, restrict, workload) on the patched RTL; the triangular update's unit bench; the schedule table and the budget in ``doc/plan.rst``
     - covered: no unit changed (run fast0 found no failing endpoint), so the program stays 28 cycles with two slot registers and the column step 15 cycles; the bench passes all eleven tests at 813.80 ps and the unit bench passes on the patched copy (run fast1)
   * - F2
     - the testbench bounds a pair's report at 512 x joint + 1,024 x A + 2,000 cycles, and at a drain of 750 cycles any pair with three or more A hypotheses fails with "report not received"
     - serious
     - drain within about 250 cycles; the testbench binds before the 16.5 goal
     - top-level bench, every test; the drain in the specification and the closure record
     - covered: the drain is release 1.1's, since no latency changed; every test passes and subband_hypothesis_cycles is 16.151 (run fast1)
   * - F3
     - 750 ps less the derate of the lost 90 ps gives about 664 ps of logic, and with the 40.7 ps of skew that the own check allows, release 2.0's worst path (806.4 ps of data, launched 47.1 ps after its capture) would miss by about 69 ps
     - serious
     - cut paths at about 625 ps of data and 615 ps between the clocks, unless the trial shows a tighter skew for gated branches
     - the trial's table of endpoints by unit and stage; placed setup at SS within about 5% before the RTL freeze; sign-off timing
     - covered: synthesized at 813.80 ps the same RTL has no failing endpoint at placement or global route (trial, run fast0); placed setup +7.6 ps and sign-off setup +21.1 ps at SS with clk skew 31.1 ps (run fast1), so no RTL change was needed
   * - F4
     - the grade's settings include release 1.0's 54% target and 0.01 tolerance, which the layout check holds, while the grade's netlist fills more
     - serious
     - the grade sets its own target from cell area, derived in ``doc/plan.rst``, and budgets region density as release 2.0 does
     - the layout check against the grade's target; the region utilization in the closure record
     - covered: target 56% in ``flow/config_fast.mk``, placed at 55.71% and the layout check passes on the placed and routed layout; the array's blockages hold the pin channels at 22 to 29% and the east region at 60% (run fast1)
   * - F5
     - the locked bench runs at 0.90422 ns unless given +period_ns, and the power scripts named the old period, so standard-cell power reads about 10% low and the IR drop about 5% low
     - serious
     - the grade's own design file with the new periods and +period_ns=0.81380; the power scripts take the period from the build
     - power figures and the sign-off ir check on the fast layout, with the period they used in the record
     - covered: every bench run of the grade has +period_ns=0.81380 and the power windows count 814 ps cycles; full load 14.16 mW of standard cells (release 1.1: 12.59); sign-off ir passes with 1.667 mW for each SRAM, VDD 1.98% and VSS 2.31% (run fast1)
   * - F6
     - the cell ceiling was to be raised to 112,000 against an estimate of 56,000
     - minor
     - the ceiling stays 100,000
     - sign-off cell count
     - covered: the locked ceiling is 100,000 (run fast1)
   * - F7
     - a new M9 pitch would move straps off the bumps, which sit at x = 10.76 + 43.2k um
     - minor
     - the IR fallback is the M5 to M8 pitch, or an M9 pitch dividing 43.2 um at the same offset
     - sign-off ir check per rail with release 1.0's bump positions
     - covered: release 1.0's grid and bump positions stand, and both rails pass at 1.98% and 2.31%, so no strap setting was needed (run fast1)
   * - F8
     - release 2.0's hand-off constraints miss at TT by 2.65 ps, because they name one reference register for all corners
     - minor
     - a reference register for each corner, as the grade's setting (``HANDOFF_SDC_CORNERS``), so that each corner's hand-off constraints are a file of their own; the earlier releases' constraints stay as built
     - the own hand-off constraints check at SS, TT and FF on the fast layout
     - covered: the grade's hand-off constraints, one file a mode and corner and written by OpenROAD's timer, give every port the project's slack with no gap at SS, TT and FF in both modes (run fast1); the first files, written by the router's timer, missed by 2.60 ps at SS (``runs/fast.rst``)
   * - F9
     - replication could add a stage on the reset or AXI4-Lite paths, whose latencies the locked bench fixes
     - minor
     - no stage on those paths
     - top-level bench: reset_core, reset_axil, regs and framing
     - covered: no stage was added anywhere, and the four tests pass at 813.80 ps (run fast1)
   * - F10
     - the scan port budget of 452 ps is no longer half a core period, and the column step is 15 cycles, not 16
     - minor
     - scan port budgets in func at 407 ps; the plan states 15
     - sign-off timing of the scan ports in func
     - covered: ``constraints/fast/func.sdc`` and the sign-off configuration give 407 ps, and the sign-off's port timing passes (run fast1); ``doc/plan.rst`` states 15 cycles

Release 3.1
===========

The plan of the power and area recovery was read by a reviewer with the
requirements, the whole plan, release 3.0's locked limits and the sign-off
command's help pages on what it measures.

.. list-table:: Findings on release 3.1 and their cover
   :header-rows: 1
   :widths: 4 30 8 30 24 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - G1
     - a rebuilt tree shifts the mean arrival at the port registers by about a buffer (25 ps at SS); a shorter latency takes that from the neighbours' channel budget, a longer one tightens input hold at FF, and release 3.0's reference registers fall off the mean
     - serious
     - the mean arrival of clk and axil_clk at the port registers stays within 5 ps of release 3.0's at SS, TT and FF; release 3.1 picks its own reference registers at each corner
     - own check of pins and port-register arrival (``make own-port-arrival``, seen to fail on a moved pin by ``make port-arrival-selftest``); own hand-off constraints check at SS, TT and FF
     - covered: the tree step brings each clock to release 3.0's arrival at SS and FF; all 306 pins equal and the means within 1.6 ps at every corner (run lp3); the hand-off constraints of each corner agree with the project's (run lp3)
   * - G2
     - 14.16 - 1.1 = 13.06 mW over the 13.0 mW goal; a tenth of the clock is 0.26 mW; the estimate counted gains only
     - serious
     - plan for about 1.4 mW; breakdown first; more levers named; the goal stays
     - the trial's breakdown; the closure table against release 3.0; the sign-off goal ``cell_power_mw``
     - covered: 11.96 mW at full load in the own table, 2.20 mW under release 3.0 (run lp3); the sign-off goal in run lp3's whole run
   * - G3
     - clock and hold changes judged at full load raise idle or partial load; gate clones add ungated tree at 3 to 4 uW each
     - serious
     - every idea judged with all three workloads; gates stay whole with a stronger cell rather than clones; balance by placement and tree building, not added delay
     - the own idle and partial-load power of each deciding run and of the release layout
     - covered: the gate of ICGx1 at 64 bits raised idle power by 0.2 mW through padding of the ungated tree and was dropped for ICGx3 (runs x5, r1); release 3.1 draws 1.43 mW idle and 5.06 mW at partial load against release 3.0's 1.50 and 5.88 mW (run lp3)
   * - G4
     - reissuing release 2.0's hand-off constraints breaks its byte-for-byte rebuild or leaves them under no sign-off
     - serious
     - taken out of this release; release 2.0's constraints stay as built with their miss at TT listed
     - release 2.0's record and README row
     - covered: release 2.0's files are unchanged and its DEF rebuilds byte for byte (run check3)
   * - G5
     - 47 to 55 ps of derated launch after capture against a 31.1 ps tree skew looked like a contradiction, and no figure measured the balance
     - serious as reported
     - the plan states what each figure is; the derated launch-to-capture difference of the worst setup endpoints is the balance's figure, before and after
     - the trial's breakdown and the closure record
     - covered: both figures for release 3.0 and release 3.1 in ``runs/fast_lp.rst``
   * - G6
     - a new ID could be rejected by chip software that checks for 0x43534903
     - minor
     - the integration notes say which IDs a chip's software accepts
     - ``doc/integration.rst``; the registers test of the bench
     - covered: no RTL changed, so release 3.1 reads 0x43534903 as release 3.0 does, and the integration notes say so
   * - G7
     - fixed SRAM additions undercount IR drop if the RTL cuts macro reads
     - minor
     - additions recomputed from the new report if the RTL changes the macros' activity
     - sign-off ir check with the additions in the configuration
     - covered: no RTL changed, so the additions stay 1.522 and 1.330 mW; the sign-off's ir check of run lp3
   * - G8
     - chains stitched by gated branch lengthen scan nets that toggle in functional mode
     - minor
     - a cap on the distance between chain neighbours; the change judged on power
     - chain lengths and power in the deciding run's record
     - covered: 20 um cap; neighbours 2.2 um apart on average, 69 steps over the cap between groups; chains of 426 to 427; full-load power fell with the hold buffers (runs r1 to r3, lp3)
   * - G9
     - a hold slack of zero leaves a later ECO no room
     - minor
     - hold at FF at least +5 ps
     - sign-off hold at FF; the closure record
     - covered: hold at FF in the sign-off of run lp3, with the repair's margin at 7 ps

Release 3.1.1
=============

The plan of the hand-off reissue was read by a reviewer with the
requirements, the plan section and the landed views, constraints and
records, who ran nothing.

.. list-table:: Findings on release 3.1.1 and their cover
   :header-rows: 1
   :widths: 4 30 8 30 24 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - H1
     - the abstract covers every signal pin with a whole-die obstruction on the pin's own layer, so a router may find no access point
     - serious
     - if the read shows it, cut each pin and a track around it out of the obstruction behind a views setting and reissue every abstract with the fault
     - the chip-level read on all five releases' abstracts, before and after
     - covered: the read routed every pin of all five abstracts with no violation, overflow or open, and OpenROAD's router found an access point for each pin (run chipread1); no fault, so no abstract was reissued; a one-track cut made both routers fail, two tracks passed (``runs/release_3_1_1.rst``)
   * - H2
     - the hand-off constraints count from an internal register and derate the SRAM cells, so a top cannot read them, and 18 ports have no arc in the views
     - serious
     - the read writes the top's constraints from the port table with the release's reference arrival per corner, a 5% instance derate and the specified uncertainty, and names the ports without arcs with their reason
     - the chip-level read's timing at SS and FF in both modes
     - covered: all five releases pass at SS and FF in both modes, 284 of 302 ports timed, the 18 named ports the only ones without arcs; fails on a port table without ``m_rpt_tready`` (run chipread1, ``make chip-read-selftest``)
   * - H3
     - VDD and VSS are M9 straps under whole-die M8 and M9 obstructions, so a top grid over the block shorts or leaves the supply open
     - serious
     - every bump of the release's table lands on a strap of its own net, and any top grid stays outside the block
     - the chip-level read's supply step; seen to fail on a bump moved off its strap
     - covered: 16 of 16 bumps (14 of 14 in release 2.0) on their own net's straps, the top's ring outside the block, in all five releases; fails on the bump table with a VDD column on a VSS strap (run chipread1)
   * - H4
     - no top net comes near the northeast square, so an abstract that covered it would pass
     - serious
     - a monitor stand-in in tests/cases placed in the square and routed to the north and east die edges on M1 to M4
     - the read on release 3.1's abstract, and seen to fail on route4's
     - covered: the stand-in routes clean in all five releases; fails on release 3.1's abstract with M1 to M4 covered, and on release 1.0's first abstract (run chipread1)
   * - H5
     - a reissued view cannot stand on release 3.1's earlier verdict, since ``[[rebuilt]]`` compares the committed files
     - serious
     - each release with reissued views signed off again on them at the release bars in the one ``make signoff``, and the README names each reissued view with its commit
     - the make signoff of all five, its verdict per release
     - covered: run release10, one ``make signoff`` of commit 740804c from a fresh clone, 103 min 37 s, exit 0, SIGNOFF PASS at the release bars for all five on the reissued views with ``rebuilt`` passed, DEFs equal to release9, check3 and lp3; the README names the reissued views and commit e0ecd5b


Release 3.2
===========

The plan of the spare cells was read by a reviewer with the requirements and
the landed records of releases 3.1 and 3.1.1, who ran nothing; rows J6 and
J7 come from a reading of the landed release 3.1.1.

.. list-table:: Findings on release 3.2 and their cover
   :header-rows: 1
   :widths: 4 30 8 30 24 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - J1
     - spare gates of the smallest RVT drive are too slow for a core-domain fix, and the leakage recovery spends the slack above 40 ps
     - serious
     - spare gates and the buffer are LVT cells of x1 drive or more; the recovery spends no slack on the control units' core-domain endpoints, and those under about 50 ps at SS are listed as beyond a metal-only change
     - the spare check's kinds; the endpoint list in the integration notes; the trial's timing at SS
     - covered: every group holds LVT gates of x1 and an x4 buffer (spare check, run spare1); no kept endpoint lost slack in the recovery (1,969 swaps went back); 34 endpoints under 50 ps listed in the integration notes, none in the sequencer; the trial kept setup +21.9 ps at SS (run trial1)
   * - J2
     - no group can mend hold or drive a long net
     - serious
     - two hold delay cells and one x4 buffer in every group
     - the spare check's kinds; hold at FF in the trial
     - covered: two HB1xp67 and one BUFx4 in each of the 41 groups (spare check); the trial used the buffer and both delay cells of ``spare_g16`` to drive new branches within the slew limit, and its hold at FF was +8.4 ps in both modes with no padding needed (run trial1)
   * - J3
     - an ID change alone proves only the case that cannot fail
     - serious
     - the trial is the sizing case (STATUS bit 2 and its interrupt enable, two spare flip-flops on axil_clk and in the chains) plus the ID, with the scan shift simulation, hold at FF in both modes and the port-register arrival check
     - the trial's frozen, equivalence and timing runs, its shift simulation and its arrival check
     - covered: run trial1 mapped the sizing case and the ID onto 19 spares and one tie net, both new flip-flops clocked from an axil_clk leaf, on ``scan_en`` and in chain 15 with the chains rebalanced to 426 to 427; frozen, equivalence and timing passed in runs of their own, and the scan shift simulation and the port-register arrival check passed
   * - J4
     - port-register arrival held to run lp3 instead of release 3.0 can lie 6.5 ps from release 3.0
     - serious
     - release 3.2 stays within 5 ps of release 3.0's means by release 3.1's check and reference table
     - that check on the release layout at SS, TT and FF
     - covered: within 2.5 ps of release 3.0 at SS, TT and FF, pins equal (run spare1, ``make fast-spare-own-checks``)
   * - J5
     - the sign-off's equivalence and RTL checks have not judged unread flip-flops clocked from a tie cell
     - minor
     - the first run through them is watched, and a failure is read at its cause
     - the sign-off's equiv and rtl checks on the release layout
     - covered: both passed on the first run with the 82 spare flip-flops in the layout (run spare1), as did the project's own equivalence run of the placed netlist
   * - J6
     - the hand-off constraints and the interface manual count budgets from different arrivals
     - serious
     - release 3.2's hand-off constraints, the manual's port table and the chip-level read count from the mean arrival at the registers on the hand-off parasitics, and agree within 2 ps per port; the earlier releases' difference stays listed
     - ``make own-budget-arrival`` on release 3.2, seen to fail on constraints written the earlier way
     - covered: largest difference 0.88 ps at SS and 0.56 ps at FF in both modes (run spare1); fails with 30.6 ps on release 3.2's layout with the earlier form; releases 1.0 to 3.1 listed with their size in the integration notes
   * - J7
     - the chip-level read's step "no top grid over the block" is outside its selftest
     - minor
     - the selftest gains a top with a strap over the block
     - ``make chip-read-selftest`` in CI
     - covered: the read fails with "VDD wire ... of the top runs over the block" on a top with an M8 VDD strap across the block, and release 3.1 passes again
