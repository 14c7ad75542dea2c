===============================
Release 3.1.1: hand-off reissue
===============================

Release 3.1.1 is release 3.1's layout with its hand-off set reissued and read
as a chip's flow reads it. No RTL, constraint, layout setting or locked limit
changed, so every routed DEF stays as it was and the ID reads 0x43534903.
Three runs decided it: views1 found the cause of the shift view's miss and
reissued the timing views of all five releases, chipread1 read every
release's committed views in a top of its own, and release10 rebuilt and
signed off all five releases in one ``make signoff``.

Views1: the shift view's hold at m_rpt_tready
=============================================

Run lp3 left release 3.1's shift views 2.27 ps (TT) and 3.07 ps (FF) more
pessimistic than the flat block at the hold check of ``m_rpt_tready``. At TT
the view asked 148.49 ps of hold for a rising input at zero slew, where the
flat block gave 146.22 ps for the worst edge, a falling one. Three
attempts, each on release 3.1's routed layout at TT:

.. table:: Attempts on the shift view at TT, rising m_rpt_tready, slew 0

   ==========================================  =============  ====================================
   attempt                                     view (ps)      finding
   ==========================================  =============  ====================================
   as handed off                               148.49         flat block 143.76 for the rising
                                                              edge, 146.27 for the falling one
   writer on the own checks' sequential        148.49         two other arcs move by 0.25 ps;
   Liberty (clock gates without the enable                    the clock gates are not the cause
   condition)
   table against the check's slew: the flat    +4.73 at each  the same offset at every slew, so
   block at 0, 5, 10, 20 and 40 ps             index          not an interpolation of the table
   the path: the hold chain (HB2xp67,          141.72         the writer and the flat block agree
   HB1xp67) or the OAI22's B1 arc disabled                    once the path through B1 is gone
   gate inputs timed one by one                143.76         equal to the flat block
   (``VIEW_SEPARATE_INPUTS=1``)
   ==========================================  =============  ====================================

``m_rpt_tready`` reaches the OAI22 before ``u_report_tx.tvalid_q`` twice: on
B1 through its input buffer, and on A2 through an OAI321. The router's timer
takes the inputs of a gate that carry one signal as switching together
unless told otherwise, and in the view writer, where the input is the only
source, that shortened the early path through B1 by 4.73 ps. The same
timer's own path report and OpenSTA on the flat block time the inputs one by
one. The writer now runs with the inputs timed one by one
(``tools/views.tcl``, ``VIEW_SEPARATE_INPUTS`` in the Makefile).

The same cause shows in every release, at ``s_chan_tvalid`` and
``m_rpt_tready``, which also reach a gate twice, so the timing views of all
five were reissued from their unchanged layouts (commit e0ecd5b). The
abstracts are not affected and were not reissued. ``make own-checks
OWN_CHECK_LIST=views`` for each release on the layouts of run release9:

.. table:: Largest gap between views and flat block, ps (views1)

   =======  ====================================  ====================================
   release  before (views as handed off)          after (reissued)
   =======  ====================================  ====================================
   1.0      -1.27 (hold, s_chan_tvalid, TT)       -0.86 (hold, s_axil_rdata[18], SS)
   1.1      -1.31 (hold, s_chan_tvalid, TT)       -0.86 (hold, s_axil_rdata[18], SS)
   2.0      -1.31 (hold, s_chan_tvalid, SS)       -1.08 (setup, s_chan_tready, TT)
   3.0      -0.82 (hold, s_chan_tvalid, SS)       -0.81 (hold, m_rpt_tdata[54], SS)
   3.1      -3.07 (hold, m_rpt_tready, FF shift)  -0.68 (setup, m_rpt_tdata[55], SS)
   =======  ====================================  ====================================

.. table:: Release 3.1 after the reissue, largest gap by mode and corner, ps (views1)

   =====  ============================  ============================  ============================
   mode   SS                            TT                            FF
   =====  ============================  ============================  ============================
   func   -0.68 setup m_rpt_tdata[55]   -0.51 setup m_rpt_tdata[40]   -0.36 setup m_rpt_tdata[59]
   shift  -0.68 setup m_rpt_tdata[55]   -0.51 setup m_rpt_tdata[40]   -0.36 setup m_rpt_tdata[59]
   =====  ============================  ============================  ============================

