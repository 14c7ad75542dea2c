========================
Release 3.2: spare cells
========================

Release 3.2 is release 3.1's netlist laid out again with 41 groups of spare
cells. Run spare1 decided the groups at global placement, routed the layout
and signed it off, budget1 measured the port budgets' clock arrival for the
hand-off constraints, trial1 proved a metal-only change on the spares
(``runs/trial_3_2.rst``), and release12 rebuilt and signed off all six
layouts in one ``make signoff``, after release11 was stopped.

Spare1: groups and layout
=========================

The spare step adds the groups once global placement stands
(``flow/spare_cells.tcl``). The first setting, a greedy cover that put the
control units' registers within 12 um and every logic cell within 17 um of a
group, made 57 groups, and the placement's own check then failed on the
spare flip-flops, whose clock pin is tied low (``unclocked register/latch
pins: spare_g09_dff_0/CLK``); the check now lets ``spare_g*`` stand
unclocked. The cover was then judged on the same global placement by the
number of groups alone, since each setting reaches every cell by
construction:

.. table:: Covers of release 3.2's global placement (``flow/spare_grid.py``)

   ===========================================  ==============  ======
   cover                                        reach (um)      groups
   ===========================================  ==============  ======
   greedy, control registers then all cells     12, then 17     57
   greedy, all cells                            17              49
   diagonal grid, then control registers        17 and 17       45
   diagonal grid, then control registers        19 and 14       46
   diagonal grid, then control registers        19 and 16       44
   diagonal grid alone                          19              36
   diagonal grid, then control registers        19 and 17       41
   ===========================================  ==============  ======

A greedy cover leaves gaps between its diamonds that later groups fill one
by one; a diagonal grid of 19 um tiles the plane, and only its points on the
macros need moving or filling. The kept setting is the grid at 19 um with
the control units' registers within 17 um: 41 groups, five of them for the
control registers. On the placed layout the farthest logic cell lies 19.60
um from a group's centre, and on the routed layout 19.62 um (limit 20 um).

.. table:: Release 3.2 against release 3.1, sign-off figures

   ==================================  ===============  ===============
   figure                              lp3 (3.1)        spare1 (3.2)
   ==================================  ===============  ===============
   placed cells                        48,878           49,221
   spare cells                         0                708
   cell area                           6,645.3 um²      6,713.3 um²
   standard-cell power, workload, TT   11.893 mW        11.984 mW
   setup at SS, hold at FF             +22.4, +7.2 ps   +21.9, +8.3 ps
   clock skew at SS                    29.9 ps          27.4 ps
   static IR drop, VDD / VSS           1.93%, 2.22%     1.93%, 2.25%
   global route overflow               0                0
   router violations                   0                0
   ==================================  ===============  ===============

The leakage recovery kept the cones of the control units' core-domain
registers (``flow/vt_recovery.tcl``, ``VT_RECOVERY_KEEP_UNITS``)::

   kept: 2550 endpoints of u_regs u_sequencer u_chan_store u_report_tx, 4357 cells in their cones
   SL  to L  logic:  5246 of 13512 candidates
   L   to R  logic:  5834 of 15185 candidates
   L   to R  registers:  4569 of  6820 candidates
   restored beside paths under the floor: 0
   restored beside kept endpoints: 1969; largest slack lost at a kept endpoint 0.000 ps
   leakage at the slow corner 742 -> 540 uW
   setup 15.7 -> 16.3 ps, hold 7.7 -> 8.3 ps

The 1,969 swaps that went back sat beside the kept paths, where a new input
load or slew took a few femtoseconds from a kept endpoint. Release 3.1 came
down from 699 to 480 uW; release 3.2 keeps 60 uW more leakage at SS for the
spares (0.59 uW at TT) and the kept cones.

