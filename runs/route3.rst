=====================================
route3: clean rebuild and RTL freeze
=====================================

The build cache was empty on this machine, so ``make route`` rebuilt the
layout from the committed files alone, with four threads, in about three
minutes. The RTL, constraints and flow settings were those of route2. A
whole ``signoff run`` on the rebuilt layout gave SIGNOFF PASS with every
figure equal to route2's, so the flow repeats exactly at a fixed thread
count.

The bench then gained a check of the commit-to-ingest latency, which the
interface now states, and a check that writes without byte 0 strobed change
no register. The unit benches gained checks of the activity inside the
Gram unit, the triangular update, the channel store and the macro wrappers.
The layout did not change. The recorded run (commit d5493be, ``--record``) judged it with the
new bench::

   SIGNOFF PASS csi_engine: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. table:: route2 against route3

   ==========================  ==========  ==========
   figure                      route2      route3
   ==========================  ==========  ==========
   setup slack SS func         +21.1 ps    +21.1 ps
   hold slack FF               +4.6 ps     +4.6 ps
   IR drop                     2.30%       2.30%
   placed cells                51,265      51,265
   wire length                 273,720 um  273,720 um
   router and DRC violations   0           0
   mutants caught, all         26 of 30    26 of 30
   mutants caught, control     17 of 20    18 of 20
   coverage, lines, branches   not kept    98.7%, 98.4%
   ==========================  ==========  ==========

The top-level survivors are the negative saturation constant of the Gram
unit's imaginary entry, which no input reaches, and five mutants that change
only activity inside a unit. The bench stays outside the design, so those
five are checked by the unit benches, each seen to fail on its mutant
(``doc/verification.rst``).

The RTL is frozen with this run. The outline is die 165.888 x 112.320 um,
core 161.568 x 108.000 um, die area 18,632.5 um2, and a starting utilization
of 54.03% after the scan swap, with taps (``make layout-check``).

Not checked here: antenna rules (ASAP7 has none), and capture through the
scan chains.

With the hand-off views added (commit 9504493), a whole run without
``--record`` passed 30 checks, rebuilt and record among them; frozen,
antenna, levels and faults had nothing to judge. The same run at commit
8c1d502, after the bench and unit checks from the second and third mutant
draws, gave the same verdict in 15 minutes with eight cores.
