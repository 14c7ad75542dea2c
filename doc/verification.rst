==========================================
Welshite-CSI engine: the project's checks
==========================================

The engine is signed off by the ``signoff`` command together with ten checks
of its own, and release 3.1 with an eleventh (Release 3.1, below). They cover
the targets of the specification that the command does not measure: the SLVT
share, clock gating, idle and partial-load power, the clock tree, the scan
chains, the state of the control outputs after reset, and the timing views,
constraints and abstract that go to the chip, which the chip-level read also
reads as a chip's flow would.
Each check is a script under ``scripts/`` with a make target of its own, and
prints its figure and one ``PASS`` or ``FAIL`` line against its limit. A check
that cannot read its input, or finds nothing to judge, fails. ``make
own-checks`` runs all ten and fails when any of them fails.

The checks read the routed layout (``6_final.def`` and ``6_final.v``) when it
exists, and the placed one (``3_place.def`` and ``3_place.v``) otherwise.
OpenROAD reads the layouts as DEF. The netlist simulations use the kit's cell
models from the platform's ``verilog/stdcell`` folder, repeated under
``build/own/cells`` for the LVT and SLVT names, and the SRAM models in
``sim/``. Build products go to ``build/own/``.

The timing checks read the kit's Liberty at one corner a session. The kit's
clock gate (ICGx1) carries its clock arc only when ``ENA + !ENA * SE`` holds,
which OpenSTA takes as false with ``scan_en`` held at 1, so that no clock
would pass a gate in the shift mode. The checks therefore read copies of the
sequential Liberty in ``build/own/liberty`` with that line deleted. Nothing
else in the copies differs.

.. table:: Checks

   =================  ======================  ==========================================  ======================
   target             make target             measured by                                 limit
   =================  ======================  ==========================================  ======================
   SLVT share         ``own-slvt``            ``slvt_share.tcl``                          at most 32% of cells
   clock gating       ``own-clock-gating``    ``clock_gating.tcl``                        at least 90% of flops
   idle power         ``own-power``           ``activity_tb.sv``, ``power.tcl``,          at most 15% of full
                                              ``power_ratio.tcl``                         load
   partial-load       ``own-power``           the same                                    at most 50% of full
   power                                                                                  load
   clock tree         ``own-clock-tree``      ``clock_tree.tcl``                          a built tree, skew
                                                                                          45.2 ps
   scan shift         ``own-scan``            ``scan_chains.tcl``, ``scan_shift_tb.sv``   every chain shifts
   reset from X       ``own-reset-x``         ``reset_x_tb.sv``                           no unknown control
                                                                                          output
   timing views       ``own-views``           ``views_check.tcl``,                        2 ps from the flat
                                              ``slack_compare.tcl``                       block at every port
   hand-off           ``own-handoff-sdc``     ``handoff_sdc_check.tcl``,                  2 ps from the project's
   constraints                                ``slack_compare.tcl``                       constraints at every
                                                                                          port
   keep-out           ``own-keepout``         ``keepout_check.tcl``                       square open on M1 to M4
                                                                                          in the abstract
   chip-level read    ``own-chip-read``,      ``chip_top.tcl``, ``chip_supply.tcl``,      every pin routed, every
                      ``chip-read``           ``chip_timing.tcl``,                        bump on its strap, no
                                              ``chip_constraints.py``                     violated or
                                                                                          unconstrained path
   =================  ======================  ==========================================  ======================

SLVT share
==========

Every standard cell is counted by the suffix of its name (``_L``, ``_R``,
``_SL``). Well taps, fill and decap cells (LEF classes ``CORE WELLTAP`` and
``CORE SPACER``) are physical only and are not counted. The check runs on the
synthesized netlist and on the layout.

Clock gating
============

The clock pin of every flip-flop is traced back to a clock port through
buffers, inverters and ICG cells. A flip-flop counts as gated when an ICG lies
on the way whose ENA and SE are not tied high. Lock-up latches and the SRAM
macros are not counted. A clock pin that leads to anything other than a port
fails the check.

Idle and partial-load power
===========================

Each run of the testbench first runs on the RTL, which gives the window from
the bench's own figures. The netlist then runs the same bench, with the
clock at its real period, in the four-state simulator, which writes the value
changes of every cell pin in the window to a VCD file. OpenROAD reads the
layout at the typical corner with parasitics extracted from the routed wires
by ``extract_parasitics`` (estimated with ``estimate_parasitics -placement``
on a placed layout), propagates the clocks, annotates the activity and reports
power. The check fails unless every pin is annotated.

.. table:: Windows

   ==========  ===========================  ===========================================================
   load        bench run                    window
   ==========  ===========================  ===========================================================
   full        workload on ``full_load``    20,000 cycles from 2,000 cycles after the pair is complete
               (releases 1.0.1 and 3.2.1),
               else workload
   partial     partial                      20,000 cycles from 2,000 cycles after the pair is complete
   idle        idle                         the run's own idle window of 20,000 cycles
   ==========  ===========================  ===========================================================

The case ``full_load`` (``tests/cases/full_load/workload``) holds one pair
with both points at 8 ports and rank 2, A on one beam and B on every beam,
so that every B-pass slot runs the Gram unit's A-column reads of words 2
and 3, its c01 and c11 stores and all 22 rows of the triangular update. The
workload run reads it with ``+cases=.../full_load`` in place of the bench's
case folder (``POWER_FULL_LOAD=full_load``). Releases 1.0 to 3.2 take the
workload case, whose point A is at rank 1.

A search repeats one B pass of 512 cycles, with one A pass for every A
hypothesis. The full-load window covers 39 B passes and no A pass, which
occur once every 66,000 cycles in both cases. The partial window covers at
least one A pass, which occurs every 16,900 cycles there. The bench's half
period is rounded to its 1 ps time step, so its clock runs at 904 ps, 0.02%
faster than specified.

Standard-cell power is the report's total less its ``Macro`` group, which
holds exactly the ten SRAM macros, and its ``Pad`` group, which is empty. The
wrappers' clock gates and read registers are standard cells and are counted.
The simulation has no delays, so glitches are not counted. About one value
change in a hundred is to or from X, mostly on SRAM read data while chip
enable is low, and OpenROAD reads those as it reads any VCD. The ratios use
the full load as the base.

Verilator, which the sign-off command runs, could have written SAIF. Its
C++ build of the 52,000-cell netlist had not finished after 30 minutes,
with or without module inlining, so it is not used here.

