===============================
route4: leakage recovery (ECO)
===============================

Route3 met every target, but 15.3% of its cells were SLVT and every
flip-flop was LVT, although most paths had far more than the slack they
needed. ASAP7's cells leak about ten times less at each step up in threshold
voltage (NAND2xp33 at TT: 3,378 pW SLVT, 325 pW LVT, 34 pW RVT), so the
spare slack was worth turning into leakage.

The new stage ``flow/vt_recovery.tcl`` runs on the routed database ahead of
fill (``PRE_FILLCELL_TCL``). It extracts the routed wires, then moves each
logic cell and each flip-flop one step up (SLVT to LVT, then LVT to RVT, then
LVT flip-flops to RVT) where every path through the cell keeps 40 ps of setup
slack, and flip-flops keep their starting hold slack. The cells of each
voltage share footprint and pins, so no wire changes. The margin is derived
in ``doc/plan.rst``.

The first try checked only the swapped cell's own paths. The flow's worst
setup slack then fell from 17.5 to 13.8 ps, on a path that kept its cells::

   Endpoint: u_scorer.a_sum[23]$_DFFE_PP_ (SLVT adder chain from u_scorer.terms[0])
   before  1102.9 arrival   17.5 slack
   after   1106.5 arrival   13.8 slack

Each cell of the chain had become 0.2 to 0.6 ps slower. Its side inputs come
from other ``u_scorer.terms`` flip-flops, which had moved to RVT. Their
slower output slew reaches the chain's cells, because the timer keeps the
worst slew of all inputs at each pin. The stage now takes back every swapped
cell that shares a net with a cell of a path below the starting worst slack
(122 cells here), which restored 17.5 ps. A second fault lay in the names:
the database escapes the brackets of register names and the timer does not,
so swapped registers were first not found beside a path.

.. table:: route3 against route4 (sign-off and own checks on the routed layout)

   ===============================  ==============  ==============
   figure                           route3          route4
   ===============================  ==============  ==============
   setup slack SS func              +21.1 ps        +21.1 ps
   hold slack FF                    +4.6 ps         +8.7 ps
   IR drop                          2.30%           2.29%
   SLVT cells                       7,821 (15.3%)   3,116 (6.1%)
   RVT cells                        20,198          33,005
   leakage at SS (flow's figure)    682 uW          379 uW
   standard cells, full load (TT)   12.89 mW        12.57 mW
   idle / full load                 11.2%           11.1%
   partial / full load              42.2%           42.1%
   workload power (sign-off)        33.9 mW         33.6 mW
   clock skew SS / FF               38.3 / 23.9 ps  38.1 / 23.7 ps
   wire length                      273,720 um      273,720 um
   ===============================  ==============  ==============

Hold rose because the worst hold path, from ``s_axil_awaddr[2]``, now ends on
an RVT flip-flop, whose hold time is 4 ps shorter. The recovery adds about
three minutes to ``make route`` at four threads. The power figures at TT
change little, since leakage is small there; at SS, where leakage is about
seven times higher, the stage saves 44%.

The views were written again, and ``make views`` now also writes timing
views of the shift mode and gathers the GDS, DEF, netlist, parasitics and
constraints in ``build/views``.

Sign-off: a whole run at commit 2540fef gave SIGNOFF PASS with 29 passed, and
the recorded run at commit 9ae8b5f, with the shift views, gave::

   SIGNOFF PASS csi_engine: 29 passed; not applicable: frozen, antenna,
   levels, faults, record

After the run, the new own check of the views (``make own-views``) passed on
this layout: a top holding only the block matched the flat block's port slack
to within 1.3 ps at every corner, once the block's instance was derated as
the chip's own cells are.

A clean clone at commit 69ebb59, placed by the CI run with 15 threads and
routed by ``make route`` with four, gave the same DEF and netlist, and the
same recovery report, in 4.4 minutes from placement to GDS.

``make signoff`` at commit b180d10, which now runs the own checks after the
command, gave SIGNOFF PASS (30 passed, the views' rebuild among them) and
passed all seven own checks in 19 minutes.

Not checked here: the recovery's effect in a chip-level top, which has not
read the views yet, and antenna rules (ASAP7 has none).
