===========================================
Welshite-CSI engine: notes for integration
===========================================

The engine (``csi_engine``) is delivered as one flat ASAP7 hard macro with its
ten SRAM macros inside. This note gives what the chip around it must provide:
the clocks and their skew, the resets, the scan connection and the supply.
Ports, streams and registers are specified in ``doc/interface.rst``, and the
floorplan and clocking in ``doc/plan.rst``.

Outline and pins
================

.. table:: Outline

   ===================  =========================================================
   item                 value
   ===================  =========================================================
   die                  165.888 x 112.320 um, core inset by 2.16 um
   signal pins          M4 on the west and east edges, M5 on the north and south
   keep-out             25 x 25 um in the northeast corner, no cells and M1 to M4
                        blocked, for the chip's process and temperature monitor
   routing inside       signals on M2 to M7; M8 and M9 carry supply only
   supply pins          VDD and VSS, vertical M9 straps over the whole core
   ===================  =========================================================

The channel stream enters on the west edge, the report stream leaves on the
east edge, and the AXI4-Lite port, both clocks and both resets sit on the
south edge. ``clk`` is at the middle of the south edge. The scan ports sit on
the north edge, west of the keep-out.

Views
=====

The views for the chip stand in ``views/`` and are rebuilt from the routed
layout by ``make views``. The sign-off run checks that the committed views
equal the rebuilt ones.

.. table:: Views

   ============================  ================================================================
   file                          content
   ============================  ================================================================
   ``csi_engine.lef``            abstract: outline, signal pins, M9 supply pins, and every layer
                                 in use blocked over the die
   ``csi_engine_SS.lib``         timing view at the slow corner (0.63 V, 100 C)
   ``csi_engine_TT.lib``         timing view at the typical corner (0.70 V, 25 C)
   ``csi_engine_FF.lib``         timing view at the fast corner (0.77 V, 0 C)
   ``csi_engine_shift_*.lib``    timing views of the scan shift mode at the same three corners
   ============================  ================================================================

Each timing view is written in a session with its mode and corner alone,
because with several corners loaded the fast view takes the slow
clock-to-output delays. The views come from the mode's constraints and the
routed parasitics, with the clock trees propagated, so their arcs include the
insertion delay below. The constraints' input drivers are left out, because
the chip supplies its own; with them, every arc would carry the delay of the
assumed driver. The functional views hold ``scan_en`` at 0. The shift views
come from the shift-mode constraints, with ``scan_en`` at 1 and the 200 MHz
test clock on both clock pins, and time the chains from ``scan_in`` to
``scan_out``.

The views carry no on-chip variation in their delay arcs, while their setup
and hold arcs already hold it. The chip must derate the block's instance as it
derates its own cells (5% late and early in the block's constraints): without
that, clock-to-output arcs read up to 35 ps short at SS and 18 ps at FF. With
it, a top that holds only the block gives every port the slack of the flat
routed block to within 1.3 ps at SS, TT and FF (``make own-views``,
``doc/verification.rst``).

``make views`` also gathers the rest of the hand-off in ``build/views``, under
the block's name: the GDS, the DEF, the routed netlist, the parasitics
extracted by the flow, and the constraints of both modes. These are build
products and are not committed. The constraints count each port budget from
the mean clock arrival at the registers behind the ports, which they take
from the sign-off command's SDC helper (``/opt/signoff/sdc.tcl``), so a
flat timing run at chip level needs that helper too.

Clocks
======

``axil_clk`` is ``clk`` divided by two in the chip's clock generator, with its
rising edges aligned to every other rising edge of ``clk``. The two clocks are
timed together inside the block, so the chip must keep the skew between the
``clk`` and ``axil_clk`` pins within 10 ps in either direction. The block's
constraints add these 10 ps to the uncertainty of every path between the two
clocks.

Inside the block the two clock trees are balanced against each other at the
registers that exchange data between the domains. The tree of ``axil_clk``,
which has about 200 registers against some 6,400 on ``clk``, gets buffers at
its root for that, so both pins see about the same insertion delay.

.. table:: Insertion delay from the clock pins to the registers, run route3

   =========  ==========================  ==========================
   clock      slow corner (ps)            fast corner (ps)
   =========  ==========================  ==========================
   clk        268.9 to 307.2, mean 293.6  148.2 to 172.1, mean 164.1
   axil_clk   287.8 to 292.8, mean 290.4  161.8 to 166.6, mean 163.3
   =========  ==========================  ==========================

Port budgets in the constraints count from the mean clock arrival at the
registers, so the chip sees the channel stream, the report stream and the
AXI4-Lite port at the budgets of ``doc/plan.rst`` with respect to that mean
arrival.

Resets
======

``rst_n`` and ``axil_rst_n`` are synchronous and active low. Each must come
from a register of the chip's reset controller on its own clock. A core reset
alone can cut a report short, and such a report ends without TLAST, so the
report encoder that takes ``m_rpt_*`` must be reset by the same ``rst_n``, to
drop the partial report with the engine.

Scan
====

In scan shift the chip's clock generator bypasses its divider, so that
``clk`` and ``axil_clk`` carry the same test clock of at most 200 MHz, and
``scan_en`` is held at 1. The block has 16 chains, ``scan_in[n]`` to
``scan_out[n]``, balanced to within one flip-flop. A chain that passes from
one clock domain to the other goes through a lock-up latch. The tester keeps
2 ns of each 5 ns shift cycle outside the block. In functional mode
``scan_en`` must be held at 0.

Supply
======

The block has one supply, VDD at the kit's nominal 0.7 V (0.63 V at the slow
corner), and ground VSS, both on the M9 straps. M9 straps of 1.6 um pair VDD
and VSS with a pitch of 21.6 um, VSS at 7.56 um and VDD at 10.76 um from the
die's west edge plus multiples of 21.6 um.

The static drop is judged with the chip's bumps above the straps. Each rail's
bumps stand 43.2 um apart in x, on every second strap of that rail, and
50 um apart in y, so that a VDD and a VSS bump alternate along each bump row.
Each bump is taken to feed its strap over a 16 um pad.

.. table:: Bump positions, um from the die's lower left corner

   ====  =================================  ============
   net   x                                  y
   ====  =================================  ============
   VDD   10.76, 53.96, 97.16, 140.36        31.16, 81.16
   VSS   29.16, 72.36, 115.56, 158.76       31.16, 81.16
   ====  =================================  ============

The block's own static drop at these bumps is 2.30% of VDD (run route3). The
chip's drop from its supply to the bumps adds to it, so the chip budget for
that drop is the specification's 3% less the block's share, 0.70%.
