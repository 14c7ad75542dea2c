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

Not run: a chip-level top, scan capture, and the hand-off constraints at TT.