The sign-off of spare1, first without and then with ``--record``, then at
the release bars, each one run::

   SIGNOFF FAIL csi_engine_fast_spare (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS csi_engine_fast_spare: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS csi_engine_fast_spare: 30 passed; not applicable: frozen, antenna, levels, faults

The first failed only on its missing row in ``runs/signoff.csv``. The
equivalence (192 s) and RTL (924 s) checks passed on the first run with the
82 spare flip-flops, clocked from a tie cell and unread.

The layout was routed at eight threads first and again at four, the
Makefile's default, and both gave the same ``6_final.def`` byte for byte
(md5 450000b2...), as did release11 from a fresh clone.

Budget1: the port budgets' clock arrival
========================================

The sign-off's helper gives a clock's mean arrival at its registers, and
``at_mean_arrival`` names the register nearest that mean as the reference
of the port delays. OpenSTA counts a delay from the reference register's
late arrival for setup and early arrival for hold, so the hand-off
constraints of releases 1.0 to 3.1 differ from the mean by half the clock's
early-to-late spread. On release 3.1 at SS the reference of ``clk``
(``u_report_tx.tdata_q[20]``) arrives at 264.86 ps early and 311.75 ps late,
around a mean of 288.31 ps. ``HANDOFF_ARRIVAL=mean`` writes release 3.2's
hand-off constraints against the clock edge at the pin, moved by the mean.

.. table:: Hand-off constraints against the chip-level read, largest difference of a port's slack (both modes)

   ===================================  =======  =======
   hand-off constraints                 SS       FF
   ===================================  =======  =======
   release 3.2, mean arrival            0.88 ps  0.56 ps
   release 3.2, reference register      30.57    15.67
   release 3.1, mean arrival            0.68     0.35
   release 3.1 as handed off            24.92    13.27
   release 3.0 as handed off            33.34    16.06
   release 2.0 as handed off            48.64    23.15
   release 1.1 as handed off            32.73    17.33
   release 1.0 as handed off            32.54    17.32
   ===================================  =======  =======

The releases 1.0 to 2.0 rows were measured on run release10's hand-off sets.
The comparison leaves out the hand-off constraints' input drivers, since the
read has none; with the BUFx2 driver on both sides the views differ from the
flat block by up to 4.7 ps on the long input wires, which the views check,
timing ideal inputs, does not see.

Not run on release 3.2: the hand-off constraints under the router's own
timer (``HANDOFF_SDC_TIMER=router``), since release 3.2 writes them with
OpenSTA. Two runs of the SDC writer on the same layout ordered the two SRAM
derate lines differently in the FF files; their content is the same.

Release11 and release12: all six releases in one make signoff
=============================================================

Run release11 started ``make signoff`` from a fresh clone of commit b86219c
at 16:39 and rebuilt the routed DEFs of releases 1.0, 2.0, 3.0, 3.1 and 3.2,
each equal byte for byte to run release10's (and to spare1's for release
3.2), and passed release 1.0's sign-off at the release bars by 17:14. A test
of CI's part of release 3.2 in another clean clone then found the layout
check failing on the spares, named on no chain and off ``scan_en``, which
the release's own ``make fast-spare-layout-check`` would have failed at the
end of the run. Release11 was stopped at about 17:28, the layout check now
leaves unused spares out (commit a44c39f), and release12 repeated the run.

Run release12 started ``make signoff`` at the release bars (``THREADS=4``,
every ``*_SIGNOFF_FLAGS=--release``) from a fresh clone of commit a44c39f in
``/work`` beside the lock, into an empty build folder, at 17:32:56. It
rebuilt all six routed DEFs: releases 1.0 to 3.1 equal to run release10's
byte for byte, and release 3.2 equal to spare1's (md5 450000b2...). The
flows ended by 17:41 (release 1.1's ECO layout at 18:35), and the whole
sign-offs ran one at a time under the lock. At about 18:45 the machine's
disk filled (``No space left on device``, errno 28), with the build folders
of runs release9 to release11 still on it, during the GDS merge of release
1.1's route stage. The invocation ended at 18:49:19 with exit 2.

.. table:: Release12, within the one invocation

   ========  ========================================================  ========================
   release   sign-off at the release bars                              own checks, layout check
   ========  ========================================================  ========================
   2.0       SIGNOFF PASS csi_engine_compact: 30 passed (17:50-18:05)  passed, passed
   1.0       SIGNOFF PASS csi_engine: 30 passed (18:05-18:21)          passed
   3.1       SIGNOFF PASS csi_engine_fast_lp: 30 passed (18:21-18:35)  stopped by the full disk
   3.0       FAIL: mutants, gatesim, power, ir, drc could not write    not run
   1.1       not run: its route stage stopped by the full disk         not run
   3.2       not run: its views stopped by the full disk               not run
   ========  ========================================================  ========================

The old build folders were removed (50 GB free), and the streams that had
not ended were run again at 19:01:56 in the same clone and build folder
with their own targets (``make -k -j4 --output-sync=recurse eco-signoff
fast-signoff-stream fast-spare-signoff-stream fast-lp-own-checks
fast-lp-layout-check``, the same flags), beside CI at low priority. Nothing
of the routed DEFs changed; only release 1.0's GDS merge ran again.

.. table:: Release12, the streams run again

   ========  ===========================================================  ========================
   release   sign-off at the release bars                                 own checks, layout check
   ========  ===========================================================  ========================
   3.1       (passed above)                                               passed, passed
   3.2       SIGNOFF PASS csi_engine_fast_spare: 30 passed (19:03-19:18)  passed, passed
   3.0       SIGNOFF PASS csi_engine_fast: 30 passed (19:18-19:34)        passed, passed
   1.1       SIGNOFF PASS csi_engine_eco1: 31 passed (19:34-19:50)        passed, passed
   ========  ===========================================================  ========================

The second invocation ended at 20:03:40 with exit 0. So every release
passed at the release bars on its rebuilt layout, with its own checks and
layout checks, but not in one invocation to its end: the one ``make signoff`` of all six stands
open, with the cause (a full disk, not the project) recorded here. Release
3.2's own checks in the clone gave the figures of spare1 again (views within
0.88 ps, budgets within 0.88 ps, chip-level read PASS, spare check PASS,
port-register arrival within 2.5 ps).
