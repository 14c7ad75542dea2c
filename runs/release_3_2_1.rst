======================================================
Release 3.2.1: the core reset's event mend, metal only
======================================================

Release 3.2.1 is release 3.2 with the mend of a fault that every earlier
release carries: a core reset can lose a REPORT_SENT or CHAN_ERROR event at
edge 1 of an rst_n assertion. Run mend1 mapped the mend onto release 3.2's
spare cells, routed the changed nets, signed the layout off and ran its own
checks. It also moved full load to the case ``full_load``, with both points
at 8 ports and rank 2, for the own power check and the sign-off's power and
IR drop.

Cause
=====

The report encoder holds the REPORT_SENT event for two core cycles
(``sent_first_q``, ``sent_q``), and the ingest the CHAN_ERROR event
(``discard_step``, ``chan_error_event``), because a one-cycle pulse can fall
between axil_clk edges. Both pairs sat in the core reset domain and cleared
at edge 2. A report's last beat can still be transferred at edge 1, since
m_rpt_tvalid falls only after it, and a discard decided at edge 1 raises the
pulse at the same edge. The pulse was then high for one core cycle only,
between edges 1 and 2, and when edge 1 is an axil_clk edge ``csi_regs``
sampled it at edge 1, before it rose, and next at edge 3, after the reset had
cleared it. The new bench run ``reset_events`` shows it on release 3.2's
patched sources without the mend::

   MISS REPORT_SENT, last report beat taken at edge 1 of a core reset, edge 0 between axil_clk edges:
        STATUS[1:0] 00 and irq 0, expected 01 and 1
   MISS CHAN_ERROR, pair start taken at edge 0 of a core reset in mid-pair, edge 0 between axil_clk edges:
        STATUS[1:0] 00 and irq 0, expected 10 and 1
   BENCH FAIL 3 of 8 checks missed

Fix
===

In the reset branch ``sent_q`` now takes ``sent_first_q`` and
``chan_error_event`` takes ``discard_step != 0`` (``eco/reset_events.patch``),
so a started pulse keeps its second cycle. Each register's next state becomes
its old one OR'ed with its first cycle's flag, which
``fast_metal_eco/reset_events.change`` maps onto spares:

.. table:: The mend on release 3.2's spares (``build/fast_metal_eco/change/mapping.txt``)

   ====================  ===========  ============================================
   spare                 net          inputs
   ====================  ===========  ============================================
   spare_g19_inv_0       sent_old_n   ``sent_q``'s old D net
   spare_g19_nand2_0     sent_d       sent_old_n, ``sent_first_q``'s QN
   spare_g36_nand2_0     step_any     both ``discard_step`` QN nets
   spare_g36_inv_0       step_none    step_any
   spare_g36_inv_1       error_old_n  ``chan_error_event``'s old D net
   spare_g36_nand2_1     error_d      error_old_n, step_none
   ====================  ===========  ============================================

The mapping's simulation found both registers at their expected functions
and 8,164 other register and macro inputs and output ports unchanged. The
splice routed 15 nets again, 73.2 um before and 115.7 um after (+42.6 um),
and the router's rule check of the result gave release 3.2's two markers.
The flow's final report and stream-out wrote a DEF equal to the spliced one
byte for byte (md5 9bda9be7), and a second build of the stages from the same
inputs gave it again.

Full load
=========

The sign-off's power now takes the testbench's workload run on
``full_load`` over the own check's window of 20,000 B-pass cycles. In that
window point A's channel macros are not read, and Liberty gives them 0.129 mW
of leakage, and the A factor 0.548 mW, so each macro instance gets 1.538 and
1.119 mW on top, to keep the least-used at the specified 1.667 mW at
1,228.80 MHz. Release 3.2 had 1.522 and 1.330 mW from the whole workload run.

