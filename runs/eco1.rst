=====================================================
eco1: release 1.1 as a functional ECO on release 1.0
=====================================================

Eco1 built release 1.1 (``doc/plan.rst``, Release 1.1) from the routed and
filled database of release 1.0 with ``make eco-layout THREADS=8``, at commit
8fd9b06. The ECO itself took under a minute, and the flow's final report and
stream-out about thirty seconds more. The sign-off of release 1.1 then ran on
that layout twice, once whole with ``--record`` and once at the release
bars, and the own checks and the layout check ran on it with ``make
eco-own-checks`` and ``make eco-layout-check``.

.. table:: Eco1

   ==============================  ===================================================
   item                            result
   ==============================  ===================================================
   layout commit                   8fd9b06
   whole sign-off (--record)       SIGNOFF PASS, 30 passed, 13 min 26 s
   release bars (--release)        SIGNOFF PASS, 31 passed, nothing open, 13 min 29 s
   own checks                      all nine passed
   layout check                    passed
   ==============================  ===================================================

The verdict lines::

   --record:   SIGNOFF PASS csi_engine_eco1: 30 passed; not applicable: antenna,
               levels, faults, record
   --release:  SIGNOFF PASS csi_engine_eco1: 31 passed; not applicable: antenna,
               levels, faults

What the patch changed
======================

The comparison of both RTL versions found 74 endpoints of release 1.0 whose
cones changed (the 64 report data bits, the three bits of the beat index,
TVALID, TLAST, the beat gate's enable, the inferred gate of the beat index,
bits 0 and 1 of the read data for the ID, and the read-data gate's enable
that shares their cone) and 130 new cells (128 flip-flops and 2 clock gates).
Their cones from the new netlist hold 668 cells. The ECO removed the 191
cells of the old cones that fed nothing else, and 5 hold buffers of the scan
links where the new flip-flops enter. 53 of the 196 removed cells are hold and
repair buffers of release 1.0.

.. table:: The change as the frozen check counts it, against its goals

   ===================  ========  ========  =====================================================
   figure               measured  bound     derivation (``signoff/csi_engine_eco1.toml``)
   ===================  ========  ========  =====================================================
   cells added          952       1,090     668 patch cells, 312 buffers in front of new loads,
                                            8 leaf buffers, and a tenth for repair
   cells removed        196       223       191 cells of the old cones, two hold buffers on each
                                            of the 16 scan links
   cells resized        0         0         no kept cell changes
   cells moved          0         0         no kept cell moves
   nets routed again    1,701     1,820     1,363 nets with new or moved pins, and a third again
   ===================  ========  ========  =====================================================

Ports, pins, pin order, outline, placement and clock tree passed the frozen
check with the removed cells and the new clock sinks as its exceptions.

Before and after
================

.. table:: Release 1.0 (release1) against release 1.1 (eco1)

   ====================================  ======================  ======================
   figure                                release 1.0             release 1.1
   ====================================  ======================  ======================
   setup, func, SS / TT / FF             +21.1 / +200.3 /        +22.1 / +204.4 /
                                         +271.2 ps               +270.9 ps
   setup, shift, SS / TT / FF            +2,297.4 / +2,353.1 /   +2,294.0 / +2,350.5 /
                                         +2,381.9 ps             +2,380.0 ps
   hold, func and shift, SS / TT / FF    +24.4 / +15.8 / +8.7    +25.3 / +16.6 / +9.3
                                         ps                      ps
   static IR drop                        2.29%                   2.29%
   sign-off workload power               33.61 mW                33.63 mW
   full load, standard cells (TT)        12.56 mW                12.59 mW
   partial load, of full                 5.29 mW, 42.1%          5.31 mW, 42.2%
   idle, of full                         1.40 mW, 11.1%          1.40 mW, 11.2%
   SLVT share, layout                    6.1%                    6.1%
   gated flip-flops                      98.2% of 6,692          98.2% of 6,820
   clk skew, SS / TT / FF                38.1 / 28.5 / 23.7 ps   36.7 / 26.5 / 22.4 ps
   scan chains                           418 to 419 flip-flops   426 to 427 flip-flops
   placed cells                          51,265                  52,021
   wire length                           273,720 um              290,399 um
   ====================================  ======================  ======================

The setup margin grew by 1.0 ps at SS. The new gates hang on leaf nets of the
core tree, and one of them, ``clknet_leaf_3_clk``, also leads to the capture
clock of release 1.0's worst path (the scorer's A sum), which now arrives
2.8 ps later, so that path gained 1.9 ps. The worst is now release 1.0's
second path, unchanged at +22.1 ps. The worst hold path is the same
AXI4-Lite port path in both releases, and gained 0.6 ps, 0.4 ps of it in its
data path. Wire grew by 6.1%, in the new logic, the scan links of chains 12
to 15, which detour 156 to 208 um because those chains run far from the new
flip-flops, and the nets that the router moved.

