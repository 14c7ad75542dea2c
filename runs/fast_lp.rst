=================================================
Release 3.1: power and area recovery of the grade
=================================================

Release 3.1 is release 3.0's RTL and constraints, synthesized and laid out
afresh for less standard-cell power and area, with release 3.0's pins and
port-register clock arrival. ``doc/plan.rst``, section Release 3.1, gives the
plan and the settings. The flows ran at three or four threads beside each
other, the deciding layouts at six.

.. table:: Runs of release 3.1

   ==========  ==============  ================================================================
   run         commit          what it decided
   ==========  ==============  ================================================================
   trial       10eff3e         the breakdown of release 3.0's routed layout (run fast1 rebuilt
                               byte for byte)
   s-series    10eff3e         synthesis settings by the synthesis estimate: narrow cells only
                               with high effort, gates of up to 64 bits
   x1 to x5    10eff3e         settings judged at global route with the three workloads: an
                               ICGx1 of 64 bits raises idle power (x5)
   j, r1-r5    10eff3e         gate cell and bits, latency targets, scan order by gate, delay
                               cells for hold: ICGx3 of 64 bits and chains by gate kept
   lp1, lp2    10eff3e         first routed layouts; placement moved 127 pins (lp1), so all pins
                               are placed from release 3.0's table (lp2)
   lp3         337e883         the release layout, with latency targets at SS and FF: sign-off
                               PASS, goals met
   check3      337e883         the routed DEFs of releases 1.0 to 3.0 unchanged byte for byte
   release8    f08790a         all five in one make signoff: out of memory with four whole
                               sign-offs at once; they now take turns
   release9    b18c1f0         all five in one make signoff, the sign-offs one at a time
   ==========  ==============  ================================================================

The experimental runs used copies of the settings outside the repository and
the committed scripts of their time; what they decided went into
``tools/synth.tcl`` (commit ad62564) and the flow scripts and
``flow/config_fast_lp.mk`` (commit ce1dba5).

Trial: where release 3.0's power goes
=====================================

``make fast-breakdown`` (``scripts/layout_breakdown.tcl``,
``scripts/power_breakdown.tcl``) read release 3.0's routed layout, rebuilt
byte for byte at commit 10eff3e, with the activity and parasitics of the own
power runs. The totals equal the own power table (14.159, 5.880 and 1.501
mW) and the sign-off's cell area (7,664.01 um²). The layout script times hold
at FF, TT and SS in both modes, one corner a session, in OpenROAD on the
flow's parasitics, where setup at SS reads +16.1 ps against the sign-off's
+21.1 ps and hold at FF +6.9 ps against +6.6 ps.

.. table:: Standard-cell power of release 3.0 by group and kind (mW, TT)

   =======================================  ========================  ========================  ========================
   group (internal / switching / leakage)   full load                 partial load              idle
   =======================================  ========================  ========================  ========================
   clock network                            2.57 (1.26/1.31/0.00)     1.57 (0.77/0.79/0.00)     1.02 (0.46/0.56/0.00)
   flip-flops                               3.97 (3.29/0.67/0.01)     1.55 (1.32/0.23/0.01)     0.42 (0.42/0/0.01)
   combinational                            7.61 (3.10/4.43/0.08)     2.76 (1.07/1.62/0.07)     0.06 (0/0/0.06)
   all standard cells                       14.16                     5.88                      1.50
   clock tree above the gates (95 cells)    0.81                      0.81                      0.81
   clock gates (759)                        0.39                      0.21                      0.07
   clock tree below the gates (958)         1.37                      0.55                      0.14
   flip-flop clock pins (in flip-flops)     2.03                      0.84                      0.42
   =======================================  ========================  ========================  ========================

.. table:: Full-load power of release 3.0 by unit and class (mW, TT)

   ==========================================  ==========  =========  ======
   unit or class                               full load   partial    idle
   ==========================================  ==========  =========  ======
   u_beam_proj                                 5.06        1.61       0.02
   u_gram                                      3.02        1.27       0.07
   clock tree of the flow                      2.19        1.36       0.95
   u_tri_update                                1.88        0.61       0.09
   repair buffers of the flow                  1.02        0.45       0.01
   hold buffers                                0.24        0.10       0.00
   u_chan_store                                0.20        0.12       0.27
   the other units, SRAM wrappers and scan     0.55        0.36       0.09
   ==========================================  ==========  =========  ======

