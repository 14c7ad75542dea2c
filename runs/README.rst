====
Runs
====

.. table:: Runs

   =========  ==============  =============  ========  ========  =========  ========  ===  ==========  ======
   run        state           stage reached  WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  core (um2)  cells
   =========  ==============  =============  ========  ========  =========  ========  ===  ==========  ======
   place1     not recorded    global place   -11.9     -23.3     n/a        n/a       n/a  17,170      42,500
   place2     not recorded    detail place   +8.6      0         -12.7      n/a       n/a  17,170      44,148
   route1     not recorded    sign-off       +26.9     0         +6.6       0         0    17,426      51,906
   route2     commit ad312f6  sign-off PASS  +21.1     0         +4.6       0         0    17,449      51,265
   route3     commit d5493be  sign-off PASS  +21.1     0         +4.6       0         0    17,449      51,265
   route4     commit 9ae8b5f  sign-off PASS  +21.1     0         +8.7       0         0    17,449      51,265
   route5     commit 0d5c7bb  sign-off PASS  +21.1     0         +8.7       0         0    17,449      51,265
   release1   commit a16f8bc  release PASS   +21.1     0         +8.7       0         0    17,449      51,265
   release2   commit 7c6858f  release PASS   +21.1     0         +8.7       0         0    17,449      51,265
   eco1       commit 8fd9b06  release PASS   +22.1     0         +9.3       0         0    17,449      52,021
   release3   commit c31e1ae  release PASS   +22.1     0         +9.3       0         0    17,449      52,021
   compact0   not recorded    global route   +11.2     0         n/a        0         n/a  15,372      n/a
   compact1   not recorded    global route   +9.8      0         n/a        1         n/a  15,372      n/a
   compact2   commit 8e5c2bf  release PASS   +21.2     0         +9.2       0         0    15,372      51,576
   check1     commit 42f9ef9  routed         n/a       n/a       n/a        n/a       n/a  17,449      n/a
   release4   commit 932c48b  release PASS   +21.2     0         +9.2       0         0    15,372      51,576
   release5   commit 1acbae5  release PASS   +21.2     0         +9.2       0         0    15,372      51,576
   fast0      commit 87cbee0  global route   +12.5     0         n/a        0         n/a  17,449      n/a
   fast1      commit 87cbee0  sign-off PASS  +21.1     0         +6.6       0         0    17,449      53,021
   check2     commit 87cbee0  routed         n/a       n/a       n/a        n/a       n/a  17,449      n/a
   release6   commit 84d0f18  release PASS   +21.1     0         +6.6       0         0    17,449      53,021
   release7   commit f331bd5  release PASS   +22.1     0         +9.3       0         0    17,449      52,021
   trial      commit 10eff3e  routed         +21.1     0         +6.6       0         0    17,449      53,021
   x5         commit 10eff3e  routed         +20.8     0         +8.6       0         0    17,449      50,787
   r1         commit 10eff3e  global route   +9.3      0         n/a        0         n/a  17,449      49,532
   lp1        commit 10eff3e  routed         +17.1     0         +8.6       0         0    17,449      48,863
   lp2        commit 10eff3e  routed         n/a       n/a       n/a        0         0    17,449      n/a
   lp3        commit 337e883  sign-off PASS  +22.4     0         +7.2       0         0    17,449      48,878
   check3     commit 337e883  routed         n/a       n/a       n/a        n/a       n/a  17,449      n/a
   release8   commit f08790a  out of memory  n/a       n/a       n/a        n/a       n/a  17,449      n/a
   release9   commit b18c1f0  release PASS   +22.4     0         +7.2       0         0    17,449      48,878
   views1     commit e0ecd5b  views          n/a       n/a       n/a        n/a       n/a  17,449      n/a
   chipread1  commit 740804c  chip read      n/a       n/a       n/a        0         0    n/a         n/a
   release10  commit 740804c  release PASS   +22.4     0         +7.2       0         0    17,449      48,878
   spare1     commit 7ea1dd0  release PASS   +21.9     0         +8.3       0         0    17,449      49,221
   budget1    commit b86219c  hand-off       n/a       n/a       n/a        n/a       n/a  17,449      n/a
   trial1     commit 5611518  metal-only     +21.9     0         +8.4       n/a       0    17,449      49,221
   release11  commit b86219c  stopped        n/a       n/a       n/a        n/a       n/a  17,449      n/a
   release12  commit a44c39f  disk full      +21.9     0         +8.3       0         0    17,449      49,221
   eco2       commit 8c7d9e0  release PASS   +21.3     0         +8.8       0         0    17,449      51,300
   mend1      commit 8c7d9e0  sign-off OPEN  +21.9     0         +8.3       n/a       0    17,449      49,221
   release13  commit c3209d1  7 PASS 1 OPEN  +21.9     0         +8.3       n/a       0    17,449      49,221
   =========  ==============  =============  ========  ========  =========  ========  ===  ==========  ======