Clock tree
==========

OpenROAD reads the layout at the slow and at the fast corner (two sessions),
with extracted parasitics (estimated from the placement before routing) and
propagated clocks. ``report_clock_skew`` is printed for reference. The check
itself takes the late arrival of the rising clock edge at the clock pin of
every register of each clock (flip-flops, the lock-up latch and the SRAM
macros) and reports the minimum, maximum and mean insertion delay.

The plan times the core clock with 27 ps of uncertainty and leaves no
allowance for skew, and the sign-off command keeps the port registers on
ASAP7 within 5% of the period of the mean arrival. Each clock's spread over
all of its registers is held to 5% of the core period (45.2 ps), and the mean
insertion delays of ``clk`` and ``axil_clk``, whose edges are aligned at the
pins, are held to the same 45.2 ps of each other. A clock fails when no
buffer lies between its port and its registers. Insertion delay itself has no
limit in the specification and is only reported.

Scan shift
==========

``scan_chains.tcl`` walks each chain back from ``scan_out`` through buffers,
lock-up latches and scan flip-flops to ``scan_in``, and fails unless the
chain order equals the stitch report ``scan_chains.txt``. It writes the
length and polarity of each chain: an SDFH cell has only QN, so every
flip-flop inverts. ``scan_shift_tb.sv`` drives both clock pins from one 5 ns
test clock with ``scan_en`` high, as the clock generator does in shift, and
shifts 1,000 random bits into all 16 chains. Each ``scan_out`` must return
the bit applied a chain length earlier, with the chain's polarity, and never
be unknown. The simulation runs in four states, so a broken chain shows as X
as well as a wrong bit.

Reset from X
============

``reset_x_tb.sv`` runs the synthesized netlist and the layout's netlist in
the four-state simulator from X, with no input toggling but the clocks. Both
resets are low from time 0 for 16 core cycles and are then released together,
before a rising edge of ``axil_clk``. After the release, the bench commits a
configuration, reads the ID register and waits for ``s_chan_tready``. From
edge 2 of each domain on, where the interface specification has cleared the
logic, ``s_chan_tready``, ``m_rpt_tvalid``, ``m_rpt_tlast``,
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``,
``s_axil_rvalid`` and ``irq`` are sampled in every core cycle and must not be
X. The check also fails unless some of them are X before edge 2, which shows
that the run starts from X.

Timing views
============

``views_check.tcl`` times the routed block flat, with the flow's parasitics,
and a top that holds only the block, read from the committed abstract and the
mode's timing view, in sessions of their own for each mode at SS, TT and FF.
Both get the same budget in ``views_ports.sdc``: every port at its clock's
edge, the specified uncertainty and the constraints' 5% derate, with
``scan_en`` at 0 and the core clock period in the functional mode, and at 1
with the 5 ns test clock in the shift mode. ``slack_compare.tcl`` fails when
the worst setup or hold slack of any port differs by more than 2 ps between
the two, or when only one of them times a port, or when no port is timed.

Hand-off constraints
====================

``handoff_sdc_check.tcl`` times the routed block in each mode at SS and FF,
once with the project's constraints on the routed DEF and once with the
hand-off constraints on the hand-off DEF and parasitics of ``build/views``,
each in a session of its own. It fails at once when a hand-off file reads a
file or the environment. ``slack_compare.tcl`` then fails when any port's
worst setup or hold slack differs by more than 2 ps. The hand-off files name
one reference register for all corners, where a session of the project's
constraints takes the register nearest the mean arrival at its own corner,
so the two may differ by a picosecond or two.

Keep-out
========

``keepout_check.tcl`` reads the committed abstract and fails when an
obstruction on M1 to M4 or on one of the six implant layers covers the 25 um
square in the northeast corner of the frozen core, or when a routing layer
from M1 to M9 has no obstruction at all.

Chip-level read
===============

The chip-level read takes a release's committed abstract and timing views
and nothing of its layout. ``make chip-read`` runs it for all five releases,
``make chip-read-RELEASE`` for one, and each release's own checks run it for
that release (``own-chip-read``). Its figures per release are in
``scripts/chip_releases.tsv``: the views folder, the clock period, the clock
arrival that the port budgets count from at SS, TT and FF, the keep-out
square and the bump table. The read writes everything under
``build/chip/RELEASE``.

