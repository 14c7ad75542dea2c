===================================
Release 3.0: the 1,228.80 MHz grade
===================================

Release 3.0 runs release 1.1's function at a core clock of 813.80 ps and a
register clock of 1,627.60 ps in release 1.1's footprint. ``doc/plan.rst``,
section Release 3.0, gives the budget and the settings. Every run here used
eight threads for the flow.

.. table:: Runs of release 3.0

   ==========  ==============  ================================================================
   run         commit          what it decided
   ==========  ==============  ================================================================
   fast0       87cbee0         the trial: release 1.1's RTL synthesized at the new periods,
                               placed and routed globally with release 1.1's settings; no
                               endpoint fails, so no unit needs a pipeline stage
   fast1       87cbee0         the grade's first layout, with its own utilization target and
                               the array's blockages; routed with no overflow, sign-off PASS,
                               whole and at the release bars, with the configuration and
                               hand-off writer of 8ab960c
   check2      87cbee0         the grade's flow scripts leave the layouts of releases 1.0 to
                               2.0 byte for byte
   ==========  ==============  ================================================================

Fast0: the trial
================

``make fast-trial`` and ``make fast-trial-grt`` synthesize the sources of
release 1.1 (``build/eco1/src``) against ``constraints/fast/func.sdc`` and lay
the netlist out with ``flow/config.mk``, release 1.1's settings, through
placement, the clock tree and global routing, scan flip-flops, clock gates,
OCV and uncertainty in. ``make fast-trial-paths`` groups the setup endpoints
under a slack threshold by unit and by the stage that limits each
(``scripts/path_groups.tcl``).

.. table:: The trial, stage by stage

   ======================================  ====================================
   stage                                   figure
   ======================================  ====================================
   synthesis                               45,192 cells, SLVT 26.9%, 6,820
                                           flip-flops, 98.2% gated
   global placement, ideal clocks          worst setup -0.5 ps (one endpoint,
                                           before sizing)
   placement, ideal clocks                 no failing endpoint; 419 within 40.7 ps
   starting utilization                    55.63%, which the layout check of
                                           release 1.0 (54 +- 1%) fails
   clock tree and repair                   clk skew 29.7 ps, setup +17.9 ps,
                                           4,243 hold buffers
   global route and repair                 no overflow, fullest gcell 90%,
                                           setup +12.5 ps; 413 endpoints within
                                           40.7 ps, none failing
   ======================================  ====================================

The table of ``doc/plan.rst`` (Release 3.0, Timing budget) gives the
endpoints within 5% of the period by unit. At placement the stages that
limit them are the multipliers of the lanes, the Gram unit, the triangular
update and the channel power sums, and a few carry chains and control
decodes. With the clock tree in, every one of them is limited by launch skew:
the launch register's clock comes 33 to 79 ps after the capture register's,
derates included, on another gated branch. The worst, at global route:

::

   +12.5 ps  u_gram.g_pair[0].u[48] -> u_gram.g_pair[0].re_high[1][11]
             launch 315.5 ps behind u_operand_gate and clockgate$_255,
             capture 278.2 ps behind u_product_re_gate and clockgate$_187;
             a fan-out buffer, three OR stages, eight full adders in a chain,
             728.7 ps of data