Worst paths after the ECO
=========================

From the release run's timing reports (``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt``). Clock arrivals are at the register clock pins;
for a port path the launch is the arrival that the budget counts from.

::

   setup, func, SS
   22.1 ps  u_beam_proj.g_lane[0].u_lane.accumulate_first -> ...sum1_im[23]
            launch 295.6 ps, capture 253.1 ps; 28 cells, 814.3 ps of data
   22.4 ps  u_beam_proj.g_lane[0].u_lane.accumulate_first -> ...sum1_im[24]
            launch 295.6 ps, capture 253.1 ps; 27 cells, 805.9 ps of data
   23.0 ps  u_scorer.terms[0] -> u_scorer.a_sum[23]
            launch 299.9 ps, capture 261.2 ps; 27 cells, 802.2 ps of data

   hold, func, FF
    9.3 ps  s_axil_awaddr[2] -> u_regs.write_word_q[0]
            budget 157.5 ps, capture 166.0 ps; input buffer, 25.1 ps
    9.7 ps  u_beam_proj.g_lane[0].u_lane.sum0_re[21] -> u_gram.column_low[28]
            launch 147.1 ps, capture 171.5 ps; 3 cells, 44.2 ps
   10.1 ps  u_gram.entry_d0[11] -> u_tri_update.tri_d0[0]
            launch 144.8 ps, capture 172.3 ps; 3 cells, 39.8 ps

All six are paths of release 1.0. The setup paths are limited by the carry
chains of the lanes' accumulators and of the scorer's A sum (full adders and
majority gates, about 800 ps), with 39 to 43 ps lost to a launch clock later
than the capture clock on gated branches. The hold paths are an AXI4-Lite
input with only its port buffer before the register, and two short paths
whose capture clock arrives 24 to 28 ps after the launch. The worst setup
path through new cells stood at +18.1 ps on the ECO's own extraction, the
same extraction that gave the kept logic +17.6 ps, so the new logic is no
tighter than the old. The shift mode has the same hold paths, and its setup
margin is over 2.2 ns.

How the ECO came to this
========================

The first versions of ``eco/eco.tcl`` failed in ways that the later ones
mend:

* Structural comparison of the two synthesized netlists named 5,132 changed
  endpoints, since synthesis maps much unchanged logic differently. The
  endpoints are now found on the RTL as Yosys reads it (74, all in the report
  transmitter and the register read path).
* Timing repair on placement estimates resized 21,322 kept cells. Repair now
  holds every kept cell in size and place, works on extracted wires after the
  first round, and aims at the kept logic's slack. The router's extraction
  reaches the timer only by way of a SPEF file, and the first rounds had read
  estimates instead.
* Hold repair padded 1,147 kept endpoints up to the flow's 10 ps margin. It
  now pads only ends that miss the kept logic's own margin.
* New loads on the kept ``pow0`` and ``pow1`` registers and the long scan
  detours slowed kept paths from +17.5 to +14.3 ps. Each kept net now drives
  its new loads through one buffer next to its driver.
* A clock gate hung on a trunk net of the core tree moved a whole quarter of
  it and cost 4 ps on a kept path. Gates now take a leaf net.
* New flip-flops named with plain brackets were read as bus bits from the
  DEF, so 306 nets had no parasitics at sign-off and hold failed by 10.9 ps.
  New names now keep the escaped brackets of the layout's own registers.
* Nearest copies of kept nets were first sought through the new logic too,
  which made two loops. Only kept cells lead to a copy now.

Both releases from a fresh clone
================================

Run release3 cloned commit c31e1ae beside the locked limits and ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release`` into
an empty build folder. It synthesized and laid out release 1.0, wrote its
hand-off set and passed its sign-off and own checks, then applied the patch,
ran the ECO, wrote the hand-off set of release 1.1 and passed its sign-off,
own checks and layout check, in 60 min 43 s with exit 0::

   SIGNOFF PASS csi_engine: 30 passed; not applicable: frozen, antenna,
   levels, faults
   own checks passed
   SIGNOFF PASS csi_engine_eco1: 31 passed; not applicable: antenna, levels,
   faults
   own checks passed
   Layout check: passed

Both routed DEFs equal those of eco1 byte for byte, the ECO's change figures
are the same (952 added, 196 removed, none resized or moved, 1,701 nets
routed again), and both record checks passed against ``runs/signoff.csv``
(21 of 21 items each). The later commit 12936f1 drops an unused table and pin
list from ``eco/eco.tcl``, and an ECO from it gave the same routed DEF and
netlist.

Unchecked and open
==================

The detailed router leaves the two metal-spacing markers on M4 at the west
SRAM column's edge that release 1.0 also has (x = 25.7 um), which the
sign-off's routing and DRC checks pass. No chip-level top has read the views
of release 1.1. The scan shift simulation covers the new flip-flops in every
chain; capture is not simulated, as in release 1.0.