``chip_top.tcl`` builds a top with one instance of the block, placed fixed
on the site grid with about 20 um of room on every side, and wires each
signal port to a top pin on the die edge of the same side, on the pin's
layer and at its coordinate along the edge. The monitor stand-in of
``tests/cases/monitor`` goes into the northeast corner of the keep-out
square, which comes from the release's row and not from the abstract, and
each of its eight pins (two on each of M1 to M4) gets a top pin on the north
or east die edge. The top's only supply wiring is a VDD and a VSS ring on M8
and M9, 4 um outside the block. The router routes the signals on M1 to M7
with at most ten detailed passes. The step fails on a global-route overflow,
a pin without an access point (as OpenROAD's detailed router names it), any
violation that the detailed router leaves, and an open, found from the
routed wire's shapes joined against the pin shapes of each net. The
keep-out part fails on a violation at the monitor or on its nets, an open
monitor net, or an obstruction of the abstract on M1 to M4 that reaches
into the square.

``chip_supply.tcl`` reads the routed top and the release's bump table from
``doc/integration.rst``. Every bump must lie on an M9 strap of its own net
of the abstract, along the centre line of its 16 um pad, and on no strap of
the other net, and no supply shape of the top may overlap the block. An
unread table, or a table that is missing or found twice, fails.

``chip_timing.tcl`` times one view in OpenSTA, in a session for each mode
at SS and FF. The top's constraints come from ``chip_constraints.py``,
which reads the Ports table of ``doc/interface.rst``: the clocks at the
release's periods (5 ns on both in shift), propagated, with 27 ps of setup
and 8 ps of hold uncertainty and 37 and 18 ps between the clocks, each
input at the reference arrival plus its budget (late) and the reference
arrival (early), each output at its budget less the reference arrival
(late) and the negative reference arrival (early), 4 fF on each output, no
driving cell, ``scan_en`` held at 0 or 1, and a derate of 0.95 and 1.05 on
the block's cell delays. The step fails on any violated path, on an
unconstrained port or endpoint, and on any change to the set of ports that
the view gives no arc: ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``,
``s_axil_wdata[31:24]`` and ``s_axil_wstrb[3]`` (not read inside the
block), ``s_axil_bresp[1:0]`` and ``s_axil_rresp[1:0]`` (tied low) and
``scan_en`` (held by case analysis), 18 ports.

``make chip-read-selftest`` runs each step on a bad input made from release
3.1's committed files and passes only when each fails, then reads release
3.1 again: a copy of the abstract with ``m_rpt_tready`` moved 1 um into the
die, a copy with one rectangle over the whole die on M1 to M4 as the first
abstract had it, the bump table of ``tests/cases/monitor/bump_off_strap.rst``
with the first VDD column on a VSS strap, and a copy of the port table
without ``m_rpt_tready``. CI runs it.

Results
=======

.. table:: Latest figures

   ======================  ==============================================  =================================
   figure                  value                                           run
   ======================  ==============================================  =================================
   SLVT share              6.1% (3,116 of 51,265 standard cells)           route5
   SLVT share              19.5% (8,411 of 43,146)                         its synthesized netlist
   clock-gated flip-flops  98.2% (6,571 of 6,692), both netlists           route5
   full-load power         12.56 mW standard cells, macros 7.86 mW         route5, typical
   partial-load power      5.29 mW, 42.1% of full load                     route5, typical
   idle power              1.40 mW, 11.1% of full load                     route5, typical
   clk insertion, slow     268.9 to 307.0 ps, mean 293.5, skew 38.1        route5
   axil_clk, slow          287.8 to 292.7 ps, mean 290.3, skew 4.9         route5
   clk insertion, typical  192.4 to 220.9 ps, mean 211.4, skew 28.5        route5
   axil_clk, typical       208.3 to 212.3 ps, mean 210.0, skew 4.0         route5
   clk insertion, fast     148.2 to 171.9 ps, mean 164.0, skew 23.7        route5
   axil_clk, fast          161.7 to 166.6 ps, mean 163.2, skew 4.8         route5
   clock means apart       3.2 ps slow, 1.3 ps typical, 0.8 ps fast        route5
   scan shift              16 chains of 418 to 419 flip-flops pass         route5
   reset from X            no control output X after edge 2                both netlists of route5
   timing views            1.24, 1.27 and 0.45 ps at SS, TT and FF,        route5, 568 port checks each
                           in both modes
   hand-off constraints    1.44 ps at SS and 0.90 ps at FF, in both        route5, 568 port checks each
                           modes; ``own-handoff-sdc-tt``: 1.28 ps at TT    release5
   keep-out                square open on M1 to M4 and the implants        route5's committed abstract
   ======================  ==============================================  =================================

All nine checks passed on route5, the layout of route4 rebuilt on the fixed
outline (``runs/route5.rst``), as the last step of ``make signoff`` at commit
0d5c7bb, which took 19 minutes with the whole sign-off. Against route4 only
the power moved, by 0.01 mW at full load, because the checks now read the
clock gates without their arc condition. Route4 gave the same figures
otherwise. Route3 gave 15.3% SLVT, 12.89 mW at full load, 42.2% partial,
11.2% idle and a ``clk`` skew of 38.3 ps (slow) and 23.9 ps (fast), the
figures of route2 again. The first routed layout gave 15.0% SLVT, 98.2% gated
flip-flops, 12.94 mW at full load, 42.2% partial and 10.3% idle, a ``clk``
skew of 33.0 ps (slow) and 19.5 ps (fast), and passed scan shift and reset
from X. On the placed layout before the clock tree, the clock-tree check
failed as it must: neither clock had a tree, and the ``clk`` skew was
767.5 ps.

Each check was seen to fail once on a bad input, made by editing a copy in
``build/own/bad`` or, for the hand-off constraints, the file in
``build/views`` for one run, and to pass again on the real one. The layout
check of ``make ci`` compares the placed die and core with the frozen
outline, and failed on a placed database whose die had been widened by
0.216 um.

.. table:: Checks seen to fail

   ================  ================================================================  ===========================
   check             bad input                                                         result
   ================  ================================================================  ===========================
   SLVT share        synthesized netlist with every RVT cell renamed to SLVT           57.4%, FAIL
   clock gating      synthesized netlist with all 759 ICG cells replaced by buffers    0.0%, FAIL
   power             idle activity replaced by the full-load activity                  idle 100%, FAIL
   clock tree        placed layout, no tree                                            no buffers, FAIL
   scan shift        routed netlist with one flip-flop of chain 5 bypassed             chain 5 wrong, FAIL
   reset from X      synthesized netlist without the core reset term of                m_rpt_tlast X after edge 2,
                     ``u_report_tx.tlast_q``                                           FAIL
   timing views      the slow view renamed and given as the fast one                   338 ps at FF, FAIL
   hand-off          functional hand-off constraints with the budget of                8.75 ps at SS, FAIL
   constraints       ``s_chan_tdata[22]`` cut from 360 to 350 ps
   hand-off          functional hand-off constraints with a ``source`` line            reads outside itself,
   constraints       added                                                             FAIL
   keep-out          the abstract of route4, which blocks every layer over the die     10 layers cover the
                                                                                       square, FAIL
   ================  ================================================================  ===========================

Unit-level checks of internal activity
======================================

Some rules of the specification govern activity inside a unit that does not
reach the engine's ports. The top-level testbench does not look inside the
design, so it cannot see them, and five mutants that the sign-off command's
mutant check left alive change nothing but such activity. The unit benches in
``tests/unit/`` check these rules, from the unit's ports where the effect
shows there and otherwise from an internal enable or gated clock by
hierarchical reference. ``make unit`` runs all twelve benches in the
project's simulator, each in a few seconds.

.. table:: Rules checked in the unit benches

   ===============  ==============================================  ====================================
   unit bench       rule                                            observed
   ===============  ==============================================  ====================================
   ``chan_store``   every chip enable is low from the edge that     ``ram_chip_enable`` after every
                    clears the core logic in a core reset until     edge at which ``core_rst`` is high
                    the logic runs again, with resets placed in a
                    read and in a write to each point
   ``sram_256x32``  the read register of both wrappers holds its    ``read_data``
                    word through idle cycles and writes until the
                    next read
   ``tri_update``   one reciprocal square root in a slot for each   ``u_rsqrt.in_valid``, counted per
                    column whose reciprocal a later column uses     slot
                    (A pass 1 at rank 1 and 2 at rank 2, B pass
                    none at rank 1 and 1 at rank 2), and in a B
                    pass one read of A-factor word 0, and one of    ``fac_chip_enable`` without
                    word 1 when A is at rank 2                      ``fac_write_enable``, per slot
   ``gram``         each entry register is clocked once in a slot   gated clocks of the seven entry
                    that forms the entry and never otherwise, and   registers and of the two operand
                    each multiplier pair loads operands only in     registers, counted per slot
                    the two cycles of each entry that it forms
   ``sequencer``    a search starts only when a pair waits with     ``search_start``, counted before
                    ENABLE set, also right after a core reset       and after a core reset
   ``sequencer``    the report is loaded no earlier than two        ``rpt_load`` against the cycle of
                    cycles after ``pair_release``, so that the      ``pair_release``
                    sequencer goes idle only once the store has
                    dropped ``pair_ready`` (``doc/plan.rst``)
   ===============  ==============================================  ====================================

On the RTL all five benches pass. The ``tri_update`` bench counts 224, 576, 0
and 864 reciprocal square roots in its 224 A-pass slots at rank 1, 288 at
rank 2, 768 B-pass slots at rank 1 and 864 at rank 2. The ``gram`` bench
counts one x10 clock in each of its 1,024 rank-2 slots, and no layer-1
operand load in its 224 A-pass and 320 B-pass slots with every point at
rank 1. The ``chan_store`` bench adds four core resets, with a read and with
a write in flight to each point at the edge that clears the logic.

Each check was seen to fail on a copy of one RTL file with one mutation, built
by a copy of ``tests/unit/run.sh`` that takes the copy in place of the
original, and to pass again on the real file.

.. table:: Unit checks seen to fail

   ===============  ==============================================  ====================================
   unit bench       bad input                                       result
   ===============  ==============================================  ====================================
   ``sram_256x32``  ``csi_sram_128x64`` with ``read_pending``       wide read register takes the word
                    stuck at 1                                      that a later write replaced, FAIL
   ``chan_store``   ``csi_chan_store`` without the core reset term  ``ram_chip_enable[6]`` high after
                    of ``chip_enable_q`` in point 1, antenna 2      the clearing edge of three resets,
                                                                    in a read and in writes, FAIL
   ``tri_update``   ``csi_tri_update`` with ``b2`` stuck at 1 in    768 B-pass slots at rank 1 with one
                    the B0 term of ``rsqrt_issue``                  reciprocal square root, FAIL
   ``gram``         ``csi_gram`` with ``at[6] & ~pass_b`` inverted  1,042 slots wrong, x10 clocked up to
                    in ``store_x10``                                16 times in a slot, FAIL
   ``gram``         ``csi_gram`` with the pair-Y load of B-pass     1,056 slots wrong, two layer-1
                    cycles 3 and 5 stuck at 1                       operand loads in every B-pass slot
                                                                    at rank 1, FAIL
   ``sequencer``    ``csi_sequencer`` with ``start_q`` reset to 1   a second ``search_start`` right
                                                                    after a core reset, FAIL
   ``tri_update``   ``csi_tri_update`` with ``read_word1`` stuck    A-factor read in every cycle, before
                    at 1 in the factor request                      the first slot too, FAIL
   ``sequencer``    ``csi_sequencer`` without ``~pair_release_q``   report loaded 1 cycle after the
                    in ``finish_done``                              release, four times, FAIL
   ===============  ==============================================  ====================================

A second draw of mutants (``--seed 2``) left two survivors. A write of 0 to
COMMIT bit 0 that committed anyway is now caught by the bench's regs run, and
a search start raised by the sequencer's core reset by the sequencer unit
bench, which counts the starts around a core reset. A third draw
(``--seed 3``) left five. The ``gram`` bench catches three of them (the x10
entry clocked in every slot cycle, and a layer-1 operand load of B-pass
cycle 4 at rank 1), and the ``tri_update`` bench, which now counts the
A-factor reads, catches a fourth. The fifth (survivor 100) lets the sequencer
finish in the cycle of the pair release rather than after it, which loads the
report one cycle earlier. It broke no stated rule at first; the plan now
states the rule that the term keeps (the sequencer goes idle only once the
store has dropped ``pair_ready``), and the ``sequencer`` bench checks it and
fails on that mutant.

Release 1.1
===========

The same nine checks run on the ECO layout of release 1.1 with ``make
eco-own-checks``, which points the release 1.0 targets at the patched copy,
its synthesized netlist, the ECO's results and ``views/release_1_1``. The
reset check reads the ID that the release under test gives it (``+id=``),
since it failed on release 1.1 with ``ID reads 43534902`` while it still
expected release 1.0's. ``make eco-layout-check`` runs the layout check of
``make ci`` on the ECO database, with the floorplan of release 1.0, and so
checks the routed wires' layers too.

.. table:: Figures of release 1.1, run eco1

   ======================  ==============================================  =================================
   figure                  value                                           run
   ======================  ==============================================  =================================
   SLVT share              6.1% of the layout's cells, 19.1% of its        eco1
                           synthesized netlist
   clock-gated flip-flops  98.2% (6,699 of 6,820), both netlists           eco1
   full-load power         12.59 mW standard cells, macros 7.86 mW         eco1, typical
   partial-load power      5.31 mW, 42.2% of full load                     eco1, typical
   idle power              1.40 mW, 11.2% of full load                     eco1, typical
   clk insertion, slow     272.2 to 308.9 ps, mean 295.1, skew 36.7        eco1
   clk insertion, typical  194.7 to 221.2 ps, mean 212.3, skew 26.5        eco1
   clk insertion, fast     149.7 to 172.1 ps, mean 164.5, skew 22.4        eco1
   clock means apart       4.6 ps slow, 2.1 ps typical, 1.2 ps fast        eco1
   scan shift              16 chains of 426 to 427 flip-flops pass         eco1
   reset from X            no control output X after edge 2                both netlists of eco1
   timing views            1.25, 1.31 and 0.40 ps at SS, TT and FF,        eco1, 568 port checks each
                           in both modes
   hand-off constraints    1.35 ps at SS and 0.10 ps at FF (func), 0.43    eco1, 568 port checks each
                           and 0.10 ps (shift); ``own-handoff-sdc-tt``:    release5
                           0.77 ps at TT
   keep-out                square open on M1 to M4 and the implants        ``views/release_1_1``
   layout check            outline, keep-out, macros, pins, 16 chains,     eco1
                           signals on M2 to M7
   ======================  ==============================================  =================================

The routed wires' layers were never read by the layout check before, since
``make ci`` runs it on the placed layout, and the first run on the ECO
database stopped at a method that the database does not have, which fails
the check. It now decodes each wire, passes on the ECO database, and failed
on the nets with wire on M7 when given M6 as the top routing layer.

The bench of release 1.1 checks beat 5 of every report against the model in
all eleven runs. The backpressure run holds the report of pair 0 while pair 1
is searched and pair 2 is stored, three pairs of different powers, and fails
when two reports carry the same power word (design review E1). The reset_core
run resets the core in the search of pair 1 and then checks the report of
pair 0, of other powers (E2). The degenerate case holds a pair of powers 8 and
9, whose fields are both 2 with point 1 as A (E4).

Release 2.0
===========

The same nine checks run on the compact layout with ``make
compact-own-checks``, which points the release 1.0 targets at the patched
copy, its synthesized netlist, the compact flow's results and
``views/compact``, and ``make compact-layout-check`` runs the layout check on
the routed compact database against the compact outline (die and core of
``flow/config_compact.mk``, its utilization target of 66 +- 1% and ratio
1.5 within 2%). The keep-out check reads the compact abstract against the
compact core. ``make ci`` runs the layout check on the placed compact
database.

.. table:: Figures of release 2.0, run compact2

   ======================  ==============================================  =================================
   figure                  value                                           run
   ======================  ==============================================  =================================
   SLVT share              6.6% of the layout's cells, 19.1% of its        compact2
                           synthesized netlist
   clock-gated flip-flops  98.2% (6,699 of 6,820), both netlists           compact2
   full-load power         12.48 mW standard cells, macros 7.86 mW         compact2, typical
   partial-load power      5.24 mW, 42.0% of full load                     compact2, typical
   idle power              1.36 mW, 10.9% of full load                     compact2, typical
   clk insertion, slow     247.9 to 285.6 ps, mean 268.0, skew 37.7        compact2
   clk insertion, typical  174.0 to 203.1 ps, mean 190.5, skew 29.1        compact2
   clk insertion, fast     133.0 to 157.3 ps, mean 146.7, skew 24.3        compact2
   clock means apart       13.5 ps slow, 14.4 ps typical, 13.2 ps fast     compact2
   scan shift              16 chains of 426 to 427 flip-flops pass         compact2
   reset from X            no control output X after edge 2                both netlists of compact2
   timing views            1.31, 1.08 and 0.30 ps at SS, TT and FF,        compact2, 568 port checks each
                           in both modes
   hand-off constraints    0.92 ps at SS and 0.29 ps at FF, in both        compact2, 568 port checks each
                           modes; ``own-handoff-sdc-tt``: 2.65 ps at TT    release5, TT FAILS (open)
                           (hold at ``scan_in[9]``), over the 2 ps limit
   keep-out                square open on M1 to M4 and the implants        ``views/compact``
   layout check            outline, utilization 65.32%, ratio 1.4714,      compact2, placed and routed
                           keep-out, macros, 306 pins on their sides,
                           16 chains, scan enables, signals on M2 to M7
   ======================  ==============================================  =================================

The first run of the layout check on the routed compact database failed:
repair had put inverter pairs on the scan enables of nine clock gates, and
the check followed buffers alone. It now follows inverters too and fails when
their count is odd. It passes on the compact layout and on both earlier
releases, and failed on a copy of the compact database with one inverter
added before the test enable of ``clockgate$_249``.

Release 3.0
===========

The same nine checks run on the grade's layout at its period with ``make
fast-own-checks``, which points the release 1.0 targets at the grade's
patched copy, its netlist, the grade's flow results, ``views/fast`` and
``constraints/fast/func.sdc``. The skew check takes the period from those
constraints, so it holds clk to 40.7 ps, and the power windows count cycles
of the testbench's 814 ps clock (``+period_ns=0.81380``). The hand-off
constraints of the grade are one file a mode and corner, and the check
compares each corner with its own file at SS, TT and FF. ``make
fast-layout-check`` runs the layout check on the routed database against
release 1.0's outline and the grade's utilization target (56 +- 1%), and
``make ci`` runs it on the placed database.

.. table:: Figures of release 3.0, run fast1

   ======================  ==============================================  =================================
   figure                  value                                           run
   ======================  ==============================================  =================================
   SLVT share              14.1% of the layout's cells, 27.3% of its       fast1
                           synthesized netlist
   clock-gated flip-flops  98.2% (6,699 of 6,820), both netlists           fast1
   full-load power         14.16 mW standard cells, macros 8.59 mW         fast1, typical, 814 ps clock
   partial-load power      5.88 mW, 41.5% of full load                     fast1, typical
   idle power              1.50 mW, 10.6% of full load                     fast1, typical
   clk insertion, slow     277.7 to 308.9 ps, mean 295.8, skew 31.1        fast1, limit 40.7 ps
   clk insertion, typical  198.8 to 222.9 ps, mean 212.1, skew 24.0        fast1
   clk insertion, fast     152.5 to 174.7 ps, mean 164.3, skew 22.1        fast1
   clock means apart       19.3 ps slow, 16.6 ps typical, 14.0 ps fast     fast1
   scan shift              16 chains of 426 to 427 flip-flops pass         fast1
   reset from X            no control output X after edge 2                both netlists of fast1
   timing views            0.82, 0.54 and 0.42 ps at SS, TT and FF,        fast1, 568 port checks each
                           in both modes
   hand-off constraints    0.00 ps at SS, TT and FF, in both modes,        fast1, 568 port checks each
                           each corner against its own file
   keep-out                square open on M1 to M4 and the implants        ``views/fast``
   layout check            outline, utilization 55.71%, ratio 1.4769,      fast1, placed and routed
                           keep-out, macros, 306 pins on their sides,
                           16 chains, scan enables, signals on M2 to M7
   ======================  ==============================================  =================================

The hand-off constraints check failed on the grade's first hand-off files, by
2.60 ps at SS (``runs/fast.rst``, Fast1), when the router's timer wrote them:
it broke a tie between two registers at the mean arrival the other way than
OpenSTA does. The grade's files are now written by OpenROAD's timer, and the
check passes with no gap. The earlier releases' hand-off constraints are
written as before.

Release 3.1
===========

``make fast-lp-own-checks`` runs the nine checks of release 3.0 on the
recovered layout, with ``views/fast_lp`` and release 3.0's constraints, and
a tenth of its own. ``own-port-arrival`` (``port_arrival.tcl``,
``port_compare.py``) holds release 3.1 to release 3.0 for a chip built
around it. In one OpenROAD session for each of SS, TT and FF it extracts the
routed wires, reads the functional constraints and takes the port registers
of each clock: the flip-flops on a timing path from a functional input or to
a functional output, clock and scan ports left out. Their mean arrival,
midway between early and late as the sign-off's helper computes it, must lie
within 5 ps of release 3.0's, and every block pin must equal release 3.0's in
name, direction, layer and rectangle. The reference is
``fast_lp/release_3_0_ports.txt``, which ``make port-arrival-reference``
writes from release 3.0's routed layout. ``make port-arrival-selftest`` moves
``irq`` by one track in a copy of release 3.0's DEF and passes only when the
check fails on that pin and nothing else; it did, and release 3.0 against
its own table passed with no difference. Port-register counts may differ
between the releases, since synthesis draws other logic; release 3.1 has 175
on clk against release 3.0's 172, and 81 on axil_clk in both.

``make breakdown`` (``fast-breakdown``, ``fast-lp-breakdown``) is no check
but a record: ``layout_breakdown.tcl`` sorts the cells by class, follows each
chain of hold buffers to its endpoint and times hold at the three corners in
both modes, one session each, and ``power_breakdown.tcl`` splits the own
power runs by group, kind, unit and part of the clock network. Each fails
when an input is missing or its totals disagree with the power report; both
were seen to fail, on a placed DEF without hold buffers and on a missing or
misscoped activity file.

.. table:: Figures of release 3.1, run lp3

   ======================  ==============================================  =================================
   figure                  value                                           run
   ======================  ==============================================  =================================
   SLVT share              18.4% of the layout's cells, 28.6% of its       lp3
                           synthesized netlist
   clock-gated flip-flops  98.2% (6,696 of 6,820)                          lp3
   full-load power         11.96 mW standard cells, macros 8.59 mW         lp3, typical, 814 ps clock
   partial-load power      5.06 mW, 42.3% of full load                     lp3, typical
   idle power              1.43 mW, 11.9% of full load                     lp3, typical
   clk insertion, slow     288.1 to 317.9 ps, mean 306.7, skew 29.9        lp3, limit 40.7 ps
   clk insertion, typical  204.6 to 228.3 ps, mean 220.0, skew 23.7        lp3
   clk insertion, fast     156.9 to 177.2 ps, mean 170.4, skew 20.3        lp3
   clock means apart       8.2 ps slow, 8.9 ps typical, 8.5 ps fast        lp3
   scan shift              16 chains of 426 to 427 flip-flops pass         lp3
   reset from X            no control output X after edge 2                both netlists of lp3
   timing views            0.68, 0.51 and 0.36 ps in the functional mode   lp3, 568 port checks each
                           at SS, TT and FF; in shift 0.68 ps at SS and
                           FAILS at TT and FF (2.27 and 3.07 ps)
   hand-off constraints    0.00 ps at SS, TT and FF, in both modes,        lp3, 568 port checks each
                           each corner against its own file
   pins and port arrival   306 pins equal; port-register means within      lp3
                           1.6 ps of release 3.0's at SS, TT and FF
   keep-out                square open on M1 to M4 and the implants        ``views/fast_lp``
   layout check            outline, utilization 49.47% against the target  lp3, placed and routed
                           of 49 +- 1%, the rest as release 3.0
   ======================  ==============================================  =================================

The timing views of the shift mode, as handed off with release 3.1, missed
the flat block at TT and FF at one port, ``m_rpt_tready``, by 2.27 and
3.07 ps on the pessimistic side. Release 3.1.1 found the cause and reissued
the views (below).

Release 3.1.1
=============

Release 3.1.1 reissues the timing views of all five releases from their
unchanged layouts and adds the chip-level read. The shift views of release
3.1 asked 4.73 ps more hold at TT for a rising ``m_rpt_tready`` than the
flat block, at every slew of the table. The port reaches the OAI22 before
``u_report_tx.tvalid_q`` on B1, through its input buffer, and on A2,
through an OAI321, and its early path runs on through two delay cells of
the hold repair (HB2xp67, HB1xp67) into the flip-flop's data pin. The
router's timer, which writes the views, takes the inputs of a gate that
carry one signal as switching together, which in the writer shortened the
path through B1. Reading the kit's clock gates without their enable
condition did not move the figure, and neither did the slew at which the
check reads the table, since the offset was the same at every index point.
With the hold chain or the B1 arc disabled, the writer and the flat block
agreed, and with the inputs timed one by one (``VIEW_SEPARATE_INPUTS=1``,
``tools/README.rst``) the view gives the flat block's 143.76 ps. The same
cause moved ``s_chan_tvalid`` and ``m_rpt_tready`` in the other releases by
up to 1.31 ps, so all thirty timing views were reissued (commit e0ecd5b). The
abstracts did not change.

.. table:: Timing views against the flat block after the reissue, largest gap at SS, TT and FF, ps (run views1)

   =======  ==================  ==================  ==================
   release  SS                  TT                  FF
   =======  ==================  ==================  ==================
   1.0      0.86                0.61                0.36
   1.1      0.86                0.62                0.36
   2.0      0.54                1.08                0.29
   3.0      0.81                0.54                0.42
   3.1      0.68                0.51                0.36
   =======  ==================  ==================  ==================

Each figure holds for both modes. Before the reissue the largest gaps were
1.27 ps (1.0), 1.31 ps (1.1 and 2.0), 0.82 ps (3.0) and 3.07 ps (3.1).

.. table:: Chip-level read of the committed views, run chipread1

   =======  =====================  =========  ==========  ================  ===========  ======
   release  route: violations,     bumps on   setup SS,   hold SS / FF,     ports timed  result
            overflow, opens        own strap  func (ps)   both modes (ps)
   =======  =====================  =========  ==========  ================  ===========  ======
   1.0      0, 0, 0                16 of 16   71.73       15.63 / 5.16      284 of 302   PASS
   1.1      0, 0, 0                16 of 16   56.69       15.95 / 5.40      284 of 302   PASS
   2.0      0, 0, 0                14 of 14   82.69       33.44 / 16.43     284 of 302   PASS
   3.0      0, 0, 0                16 of 16   62.75       17.77 / 6.70      284 of 302   PASS
   3.1      0, 0, 0                16 of 16   48.51       20.28 / 10.11     284 of 302   PASS
   =======  =====================  =========  ==========  ================  ===========  ======

The router reached all 304 signal pins of each abstract and the monitor
stand-in's eight, so the abstracts' whole-die obstruction on each pin's
layer does not keep a router from the pins, and the abstract writer was left
as it is. A trial that cut each pin and one track around it out of the
obstruction made both routers fail on release 3.1's abstract, and two
tracks passed (``runs/release_3_1_1.rst``). The selftest saw the route step
fail on the moved pin (overflow 2, three violations), the keep-out step on
the covered square (36 violations at the monitor, the M1 to M4
obstructions over the square), the supply step on the bump off its strap,
and the timing step on the missing port. In shift, setup keeps at least
2,719 ps in every release.

Release 3.2
===========

Release 3.2 adds spare cells to release 3.1's layout, so its own checks add
the spare check, and the checks that count flip-flops learn to leave the
spares out.

Spare check
-----------

``scripts/spare_check.tcl`` (``make own-spares``, in release 3.2's own checks
and in CI on the placed layout) reads the layout and the group's settings
(``SPARE_GROUP``, ``SPARE_GROUP_EXTRA`` and ``SPARE_EXTRA_EVERY`` in
``flow/config_fast_spare.mk``, read by make, so there is no second list). It
prints the count, area and leakage at TT of each kind, every group's centre
(the mean of its cells' centres) and the largest Manhattan distance from a
logic cell to the nearest centre, with the cell that sets it. Logic cells are
all standard cells but spares, taps, fill, decap and ties. It fails on a
group without one of its kinds (or a fourth group without its clock gate), a
spare that is not in the mix, a spare output on a net, a spare input off its
group's tie net or a clock pin off the low one, a tie cell on the wrong net,
and a distance over 20 um.

.. table:: Spare check on release 3.2 (run spare1)

   ===================================  =======================  =======================
   figure                               placed                   routed
   ===================================  =======================  =======================
   groups, spare cells                  41, 708                  41, 708
   share of the standard cells          1.5% of 46,275           1.4% of 49,221
   spare area                           87.17 um²                87.17 um² (1.3%)
   largest distance to a group          19.60 um                 19.62 um
   spare leakage at TT                  0.588 uW                 0.588 uW (0.79%)
   result                               PASS                     PASS
   ===================================  =======================  =======================

The leakage of each spare is the timer's power of that instance at TT, which
follows its tie levels (a NAND2x1 with both inputs low reads 377.9 pW, as the
Liberty's state does), against the block's standard-cell leakage in the same
session.

``make fast-spare-spare-selftest`` (in CI) writes bad layouts from the good
one with ``scripts/spare_bad_inputs.py`` and requires each to fail for its
own reason, and the good one to pass:

.. table:: Bad inputs of the spare check

   ==================  ==========================================  ============================================
   bad input           change                                      failure
   ==================  ==========================================  ============================================
   missing kind        ``spare_g01`` without its XOR2              missing kind: spare_g01 has 0 of 1 xor2
   connected output    ``spare_g02_nand2_0`` Y on a net            connected output
   far group           the group whose move strands a cell the     distance over 20 um (34.2 um)
                       farthest, moved 30 um
   renamed flip-flop   ``spare_g00_dff_0`` under another name      the scan check: off chain; the clock-gating
                                                                   check: clock through a tie cell
   ==================  ==========================================  ============================================

Flip-flop counts
----------------

A spare flip-flop is on no chain and its clock pin is tied low until a change
uses it. The scan check now also counts flip-flops: every one must lie on a
chain, and the spares (``spare_g*``) are left out and counted apart (release
3.2: 6,820 of 6,820 on a chain, 82 spares left out). The clock-gating share
leaves out the spare flip-flops whose clock pin is still on their group's low
tie (98.2%, 6,696 of 6,820). The SLVT share, the cell count, the cell area and
the power include the spares. The scan check's new count was run on the
routed layouts of releases 1.0 to 3.1 (run release10's build) and found every
flip-flop on a chain, with no spare. The layout check
(``scripts/check_layout.tcl``) leaves a spare flip-flop or clock gate out of
its chain and scan-enable checks while its clock pin is on its group's low
tie, and counts it apart (82 in release 3.2); a spare that a change uses is
checked as any other flip-flop.

Equivalence and RTL checks on the spares
----------------------------------------

The sign-off's equivalence and RTL checks met unread flip-flops clocked from
a tie cell for the first time in release 3.2. Both passed on the first run
(run spare1): the equivalence check in 192 s and the RTL check in 924 s, with
the same notes as release 3.1. The project's own equivalence run of the
placed netlist against the RTL passed as well, with the spares among the
candidate's dropped instances.

Port budgets against the chip-level read
----------------------------------------

``make own-budget-arrival`` (in release 3.2's own checks, in place of the
comparison with the project's constraints) times release 3.2's hand-off
constraints on the hand-off DEF and parasitics, without their input
drivers, and the chip-level read of the committed views, port by port at SS
and FF in both modes, each side in a session of its own, and fails where a
port's slack differs by more than 2 ps. Both count from the mean clock
arrival at the registers, so they differ only by the views' own error: 0.88
ps at SS and 0.56 ps at FF (run spare1). ``make fast-spare-budget-selftest``
writes hand-off constraints against the reference register on the same
layout and sees the check fail on the gaps alone (30.57 ps at SS, 15.67 ps
at FF). The hand-off constraints no longer equal the project's constraints,
which count from the reference register, so the comparison with them
(``own-handoff-sdc``) is left out for release 3.2.

The chip-level read's selftest (``make chip-read-selftest``, in CI) gains a
fifth bad input: the routed top of the bump test with an M8 VDD strap across
the block (``scripts/chip_bad_top.py``). The supply step fails on it with
``FAIL supply: VDD wire ... of the top runs over the block``, and a case
that names its expected FAIL line fails the selftest if it fails for another
reason. Release 3.2's read passes (clean route, 16 bumps on their straps,
setup 66.6 ps at SS, hold 10.2 ps at FF).

Metal-only trial
----------------

The trial's checks (``make trial-checks``) are the sign-off's frozen,
equivalence, timing and electrical checks on
``signoff/csi_engine_fast_spare_trial.toml``, each in a run of its own with
its own output folder, and the own scan and port-arrival checks on the
trial's layout and chain order (``runs/trial_3_2.rst``). The mapping checks
itself by simulation: every register that the change names must take the
next-state function that the change description gives, and every other
register input, macro input and output port must keep its function. ``make
trial-map-selftest`` sees it fail on a gate that reads the wrong polarity and
on a register input that a change moves without saying so.

Control endpoints
-----------------

``scripts/control_endpoints.tcl`` (``make fast-spare-control-endpoints``)
lists the data pins of the control units' core-domain registers with less
than 50 ps of setup at SS on the routed layout, for the integration manual.
The leakage recovery reports the slack of those endpoints before and after
its swaps, and fails no run by it; in run spare1 no endpoint lost slack.

Releases 1.0.1 and 3.2.1
========================

Releases 1.0.1 and 3.2.1 carry the core reset's event mend, and their
patched copies of the top-level testbench (``eco/reset_events_bench.patch``,
applied after ``eco/reset_events.patch``) add the run ``reset_events``, the
twelfth. The sign-off's bench, gate-level, coverage and mutant checks run it
on both levels, and CI runs the bench checks of both (``make eco2-ci``,
``make metal-eco-ci``).

Core reset at an event
----------------------

The run commits a configuration of the case ``short`` with IRQ_ENABLE = 3,
and for each check clears STATUS, asserts rst_n for five edges with edge 0
either on an axil_clk edge or between two, and reads STATUS[1:0] and irq 40
cycles after the release. A check that misses prints ``MISS`` and the run
goes on, so that one run names every miss, and ends with BENCH FAIL.

.. table:: Checks of the reset_events run, each with edge 0 on and off an axil_clk edge

   ==========================================  ======================================================
   check                                       case
   ==========================================  ======================================================
   REPORT_SENT set                             the last report beat waits with m_rpt_tready low,
                                               which rises for edge 1, where the beat is taken
   REPORT_SENT clear                           m_rpt_tready rises for edge 2, where m_rpt_tvalid is
                                               already low and the beat is not taken
   CHAN_ERROR set, pair start                  20 beats of a pair are stored and a pair start is
                                               taken at edge 0, so the ingest discards at edge 1
   CHAN_ERROR set, pair start with TLAST       as above, with TLAST on the pair start, so that both
                                               pairs are discarded at edge 1
   ==========================================  ======================================================

Without the mend the run fails on both trees with three misses, all with
edge 0 between axil_clk edges: REPORT_SENT set, and both CHAN_ERROR checks
(STATUS[1:0] 00 and irq 0 where 01 or 10 and 1 are expected). With edge 0
on an axil_clk edge both bits are set without the mend too. With the mend
all eight checks pass, in Verilator and in the four-state simulator, and the
twelve runs of each release take 10.4 s (1.0.1) and 9.9 s (3.2.1) together.
Seven variants of the mended lines were each killed by the run: the two
faults, ``sent_q`` or ``chan_error_event`` held at 1 in the reset,
``sent_q`` taking its running next state in the reset, ``sent_first_q``
taking ``last_taken`` in the reset, and ``chan_error_event`` taking
``discard_step[0]`` alone. The two REPORT_SENT clear checks and the TLAST
variant were added because three of these variants passed the other checks.

Taken spares
------------

In release 3.2.1 six spares carry the mend, so the spare check reads the
list of taken spares that the mapping writes (``SPARES_TAKEN``). A taken
spare must drive a net and is left out of the tie and open-output rules;
every other spare is held to them as in release 3.2, and the group kinds,
counts and reach are checked on every spare. The spare map marks taken
cells. ``make fast-spare-spare-selftest`` adds a bad input: release 3.2's
layout with ``spare_g03_nand2_0`` listed as taken, which must fail with
``taken spare: spare_g03_nand2_0 drives no net``.

Not covered
===========

* Power is read at the typical corner only, without glitches, and from one
  window of each run. The SRAMs' power is left out, as the targets ask.
* The clock-tree check does not judge clock slew, which the sign-off command
  checks.
* The scan check shifts only. Capture, and the test coverage of the chains,
  are not simulated.
* The hand-off constraints are compared only in OpenSTA. The own checks
  compare them at SS and FF; ``make own-handoff-sdc-tt`` (and, for the other
  releases, ``make eco-own-checks OWN_CHECK_LIST=handoff-sdc-tt`` or
  ``make compact-own-checks OWN_CHECK_LIST=handoff-sdc-tt``) compares them at
  TT. At TT, first run at release5, releases 1.0 and 1.1 agree within 1.28
  and 0.77 ps, and release 2.0 FAILS: the hold slack of ``scan_in[9]``
  differs by 2.65 ps in both modes. The hand-off constraints name one
  reference register for all corners, and at TT the register nearest the
  mean arrival of release 2.0's tree is another one. This miss stands open;
  the hand-off constraints of release 2.0 are as its sign-off ran them.
  Release 3.0's own checks compare SS, TT and FF, each corner against its
  own file. The comparison is made with the project's constraints in
  OpenSTA, the timer that wrote release 3.0's files, so it cannot show how
  another timer breaks a tie between registers at the mean arrival.
* The keep-out check reads the abstract. The chip-level read places and
  routes a stand-in of the monitor in the square, not its real layout, and
  checks no DRC beyond the router's own.
* The chip-level read routes with the project's router, times SS and FF
  without top-level wire parasitics, and names a missing access point only
  in OpenROAD's wording; the project's router reports such a pin as a
  routing violation.
* Release 3.2's trial ran the sign-off's frozen, equivalence, timing,
  electrical, routing and structure checks, not its DRC, LVS, power, IR
  drop, bench or gate-level simulation, and the bench has no test of
  PAIR_DISCARDED; the trial's function is not released.
* Release 3.2's hand-off constraints count from the mean arrival and are
  compared with the chip-level read, not with the project's constraints,
  which count from the reference register.
* The unit activity checks count reciprocal square roots, entry clocks and
  operand loads in each slot, not the cycle of each within the slot.
* The reset check applies both resets together from X. Each reset alone, in
  mid-traffic, is tested by the bench's runs on the RTL and, through the
  sign-off command, on the netlists.