.. table:: Power and IR drop, release 3.2 (run spare1) and 3.2.1 (run mend1)

   ====================================  =======================  =======================
   figure                                release 3.2, workload    release 3.2.1, full_load
   ====================================  =======================  =======================
   standard-cell power, sign-off, TT     11.984 mW                15.108 mW
   macro power, sign-off                 23.457 mW                23.797 mW
   standard-cell power, own table, full  12.05 mW                 15.08 mW
   partial load, of full load            5.12 mW, 42.5%           5.12 mW, 34.0%
   idle, of full load                    1.49 mW, 12.4%           1.49 mW, 9.9%
   static IR drop, VDD / VSS             1.93% / 2.25%            1.96% / 2.29%
   ====================================  =======================  =======================

The goal of 13.0 mW of standard-cell power is missed by 2.11 mW and stands in
``signoff/pending``. A metal-only release cannot take it back: the extra
power is the work of the Gram unit and the triangular update.

Sign-off and own checks
=======================

.. table:: Run mend1

   ======================================  ============================================
   check                                   result
   ======================================  ============================================
   sign-off, ``--record``                  SIGNOFF OPEN, 29 passed, open: goals
                                           (cell_power_mw 15.108, at most 13)
   sign-off, ``--release``                 SIGNOFF FAIL, 30 passed, failed: goals
                                           (cell_power_mw, the pending row)
   frozen (base layers, pins, outline)     PASS; 0 cells added, removed, moved or
                                           resized, 15 nets routed again
   slack, both modes, SS, TT and FF        setup +21.9 ps at SS, hold +8.3 ps at FF
   bench, gatesim, coverage, mutants       PASS; 98.7% lines, 98.4% branches, 26 of
                                           30 mutants and 18 of 20 in control logic
   equivalence, own                        EQUIVALENT (routed netlist against the
                                           patched RTL, with the scan chains)
   own checks                              passed: SLVT 19.0%, gated 98.2%, 16 chains
                                           of 426 to 427, views within 0.88 ps, port
                                           budgets within 0.93 ps of the read, port
                                           arrival within 2.5 ps of release 3.0,
                                           chip-level read, spares with 6 taken
   layout check                            passed
   ======================================  ============================================

Release13: make signoff of all eight
====================================

Run release13 was ``make signoff`` at four threads from a fresh clone of
commit c3209d1 beside the lock, into an empty build folder, with the default
flags (not the release bars). It started at 07:05 and rebuilt all eight
routed DEFs equal to the ones signed off: release 1.0 a9ed84a7, 1.1
4c41aa17, 2.0 59c870fc, 3.0 76f46197, 3.1 712c650f, 3.2 450000b2, 1.0.1
ceb03fda and 3.2.1 9bda9be7. Seven releases passed with their own checks
and layout checks::

   SIGNOFF PASS csi_engine: 30 passed
   SIGNOFF PASS csi_engine_compact: 30 passed
   SIGNOFF PASS csi_engine_fast: 30 passed
   SIGNOFF PASS csi_engine_fast_lp: 30 passed
   SIGNOFF PASS csi_engine_fast_spare: 30 passed
   SIGNOFF PASS csi_engine_eco2: 31 passed
   SIGNOFF PASS csi_engine_eco1: 31 passed

Release 3.2.1's stream stopped before its sign-off, after 123 minutes with
exit 2: its views target ran the power runs before anything had built the
patched copy, whose testbench they read (``No rule to make target
'build/fast_metal_eco/own/power/final/full_load.power'``). In the session's
own build the copy had been made by hand first, so the gap did not show.
Commit a787e34 has the views and own checks build the copy and its
synthesis first, and ``make metal-eco-signoff`` then ran in the same clone,
pulled to that commit, and the same build folder (09:25 to 10:11)::

   SIGNOFF OPEN csi_engine_fast_metal_eco (not signed off): 30 passed; open: goals

with the own equivalence EQUIVALENT and the own checks passed. Its layout
check then failed (``6_final.odb does not exist``): the target ran the
generic layout check, which first runs the flow through placement in the
release's own layout folder and so removed the routed results. Commit
81d8e91 has it read release 3.2's floorplan and the changed database
directly; the layout stages rebuilt the same DEF (9bda9be7) in the clone and
the check passed. So all eight releases were rebuilt and judged in this
build, but not in one invocation to its end.

Not run: the trial's change on top of the mend.