In each release only a few dozen lines of each view change. Where a gap
moved, it moved towards the flat block: ``s_chan_tvalid``'s hold gap of
-1.24 to -1.31 ps in releases 1.0 to 2.0 is within 0.17 ps now, and
``m_rpt_tready`` in release 3.1's shift views is within 0.05 ps. The
reissued views were written by ``make views``, ``eco-views``,
``compact-views``, ``fast-views`` and ``fast-lp-views`` in a copy of run
release9's build folder, whose flows ran again and gave the routed DEFs of
run lp3 and check3 byte for byte, and the same files came out of
single-thread sessions (run views1's trials), so the thread count does not
change them.

Chipread1: the committed views read at chip level
=================================================

``make chip-read`` reads each release's committed abstract and timing views
with no layout of the block (``doc/verification.rst``, Chip-level read). All
five pass, on the views of commit 740804c.

.. table:: Chip-level read, all five releases (chipread1)

   =======  =========  ====  ============  =====  ============  ==========  =================  =================
   release  nets       wire  violations,   bumps  top supply    setup SS    hold SS / FF       ports timed,
                       (um)  overflow,     on     shapes over   func (ps)   func and shift     without arc
                             opens         strap  the block                 (ps)
   =======  =========  ====  ============  =====  ============  ==========  =================  =================
   1.0      304 + 8    6536  0, 0, 0       16/16  0 of 16       71.73       15.63 / 5.16       284, 18
   1.1      304 + 8    6536  0, 0, 0       16/16  0 of 16       56.69       15.95 / 5.40       284, 18
   2.0      304 + 8    6550  0, 0, 0       14/14  0 of 16       82.69       33.44 / 16.43      284, 18
   3.0      304 + 8    6537  0, 0, 0       16/16  0 of 16       62.75       17.77 / 6.70       284, 18
   3.1      304 + 8    6537  0, 0, 0       16/16  0 of 16       48.51       20.28 / 10.11      284, 18
   =======  =========  ====  ============  =====  ============  ==========  =================  =================

The nets are the block's 304 signal nets and the monitor stand-in's eight.
The worst functional setup endpoints are ``s_chan_tready`` (1.0, 1.1, 2.0),
``m_rpt_tdata[7]`` (3.0) and ``m_rpt_tvalid`` (3.1); the worst hold
endpoints are ``s_axil_wdata[22]`` (1.0, 1.1), ``scan_in[12]`` (2.0),
``scan_in[14]`` (3.0) and ``s_chan_tlast`` (3.1), the same in both modes. In
shift, setup keeps 2,719 ps or more.

H1 expected the abstracts' whole-die obstruction on each pin's layer to
leave a chip's router no access point. It did not: the router reached every
pin of all five abstracts, on M4 and M5, with straight wires, and OpenROAD's
detailed router found an access point for each of the 1,208 pin shapes.
The abstract writer therefore stays as it was and no abstract was reissued.
Cutting each pin and one track around it out of the obstruction, tried on
release 3.1's abstract, made both routers fail (no access point at
``axil_clk`` in OpenROAD, 421 spacing violations against the strips left
between the cuts in the router), and two tracks passed. Holding the writer
unchanged is the safer hand-off.

``make chip-read-selftest`` ran each step on its bad input from release 3.1's
views and saw it fail:

.. code-block:: text

   FAIL route: global route overflow 2
   FAIL route: 3 routing violations in build/chip/selftest/pin_inward/route_drc.rpt
   FAIL keepout: 36 routing violations at the monitor or on its nets in build/chip/selftest/square_covered/route_drc.rpt
   FAIL keepout: M1 obstruction 0.000 0.000 165.888 112.320 of the block covers the square
   FAIL supply: VDD bump at 7.56 31.16 has no VDD strap under its pad centre line
   FAIL supply: VDD bump at 7.56 31.16 lies on the VSS strap 6.76 2.151 8.36 110.169
   FAIL chip_timing 3.1 func SS: m_rpt_tready is unconstrained
   PASS chip_read_selftest: each step failed on its bad input and release 3.1 passes again