Synthesis at 813.80 ps maps the same RTL with faster and larger cells than at
904.22 ps (SLVT 26.9% against 19.1%, cells with taps 7,075.6 against
6,951.3 um²), and the paths that reached 806 ps of data at the old clock
(release 2.0's worst, run compact2) come out near 730 ps. The plan's estimate
of about 625 ps of data at 40.7 ps of skew assumed those paths as they were;
the clock-reconvergence credit (11.5 ps on the path above) and the lower
skew of most pairs leave the rest. No group needed an RTL change, so the RTL
of the grade is release 1.1's with the ID changed, frozen at commit 87cbee0.

The trial also went on to detailed routing (``make fast-trial-route``), where
the leakage recovery stopped the flow: it ended with the worst setup slack
1.2 fs under its start (20.0049 against 20.0037 ps), though no swapped cell
lay on that path. Its last check now holds the floors to 0.01 ps
(``flow/vt_recovery.tcl``), which changes no swap.

Fast1: the first layout
=======================

``make fast-route`` on the grade's own settings (``flow/config_fast.mk``):
release 1.0's with the grade's constraints, a utilization target of 56% and
release 2.0's partial blockages over the array's pin channels (40%) and band
(75%). The blockages held the channels at 22 to 29% of their rows and the band
at 45%, against 36 to 57% and 59% in the trial, and the region east of the
array at 60.4% (trial 57.2%). The fullest gcell of the global route fell from
90% to 89%.

.. table:: The first layout, stage by stage

   ======================================  ====================================
   stage                                   figure
   ======================================  ====================================
   synthesis of the patched RTL            45,285 cells, SLVT 27.3%
   global placement, ideal clocks          worst setup +7.6 ps
   starting utilization                    55.71%, layout check passes
                                           (56 +- 1%)
   clock tree and repair                   setup +18.2 ps, 3,558 hold buffers
   global route and repair                 no overflow, setup +11.8 ps,
                                           786 hold buffers
   detailed route                          two metal-spacing reports between the
                                           M4 obstructions of facing channel
                                           macros, as in release 1.0
   leakage recovery                        setup 14.9 to 15.5 ps, hold 6.6 to
                                           6.7 ps, SLVT 13,224 to 7,452 cells
   ======================================  ====================================

With that layout the grade's design file, the IR-drop sources and the hand-off
constraints were settled in two steps, each a run of the whole sign-off on
the same layout. The first gave each SRAM 1.5 mW x 40/36 less release 1.0's
Liberty figures scaled by 40/36, but a macro's leakage (0.129 mW) does not
scale, and the workload at 813.80 ps gave the least-used instances 0.145 and
0.337 mW, so that they drew 1.653 mW instead of 1.667. The configuration now
adds 1.522 and 1.330 mW (``signoff/csi_engine_fast.toml``), and the second
whole run is the one recorded. The own hand-off constraints check then failed
at SS:

::

   handoff_sdc func_SS: 568 port checks, largest gap +2.60 ps (setup at s_chan_tdata[17]), limit 2.0 ps
   FAIL handoff_sdc func_SS

The router's timer, writing the SS file with that corner alone, named
``u_tri_update.product_ir_low[21]`` as the register nearest the mean arrival
of clk, where the project's constraints in OpenSTA name
``u_tri_update.fac_write_data[44]``. Both lie within 0.03 ps of the mean
(277.81 ps), but their late arrivals are 299.48 and 302.08 ps, and a setup
budget counts from the late one. The grade's hand-off constraints are now
written by OpenROAD's timer from the DEF (``HANDOFF_SDC_TIMER``), on the same
sequential Liberty as the check, and agree with the project's at every corner
with no gap.

Sign-off
--------

.. table:: Sign-off of fast1

   =============================  ==================================================================
   run                            verdict
   =============================  ==================================================================
   whole sign-off (--record)      SIGNOFF PASS csi_engine_fast: 29 passed; not applicable: frozen,
                                  antenna, levels, faults, record (33 min 37 s, beside other runs)
   release bars (--release)       SIGNOFF PASS csi_engine_fast: 30 passed; not applicable: frozen,
                                  antenna, levels, faults (21 min 25 s); nothing open, the record
                                  check within 2% of the rows just written
   own checks                     all nine passed (``make fast-own-checks``), the hand-off
                                  constraints after the change above
   layout check, routed           passed (``make fast-layout-check``)
   equivalence, placed netlist    EQUIVALENT (``make fast-equivalence``)
   =============================  ==================================================================

Before and after
================

.. table:: Release 1.1 (run eco1) against release 3.0 (run fast1)

   ======================================  ======================  ======================
   figure                                  release 1.1             release 3.0
   ======================================  ======================  ======================
   core clock period                       904.22 ps               813.80 ps
   setup, func, SS / TT / FF               +22.1 / +204.4 /        +21.1 / +150.7 /
                                           +270.9 ps               +207.2 ps
   setup, shift, SS / TT / FF              +2,294.0 / +2,350.5 /   +2,296.3 / +2,350.1 /
                                           +2,380.0 ps             +2,381.7 ps
   hold, func and shift, SS / TT / FF      +25.3 / +16.6 / +9.3    +24.4 / +14.6 / +6.6
                                           ps                      ps
   synthesized cells                       43,785                  45,285
   placed cells, with trees                52,021                  53,021
   flip-flops                              6,820                   6,820
   starting utilization                    54.03% (release 1.0's   55.71%
                                           floorplan)
   sign-off utilization                    64.3%                   64.7%
   routed, core / east of the array        60.4% / 60.4%           61.0% / 64.0%
   wire length                             290,399 um              286,409 um
   clk skew, SS / TT / FF                  36.7 / 26.5 / 22.4 ps   31.1 / 24.0 / 22.1 ps
   clk skew limit (5% of the period)       45.2 ps                 40.7 ps
   static IR drop, VDD / VSS               1.91% / 2.29%           1.98% / 2.31%
   SRAM power for IR drop                  1.5 mW per macro        1.667 mW per macro
   sign-off workload power                 33.63 mW                37.53 mW
   full load, standard cells (TT)          12.59 mW                14.16 mW
   partial load, of full                   5.31 mW, 42.2%          5.88 mW, 41.5%
   idle, of full                           1.40 mW, 11.2%          1.50 mW, 10.6%
   SLVT share, layout / synthesis          6.1% / 19.1%            14.1% / 27.3%
   gated flip-flops                        98.2% of 6,820          98.2% of 6,820
   scan chains                             426 to 427 flip-flops   426 to 427 flip-flops
   latency of a report                     release 1.1's cycles    the same cycles, 10%
                                                                   less time
   subband_hypothesis_cycles               16.151                  16.151
   ======================================  ======================  ======================

The grade gives up 1.0 ps of setup at SS and 2.7 ps of hold at FF against
release 1.1, at a clock 11.1% faster. Its cells are larger (cell area with
taps 7,086.8 against 6,951.3 um²) and more of them stay SLVT after the
leakage recovery, since fewer paths keep the recovery's 40 ps of margin.
The power rises with the clock and the larger cells, and the partial and idle
ratios fall a little, since the clock tree's share of each rises less than
the logic's. Release 1.1's figures are those of run eco1 (``runs/eco1.rst``).

Worst paths
===========

From the sign-off's timing reports of fast1 (``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt``). Clock arrivals are at the register clock pins;
for a port path the launch is the arrival of the reference register that the
budget counts from.

::

   setup, func, SS
   21.1 ps  u_gram.g_pair[0].v[17] -> u_gram.g_pair[0].im_low[0][23]
            launch 301.3 ps, capture 254.6 ps; 712.3 ps of data
   24.8 ps  u_gram.g_pair[1].v[50] -> u_gram.g_pair[1].re_low[1][20]
            launch 301.0 ps, capture 246.8 ps; 701.6 ps of data
   25.2 ps  u_gram.g_pair[0].v[25] -> u_gram.g_pair[0].im_high[0][11]
            launch 303.2 ps, capture 248.3 ps; 693.3 ps of data

   hold, func, FF
    6.6 ps  s_axil_wdata[11] -> u_regs.write_data_q[11]
            budget from 158.9 ps, capture 178.9 ps; port buffer and hold buffers
    8.7 ps  scan_in[13] -> u_tri_update.l_b0a1_re[13] (SI)
            budget from 145.8 ps, capture 171.2 ps
    9.0 ps  u_gram.entry_c00_re[3] -> u_tri_update.c01_re[5]
            launch 146.0 ps, capture 172.5 ps

The setup paths are the Gram unit's entries, as in release 2.0: the products
of the operand registers summed through a carry chain of full adders, each
launched 47 to 55 ps after its capture on another gated branch. The limiting
stage is that carry chain, which synthesis at 813.80 ps shortened from about
800 to about 700 ps of data. The hold paths are the AXI4-Lite write data and
a scan input, whose budgets count from a register on the register or core
tree, and a short link between two units, each padded by the repair to the
10 ps margin at global routing and left a few picoseconds under it by the
extracted wires.

Check2: releases 1.0 to 2.0 unchanged
=====================================

A fresh clone of commit 87cbee0, with the flow scripts and Makefile of the
grade (the constraints and periods passed to the flow by name, the leakage
recovery's 0.01 ps floor, the hand-off writer for one corner), built the
routed layouts of releases 1.0, 1.1 and 2.0 into an empty build folder
(``make route eco-layout compact-route``, four threads, 31 min 30 s). All
three ``6_final.def`` equal those of run release5 byte for byte (``cmp``).
The later changes to the hand-off writer act only where ``HANDOFF_SDC_TIMER``
asks, which the grade alone sets.

Release6 and release7: the four releases from fresh clones
==========================================================

``make signoff`` from a fresh clone of commit 84d0f18 beside the lock, with an
empty build folder, ``THREADS=8`` and ``SIGNOFF_FLAGS``,
``ECO_SIGNOFF_FLAGS``, ``COMPACT_SIGNOFF_FLAGS`` and ``FAST_SIGNOFF_FLAGS``
all ``--release`` (run release6), ran its streams two at a time. The streams
of releases 2.0 and 3.0 took both slots, and the chain of releases 1.0 and
1.1 waited for one of them, so the chain alone was started at 21:30 in a
second fresh clone (commit f331bd5, which differs from 84d0f18 only in the
number of slots, ``make signoff-1.x`` with the same settings, run release7),
and release6 was stopped once its two streams had passed, when it began the
chain again. Commit f331bd5 starts the three streams at once. Release6 ran
beside CI and release7 for most of its time, at a lower priority from 21:32.

.. table:: Release6 and release7

   ===========  ==========  =====================================================  =========
   release      run         result                                                 ended
   ===========  ==========  =====================================================  =========
   2.0          release6    SIGNOFF PASS csi_engine_compact: 30 passed; not        22:35,
                            applicable: frozen, antenna, levels, faults; own       1 h 42 min
                            checks and layout check passed
   3.0          release6    SIGNOFF PASS csi_engine_fast: 30 passed; not           22:43,
                            applicable: frozen, antenna, levels, faults; own       1 h 49 min
                            checks and layout check passed
   1.0          release7    SIGNOFF PASS csi_engine: 30 passed; not applicable:    22:36,
                            frozen, antenna, levels, faults; own checks passed     1 h 6 min
   1.1          release7    SIGNOFF PASS csi_engine_eco1: 31 passed; not           23:33,
                            applicable: antenna, levels, faults; own checks and    2 h 3 min
                            layout check passed                                    with 1.0
   ===========  ==========  =====================================================  =========

The routed DEFs of releases 1.0 and 2.0 equal those of run release5, and
release 3.0's equals fast1's, byte for byte (``cmp``), and every committed
abstract and timing view was rebuilt byte for byte (the sign-off's rebuilt
check). Release 1.1's ECO layout equals release5's too. The two clones
together took from 20:53 to 23:33 on this machine (2 h 40 min), release7
alone 122 min for the chain of releases 1.0 and 1.1, with CI run beside them
once; the three streams of commit f331bd5 would run the same work at once.
