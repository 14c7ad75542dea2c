========================================
release1: release 1.0 from a clean clone
========================================

Release1 checks that the committed repository alone rebuilds the signed-off
block and its hand-off set. A fresh clone of commit a16f8bc was given an
empty build folder, and ``make signoff THREADS=8`` ran synthesis, the flow
from floorplan to GDS, the hand-off set with its power measurements,
equivalence of the placed netlist, the whole sign-off and the nine own
checks. The sign-off's release bars were then run on the same build with
``signoff run signoff/csi_engine.toml --release``.

.. table:: Release1

   ==============================  ===================================================
   item                            result
   ==============================  ===================================================
   commit                          a16f8bc
   ``make signoff``, wall time     32 min 18 s, peak 6.7 GB, eight threads
   sign-off                        SIGNOFF PASS, 29 passed
   own checks                      all nine passed
   ``--release``, wall time        14 min 11 s, peak 6.5 GB
   release bars                    SIGNOFF PASS, 30 passed, nothing open
   routed DEF and netlist          byte for byte those of route5
   ==============================  ===================================================

The verdict lines::

   make signoff:  SIGNOFF PASS csi_engine: 29 passed; not applicable: lock,
                  frozen, antenna, levels, faults
                  own checks passed
   --release:     SIGNOFF PASS csi_engine: 30 passed; not applicable:
                  frozen, antenna, levels, faults

The lock check was not applicable in the first run only, because that clone
lay where the locked limits cannot be found. The release run was made from a
clone beside them at the same commit, over the same build folder, and
compared the lock. Frozen, antenna, levels and faults are not applicable to
this block (no frozen blocks, no antenna rules in the kit, one level, no
project faults listed).

Every figure of the sign-off lay within the record's 2% of
``runs/signoff.csv`` (record check, 21 of 21 items), and the own checks gave
the figures of route5 exactly, so the README needs no change from route5.

.. table:: release1 against the README

   ==============================  ==================  ==================
   figure                          README (route5)     release1
   ==============================  ==================  ==================
   setup slack, func SS            +21.1 ps            +21.1 ps
   hold slack, FF                  +8.7 ps             +8.7 ps
   IR drop                         2.29%               2.29%
   workload power (sign-off)       33.6 mW             33.6 mW
   synthesized / placed cells      43,146 / 51,265     43,146 / 51,265
   die area                        18,632.5 um²        18,632.5 um²
   SLVT share                      6.1%                6.1%
   gated flip-flops                98.2%               98.2%
   full load, standard cells       12.56 mW            12.56 mW
   idle / partial of full load     11.1% / 42.1%       11.1% / 42.1%
   views against flat block        1.27 ps             1.27 ps
   hand-off constraints            1.44 ps             1.44 ps
   ==============================  ==================  ==================

The power table of the hand-off set names commit a16f8bc and counts 20,005
cycles in the full and partial windows at the testbench's 904 ps clock.

The commits after a16f8bc change documents and records only. Commit
7c6858f, which holds them and is release 1.0, was built once more from a fresh
clone beside the locked limits into an empty build folder, with the release
bars in the same run (``make signoff THREADS=8 SIGNOFF_FLAGS=--release``). It
took 29 min 35 s, rebuilt the same routed DEF, and gave::

   SIGNOFF PASS csi_engine: 30 passed; not applicable: frozen, antenna,
   levels, faults
   own checks passed

with every own-check figure as above and the power table naming commit
7c6858f.

Worst paths
===========

The records of release 1.0 give its slack without the paths that set it.
These are the three worst setup paths at SS and hold paths at FF of the
functional mode, from the timing reports of the sign-off run on this layout
(``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``). Clock arrivals
are at the register clock pins, and for a port path the launch is the
arrival that the budget counts from.

::

   setup, func, SS
   21.1 ps  u_scorer.terms[0] -> u_scorer.a_sum[23]
            launch 299.0 ps, capture 258.4 ps; 27 cells, 802.2 ps of data
   22.1 ps  u_beam_proj.g_lane[0].u_lane.accumulate_first -> ...sum1_im[23]
            launch 295.0 ps, capture 252.6 ps; 28 cells, 814.2 ps of data
   22.4 ps  u_beam_proj.g_lane[0].u_lane.accumulate_first -> ...sum1_im[24]
            launch 295.0 ps, capture 252.6 ps; 27 cells, 805.9 ps of data

   hold, func, FF
    8.7 ps  s_axil_awaddr[2] -> u_regs.write_word_q[0]
            budget 157.4 ps, capture 165.9 ps; input buffer, 24.7 ps
    8.8 ps  scan_in[0] -> u_chan_ram_p0_a0.read_data[6]
            budget 152.3 ps, capture 167.0 ps; input buffer and hold buffers, 40.2 ps
    8.9 ps  scan_in[1] -> u_chan_ram_p0_a1.read_data[6]
            budget 152.7 ps, capture 166.9 ps; input buffer and hold buffers, 39.6 ps

The setup paths are limited by ripple carry chains of full adders and
majority gates, about 800 ps in the scorer's A sum and the lanes'
accumulators, and each loses 41 to 42 ps to a launch clock on a gated branch
that arrives later than the capture clock. The hold paths run from inputs
whose budget leaves no minimum delay outside the block (AXI4-Lite, and
``scan_in``, which the functional mode times too), so that only the port
buffer and the hold buffers stand before a register whose clock arrives 8 to
15 ps after the budget's reference, with 8 ps of hold uncertainty.

Not run: a chip-level top, scan capture, and the hand-off constraints at TT.
