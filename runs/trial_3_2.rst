=========================================================
trial1: metal-only change on the spares of release 3.2
=========================================================

Run trial1 mapped the sizing case of the spares (STATUS bit 2
PAIR_DISCARDED, IRQ_ENABLE bit 2 in ``irq``, the ID 0x43534904) onto the
spare and tie cells of release 3.2's routed database with ``make
trial-layout`` (``fast_spare/trial/trial.mk``) at four threads, on the
scripts of commit 5611518 (then uncommitted) and release 3.2's layout of
commit 7ea1dd0, which a rebuild gave byte for byte. The
layout stages took 40 s. Run again from the committed scripts (``make
trial-layout``, 66 s beside another run), the stages gave the same
``6_final.def`` byte for byte (md5 08e2e92f...). The sign-off's checks then ran one at a time, each
with ``--only`` and its own ``--out`` on
``signoff/csi_engine_fast_spare_trial.toml``, and the own checks of the
chains and the port-register arrival ran through the Makefile's generic
targets (``make trial-scan``, ``make trial-port-arrival``). The trial is a
scratch build in ``build/trial``: nothing of it is released or committed but
its scripts, patch, change description and configuration.

.. table:: Trial1

   ======================================  ============================================
   check                                   result
   ======================================  ============================================
   frozen (base layers, pins, outline)     PASS, 0 changes; 0 cells added, removed,
                                           moved or resized, 49 nets routed again
   equiv and rtl                           PASS; 5,414 of 6,833 register next states
                                           proved against the RTL, the rest (the lanes'
                                           products) in 64 random runs of 20,000 cycles
   slack, both modes, SS, TT and FF        PASS; setup +21.9 ps at SS, hold +8.4 ps at
                                           FF, against the floors of +10 and +5 ps
   electrical, routing, structure (extra)  PASS
   scan shift simulation                   PASS, 16 chains of 426 to 427 flip-flops,
                                           6,822 on a chain
   port-register arrival                   PASS, within 2.5 ps of release 3.0
   mapping selftest                        PASS, both bad changes fail
   ======================================  ============================================

The verdict lines::

   --only frozen:                SIGNOFF PARTIAL csi_engine_fast_spare_trial (not signed off): 1 passed
   --only equiv,rtl:             SIGNOFF PARTIAL csi_engine_fast_spare_trial (not signed off): 2 passed
   --only slack:                 SIGNOFF PARTIAL csi_engine_fast_spare_trial (not signed off): 1 passed
   --only electrical,routing,
          structure:             SIGNOFF PARTIAL csi_engine_fast_spare_trial (not signed off): 3 passed

Each ran with its own folder under ``build/trial`` (``signoff_frozen``,
``signoff_equivalence``, ``signoff_timing``, ``signoff_extra``).

The change
==========

The description ``fast_spare/trial/pair_discarded.change`` names the nets
that it taps by their function of the registers, and the mapping found each
in the routed netlist by a random simulation. It took 19 spares, 14 of group
``spare_g16`` beside the interrupt registers (both flip-flops, both
inverters, both NAND2, a NOR2, the AOI22, OAI22, OAI21 and XOR2, the x4
buffer and both delay cells) and 5 of ``spare_g12`` near the read data (both
NAND2, a NOR2, an inverter and the OAI22). The XOR2 serves as an inverter with
one input on the group's tie high. The ID's old bits 0 and 1 left the read
data by tying one input of each of two AOI211 gates (``_051712_/B`` and
``_051795_/B``, on the ID decode ``_010011_`` before) to ``spare_g16_lo``.
The new read-data bit takes the ID decode, the STATUS decode and the two
halves of the IRQ_ENABLE decode from the existing read mux.

Both flip-flops hang on ``clknet_leaf_12_axil_clk``, beside ``error_q`` and
``sent_q``, and take their scan enable from the nets on the SE pins of the
nearest flip-flops. They entered chain 15 between ``u_regs.p0_cfg_q[2]``,
``p0_cfg_q[1]`` and ``p1_cfg_q[2]``. Only chain 15 holds axil_clk flip-flops,
so it grew to 429, and the mapping moved ``u_tri_update.l_b1a1_im[1]`` to
chain 14 and ``u_tri_update.operand_a_im[23]`` to chain 12, which leaves all
chains at 426 to 427 flip-flops. While the mapping was written on release
3.2's database before fill, it moved the input of a repair buffer
(``rebuffer1871``) that fed a scan link and seven gates alike, which the
edited DEF showed and no expected function would have, since that buffer fed
none of the changed registers. The mapping now cuts a link only after the
last net that also feeds logic, and checks that every other register input,
macro input and output port keeps its function (8,160 of them).