WNS at placement is at SS with ideal clocks; after routing it is sign-off's
figure with extracted parasitics. Hold is the worst corner (FF). See
``route2.rst`` for the run that decided sign-off, ``route3.rst`` for its clean
rebuild, which repeated every figure, and ``route4.rst`` for the leakage
recovery on that layout, which moved 4,705 SLVT cells up and cut the
slow-corner leakage by 44% without a change to wires or setup slack. The
commits of place1, place2 and route1 were not recorded, since they ran on RTL
that had not yet been committed, and their records beyond this table were not
kept. Route1 is compared in ``route2.rst``. ``route5.rst`` is the closure on the
frozen outline, now a fixed setting, which rebuilt route4's layout exactly
and mended the hand-off, and ``release1.rst`` is release 1.0, rebuilt from a
clean clone and passed at the sign-off's release bars, with release2 the same
run repeated at the release commit. ``eco1.rst`` is release 1.1, the
functional ECO on the routed database of release 1.0, signed off with its own
configuration (``signoff/csi_engine_eco1.toml``); its row counts the ECO
layout's cells. Release3, also in ``eco1.rst``, rebuilt and signed off both
releases from a fresh clone in one ``make signoff``; its row gives release
1.1, and release 1.0 came out as in release1. ``compact.rst`` is release 2.0,
the layout of release 1.1's netlist in the compact outline: compact0 placed it
without the array's blockages, compact1 was the trial of the chosen outline
at global route, and compact2 the first layout that routed, frozen and signed
off. Their WNS at global route is the router's estimate after repair.
Check1 rebuilt releases 1.0 and 1.1 with the flow scripts of release 2.0 and
gave both routed DEFs byte for byte. Release4, also in ``compact.rst``, rebuilt
and signed off all three releases from a fresh clone in one ``make signoff``
at the release bars in 84 minutes; its row gives release 2.0, and releases 1.0
and 1.1 came out as in release3. ``fast.rst`` is release 3.0, the
1,228.80 MHz grade in release 1.1's footprint: fast0 was the trial of
release 1.1's RTL at the new periods with release 1.1's settings, through
global route, and fast1 the grade's first layout, routed and signed off.
Check2 rebuilt releases 1.0, 1.1 and 2.0 with the grade's flow scripts and
gave all three routed DEFs byte for byte. Release6 rebuilt and signed off
releases 2.0 and 3.0 from a fresh clone at the release bars (its row gives
release 3.0, and release 2.0 came out as in release5), and release7 releases
1.0 and 1.1 from a second one (its row gives release 1.1, and release 1.0
came out as in release3), both in ``fast.rst``. ``fast_lp.rst`` is release
3.1, the power and area recovery of the grade: the trial rebuilt release
3.0's layout and broke its power down, x5 (with x1 to x4 and r2 to r5 in the
record) judged synthesis and layout settings at global route, r1 the kept
ones, lp1 and lp2 were the first routed layouts, lp3 the release layout,
signed off whole, and check3 rebuilt releases 1.0 to 3.0 with release 3.1's
scripts byte for byte. Release8 rebuilt all five releases from one fresh
clone in one ``make signoff`` and ran out of memory with four whole
sign-offs at once; release9 repeated it with the sign-offs one at a time
and passed releases 1.0, 2.0, 3.0 and 3.1 at the release bars before this
was written, with release 1.1 under way; its row gives release 3.1.
``release_3_1_1.rst`` is release 3.1.1, the hand-off reissue: views1
reissued the timing views of all five releases from their unchanged
layouts, chipread1 read every release's committed views in a top of its own
(its overflow and DRC columns are the top's routing, the same in all five),
and release10 rebuilt and signed off all five releases in one ``make
signoff`` to its end in 104 minutes; its row gives release 3.1.
``release_3_2.rst`` is release 3.2, release 3.1's netlist with spare cells:
spare1 chose the groups at global placement and is the release layout,
signed off at the release bars, budget1 measured the port budgets' clock
arrival for the hand-off constraints, release11 was a first ``make
signoff`` of all six, stopped when CI's test found release 3.2's layout
check failing on the spares, and release12 rebuilt all six layouts byte for
byte in one ``make signoff`` that ended on a full disk after three
sign-offs, the other three and their checks run again in the same build
folder; its row gives release 3.2.
``trial_3_2.rst`` is trial1, the metal-only change on release 3.2's spares
in a scratch build, judged by the sign-off's frozen, equivalence and timing
checks each in a run of its own (its overflow column is n/a, since only the
changed nets were routed, in a scratch design). WNS
and hold of x5 and lp1 are the sign-off's slack checks alone; at r1 WNS is
the router's estimate at global route.
``release_1_0_1.rst`` is release 1.0.1, the core reset's event mend as a
functional ECO on release 1.0's routed database (eco2, after a first ECO that
stopped in its scan step and a first record run that a rebuild of the
patched copy spoiled), and ``release_3_2_1.rst`` is release 3.2.1, the same
mend on release 3.2's spares in the metal and via layers alone (mend1, whose
overflow column is n/a for the same reason as trial1's). Both measure full
load on the case ``full_load``. Release13, in ``release_3_2_1.rst``, rebuilt
all eight releases from a fresh clone in one ``make signoff``, which passed
seven and stopped in release 3.2.1's views; its row gives release 3.2.1,
whose sign-off ran after the mend of that target in the same build.

RTL freeze
==========

The RTL was frozen with route3, as it stands in commit 5b0843c. The frozen
outline is die 165.888 x 112.320 um and core 161.568 x 108.000 um (die area
18,632.5 um2), with a starting utilization of 54.03%. Later RTL changes name
their reason from a report, a review or a failing test.

Release 3.0's RTL, release 1.1's sources with ``fast/release_3_0.patch``, is
frozen as it stands in commit 87cbee0: the trial (fast0) found no endpoint
that needed a change at 813.80 ps, so the patch changes only the ID and the
grade's design file.