The flattened logic carries no hierarchy in its cell names, so each cell
counts to the unit of the registers, SRAMs or gates that it feeds; the clock
gates to the unit of the flip-flops behind them.

.. table:: Cells of release 3.0 by class

   ==============================================  ======  =========
   class                                           cells   area um²
   ==============================================  ======  =========
   flip-flops                                      6,820   2,488.7
   combinational logic and ties                    36,947  4,248.1
   clock gates (605 inferred, 154 in the RTL)      759     199.2
   clock tree above / below the gates              90/958  13.4/119.9
   balance buffers at axil_clk's root              5       0.5
   hold buffers                                    4,344   356.0
   repair buffers and rebuilt logic                2,808   208.9
   scan buffers and lock-up latch                  290     29.3
   all, without taps (the sign-off's figure)       53,021  7,664.0
   taps                                            2,995   87.3
   ==============================================  ======  =========

.. table:: Hold buffers of release 3.0 by endpoint

   ==============================================  =====  =====  ====  =====  =====
   endpoint                                        data   scan   SRAM  other  all
   ==============================================  =====  =====  ====  =====  =====
   endpoints                                       564    2,070  8     447    3,089
   buffers                                         946    2,219  8     1,171  4,344
   launch and capture behind the same gate         2      7      0     0      9
   needed at func FF only                          4      0      0     311    315
   needed at func FF and TT                        9      0      0     59     68
   needed at func FF, TT and SS                    119    0      0     4      123
   needed at FF, both modes                        0      111    0     0      111
   needed at FF and TT, or all corners, both       0      50     0     0      50
   modes
   needed at no corner in either mode              432    1,909  8     73     2,422
   buffers that no endpoint needs                  551    1,961  8     117    2,637
   ==============================================  =====  =====  ====  =====  =====

An endpoint needs its chain at a corner and mode when its hold slack less the
chain's delay falls under zero there; that leaves out the lighter load that a
removed chain would leave, so it overstates the need a little. The "other"
endpoints are mostly SRAM inputs behind an inverter, on the SRAMs'
typical-only view with its 0.90/1.10 derate. All scan-input chains but three
time the same in both modes. Only 9 of the 3,089 endpoints have launch and
capture behind the same gate. The repair ran at 10 ps of margin on estimated
parasitics, before the leakage recovery slowed cells, and 61% of its buffers
are on chains that no corner needs by this measure: that, and the scan
neighbours on different gates, set the hold plan of release 3.1.

.. table:: Launch after capture on the 20 worst setup endpoints of release 3.0 (SS, func)

   ===========================================  ===========================================
   figure                                       value
   ===========================================  ===========================================
   worst endpoint                               u_tri_update.product_rr_high[24], +16.1 ps
   derated launch arrival less capture arrival  28.7 to 54.8 ps (43.1 ps on the worst)
   reconvergence credit given back              9.9 to 17.1 ps
   launch and capture behind the same gate      none of the 20
   clk skew of the tree, no derates / derated   31.4 / 33.0 ps
   ===========================================  ===========================================

The worst paths are the Gram unit's and the triangular update's products,
launched behind one inferred gate and captured behind another. The derated
difference is the balance's figure; the skew check reads the tree without
derates. Both are consistent (finding G5).

Synthesis settings
==================

Each setting was synthesized from release 3.0's sources against
``constraints/fast/func.sdc``; the figures are the synthesis estimate, whose
area counts the macros (about 2,800 um² of the total).

.. table:: Synthesis settings (estimate, 813.80 ps)

   ===========================================  ======  =======  =====  =====  =====================
   setting                                      cells   area     SLVT   gates  clock by the estimate
                                                        (um²)                  (miss)
   ===========================================  ======  =======  =====  =====  =====================
   release 3.0 (default)                        45,285  9,938.9  27.3%  607    51 ps
   narrow cells                                 42,537  9,105.9  16.6%  607    out of reach, period
                                                                               relaxed (194 ps)
   goal power                                   46,713  9,965.6  2.5%   87     27 ps
   high effort                                  43,834  9,846.1  20.0%  607    51 ps
   narrow cells, high effort                    43,785  9,205.3  21.4%  605    48 ps
   gates of up to 64 bits                       44,863  9,843.1  29.3%  99     51 ps
   narrow, high, 64 bits, ICGx1                 42,256  9,007.9  26.4%  97     67 ps
   narrow, high, 32 bits, ICGx1                 43,551  9,095.3  20.5%  155    76 ps
   narrow, high, 32 bits, ICGx2                 44,104  9,165.0  22.8%  155    55 ps
   narrow, high, 64 bits, ICGx3 (kept)          43,581  9,142.5  28.6%  97     36 ps
   ===========================================  ======  =======  =====  =====  =====================

The narrow cells alone put the clock out of the synthesis' reach, so that it
aimed at a longer period for the whole netlist; at high effort they save
about 730 um² of the estimate at the same reach. Without a limit of bits the
inferred gates follow ICGx1's drive, 607 of them for 3,934 bits, most of them
copies on one enable; with 64 bits there are 97. The power goal gave the
fewest SLVT cells, but leakage is under 0.1 mW at TT, and it added cells.

Settings at global route
========================

Each netlist was laid out with release 3.0's settings and the changes named,
through global routing, and its power taken with the three workloads on the
globally routed netlist (parasitics estimated from the placement, which read
14.33 mW at full load for release 3.0 against 14.16 mW routed). Setup is the
flow's estimate at SS after global routing.

.. table:: Judged at global route (power in mW at TT: full, partial, idle)

   ======  ====================================  =======  =====  =====  ======  =====  =====  =====
   run     netlist and settings                  area     hold   tree   setup   full   part.  idle
                                                 (um²)    bufs   bufs   (ps)
   ======  ====================================  =======  =====  =====  ======  =====  =====  =====
   fast1   release 3.0                           7,664.0  4,344  1,048  +11.8   14.33  5.85   1.32
   x1      narrow cells, high effort             7,171.3  4,299  1,025  +10.9   n/a    n/a    n/a
   x2      goal power                            7,558.4  3,373  610    +7.8    13.55  5.52   1.27
   x5      narrow, high, 64 bits ICGx1           6,884.2  3,256  806    +10.6   12.78  5.40   1.54
   j32     narrow, high, 32 bits ICGx1           6,990.8  4,614  662    +6.8    12.63  5.23   1.35
   j32x2   narrow, high, 32 bits ICGx2           7,044.5  4,943  612    +9.4    12.70  5.35   1.48
   j64x3   narrow, high, 64 bits ICGx3           6,955.4  5,223  489    +3.4    12.45  5.19   1.35
   r1      j64x3, latency, chains by gate        6,773.9  2,725  502    +9.3    12.34  5.19   1.38
   r2      j32, latency, chains by gate          6,838.5  2,451  614    +10.4   12.69  5.37   1.46
   r3      x5, latency, chains by gate           6,873.6  2,164  681    +13.6   12.74  5.27   1.30
   r4      r2, delay cells, hold margin 7 ps     6,729.7  1,991  561    +10.0   12.40  5.15   1.36
   ======  ====================================  =======  =====  =====  ======  =====  =====  =====

X5 lowered full-load power by 1.5 mW but raised idle power by 0.22 mW (and by
0.24 mW routed): with one ICGx1 for 64 bits each gate drives a tree of two
levels, and the tree builder balanced the deeper gated branches by padding
the ungated ones, whose buffers run at every load (138 buffers above the
gates against release 3.0's 75). ICGx3 drives a set through one level, and
r1's idle power lies within 0.06 mW of release 3.0's at global route. The
hold buffers moved between 3,256 and 5,223 with the gate cell alone, since
most of them sit on scan inputs between flip-flops of different gates
(x5: 1,648 of about 2,400 chains end on a scan input, j64x3: 2,757). Chains by
gate (r1 to r3) cut them by about half at no power cost. The delay cells and
the 7 ps margin (r4) took another 20% of the hold buffers and a third of
their area. Two runs stopped at the tree step's SRAM check (the 64-bit ICGx1
netlist without the other changes, and 16 bits): an SRAM clock arrived 0.5
to 0.7 ps outside the span of the register clocks, which the release's
settings now allow up to 4 ps (``CLOCK_SRAM_MARGIN``). R5 (r1 with r4's hold
settings) stopped when the latency step resized a kept balance buffer, which
the step now frees and keeps again.

Lp1 to lp3: the routed layouts
==============================

``make fast-lp-route`` with ``flow/config_fast_lp.mk`` on the recovery
profile's netlist. Lp1 took the latency targets at SS alone and left the pins
to the placer. Its figures: cell area 6,650.0 um², 1,960 hold buffers, setup
+17.1 ps and hold +8.6 ps in the sign-off's timing, 12.08 / 5.17 / 1.53 mW;
but 127 signal pins stood elsewhere than in release 3.0 (the scan ports, the
channel data and ``rst_n``), and the port registers of clk arrived 1.7, 3.3
and 3.7 ps late at SS, TT and FF. Lp2 placed every pin from release 3.0's
table and passed the pin check, with clk's port registers 3.9 ps early at FF.
Lp3 sets targets at SS and FF, less what routing added in lp1 and lp2, and
sizes the root buffers for both corners. The leakage recovery of lp1 stopped
twice on its own floors (a worst setup or hold path 0.1 to 0.3 ps under its
value before the swaps); release 3.1 gives it floors of 5 ps of setup and 6 ps
of hold in the flow's extracted timing.

.. table:: The release layout, stage by stage (run lp3)

   ======================================  ====================================
   stage                                   figure
   ======================================  ====================================
   synthesis, recovery profile             43,581 cells, SLVT 28.6%, 97 inferred
                                           gates
   scan stitching                          203 groups of one gate's flip-flops,
                                           neighbours 2.21 um apart on average,
                                           69 steps over 20 um (between groups)
   tree and latency step                   crossing balance, then clk +1 and
                                           axil_clk +2 root buffers: clk 297.1
                                           and 168.3 ps, axil_clk 298.7 and
                                           171.4 ps at SS and FF
   global route and repair                 no overflow left
   leakage recovery                        setup 16.0 to 15.3 ps, hold 6.9 to
                                           8.1 ps, SLVT 13,511 to 9,009 cells
   detailed route                          the two metal-spacing reports between
                                           the M4 obstructions of facing channel
                                           macros, as in release 3.0
   ======================================  ====================================

Sign-off
--------

.. table:: Sign-off of lp3

   =============================  ==================================================================
   run                            verdict
   =============================  ==================================================================
   whole sign-off (--record)      SIGNOFF PASS csi_engine_fast_lp: 29 passed; not applicable:
                                  frozen, antenna, levels, faults, record (15 min 32 s)
   release bars (--release)       SIGNOFF PASS csi_engine_fast_lp: 30 passed; not applicable:
                                  frozen, antenna, levels, faults (16 min 44 s, beside run
                                  release9); nothing open, the record check within 2% of the
                                  rows just written
   goals                          cell_power_mw 11.893 (at most 13), cell_area_um2 6,645.3 (at
                                  most 7,430), subband_hypothesis_cycles 16.151 (at most 16.5)
   own checks                     nine of ten passed (``make fast-lp-own-checks``, 11 min 26 s):
                                  the views check fails in shift mode at TT and FF (below);
                                  pins and port-register arrival pass
   layout check, routed           passed (``make fast-lp-layout-check``), at the target of 49%
                                  that commit f08790a sets; it failed at release 3.0's 56%
   equivalence, placed netlist    EQUIVALENT (``make fast-lp-equivalence``)
   pin check on a bad input       ``make port-arrival-selftest``: the check fails on ``irq``
                                  moved by one track in release 3.0's DEF, and on nothing else
   =============================  ==================================================================

No setup or hold violation was left after routing, so the layout needed no
ECO on the routed database.

::

   FAIL pin irq differs: output M5 88.464 0.000 88.488 0.084, reference output M5 88.416 0.000 88.440 0.084
   PASS port_arrival_selftest: the check fails on irq moved by one track, and on nothing else

Before and after
================

.. table:: Release 3.0 (run fast1) against release 3.1 (run lp3)

   ======================================  ======================  ======================
   figure                                  release 3.0             release 3.1
   ======================================  ======================  ======================
   standard cells, full load (own, TT)     14.16 mW                11.96 mW
   clock / flip-flops / logic, full        2.57 / 3.97 / 7.61 mW   2.03 / 4.04 / 5.89 mW
   partial load, of full                   5.88 mW, 41.5%          5.06 mW, 42.3%
   clock / flip-flops / logic, partial     1.57 / 1.56 / 2.76 mW   1.33 / 1.60 / 2.12 mW
   idle, of full                           1.50 mW, 10.6%          1.43 mW, 11.9%
   clock / flip-flops / logic, idle        1.02 / 0.43 / 0.06 mW   0.97 / 0.43 / 0.03 mW
   sign-off cell power (cell_power_mw)     about 14.1 mW           11.89 mW
   sign-off workload power, with SRAMs     37.53 mW                35.35 mW
   cell area (cell_area_um2)               7,664.0 um²             6,645.3 um²
   cells, placed with trees                53,021                  48,878
   synthesized cells                       45,285                  43,581
   hold buffers (area)                     4,344 (356.0 um²)       2,117 (139.9 um²)
   clock gates, inferred + instantiated    607 + 154               97 + 154
   clk tree buffers above / below gates    75 / 933                69 / 433
   setup, func, SS / TT / FF               +21.1 / +150.7 /        +22.4 / +158.1 /
                                           +207.2 ps               +217.9 ps
   setup, shift, SS / TT / FF              +2,296.3 / +2,350.1 /   +2,270.3 / +2,340.4 /
                                           +2,381.7 ps             +2,378.5 ps
   hold, func and shift, SS / TT / FF      +24.4 / +14.6 / +6.6    +28.5 / +17.0 / +7.2
                                           ps                      ps
   clk skew at SS (own check)              31.1 ps                 29.9 ps
   worst setup path, derated launch        47 ps                   40.4 ps
   after capture
   port-register arrival, clk, SS/TT/FF    280.3 / 202.9 / 158.9   280.9 / 202.5 / 157.4
                                           ps                      ps
   port-register arrival, axil_clk         296.6 / 215.5 / 168.1   295.2 / 214.8 / 168.0
                                           ps                      ps
   pins                                    306                     306, equal
   SLVT share, layout                      14.1%                   18.4%
   gated flip-flops                        98.2% of 6,820          98.2% of 6,820
   static IR drop, VDD / VSS               1.98% / 2.31%           1.93% / 2.22%
   scan chains                             426 to 427 flip-flops   426 to 427 flip-flops
   wire length                             286,409 um              261,532 um
   ======================================  ======================  ======================

Cells and hold buffers of release 3.1
-------------------------------------

``make fast-lp-breakdown`` on lp3, as the trial read release 3.0.

.. table:: Cells by class, release 3.0 against release 3.1 (cells, um²)

   ==============================================  ================  ================
   class                                           release 3.0       release 3.1
   ==============================================  ================  ================
   flip-flops                                      6,820, 2,488.7    6,820, 2,497.6
   combinational logic and ties                    36,947, 4,248.1   36,119, 3,621.6
   clock gates                                     759, 199.2        251, 68.7
   clock tree above / below the gates              90 / 958,         92 / 461,
                                                   13.4 / 119.9      13.5 / 73.9
   balance and latency buffers at the roots        5, 0.5            5, 0.5
   hold buffers                                    4,344, 356.0      2,117, 139.9
   repair buffers and rebuilt logic                2,808, 208.9      2,723, 200.3
   scan buffers and lock-up latch                  290, 29.3         290, 29.3
   all, without taps                               53,021, 7,664.0   48,878, 6,645.3
   ==============================================  ================  ================

The latency buffers of release 3.1 (one on clk, two on axil_clk) stand with
the tree above the gates, and the five balance buffers of axil_clk stay.

.. table:: Hold buffers by endpoint, release 3.0 against release 3.1

   ==============================================  ============  ============
   figure                                          release 3.0   release 3.1
   ==============================================  ============  ============
   endpoints with a chain                          3,089         1,499
   of them scan inputs                             2,070         134
   of them data pins                               564           878
   of them SRAM inputs, direct or behind logic     8 + 418       408 + 9
   buffers                                         4,344         2,117
   buffers that no corner or mode needs            2,637         1,274
   cells used                                      BUFx2 2,996,  HB1xp67 1,512,
                                                   BUFx4 1,348   HB2 to HB4 604,
                                                                 BUFx2 1
   ==============================================  ============  ============

The chains by gate took the scan-input endpoints from 2,070 to 134. The data
pins rose, since the scan order and the gates moved flip-flops, and the
delay cells carry the chains at 0.066 um² a buffer against 0.082. A
majority of the buffers still lie on chains that no corner needs once the
layout is routed, since the repair works to its 7 ps margin on estimated
parasitics ahead of the leakage recovery; their power is small (release 3.0:
0.24 mW at full load for all 4,344), and removing them after routing was not
tried.

.. table:: Full-load power by unit, class and clock network, release 3.0 against release 3.1 (mW, TT)

   ==========================================  ============  ============
   unit, class or part                         release 3.0   release 3.1
   ==========================================  ============  ============
   u_beam_proj                                 5.06          4.52
   u_gram                                      3.02          2.52
   u_tri_update                                1.88          1.51
   clock tree of the flow                      2.19          1.83
   repair buffers and rebuilt logic            1.11          0.90
   hold buffers                                0.24          0.07
   the other units, SRAM wrappers and scan     0.66          0.61
   clock tree above the gates (all loads)      0.81          0.78
   clock gates, full / idle                    0.39 / 0.07   0.20 / 0.06
   clock tree below the gates, full / idle     1.37 / 0.14   1.05 / 0.12
   flip-flop clock pins, full / idle           2.03 / 0.42   2.04 / 0.42
   ==========================================  ============  ============

The three datapath units give 1.41 mW of the 2.20 mW, by smaller cells of
the narrow set and fewer buffers in their logic; the clock network gives
0.55 mW, by 508 fewer gates and 497 fewer buffers below them, at the same
ungated tree; the hold buffers give 0.17 mW.

Setup balance of release 3.1: on the 20 worst endpoints at SS the derated
launch arrival exceeds the capture arrival by 40.1 to 56.5 ps, with 12.8 to
20.8 ps of reconvergence credit given back, against a tree skew of 29.0 ps
without derates (30.5 ps derated); release 3.0 read 28.7 to 54.8 ps, 9.9 to
17.1 ps and 31.4 ps. The launch and capture registers of every one of them
lie behind different inferred gates.

Worst paths
===========

From the sign-off's timing reports of lp3 (``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt``).

.. table:: Three worst setup paths at SS and hold paths at FF (run lp3)

   =======  =========================================  =========================================  =======
   check    from                                       to                                         slack
   =======  =========================================  =========================================  =======
   setup    ``u_gram.g_pair[0].v[18]``                 ``u_gram.g_pair[0].im_low[0][20]``         +22.4
   setup    ``u_gram.g_pair[0].v[18]``                 ``u_gram.g_pair[0].im_low[0][16]``         +22.5
   setup    ``u_gram.g_pair[0].v[50]``                 ``u_gram.g_pair[0].im_low[1][23]``         +23.0
   hold     ``scan_in[0]``                             ``u_chan_store...sample_q[13]`` (SI)       +7.2
   hold     ``u_sequencer.pow0_q[22]``                 ``u_sequencer.pow1_q[15]`` (SI)            +8.2
   hold     ``s_axil_wdata[21]``                       ``u_regs.write_data_q[21]``                +9.0
   =======  =========================================  =========================================  =======

The setup paths are the Gram unit's product carry chains (full adders), as in
release 3.0, launched behind the pair's operand gate and an inferred ICGx3 at
317.1 ps and captured behind the product gate and another ICGx3 at 276.7 ps
(early, derated), a difference of 40.4 ps of which the reconvergence credit
gives back 21.0 ps:

::

   0.3171 ^ u_gram.g_pair[0].v[18]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
   0.3940 v u_gram.g_pair[0].v[18]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
   ...
   1.0351 ^ u_gram.g_pair[0].im_low[0][20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   1.0905 ^ u_gram.g_pair[0].im_low[0][20]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.0210    1.0845   clock reconvergence pessimism
   0.0224   slack (MET)

The hold paths are a scan input whose budget counts from the reference
register, a scan link between two registers of different gates and an
AXI4-Lite input, each padded by the repair to its 7 ps margin and left at or
above it by the extracted wires.

Check3: releases 1.0 to 3.0 unchanged
=====================================

A fresh clone of commit 337e883, with every script change of release 3.1,
built the routed layouts of releases 1.0, 1.1, 2.0 and 3.0 into an empty
build folder (``make route eco-layout compact-route fast-route``, three
threads, 22 min 39 s, beside the sign-off of lp3). All four ``6_final.def``
equal byte for byte those that a clone of commit 10eff3e (before any change
of release 3.1) built on this machine the same day (``cmp``). The new
settings act only where release 3.1's settings or ``SYNTH_PROFILE`` ask.
The layout of lp3 itself was rebuilt three times from the same inputs (after
the tree step's code was put into procedures, and after the utilization
target changed) and came out byte for byte each time.

Release8 and release9: all five releases in one make signoff
==============================================================

``make signoff`` from a fresh clone of commit f08790a, with an empty build
folder, ``THREADS=4`` and all five ``*_SIGNOFF_FLAGS`` at ``--release`` (run
release8), started its four streams at 03:16, beside CI. Its flows rebuilt
all five layouts, and the whole sign-offs of releases 2.0 and 1.0 passed:

::

   SIGNOFF PASS csi_engine_compact: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS csi_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Four whole sign-offs ran at once, with the own checks beside them, and the
machine ran out of its 47 GB: the kernel killed the sign-offs of releases 3.0
and 3.1 (``Killed signoff run signoff/csi_engine_fast.toml --release``), whose
own checks and layout checks still ran and passed, but for release 3.1's views
check. The run was stopped at 60 min with release 1.1's sign-off under way.
The lock was not checked there, since the clone lay outside the folder that
holds it. Commit b18c1f0 has the streams take turns at the whole sign-off
under a lock, so that one runs at a time, and run release9 repeats the run
from a fresh clone of that commit beside the repository (started 04:17).

Release9 (``make signoff`` as above from a fresh clone of commit b18c1f0 in
``/work``, beside the lock, into an empty build folder, started 04:17) rebuilt
the five routed layouts by 04:47, all five ``6_final.def`` equal byte for byte
to check3's references and to lp3's. The whole sign-offs then ran one at a
time, beside the own checks and CI:

.. table:: Run release9, as far as it had come at 05:55

   ========  ==========================================================  ===========
   release   verdict (report.json of the sign-off)                       written
   ========  ==========================================================  ===========
   1.0       SIGNOFF PASS csi_engine: 30 passed; not applicable:         05:05
             frozen, antenna, levels, faults
   2.0       SIGNOFF PASS csi_engine_compact: 30 passed, the same four   05:20
             not applicable; own checks and layout check passed
   3.0       SIGNOFF PASS csi_engine_fast: 30 passed, the same four      about 05:35
             not applicable
   3.1       SIGNOFF PASS csi_engine_fast_lp: 30 passed, the same four   about 05:50
             not applicable
   1.1       sign-off under way                                          n/a
   ========  ==========================================================  ===========

The invocation had not ended when this record was written, so its total time
and the own checks of releases 1.0, 1.1, 3.0 and 3.1 in it are not recorded;
release 3.1's own checks will fail on the views check, as above. Each whole
sign-off took 15 to 18 minutes alone, so the invocation takes about two hours
on this machine.

What failed or went unchecked
=============================

- The own comparison of the timing views with the flat block fails in shift
  mode at TT and FF: at ``m_rpt_tready``, whose hold path runs through a
  delay cell of the hold repair into a data pin that shift mode does not
  select, the views read 2.27 and 3.07 ps less hold slack than the flat
  block (limit 2 ps). The views are pessimistic there; the miss stays open.
- Downsizing after routing and smaller flip-flop drives were not tried; the
  goals were met without them.
- The hold buffers' needing mode and corner were read for release 3.0 in the
  trial; for release 3.1 only their count and the endpoints of the worst
  paths are recorded.
- The experimental runs' settings lay outside the repository and were not
  committed; the table above gives what each changed.
- No chip-level top has read release 3.1's views; scan capture is not
  simulated, as in the other releases.
