=====================================
route5: closure on the frozen outline
=====================================

Route5 is the closure run of the block under the locked limits that now
carry the frozen outline (die area at most 18,633 um²). Until route4 the
floorplan sized the die from the cell area of whatever netlist it was given,
so any netlist change would have moved the outline and every macro with it.
The flow now takes the die (0 0 165.888 112.320) and the core (2.160 2.160
163.728 110.160) as fixed settings in ``flow/config.mk``, and ``make outline``
runs the former sizing on the current netlist and prints what it gives::

   Outline: die 165.888 x 112.320 um (ratio 1.4769), core 161.568 x 108.000 um, utilization 53.96 %
   Outline: equal to the fixed die (0 0 165.888 112.320) and core (2.160 2.160 163.728 110.160)

A placement on the fixed outline gave a DEF byte for byte equal to route4's,
and so did the routed DEF and netlist, so the macro placement, utilization
(54.03% in the layout check) and wires of route4 stand unchanged. The layout
check now compares the placed die and core with the frozen boxes::

   ok   outline: die 0.000 0.000 165.888 112.320 um as frozen
   ok   outline: core 2.160 2.160 163.728 110.160 um as frozen
   FAIL outline: die 0.000 0.000 166.104 112.320 um differs from the frozen 0 0 165.888 112.320

The last line is from a placed database whose die had been widened by
0.216 um, which the check must reject.

Changes to the hand-off
=======================

The layout did not change, but three faults of the hand-off were found and
mended in this run.

* The constraints in ``build/views`` were copies of ``constraints/``, which
  source the sign-off command's SDC helper from its install path. The timer
  now reads each mode's constraints on the routed block and writes them back
  out, and ``make own-handoff-sdc`` reads them with only the hand-off files.
  Written by the router's timer, the input drivers named the slow library,
  which failed at the fast corner (``library ... not found``), so that name
  is now removed.
* The own timing checks had read the kit's clock gate as OpenSTA does, with
  no clock through it when ``scan_en`` is 1, so the hand-off constraints of
  the shift mode timed nothing. The checks read a copy of the sequential
  Liberty without that arc condition, as the sign-off command does, which
  also lets ``make own-views`` compare the shift views.
* The abstract blocked every layer over the whole die, so the chip could not
  place its monitor in the keep-out. ``make own-keepout`` failed on it with
  ten layers over the square, and the view step now opens M1 to M4 and the
  implant layers there. The clock pins are written as clock pins.

.. table:: route4 against route5

   ==============================  ===============  ===============
   figure                          route4           route5
   ==============================  ===============  ===============
   setup slack, func SS            +21.1 ps         +21.1 ps
   hold slack, FF                  +8.7 ps          +8.7 ps
   shift setup / hold, worst       +2,297 / +8.7    +2,297 / +8.7
   IR drop (VSS)                   2.29%            2.29%
   workload power (sign-off)       33.6 mW          33.6 mW
   die area                        18,632.5 um²     18,632.5 um²
   placed cells                    51,265           51,265
   wire length                     273,720 um       273,720 um
   standard cells, full load (TT)  12.57 mW         12.56 mW
   idle / partial of full load     11.1% / 42.1%    11.1% / 42.1%
   views against flat block        1.27 ps, func    1.27 ps, both modes
   hand-off constraints            copies           1.44 ps, both modes
   ==============================  ===============  ===============

The power at full load moved by 0.01 mW because the clock gates' arc
condition no longer hides part of the clock power. Setup and hold margins
are those of route4.

Sign-off
========

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit 0d5c7bb rebuilt
the views, ran the whole sign-off in both modes at SS, TT and FF with an
empty ``signoff/pending`` and renewed ``runs/signoff.csv`` (its figures did
not change), then ran the nine own checks, all passing, in 19 minutes::

   SIGNOFF PASS csi_engine: 29 passed; not applicable: frozen, antenna,
   levels, faults, record
   goals die_area_um2 18633 (at most 18633)
   own checks passed

Not checked: the hand-off constraints at TT, any chip-level top, and scan
capture.