The 49 nets routed again are 19 new ones, 14 tapped logic nets, 9 scan
links, the four tie nets of both groups, the clock leaf and two scan-enable
nets. Every other net was held as special wiring in the router's scratch
session and kept its wiring byte for byte in the result.

Slew at the first attempt
=========================

The first layout of the run passed frozen, equivalence and timing but failed
the sign-off's electrical check at SS, which the trial had not planned to
run::

   fail slew/func/SS: 10 pins over; worst spare_g12_nand2_0/B 0.3832 ns (at most 0.32),
        _051802_/B2 0.3832 ns (at most 0.32)

The IRQ_ENABLE decode of the read data is made by two NOR3xp33 gates beside
the interrupt registers, and the NAND2 that joins them stood in
``spare_g12``, 30 um away, so each weak gate drove its own loads and a new
branch of that length (``_010179_`` from 4.3 to 35.9 um, ``_010009_`` from 2.6
to 34.5 um). The x4 buffer and a delay cell of ``spare_g16`` now take each
decode beside its driver and drive the branch. The STATUS decode
(``_010191_``, a NAND4xp25, from 0.05 to 35.4 um) then had the worst slew,
0.298 ns, so the second delay cell buffers it too. The worst slew at SS is
then 0.253 ns, on a net of release 3.2.

.. table:: The three layouts of the run

   ======================  ==========  ==========  ===========  =================
   layout                  spares      nets        wire added   worst slew, SS
   ======================  ==========  ==========  ===========  =================
   first                   16          46          +251.0 um    0.383 ns (fails)
   two decodes buffered    18          48          +275.4 um    0.298 ns
   three buffered (final)  19          49          +284.4 um    0.253 ns
   ======================  ==========  ==========  ===========  =================

Before and after
================

.. table:: Release 3.2 against trial1, sign-off timing (ps)

   ======================  ===============  ===============
   mode, corner, check     release 3.2      trial1
   ======================  ===============  ===============
   func, SS, setup         +21.9            +21.9
   func, SS, hold          +28.4            +28.4
   func, TT, setup         +155.4           +155.6
   func, TT, hold          +16.8            +16.8
   func, FF, setup         +214.9           +216.7
   func, FF, hold          +8.3             +8.4
   shift, SS, setup        +2,269.6         +2,269.5
   shift, SS, hold         +28.4            +28.4
   shift, FF, setup        +2,378.2         +2,378.2
   shift, FF, hold         +8.3             +8.4
   ======================  ===============  ===============

In the first layout the worst hold at FF was the trial's own path into
PAIR_DISCARDED from the core domain::

   hold, func and shift, FF, first layout
     8.2 ps  u_chan_store.chan_error_event (clk) -> spare_g16_dff_0/D (axil_clk)
             launch clock 157.4 ps, capture 185.1 ps; QN 47.8 ps, AOI22 10.7 ps

In the final layout the worst hold at FF is ``s_axil_wdata[8]`` into
``u_regs.write_data_q[8]`` at +8.4 ps, and release 3.2's worst
(``scan_in[12]``, +8.3 ps) reads higher, so the parasitics that the sign-off
extracts afresh give its neighbours a little more delay. The run did not
report the final slack of the trial's own hold path. None of the groups'
delay cells was needed for hold. Total wire grew from 262,258 to 262,543 um. The mean clock arrival at the port registers equals release
3.2's within 0.1 ps at every corner (SS, TT, FF: axil_clk 296.1, 214.4,
167.1 ps; clk 282.8, 205.3, 160.8 ps).

Not run
=======

Release 3.2's layout was rebuilt after the checks, and the trial made again
on it gave the same ``6_final.def`` byte for byte, so the checks above hold
for it. The bench, gate simulation, coverage and mutants were not run on the trial's
copy: its patch changes only the bench's ID, and the bench has no test of
PAIR_DISCARDED. Power, IR drop, DRC, LVS, the views and the GDS were not made
or run, since the trial hands nothing off. The spliced layout had the
router's two markers of release 3.2, the spacing between two pairs of
abutting SRAM macros on M4, which the sign-off's routing check does not
count.