Release 1.0's first abstract (commit efe1e7f), which blocked every layer
over the whole die, failed the keep-out step in the same way in the
helper runs, and under OpenROAD's router the moved pin failed with
``No access point for block/m_rpt_tready``. The test that no top supply
shape lies over the block was seen to fail once, on a top edited by hand
with an M9 strap across the block; that input is not part of the selftest.

Not checked: the read routes on the project's router and on OpenROAD, not
on a chip team's own router; a missing access point is named only in
OpenROAD's wording, and the project's router reports such a pin as a
routing violation instead. The read times SS and FF, not TT. The top holds
no standard cells, no real monitor layout and no chip supply network beyond
a ring around the block, and its timing has no top-level wire parasitics,
since the pins are wired straight to the top's edge.

Release10: all five releases in one make signoff
================================================

``make signoff THREADS=4`` with ``SIGNOFF_FLAGS``, ``ECO_SIGNOFF_FLAGS``,
``COMPACT_SIGNOFF_FLAGS``, ``FAST_SIGNOFF_FLAGS`` and
``FAST_LP_SIGNOFF_FLAGS`` all ``--release``, from a fresh clone of commit
740804c in ``/work`` beside the lock, into an empty build folder, started at
07:57:31 and ended at 09:41:08 with exit 0: 103 minutes 37 seconds. The
times below are those of the files that each stage wrote, since the streams'
output is held until each ends. CI ran beside it, at low priority, from
07:59 to 08:14.

.. table:: Stages of run release10

   ========================================  ==================  ============
   stage                                     release             ended
   ========================================  ==================  ============
   synthesis and the four flows side by      1.0, 2.0, 3.0, 3.1  08:04:19 to
   side, routed DEFs                                             08:04:48
   timing views and abstract                 1.0, 2.0, 3.0, 3.1  08:05:26 to
                                                                 08:06:02
   sign-off (08:14:43 to 08:29:12)           1.0                 08:29:12
   sign-off (08:29:18 to 08:43:47)           2.0                 08:43:47
   own checks and chip-level read            1.0                 08:41:21
   ECO layout and its views                  1.1                 08:43:42
   sign-off (08:43:54 to 08:59:38)           3.1                 08:59:38
   own checks, chip-level read, layout       2.0                 08:57:54
   check
   sign-off (08:59:44 to 09:14:47)           3.0                 09:14:47
   own checks, chip-level read, layout       3.1                 09:16:41
   check
   sign-off (09:14:53 to 09:28:50)           1.1                 09:28:50
   own checks, chip-level read, layout       3.0                 09:29:17
   check
   own checks, chip-level read, layout       1.1                 09:40:52
   check
   ========================================  ==================  ============

Each whole sign-off took 14 to 16 minutes under the lock, one at a time,
and the streams did everything else beside it. Memory in use read 6 and
10 GB of the 47 GB at the two times it was looked at (08:09 and 08:40).

.. table:: Routed DEFs of run release10 (first 16 digits of SHA-256)

   =======  ================  ===========================================
   release  DEF               equal to
   =======  ================  ===========================================
   1.0      9c76e9e5c2fce419  run release9 and check3
   1.1      05eedc77e97d3c96  run release9 and check3
   2.0      21cf314bac991f61  run release9 and check3
   3.0      54ad548fe207171e  run release9 and check3
   3.1      0774777abcb1ef08  run lp3 and run release9
   =======  ================  ===========================================

.. code-block:: text

   SIGNOFF PASS csi_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS csi_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS csi_engine_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS csi_engine_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS csi_engine_fast_lp: 30 passed; not applicable: frozen, antenna, levels, faults

Each sign-off's ``rebuilt`` check compared the reissued timing views and the
abstract with those that the run built, and passed. Every release's own
checks passed, the views check among them with the figures of views1, and
so did its chip-level read (``PASS chip_read`` for 1.0, 1.1, 2.0, 3.0 and
3.1) and the layout checks of releases 1.1 to 3.1. Nothing ran out of time
or memory, so the Makefile did not change.
