===========================================
Welshite-CSI engine: integration
===========================================

The engine (``csi_engine``) is one flat ASAP7 hard macro, 165.888 x 112.320 um
in releases 1.0 and 1.1 and 155.736 x 105.840 um in release 2.0, with its ten
SRAM macros inside. It runs on two related clocks, a 1,105.92 MHz
core clock and a register clock of half that rate, has a synchronous reset in
each domain, 16 scan chains and one supply. This manual gives what the chip
around it must provide and what it can expect at the block's pins. Ports,
streams and registers are specified in ``doc/interface.rst``, and the
floorplan and clocking in ``doc/plan.rst``. Figures come from the routed
layout of run route5 (``runs/route5.rst``) unless a table names another run.
The sections Release 1.1 to Release 1.0.1 give what differs in those
releases; the rest holds for all of them.

Release 1.1
===========

Release 1.1 is release 1.0 with one functional change, made as an ECO on its
routed layout: each report carries a sixth beat with both points' channel
power fields, TLAST moves from beat 4 to beat 5, and the ID register reads
0x43534902 (``doc/interface.rst``). The report encoder must take six beats
and keep TLAST as the end of a report. Everything else that this manual
states holds for both releases, with the figures of release 1.1 in the table
below where they differ.

.. table:: What changes for the chip in release 1.1, run eco1

   ===============================  ==================================  ==================================
   item                             release 1.0                         release 1.1
   ===============================  ==================================  ==================================
   report                           five beats, TLAST on beat 4         six beats, TLAST on beat 5
   ID register                      0x43534901                          0x43534902
   hand-off set                     ``make views``, ``build/views``     ``make eco-views``,
                                                                        ``build/eco1/views``
   committed abstract and views     ``views/``                          ``views/release_1_1/``
   outline, pins, pin order         as frozen                           unchanged (frozen check)
   abstract                         ``views/csi_engine.lef``            equal to release 1.0's
   constraints                      ``constraints/``                    the same files; the hand-off
                                                                        SDCs are written again on the
                                                                        ECO layout
   clock arrival the port budgets   clk 277.8, 201.8, 158.4 ps;         clk 279.8, 203.1, 159.2 ps;
   count from (SS, TT, FF)          axil_clk 273.8, 199.2, 155.6 ps     axil_clk 274.3, 199.5, 155.9 ps
   clk insertion at SS              268.9 to 307.0 ps, mean 293.5       272.2 to 308.9 ps, mean 295.1
   scan chains                      418 to 419 flip-flops               426 to 427 flip-flops, same
                                                                        inversion per chain
   standard-cell power, TT          12.56 / 5.29 / 1.40 mW              12.59 / 5.31 / 1.40 mW
   (full, partial, idle)
   ===============================  ==================================  ==================================

Each chain keeps its parity, since it gains eight flip-flops, so the inverting
chains of the Scan section are the same in both releases. The chain order of
release 1.1 is ``build/eco1/views/csi_engine_scan_chains.txt``. The two
releases differ in their netlist, DEF, SPEF and GDS, and a chip must take all
of them, the timing views and the hand-off constraints from the same release.

Release 2.0
===========

Release 2.0 is the function of release 1.1, its RTL unchanged, laid out
afresh in a smaller outline. For the chip, the ports, their names, widths and
edges, the function, the six-beat report, the ID (0x43534902), the resets,
the scan protocol, both modes and the constraints (``constraints/``, with the
same port budgets) are those of release 1.1. What differs is the footprint,
the pin positions within each edge, the bump positions and the split of the
IR-drop budget. ``make compact-views`` builds its hand-off set in
``build/compact/views``, with the same files as the table below, and the
abstract and timing views are committed in ``views/compact/``. Figures here
come from run compact2 (``runs/compact.rst``).

.. table:: What changes for the chip in release 2.0, run compact2

   ===============================  ==================================  ==================================
   item                             releases 1.0 and 1.1                release 2.0
   ===============================  ==================================  ==================================
   die                              165.888 x 112.320 um, 18,632.5 um²  155.736 x 105.840 um, 16,483.1 um²
   core                             inset by 2.16 um                    inset by 2.16 um
   keep-out square                  138.728, 85.160 to 163.728,         128.576, 78.680 to 153.576,
                                    110.160 um                          103.680 um
   abstract opened on M1 to M4      to the die corner 165.888, 112.320  to the die corner 155.736, 105.840
   and the implants
   M9 straps                        15 of each net, y 2.151 to 110.169  14 of each net, y 2.151 to 103.689
   bump columns                     four VDD, four VSS                  three VDD, four VSS
   block's static drop, VDD / VSS   1.91% / 2.29% (run route5)          2.02% / 1.41%
   chip's share, VDD / VSS          7.7 / 5.0 mV                        6.8 / 11.1 mV
   clock arrival the port budgets   clk 279.8, 203.1, 159.2 ps;         clk 252.0, 180.9, 141.3 ps;
   count from (SS, TT, FF)          axil_clk 274.3, 199.5, 155.9 ps     axil_clk 264.6, 193.5, 151.9 ps
                                    (release 1.1)
   clk insertion at SS              272.2 to 308.9 ps, mean 295.1       247.9 to 285.6 ps, mean 268.0
                                    (release 1.1)
   axil_clk insertion at SS         mean 290.3 ps (release 1.0)         279.0 to 283.2 ps, mean 281.5
   scan chains                      426 to 427 flip-flops (1.1)         426 to 427 flip-flops; 3, 7, 11
                                                                        and 15 invert, as in 1.1
   standard-cell power, TT          12.59 / 5.31 / 1.40 mW (1.1)        12.48 / 5.24 / 1.36 mW
   (full, partial, idle)
   hand-off set                     ``build/views``,                    ``build/compact/views``,
                                    ``build/eco1/views``                ``views/compact/``
   ===============================  ==================================  ==================================

.. table:: Signal pins of release 2.0, um from the die's lower left corner

   =====  =====  ==============================================  ===================
   side   layer  ports                                           position (um)
   =====  =====  ==============================================  ===================
   west   M4     ``s_chan_*``                                    y 44.748 to 60.588
   east   M4     ``m_rpt_*``                                     y 21.228 to 78.060
   south  M5     ``clk``                                         x 77.868
   south  M5     ``axil_clk``                                    x 67.788
   south  M5     ``rst_n``                                       x 55.212
   south  M5     ``axil_rst_n``                                  x 63.660
   south  M5     ``s_axil_*``, ``irq``                           x 50.412 to 83.532
   north  M5     ``scan_en``                                     x 88.140
   north  M5     ``scan_in[15:0]``, ``scan_out[15:0]``           x 50.412 to 127.404
   =====  =====  ==============================================  ===================

The report stream's pins now lie below the keep-out, from y = 21.2 to
78.1 um, where release 1.0 put most of them at 79.6 to 84.6 um; each
interface's exact pin order is in the abstract and the DEF, and follows the
placement of its registers.

.. table:: Bump positions of release 2.0, um from the die's lower left corner

   ====  =================================  ============
   net   x                                  y
   ====  =================================  ============
   VDD   32.36, 75.56, 118.76               27.92, 77.92
   VSS   7.56, 50.76, 93.96, 137.16         27.92, 77.92
   ====  =================================  ============

The bumps keep the chip's 43.2 x 50 um grid and the 18.4 um between a VDD and
the next VSS column; the grid is moved so that four VSS columns land on M9
straps of the smaller die, and a fourth VDD column would fall off it. Each
bump is modelled as three ideal sources on its strap, 6 um apart in y, under
a 16 um pad. The block's own static drop in the sign-off's workload at TT is
14.2 mV on VDD (2.02%) and 9.9 mV on VSS (1.41%). Of the 3% per rail, 21.0 mV,
the chip's drop from its supply to the bumps must stay within 6.8 mV (0.98%)
on VDD and 11.1 mV (1.59%) on VSS. Inside the block the two clock trees'
mean insertions lie 13.5 ps apart at SS, against 4.6 ps in release 1.1; the
timing views carry each tree's insertion, so a chip that times with them
needs no change, and the chip's own 10 ps pin-skew rule of Clocks stands.

Release 2.0's hand-off constraints give every port the slack of the project's
own constraints within 0.92 ps at SS and 0.29 ps at FF (run compact2), but at
TT the hold slack of ``scan_in[9]`` differs by 2.65 ps (run release5, over the
project's 2 ps limit): their port budgets count from one reference register
at every corner, and at TT another register lies nearest the mean arrival.
Time the block's ports at TT with that margin in mind; this stands open.

Release 3.0
===========

Release 3.0 is the function of release 1.1 at the speed grade's clocks: clk
at 1,228.80 MHz (813.80 ps) and axil_clk at 614.40 MHz (1,627.60 ps), still
divided by two from clk in the chip's clock generator, with the same shared
edges and the same 10 ps rule between the two clock pins. Its RTL is release
1.1's with the ID register reading 0x43534903, so a chip's software tells the
grades apart by the ID alone. For the chip, the ports, their names, widths
and edges, the six-beat report, the resets and their latencies in cycles, the
scan protocol at 200 MHz, the footprint (die, macro places, keep-out), the
grid and the bump map of release 1.1 stand, and so does every latency and
throughput figure in cycles. What differs is the functional clocks and the
scan ports' functional budget, the pin positions within each edge, the
power, and the block's share of the IR drop. ``make fast-views`` builds its
hand-off set in ``build/fast/views``, and the abstract and timing views are
committed in ``views/fast/``. Figures here come from run fast1
(``runs/fast.rst``).

.. table:: What changes for the chip in release 3.0, run fast1

   ===============================  ==================================  ==================================
   item                             release 1.1                         release 3.0
   ===============================  ==================================  ==================================
   clk, axil_clk                    904.22 ps, 1,808.44 ps              813.80 ps, 1,627.60 ps
   constraints, func                ``constraints/func.sdc``            ``constraints/fast/func.sdc``,
                                                                        scan ports at 407 ps
   ID register                      0x43534902                          0x43534903
   hand-off constraints             one file a mode                     one file a mode and corner
                                                                        (``csi_engine_func_SS.sdc`` and
                                                                        the rest), each with the register
                                                                        nearest that corner's mean arrival
   clock arrival the port budgets   clk 279.8, 203.1, 159.2 ps;         clk 279.2, 201.9, 157.8 ps;
   count from (SS, TT, FF)          axil_clk 274.3, 199.5, 155.9 ps     axil_clk 297.8, 217.2, 170.2 ps
   clk insertion at SS              272.2 to 308.9 ps, mean 295.1       277.7 to 308.9 ps, mean 295.8
   scan chains                      426 to 427 flip-flops               426 to 427 flip-flops
   standard-cell power, TT          12.59 / 5.31 / 1.40 mW              14.16 / 5.88 / 1.50 mW
   (full, partial, idle)
   SRAM power for IR drop           1.5 mW per accessed macro           1.667 mW per accessed macro
   block's static drop, VDD / VSS   1.91% / 2.29%                       1.98% / 2.31%
   chip's share, VDD / VSS          7.7 / 5.0 mV                        7.1 / 4.8 mV
   hand-off set                     ``build/eco1/views``,               ``build/fast/views``,
                                    ``views/release_1_1/``              ``views/fast/``
   ===============================  ==================================  ==================================

.. table:: Signal pins of release 3.0, um from the die's lower left corner

   =====  =====  ==============================================  ===================
   side   layer  ports                                           position (um)
   =====  =====  ==============================================  ===================
   west   M4     ``s_chan_*``                                    y 48.588 to 67.500
   east   M4     ``m_rpt_*``                                     y 78.252 to 84.588
   south  M5     ``clk``                                         x 82.956
   south  M5     ``axil_clk``                                    x 88.620
   south  M5     ``rst_n``                                       x 77.580
   south  M5     ``axil_rst_n``                                  x 88.524
   south  M5     ``s_axil_*``, ``irq``                           x 50.412 to 88.428
   north  M5     ``scan_en``                                     x 94.092
   north  M5     ``scan_in[15:0]``, ``scan_out[15:0]``           x 50.412 to 137.580
   =====  =====  ==============================================  ===================

Each interface keeps its edge and the pin order follows the placement, so
the positions differ from release 1.1's. The two clock trees' mean
insertions lie 19.3 ps apart at SS (release 1.1: 4.6 ps); the timing views
carry each tree's insertion. Release 3.0's hand-off constraints are written
for each corner with that corner alone loaded, so each names the register
nearest the mean arrival at its own corner; a chip times each corner with
its own file. The hand-off constraints of releases 1.0 to 2.0 stay as built.

Release 3.1
===========

Release 3.1 is release 3.0 with less standard-cell power and area: the same
RTL, function, ports, clocks, constraints, periods, footprint, grid and bump
map, synthesized and laid out afresh. A chip built around release 3.0 takes
it without change. Every pin stands where release 3.0 has it, on the same
layer and with the same rectangle, so the abstract differs from release
3.0's only inside the outline, and the mean clock arrival at the port
registers lies within 5 ps of release 3.0's at SS, TT and FF, so the chip's
balance and its channel budgets hold. No RTL changed, so the ID register
reads 0x43534903, as in release 3.0; a chip's software that accepts release
3.0 accepts release 3.1 and can't tell the two apart, which it has no need
to, since their function, latencies and throughput in cycles are the same.
``make fast-lp-views`` builds the hand-off set in ``build/fast_lp/views``, and
the abstract and timing views are committed in ``views/fast_lp/``. Figures
here come from run lp3 (``runs/fast_lp.rst``).

.. table:: What changes for the chip in release 3.1, run lp3

   ===============================  ==================================  ==================================
   item                             release 3.0                         release 3.1
   ===============================  ==================================  ==================================
   pins, footprint, bumps           release 3.0's                       the same, pin for pin
   ID register                      0x43534903                          0x43534903
   port-register clock arrival,     clk 280.3, 202.9, 158.9 ps;         clk 280.9, 202.5, 157.4 ps;
   mean (SS, TT, FF)                axil_clk 296.6, 215.5, 168.1 ps     axil_clk 295.2, 214.8, 168.0 ps
   all-register mean arrival        clk 273.9, 196.9, 152.9 ps;         clk 284.2, 204.5, 158.7 ps;
   (SS, TT, FF)                     axil_clk 294.9, 214.4, 167.5 ps     axil_clk 294.4, 214.5, 168.0 ps
   hand-off constraints             one file a mode and corner, each    the same form, each with release
                                    with its own reference register     3.1's own reference register
   standard-cell power, TT          14.16 / 5.88 / 1.50 mW              11.96 / 5.06 / 1.43 mW
   (full, partial, idle)
   SRAM power for IR drop           1.667 mW per accessed macro         the same
   timing views                     ``views/fast/``                     ``views/fast_lp/``
   hand-off set                     ``build/fast/views``                ``build/fast_lp/views``
   ===============================  ==================================  ==================================

The registers at the ports arrive as in release 3.0, but the block's other
registers arrive about 10 ps later at SS on clk, since the port budgets of
the hand-off constraints count from the register nearest the mean of all
registers: release 3.1's files name their own reference registers, one for
each corner. A chip that times release 3.1 takes its timing views and its
hand-off constraints together, as it did with release 3.0's. Release 3.1
draws less current, so its share of the chip's IR drop falls (the sign-off's
figures of run lp3 are in ``runs/fast_lp.rst``). Scan keeps sixteen chains of
426 to 427 flip-flops, but the order within each chain differs (the chain
order file of the hand-off set).

Release 3.1.1
=============

Release 3.1.1 is release 3.1's layout, byte for byte, with its hand-off set
reissued. The timing views of every release were written again from the
release's unchanged layout (commit e0ecd5b), because the view writer had
taken the inputs of a gate that carry one signal as switching together,
which made a port that reaches one gate on two pins ask up to 4.73 ps more
hold than the flat block (``m_rpt_tready`` in release 3.1's shift views,
``s_chan_tvalid`` by up to 1.31 ps in the others). A chip must take the
reissued views of ``views/``, ``views/release_1_1/``, ``views/compact/``,
``views/fast/`` and ``views/fast_lp/``. The abstracts, netlists, DEF,
parasitics, GDS, hand-off constraints, power tables and scan orders are
unchanged. Every release's views now match the flat block within 1.08 ps
at every port (run views1), and the chip-level read of the next section
passes on all five.

Release 3.2
===========

Release 3.2 is release 3.1 with groups of spare cells, so that a fault found
in the chip can be mended in the metal and via layers alone. The RTL,
function, ID (0x43534903), ports, pins, clocks, constraints, periods,
footprint, grid and bump map are release 3.1's, and a chip built around
release 3.0 or 3.1 takes it without change: every pin stands where release
3.0 has it, and the mean clock arrival at the port registers lies within 5
ps of release 3.0's at SS, TT and FF. ``make fast-spare-views`` builds the
hand-off set in ``build/fast_spare/views``, and the abstract, the timing
views and the spare map are committed in ``views/fast_spare/``. Figures here
come from run spare1 (``runs/release_3_2.rst``).

.. table:: What changes for the chip in release 3.2, run spare1

   ===============================  ==================================  ==================================
   item                             release 3.1                         release 3.2
   ===============================  ==================================  ==================================
   pins, footprint, bumps           release 3.0's                       the same, pin for pin
   ID register                      0x43534903                          0x43534903
   port-register clock arrival,     clk 280.9, 202.5, 157.4 ps;         clk 282.8, 205.3, 160.8 ps;
   mean (SS, TT, FF)                axil_clk 295.2, 214.8, 168.0 ps     axil_clk 296.1, 214.4, 167.1 ps
   spare cells                      none                                708 in 41 groups
   standard-cell power, TT          11.96 / 5.06 / 1.43 mW              12.05 / 5.12 / 1.49 mW
   (full, partial, idle)
   timing views                     ``views/fast_lp/``                  ``views/fast_spare/``
   spare map                        none                                ``views/fast_spare/csi_engine_spares.txt``
   ===============================  ==================================  ==================================

Spare map
---------

``views/fast_spare/csi_engine_spares.txt`` is written from the routed DEF by
``scripts/spare_map.py`` (``make fast-spare-views``), and the sign-off checks
that the committed map equals the rebuilt one. Its first line names the DEF
and its hash; then each group gives its name and centre, and each cell its
instance, cell, origin and orientation, in um. A group holds two
SDFHx1_ASAP7_75t_L, two each of NAND2x1, NOR2x1 and INVx1, one each of
OAI21x1, OAI22x1, AOI22x1 and XOR2x1 (all LVT), one BUFx4_L, two
HB1xp67_R, and a TIEHIx1 and a TIELOx1; groups 00, 04, ..., 40 add an
ICGx1_L. Every input sits on the group's tie nets (``spare_gNN_hi`` and
``spare_gNN_lo``), a clock pin on the low one, and every output is open.
Every logic cell lies within 19.62 um (Manhattan) of a group's centre.

Clock arrival of the port budgets
---------------------------------

Every port budget of release 3.2 counts from one clock arrival for each
clock and corner, the mean arrival at the block's registers. It is the
latency of the active clock edge at each register clock pin, taken midway
between the earliest and the latest arrival under the constraints' 0.95 and
1.05 derate, and averaged over every flip-flop and latch that the clock
reaches. The SRAM macros, the clock gates and the spare flip-flops, whose
clock pin is tied, are left out. The BUFx2 driver that the constraints place
on each clock pin is included. This is the figure that the sign-off's SDC
helper gives as ``mean_clock_arrival`` and from which its rule says port
budgets count. It is measured on the hand-off DEF and parasitics, one corner
at a time.

The hand-off constraints of release 3.2 give each input its budget after
that arrival and each output its budget before the next edge less that
arrival, against the clock edge at the block's pin and with the same figure
for setup and hold (``set_input_delay`` of budget plus arrival,
``set_output_delay`` of budget minus arrival, and 0 ps as the minimum
budget). The first comment line of each file gives the arrival of both
clocks at its corner. The Ports table of ``doc/interface.rst`` and the
chip-level read count from the same figures, which the read takes from its
row of release 3.2.

.. table:: Clock arrival that the port budgets count from, release 3.2, run spare1

   =========  =======  =======  =======
   clock      SS (ps)  TT (ps)  FF (ps)
   =========  =======  =======  =======
   clk        286.1    208.3    163.9
   axil_clk   297.2    216.3    169.3
   =========  =======  =======  =======

The project's own constraints are unchanged. They give each budget against
the reference register that the helper picks nearest the mean, and the timer
counts from that register's late arrival for setup and its early arrival for
hold, about half the clock's early-to-late spread either side of the mean.
On release 3.1 at SS the reference register of ``clk`` arrives at 264.9 ps
early and 311.8 ps late, around a mean of 288.3 ps. A port's slack under the project's constraints,
as the sign-off times it, therefore differs from its slack under the
hand-off constraints by that half spread, up to 23.5 ps at SS and 11.9 ps
at FF on release 3.1's layout, and the hand-off constraints are no longer
held to the project's within 2 ps.
Instead ``make own-budget-arrival`` times the hand-off constraints with the
hand-off DEF and parasitics against the chip-level read of the committed
views, port by port at SS and FF in both modes, and fails where a slack
differs by more than 2 ps. It leaves out the hand-off constraints' input
drivers, since the read has none and a chip puts in its own. ``make
budget-arrival-selftest`` sees it fail on the same layout with hand-off
constraints that count from the reference register.

.. table:: Hand-off constraints against the chip-level read, largest difference of a port's slack

   ===================================  ===========  ===========
   hand-off constraints                 SS           FF
   ===================================  ===========  ===========
   release 3.1 layout, mean arrival     0.68 ps      0.35 ps
   release 3.1 as handed off            24.92 ps     13.27 ps
   release 3.2, mean arrival            0.88 ps      0.56 ps
   ===================================  ===========  ===========

Both modes give the same figures. On release 3.1 the differences that remain
with the mean arrival are those of the timing views against the flat block,
and 0.05 ps of rounding in the read's arrival.

Earlier releases
----------------

The hand-off constraints of releases 1.0 to 3.1 stay as they were handed
off and count from the reference register, while this manual's budgets and
the chip-level read count from the mean arrival of each release's section.
A chip that times one of these releases with its hand-off constraints finds
its inputs stricter and its outputs looser than the budgets by the amounts
below (hand-off constraints less the read, the same in both modes, input
drivers left out). Release 3.1's row of the read, 284.2 ps for ``clk`` at
SS, is the mean on a fresh extraction without via resistance, 4.1 ps below
the mean on the hand-off parasitics and 4.7 ps below the mean on the
sign-off's own parasitics, and the table includes that difference.

.. table:: Hand-off constraints of releases 1.0 to 3.1 against the budgets, ps

   =======  ======  =====================  =====================  =====================  =====================
   release  corner  inputs, setup          inputs, hold           outputs, setup         outputs, hold
   =======  ======  =====================  =====================  =====================  =====================
   3.1      SS      clk -21.1, axil -16.0  clk -24.5, axil -24.0  clk +21.8, axil +16.3  clk +24.9, axil +24.6
   3.1      FF      clk -13.0, axil -10.5  clk -10.3, axil -11.4  clk +13.3, axil +10.8  clk +10.6, axil +11.6
   3.0      SS      clk -14.5, axil -12.3  clk -32.8, axil -28.6  clk +14.8, axil +12.6  clk +33.3, axil +29.2
   3.0      FF      clk -6.9, axil -7.1    clk -15.8, axil -15.1  clk +7.3, axil +7.4    clk +16.1, axil +15.3
   2.0      SS      clk +5.7, axil -12.5   clk -48.2, axil -23.3  clk -6.3, axil +13.0   clk +48.6, axil +23.7
   2.0      FF      clk -0.5, axil -7.2    clk -22.9, axil -12.3  clk +0.7, axil +7.5    clk +23.2, axil +12.3
   1.1      SS      clk -11.1, axil -12.2  clk -32.5, axil -25.1  clk +11.4, axil +12.6  clk +32.7, axil +25.9
   1.1      FF      clk -6.4, axil -6.7    clk -17.1, axil -13.3  clk +6.7, axil +7.1    clk +17.3, axil +13.5
   1.0      SS      clk -11.7, axil -12.2  clk -32.2, axil -25.1  clk +12.1, axil +12.6  clk +32.5, axil +25.9
   1.0      FF      clk -6.6, axil -6.8    clk -17.1, axil -13.2  clk +6.9, axil +7.1    clk +17.3, axil +13.5
   =======  ======  =====================  =====================  =====================  =====================

Releases 1.0, 1.1 and 2.0 were measured on the hand-off sets of run
release10, with one file a mode for every corner, as they were handed off.
Their constraints name one reference register for all corners, so the
difference is larger where that register lies far from the mean, as in
release 2.0's hold at SS.

With the constraints' BUFx2 driver on the inputs, the timing views of release
3.1 differ from the flat block by up to 4.7 ps on the inputs with a long wire
to their pin (hold of ``s_chan_tlast`` at SS, and ``s_chan_tvalid``,
``rst_n``, ``scan_in[15]`` and ``s_chan_tuser`` by 2 to 3.6 ps). The views
check times ideal inputs and does not see this.

Endpoints beyond a metal-only change
------------------------------------

A spare gate and its detour take about 50 ps at SS. These core-domain
endpoints of the control units have less than that on the routed layout of
run spare1 (``make fast-spare-control-endpoints``), so a change whose logic
ends at one of them is not expected to close with spares and needs new base
layers:

.. table:: Control endpoints under 50 ps of setup at SS, run spare1

   ========================================  =========  ==================
   endpoints (data pins)                     count      setup at SS (ps)
   ========================================  =========  ==================
   ``u_chan_store.square[*]`` (power sums)   11         39.1 to 49.6
   ``u_chan_store.pow0[*]``, ``pow1[*]``     22         36.8 to 49.8
   ``u_report_tx.beat_index_q[2]``           1          45.0
   ========================================  =========  ==================

The sequencer's 464 timed data pins and the rest of the report encoder and
ingest have more than 50 ps, and the register file has no register in the
core domain. A change in the axil_clk domain has a period of 1,627.60 ps.

Release 3.2.1
=============

Release 3.2.1, the current release, is release 3.2 with the core reset's
event mend, made in the metal and via layers alone on six of its spare
cells. Releases 1.0, 1.1, 2.0, 3.0, 3.1 and 3.2 carry the fault and stay as
they were handed off. In them a core reset can lose a REPORT_SENT or
CHAN_ERROR event at edge 1 of an rst_n assertion (a report's last beat
transferred at edge 1, or a discard that the ingest decides at edge 1): the
event's two-cycle pulse to the register clock is cleared at edge 2, and when
edge 1 is an axil_clk edge the register clock samples it once before it
rises and next after it is cleared. STATUS then stays clear and irq stays
low. On those releases software must not rely on either bit for an event in
the two core cycles before a core reset takes effect. Releases 3.2.1 and
1.0.1 let the pulse keep its second cycle through the reset, so the bit is
set whatever the phase of the two clocks.

The ID register reads 0x43534903, as in release 3.2, so software cannot
tell the two releases apart by it. Pins, footprint, bumps and every cell,
fill included, are release 3.2's. ``make metal-eco-views`` builds the
hand-off set in ``build/fast_metal_eco/views``, and the abstract, the timing
views and the spare map are committed in ``views/fast_metal_eco/``. Figures
here come from run mend1 (``runs/release_3_2_1.rst``).

.. table:: What changes for the chip in release 3.2.1, run mend1

   ===============================  ==================================  ==================================
   item                             release 3.2                         release 3.2.1
   ===============================  ==================================  ==================================
   core reset at an event           REPORT_SENT or CHAN_ERROR can be    kept
                                    lost at edge 1
   base layers, pins, bumps         as laid out                         the same, cell for cell
   ID register                      0x43534903                          0x43534903
   spare cells                      708 free                            702 free; 2 INVx1 and 4 NAND2x1
                                                                        of ``spare_g19`` and
                                                                        ``spare_g36`` taken
   nets routed again                none                                15, +42.6 um of wire
   port-register clock arrival,     clk 286.1, 208.3, 163.9 ps;         clk 286.1, 208.3, 163.9 ps;
   mean (SS, TT, FF)                axil_clk 297.2, 216.3, 169.3 ps     axil_clk 297.3, 216.4, 169.4 ps
   scan chains                      426 to 427 flip-flops               unchanged
   standard-cell power, TT, full    12.05 mW, workload (A at rank 1)    15.08 mW, full_load (both at
   load                                                                 rank 2)
   timing views                     ``views/fast_spare/``               ``views/fast_metal_eco/``
   ===============================  ==================================  ==================================

The spare map of release 3.2.1 marks each taken cell ``taken``, and a later
change must leave those cells as they are. The full-load figure of release
3.2.1 comes from the case ``full_load``, with both points at 8 ports and
rank 2, and misses the goal of 13.0 mW (``doc/plan.rst``, Release 3.2.1).
The full-load, idle and partial-load ratios and IR drop of releases 1.0 to
3.2 come from the lighter workload, whose point A is at rank 1.

Release 1.0.1
=============

Release 1.0.1 is release 1.0 with the same mend, made as a functional ECO on
release 1.0's routed database, at release 1.0's clocks and with its
function, report and ID (0x43534901). The ECO adds 38 cells, removes 3, and
routes 73 nets again; no kept cell moves or changes size, and the pins, pin
order, outline, placement and clock tree are release 1.0's. ``make
eco2-views`` builds the hand-off set in ``build/eco2/views``, and the
abstract and timing views are committed in ``views/release_1_0_1/``. Its
hand-off constraints count each port budget from the mean clock arrival at
the registers, as release 3.2's do (Clock arrival of the port budgets), one
file a mode and corner. Figures here come from run eco2
(``runs/release_1_0_1.rst``).

.. table:: What changes for the chip in release 1.0.1, run eco2

   ===============================  ==================================  ==================================
   item                             release 1.0                         release 1.0.1
   ===============================  ==================================  ==================================
   core reset at an event           REPORT_SENT or CHAN_ERROR can be    kept
                                    lost at edge 1
   outline, pins, pin order         as frozen                           unchanged (frozen check)
   ID register                      0x43534901                          0x43534901
   hand-off constraints             from the reference register, one    from the mean arrival, one file a
                                    file a mode                         mode and corner
   clock arrival the port budgets   clk 277.8, 201.8, 158.4 ps;         clk 276.8, 200.9, 157.3 ps;
   count from (SS, TT, FF)          axil_clk 273.8, 199.2, 155.6 ps     axil_clk 273.3, 198.7, 155.2 ps
   scan chains                      418 to 419 flip-flops               unchanged
   standard-cell power, TT, full    12.56 mW, workload (A at rank 1)    15.81 mW, full_load (both at
   load                                                                 rank 2)
   committed abstract and views     ``views/``                          ``views/release_1_0_1/``
   ===============================  ==================================  ==================================

The two releases differ in their netlist, DEF, SPEF and GDS, and a chip must
take all of them, the timing views and the hand-off constraints from the
same release.

Metal-only change flow
======================

Release 3.2 holds 41 groups of spare cells (``spare_g00`` to ``spare_g40``)
whose inputs sit on their group's tie nets and whose outputs are open. A
change of the control logic is made on them, and on the groups' tie cells,
by a change of the metal and via layers alone: no cell is added, removed,
moved or resized, fill stays as it is, and every net that the change does
not touch keeps its wiring. The flow runs on release 3.2's routed database
in four stages, the file rules of ``fast_spare/metal/metal_change.mk``, which
release 3.2.1 (``make metal-eco-layout``) and the trial (``make
trial-layout``) each run with their own change.

.. table:: Stages of a metal-only change

   ==========  ========================================  ==============================================
   stage       script                                    result
   ==========  ========================================  ==============================================
   mapping     ``fast_spare/metal/map_change.py``        edits of the connections, the nets whose pins
                                                         change, the new chain order, the spares taken
   edits       ``fast_spare/metal/apply_edits.tcl``      the edited database and DEF, with the changed
                                                         nets' old wiring still in place
   routing     ``fast_spare/metal/route_changed.tcl``    the changed nets routed in a scratch design
                                                         read from the edited DEF
   splice      ``fast_spare/metal/splice_nets.py``,      the spliced DEF, and its database and netlist
               ``fast_spare/metal/final.tcl``            with the router's rule check
   ==========  ========================================  ==============================================

A change is written as a description (``fast_metal_eco/reset_events.change``
for release 3.2.1, ``fast_spare/trial/pair_discarded.change`` for the
trial). It names the registers that it
reads by their RTL names, and the existing nets that it taps by their logic
function of those registers, never by the router's net names. The mapping
simulates the routed netlist with random values on every register, port and
macro output (4,096 patterns) and takes as a tapped net the copy of that
function whose pins lie nearest to the spare that reads it. Each new gate or
flip-flop takes the free spare of its kind in the group nearest to the
register that the description names. A pin whose signal must leave a cone
(an old ID bit, say) is tied to the nearest group's tie net, and the mapping
finds that pin by trying each pin of the cone on the named net. The
mapping then simulates the edited netlist again and stops if any changed
register's next state differs from the function that the description
expects of it, or if any other register input, macro input or output port
changes its function. ``make trial-map-selftest`` sees both checks fail, on a
gate that reads the wrong polarity and on a register input that a change
moves without saying so.

In the trial the spare flip-flops, the x4 buffer and the delay cells drove
new nets of up to 41.7 um within the slew limit at SS, but a tapped net keeps
its own driver, which is often a gate of the smallest drive. Where such a net gains a
branch of some 30 um, the description puts the group's x4 buffer or a delay
cell beside the driver to take the branch, because the NOR3xp33 and NAND4xp25
decodes of the trial missed the slew limit at SS unbuffered (0.383 ns against
0.32, run trial1). The sign-off's electrical check judges every change for
that.

A spare flip-flop is an SDFHx1 with QN alone, so it holds the register's
value and drives its complement, and the gates that read it are chosen for
that. It takes its clock from the nearest leaf of its clock's tree that no
clock gate drives, and its scan enable from the net on the SE pin of the
nearest flip-flop. It joins a chain between the two neighbouring flip-flops
of its own clock nearest to it. All axil_clk flip-flops lie on chain 15, so
a new axil_clk flip-flop lengthens chain 15, and the mapping moves core
flip-flops from chain 15 to the shortest chains until all chains lie within
one flip-flop of each other. A scan link is cut after the last net that also
feeds logic, so that moving it moves the scan path alone. The chain order of
the result is written beside the layout, and a tester must take it from
there, since the flip-flop counts, and so the inversion, of the chains that
change differ from release 3.2's.

The routing stage reads the edited DEF into the router in a scratch session,
destroys the changed nets' wires, and makes every other net special, with
its wire shapes as special wiring, so that the router routes round them and
moves none of them. It routes the changed nets on the flow's layers (M2 to
M7, clocks from M4), and the splice then copies only their entries into the
edited DEF, whose other nets keep their wiring byte for byte. The router's
rule check of the result reports the same two markers as release 3.2 (the
spacing between two pairs of abutting SRAM macros on M4), and the sign-off's
routing check finds no open, short or violation. Release 3.2.1 takes the
spliced database as its filled database, from which the flow's final report
and stream-out write its routed DEF, netlist, parasitics and GDS; the DEF
equals the spliced one byte for byte (run mend1). The trial stops at the
spliced DEF.

The sign-off's frozen check compares the result with release 3.2's routed
DEF, keeping base layers (every cell, fill included, in its place), pins and
outline, with the goals of ``signoff/csi_engine_fast_spare_trial.toml``: no
cell added, removed, moved or resized, and no net routed again but those
that the mapping lists. ``make trial-checks`` runs each of the sign-off's
checks of a change in a run of its own (frozen; equivalence with the
change's RTL; slack in both modes at SS, TT and FF; electrical, routing and
structure), then the scan shift simulation on the new chains and the
port-register arrival check.

Trial on release 3.2
--------------------

The trial takes the sizing case of the spares in a copy of release 3.0's
sources (``fast_spare/trial/pair_discarded.patch``): STATUS bit 2
PAIR_DISCARDED and IRQ_ENABLE bit 2 for it in ``irq``, with the ID changed to
0x43534904. It is a scratch build in ``build/trial`` and is not released, and
none of its views is committed. The figures are those of run trial1
(``runs/trial_3_2.rst``).

.. table:: Registers of the trial (not released)

   ======  ==========  ======  ==========  ==============================================
   offset  name        access  reset       fields
   ======  ==========  ======  ==========  ==============================================
   0x00    ID          RO      0x43534904  block identifier of the trial
   0x0C    STATUS      see     0x0         as release 3.2, and bit 2 PAIR_DISCARDED (W1C)
                       fields
   0x10    IRQ_ENABLE  RW      0x0         bit 0 REPORT_SENT, bit 1 CHAN_ERROR, bit 2
                                           PAIR_DISCARDED
   ======  ==========  ======  ==========  ==============================================

PAIR_DISCARDED is set by every discarded pair, in the same cycle as
CHAN_ERROR, and a write of 1 to STATUS bit 2 clears it; an event in the cycle
of the write keeps it set. ``irq`` is high while any bit of STATUS[2:0] is
set together with its bit in IRQ_ENABLE.

.. table:: What the trial used and changed, run trial1

   ===============================  ==========================================================
   item                             trial1
   ===============================  ==========================================================
   spare cells used                 19 in two groups: in ``spare_g16`` both flip-flops, both
                                    inverters, both NAND2, one NOR2, the AOI22, OAI22, OAI21,
                                    XOR2 (as an inverter), x4 buffer and both delay cells (as
                                    buffers); in ``spare_g12`` both NAND2, one NOR2, one
                                    inverter and the OAI22
   tie cells used                   ``spare_g16_tiehi`` (two unused gate inputs),
                                    ``spare_g16_tielo`` (two AOI211 inputs of the read data
                                    that carried the old ID bits 0 and 1)
   nets routed again                49: 19 new, 14 tapped logic nets, 9 scan links, the four
                                    tie nets of both groups, one axil_clk leaf
                                    (``clknet_leaf_12_axil_clk``) and two scan-enable nets
   wire of those nets               554.9 um before, 839.3 um after, +284.4 um (262,258 to
                                    262,543 um in all, +0.1%)
   longest new or tapped net        81.7 um (the ID decode, ``_010011_``)
   scan chains                      426 to 427 flip-flops; both new flip-flops on chain 15,
                                    two core flip-flops moved from chain 15 to chains 12
                                    and 14, which now invert
   router markers                   2, as release 3.2
   ===============================  ==========================================================

.. table:: Slack before and after, sign-off timing (ps)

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

The worst setup path is release 3.2's, unchanged. The worst hold at FF in
both modes is an AXI4-Lite input path of release 3.2 (``s_axil_wdata[8]``).
The trial's own path from ``u_chan_store.chan_error_event`` (clk) through
the spare AOI22 into the PAIR_DISCARDED flip-flop (axil_clk) is the one that
a change into the register file from the core domain must watch, and it read
+8.2 ps at FF in the run's first layout, so no delay cell was needed for
hold. The worst slew at SS is 0.253 ns, on a net of release 3.2, against the
limit of 0.32 ns. The mean clock arrival at
the port registers is release 3.2's within 0.1 ps at SS, TT and FF, and
within 2.5 ps of release 3.0's, against the limit of 5 ps.

What a metal-only change can't do
---------------------------------

A change needs base layers where the groups within reach lack a kind or a
count of cells, since a spare can't be resized, moved or swapped. The trial
needed the AOI22, OAI22, OAI21, XOR2, both NAND2 and both inverters of
``spare_g16``, so a second change near the register file must use
``spare_g12`` and the groups beyond it, with longer wires. A new flip-flop on
axil_clk can only join chain 15, so each one moves a core flip-flop to
another chain, and the chains that change invert differently. Hold into a
new flip-flop from the core domain is padded only with the groups' HB1 delay
cells. Faults in the datapath and the endpoints that Release 3.2 lists under
about 50 ps at SS are beyond a metal-only change.

Reading the views at chip level
===============================

The block enters a chip as a macro from its abstract and timing views
alone. ``make chip-read`` reads each release's committed views that way,
in a top with room around the block, and what it needs is listed here.

.. table:: What a chip reads

   ======================  =============================================================
   item                    what the chip takes
   ======================  =============================================================
   abstract                ``csi_engine.lef`` of the release's views folder, CLASS
                           BLOCK, placed in R0 on the site grid
   timing                  ``csi_engine_MODE_CORNER.lib`` (``csi_engine_CORNER.lib`` in
                           the functional mode), one corner a session
   signal pins             M4 on the west and east edges, M5 on the north and south
                           edges, each 0.024 x 0.084 um at the block's edge, reached from
                           outside the block on its own layer
   supply                  the M9 straps of VDD and VSS, reached only through the bumps
                           of the release's table; no chip grid over the block
   keep-out                M1 to M4 and the implants open from the square's lower left
                           corner to the block's northeast corner for the monitor
   top constraints         from the Ports table of ``doc/interface.rst`` and the
                           release's clock arrival (Clocks and each release's section)
   ======================  =============================================================

The abstract obstructs every layer that the block uses over the whole die,
the pin's own layer included. Both the project's router and OpenROAD's
reached every signal pin through that obstruction from the block's edge
with a straight wire on the pin's layer, with no violation, so a chip
route that enters each pin along its track needs nothing more. Cutting the
pins out of the obstruction is not needed, and a cut of one track left
strips that both routers broke.

The bumps land on the straps as the Power section and the release sections
give them. The read checks every bump of the table against the abstract's
straps along the centre line of a 16 um pad, and keeps its own supply
wiring, a ring on M8 and M9, outside the block. A chip supply grid must
stay outside the block as well, since the abstract obstructs M8 and M9 over
the whole die.

A monitor placed in the northeast corner of the keep-out square, with pins
on M1 to M4 on its north and east sides, is reached from the die's north
and east edges through the open strips. The read routes a 22.68 x 21.60 um
stand-in there (``tests/cases/monitor``) with no violation in any release.

A chip times the block's ports against its own clocks. The read writes the
top's constraints from the Ports table: each input is given its budget after
the clock arrival that the release's budgets count from, and each output
its budget before the next edge less that arrival, at each corner, with
27 ps of setup and 8 ps of hold uncertainty, the 0.95 and 1.05 derate on
the block's cell delays and ``scan_en`` held at 0 or 1. The views give no
arc to 18 ports, which a chip timer reports as unconstrained:
``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``, ``s_axil_wdata[31:24]`` and
``s_axil_wstrb[3]``, which the block does not read, ``s_axil_bresp[1:0]``
and ``s_axil_rresp[1:0]``, which are tied low, and ``scan_en``, which each
mode holds constant.

.. table:: What the read found, run chipread1 (release 3.2: run spare1)

   =======  ===============================  ==============  ==========================
   release  route (304 + 8 nets, M1 to M7)   bumps           worst slack, SS / FF
   =======  ===============================  ==============  ==========================
   1.0      clean, 6,536 um                  16 on straps    setup 71.7, hold 5.2 ps
   1.1      clean, 6,536 um                  16 on straps    setup 56.7, hold 5.4 ps
   2.0      clean, 6,550 um                  14 on straps    setup 82.7, hold 16.4 ps
   3.0      clean, 6,537 um                  16 on straps    setup 62.8, hold 6.7 ps
   3.1      clean, 6,537 um                  16 on straps    setup 48.5, hold 10.1 ps
   3.2      clean, 6,537 um                  16 on straps    setup 66.6, hold 10.2 ps
   =======  ===============================  ==============  ==========================

Setup is the worst at SS and hold at FF, both modes alike. The read counts
the budgets from the mean arrival, taken midway between early and late, as
this manual gives it. The hand-off constraints count instead from one
reference register's late arrival for setup and its early arrival for hold.
On release 3.1 at SS they give ``m_rpt_tvalid`` 69.75 ps of setup where the
read gives 48.51 ps, and they read the inputs about as much more strictly,
so the read's output figures are the more conservative ones (run
chipread1). Release 3.2's hand-off constraints count from the mean arrival
as the read does, and agree with it within 0.88 ps at every port (Release
3.2, above).

Hand-off set
============

``make views`` builds the whole set from a clean checkout and gathers it in
``build/views``. The abstract and the timing views are also committed in
``views/``, and the sign-off run checks that the committed files equal the
rebuilt ones.

.. table:: Hand-off set

   ===============================  ============================================================
   file                             content
   ===============================  ============================================================
   ``csi_engine.gds``               layout, with the kit's standard cells merged
   ``csi_engine.lef``               abstract: outline, signal and supply pins, obstructions
   ``csi_engine.v``                 routed netlist, with the scan chains and clock trees
   ``csi_engine.def``               routed layout
   ``csi_engine.spef``              parasitics extracted by the flow
   ``csi_engine_func.sdc``          constraints of the functional mode, self-contained
   ``csi_engine_shift.sdc``         constraints of the scan shift mode, self-contained
   ``csi_engine_SS.lib``            timing view of the functional mode at SS
   ``csi_engine_TT.lib``            timing view of the functional mode at TT
   ``csi_engine_FF.lib``            timing view of the functional mode at FF
   ``csi_engine_shift_SS.lib``      timing view of the scan shift mode at SS
   ``csi_engine_shift_TT.lib``      timing view of the scan shift mode at TT
   ``csi_engine_shift_FF.lib``      timing view of the scan shift mode at FF
   ``csi_engine_power.rst``         measured power at full load, partial load and idle
   ``csi_engine_scan_chains.txt``   order of every scan chain, cell by cell, with its clock
   ===============================  ============================================================

``build/views`` also holds the two constraint files from which the timing
views were written (``views_func.sdc``, ``views_shift.sdc``), which read the
sign-off command's SDC helper, and the logs of the sessions that wrote the
set. They are not part of the hand-off. The kit's cells and SRAM macros are
not part of the set either. The chip reads them
from its own copy of the ASAP7 kit, at the corners below. The kit has no
layout for its SRAM models (``fakeram7_256x32``, ``fakeram7_128x64``), so the
GDS holds the ten macros as empty cells, which the chip's SRAM layouts must
fill.

.. table:: Corners

   ======  =======  ===========  ===========================================================
   corner  supply   temperature  kit Liberty
   ======  =======  ===========  ===========================================================
   SS      0.63 V   100 C        ``asap7sc7p5t_{AO,OA,SIMPLE}_*_SS_nldm_211120``,
                                 ``INVBUF_*_SS_nldm_220122``, ``SEQ_*_SS_nldm_220123``
   TT      0.70 V   25 C         the same files for TT
   FF      0.77 V   0 C          the same files for FF
   ======  =======  ===========  ===========================================================

Each corner takes the LVT, RVT and SLVT files, and the SRAM models' single
view (``fakeram7_256x32.lib``, ``fakeram7_128x64.lib``) at every corner. In
the kit used here, ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` holds the
library ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``, and the FF views were made
with it.

Outline and pins
================

.. table:: Outline

   ===================  ==========================================================
   item                 value
   ===================  ==========================================================
   die                  165.888 x 112.320 um (18,632.5 um²), core inset by 2.16 um
   keep-out             25 x 25 um square in the northeast corner of the core
                        (138.728, 85.160 to 163.728, 110.160 um) for the chip's
                        process and temperature monitor
   rows                 from y = 2.160 um, 0.270 um high, sites 0.054 um wide
   routing inside       signals on M2 to M7, supply on M1 to M9
   supply pins          VDD and VSS, vertical M9 straps over the core
   ===================  ==========================================================

Signal pins sit on M4 on the west and east edges and on M5 on the north and
south edges. Positions run from the die's lower left corner. The abstract
marks ``clk`` and ``axil_clk`` as clock pins. Each budget is the share of the
cycle that the chip may use outside the block, counted from the mean clock
arrival at the block's registers (Clocks, below).

.. table:: Signal pins by side

   =====  =====  ==============================================  ===================  ==========  ===================
   side   layer  ports                                           position (um)        clock       budget (ps)
   =====  =====  ==============================================  ===================  ==========  ===================
   west   M4     ``s_chan_tdata[95:0]``, ``s_chan_tuser[1:0]``,  y 44.748 to 67.500   clk         360
                 ``s_chan_tlast``, ``s_chan_tvalid``,
                 ``s_chan_tready``
   east   M4     ``m_rpt_tdata[63:0]``, ``m_rpt_tlast``,         y 2.220 to 3.468,    clk         405
                 ``m_rpt_tvalid``, ``m_rpt_tready``              79.596 to 84.588
   south  M5     ``clk``                                         x 82.956             clock root
   south  M5     ``axil_clk``                                    x 70.284             clock root
   south  M5     ``rst_n``                                       x 55.500             clk         360
   south  M5     ``axil_rst_n``                                  x 64.332             axil_clk    990
   south  M5     ``s_axil_*``, ``irq``                           x 50.412 to 88.620   axil_clk    990
   north  M5     ``scan_en``                                     x 91.596             not timed
   north  M5     ``scan_in[15:0]``, ``scan_out[15:0]``           x 50.412 to 137.580  clk         452, in shift 2,000
   =====  =====  ==============================================  ===================  ==========  ===================

Bits 24 to 37 of ``m_rpt_tdata`` sit at the foot of the east edge, the rest of
the report stream just below the keep-out. An input budget is the latest
arrival of the chip's data at the pin after the clock edge, and an output
budget is the time that the chip's path from the pin to its register, setup
included, may take. Every budget has a minimum of 0 ps, so the chip may change
an input from the clock edge on and must capture an output with no hold
requirement beyond the edge. In the shift mode the functional ports keep
these budgets and the scan ports get the tester's 2,000 ps. Every port is
closed with 27 ps of setup and 8 ps of hold uncertainty on its own clock.
``scan_out[15]`` comes from a flip-flop on ``axil_clk`` and the other scan
outputs from flip-flops on ``clk``.

``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``, ``s_axil_wdata[31:24]`` and
``s_axil_wstrb[3]`` are not read inside the block, and ``s_axil_bresp[1:0]``
and ``s_axil_rresp[1:0]`` are tied low (``doc/interface.rst``). The timing
views carry no arc for these 17 pins or for ``scan_en``, so a chip timer
reports them as untimed.

Clocks
======

``axil_clk`` is ``clk`` divided by two in the chip's clock generator, with its
rising edges aligned to every other rising edge of ``clk``. Paths between the
two domains inside the block are timed as synchronous, so the chip must keep
the arrival of the two clocks at the block's pins within 10 ps of each other
in either direction, in both modes. The block's constraints add these 10 ps
to the uncertainty of the paths between the clocks (37 ps setup, 18 ps hold).
The timing views do not contain those paths, so the chip must check the
10 ps on its own clock generator. The block was closed with 27 ps of setup
and 8 ps of hold uncertainty on each clock, the specification's figures, and
the jitter of the clocks at the pins must stay within them.

Inside the block the two trees are balanced against each other. The tree of
``axil_clk``, with 211 registers against 6,492 on ``clk``, has buffers at its
root so that both pins see about the same insertion delay. The table holds
for the BUFx2 driver that the block's constraints place on each clock pin.

.. table:: Insertion delay from the clock pins to the registers, run route5

   =========  ==========================  ==========================  ==========================
   clock      SS (ps)                     TT (ps)                     FF (ps)
   =========  ==========================  ==========================  ==========================
   clk        268.9 to 307.0, mean 293.5  192.4 to 220.9, mean 211.4  148.2 to 171.9, mean 164.0
   axil_clk   287.8 to 292.7, mean 290.3  208.3 to 212.3, mean 210.0  161.7 to 166.6, mean 163.2
   =========  ==========================  ==========================  ==========================

The table gives the late arrival of the rising edge at every register clock
pin, the SRAM macros and the lock-up latch included, with the constraints'
5% late derate (``make own-clock-tree``). The port budgets count instead from
the arrival at the reference register of each clock (Constraints, below),
which lies near the mean of the flip-flops' arrivals, each taken midway
between early and late. That mean is given below.

.. table:: Clock arrival that the port budgets count from, run route5

   =========  =======  =======  =======
   clock      SS (ps)  TT (ps)  FF (ps)
   =========  =======  =======  =======
   clk        277.8    201.8    158.4
   axil_clk   273.8    199.2    155.6
   =========  =======  =======  =======

The timing views carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on both clock pins, which follow the slew at the
pin, so a chip that times the block with the views needs no number from these
tables.

Resets
======

``rst_n`` and ``axil_rst_n`` are synchronous and active low, each sampled by a
two-stage pipeline on its own clock. Each must come from a register of the
chip's reset controller on that clock, and each clock must run while its
reset is asserted. ``scan_en`` must be held at 0 while a reset is asserted,
because the reset reaches the flip-flops through their data inputs, which the
scan multiplexers bypass in shift.

At power-up, hold both resets low together for at least 16 ``clk`` cycles
with both clocks running, and release them together before a rising edge of
``axil_clk``. This is the only sequence simulated from an unknown state
(``make own-reset-x``, run route5). A shorter assertion, or a release of one
reset before the other at power-up, was not checked. Each reset alone, in the middle of
traffic, is tested by the testbench on the RTL and on the netlists.

.. table:: Each reset alone

   ===============  ================================================  ================================================
   reset            effect in the block                               what the chip must do
   ===============  ================================================  ================================================
   ``rst_n``        The search is abandoned, and the channel store,   Reset the report encoder that takes ``m_rpt_*``
                    the ranker and the report buffer are emptied.     with the same ``rst_n``, since a report cut
                    ``s_chan_tready`` and ``m_rpt_tvalid`` are low    short ends without TLAST. Restart the channel
                    from edge 1. REPORT_COUNT and DISCARD_COUNT       source at a pair start after the release,
                    clear. The committed configuration,               because beats taken up to edge 1 of the
                    CONFIG_VALID, CTRL, IRQ_ENABLE and the STATUS     assertion are lost.
                    sticky bits are kept.
   ``axil_rst_n``   Every register returns to its reset value, so     Reset the AXI4-Lite master with it, since a
                    the engine is disabled and no configuration is    transfer in flight is lost. The ready and valid
                    committed. A search in progress finishes and      outputs are low from edge 1, and a request is
                    reports. ``irq`` falls.                           taken from edge 4 after the release. Commit a
                                                                      configuration again before the channel stream
                                                                      resumes.
   ===============  ================================================  ================================================

The latencies of both resets are tabled in ``doc/interface.rst``. On
releases 1.0 to 3.2 a REPORT_SENT or CHAN_ERROR event at edge 1 of an rst_n
assertion can be lost (Release 3.2.1), so software that resets the core must
not count on those bits for the last report or discard before the reset;
releases 1.0.1 and 3.2.1 keep them.

Scan
====

In scan shift the chip's clock generator bypasses its divider, so that
``clk`` and ``axil_clk`` carry the same test clock of at most 200 MHz, and
``scan_en`` is held at 1 with both resets held high. The 10 ps pin skew of the
previous section holds in shift too. In functional mode ``scan_en`` must be
held at 0. Each mode's constraints hold ``scan_en`` constant, so its change
between shift and capture is not timed, and the chip must change it only
while both clocks are stopped. The delay of ``scan_en`` from its pin to the
scan multiplexers and clock gates was not measured, so this manual gives no
time that the chip must leave between a change of ``scan_en`` and the next
clock edge. The tester keeps 2 ns of each 5 ns shift cycle
outside the block for ``scan_in`` and ``scan_out``. The channel and A-block
SRAM macros are disabled while ``scan_en`` is high.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The scan flip-flops have
inverted outputs, so a chain with an odd number of them returns each bit
inverted.

.. table:: Scan chains, run route5

   ==========================  ==========  =========  ===================================
   chains                      flip-flops  inverting  note
   ==========================  ==========  =========  ===================================
   0 to 2, 4 to 6, 8 to 10,    418         no
   12 to 14
   3, 7, 11                    419         yes
   15                          419         yes        one lock-up latch (DLLx1), on
                                                      ``clk``, where the chain passes
                                                      from ``clk`` to ``axil_clk``; its
                                                      last 211 flip-flops and
                                                      ``scan_out[15]`` are on
                                                      ``axil_clk``
   ==========================  ==========  =========  ===================================

``csi_engine_scan_chains.txt`` is tab-separated with a header line (chain,
position, instance, clock). Position 0 is the cell next to ``scan_in``.
Instance names keep the netlist's escaped brackets. Chain 15 lists 420
entries, since the lock-up latch is one of them.

Power
=====

The block has one supply, VDD at the kit's nominal 0.70 V, and ground VSS.
Both are reached only through the M9 straps, 1.6 um wide, which run from
y = 2.151 to 110.169 um. There are 15 straps of each net, VSS at 7.56 um and
VDD at 10.76 um from the die's west edge plus multiples of 10.8 um.

The static drop assumes the chip's bumps above the straps. Each rail's bumps
stand 43.2 um apart in x, on every fourth strap of that rail, and 50 um apart
in y, so that a VDD and a VSS bump alternate along each bump row. Each bump is
modelled as three ideal sources on its strap, 6 um apart in y, under a 16 um
pad.

.. table:: Bump positions, um from the die's lower left corner

   ====  =================================  ============
   net   x                                  y
   ====  =================================  ============
   VDD   10.76, 53.96, 97.16, 140.36        31.16, 81.16
   VSS   29.16, 72.36, 115.56, 158.76       31.16, 81.16
   ====  =================================  ============

In the sign-off's workload at TT (0.70 V), the block's own static drop at
these bumps is 16.0 mV on VSS (2.29%) and 13.3 mV on VDD (1.91%), run route5.
The specification limits the static drop to 3% per rail, which the chip and
the block share, since their drops add. The chip's drop from its supply to
the bumps must therefore stay within 5.0 mV (0.71%) on VSS and 7.7 mV (1.09%)
on VDD.

.. table:: Measured power at TT, run route5

   ====================================  ===========  ==============  =================
   load                                  cells (mW)   of which clock  SRAM model (mW)
   ====================================  ===========  ==============  =================
   full, sustained 8-port search         12.56        2.32            7.86
   partial, 4-port points at rank 1      5.29         1.46            4.84
   idle, enabled with no report pending  1.40         0.98            1.29
   ====================================  ===========  ==============  =================

The figures are read from the routed netlist with extracted parasitics and
the activity of a four-state simulation of each testbench run, without
glitches. The testbench runs ``clk`` at 904 ps, 0.02% faster than specified,
and each window covers 18,084 ns (20,005 cycles) at full and partial load and
18,080 ns (20,000 cycles) when idle. ``csi_engine_power.rst`` gives the window of
each and the commit that built it. The SRAM column is the kit models' own
figure. For the supply and the IR drop the specification assumes 1.5 mW for
each SRAM that a search accesses, and a search accesses all ten. The sign-off
counts each SRAM at its model's own power plus a fixed 1.357 mW on each
``fakeram7_256x32`` and 1.184 mW on each ``fakeram7_128x64``, which lift the
least-used instance of each macro to 1.5 mW. With them, the sign-off's
workload power at TT is 33.6 mW over the whole workload run, 12.5 mW of
standard cells and 21.1 mW of SRAMs, of which 13.2 mW are the additions (run
route5).

Keep-out
========

The 25 x 25 um square in the northeast corner holds no cell and no wire of
the block on M1 to M4. The abstract leaves open, on M1 to M4 and on the
implant layers LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP, the rectangle from
(138.728, 85.160) to the die's corner (165.888, 112.320). That is the square
and the 2.16 um strips between it and the die's north and east edges, through
which the chip reaches the monitor on M1 to M4. The block's M5 to M9 wires and
straps cross the square and are obstructed in the abstract, so the monitor
must keep to M1 to M4, and its supply must enter on M1 to M4 from the north
or east. The M1 and M2 rails of the rows from y = 85.320 to 109.890 um end at
x = 138.710 um, 18 nm west of the square, and the VDD rail at y = 85.050 um
runs 0.1 um south of it. ``make own-keepout`` checks the committed abstract
against the square.

Timing views
============

Each timing view is written in a session with its mode and corner alone,
because with several corners loaded the fast view takes the slow
clock-to-output delays. The views come from the mode's constraints and the
routed parasitics with the trees propagated, so their arcs include the
insertion delay above. The constraints' input drivers are left out, because
the chip supplies its own. The functional views hold ``scan_en`` at 0 and the
shift views at 1, with the 200 MHz test clock on both clock pins.

The views carry no on-chip variation in their delay arcs, while their setup
and hold arcs already hold it. The chip must derate the block's instance with
``set_timing_derate -cell_delay`` 0.95 early and 1.05 late, in place of its own
derate for that instance, and not with ``-cell_check``. Without it, the chip
reads the block's late delays 5% short and its early delays 5% long. With it,
a top that holds only the block gives every port the slack of the flat routed
block to within 1.27 ps at SS, TT and FF in both modes (``make own-views``,
run route5), and the views reissued in release 3.1.1 to within 0.86 ps
(run views1).

Each output pin has two clock-to-output groups. The group with ``sdf_cond :
"1'b1"`` holds the early delays and the other the late ones. Only OpenSTA has
read the views.

Constraints
===========

``csi_engine_func.sdc`` and ``csi_engine_shift.sdc`` are the block's
constraints as the timer reads them on the routed layout, written back out.
They name no file outside the hand-off set and time the block alone. They set
the clocks on the block's pins, the propagated trees, the uncertainties, the
5% derate (10% on the SRAM macros, whose views are typical only), the case of
``scan_en``, a BUFx2 driver on every input and 4 fF on every output. Each
port budget is given against the clock arrival at one register whose arrival
lies near the mean at each corner (``-reference_pin``).

.. table:: Reference registers of the port budgets

   ==========  ==================================================
   clock       register clock pin
   ==========  ==================================================
   clk         ``u_gram.g_pair[1].im_high[1][13]$_DFFE_PP_/CLK``
   axil_clk    ``u_regs.write_data_q[16]$_DFF_P_/CLK``
   ==========  ==================================================

Read with the hand-off DEF and parasitics alone, they give every port the
slack of the project's own constraints to within 1.44 ps at SS and FF
in both modes (``make own-handoff-sdc``, run route5) and 1.28 ps at TT (``make
own-handoff-sdc-tt``, run release5). At chip level, give the chip's two clocks at the block 27 ps of setup
and 8 ps of hold uncertainty, and 37 ps and 18 ps on paths between them.
Derate the block's cells and nets by 0.95 early and 1.05 late, and its ten
SRAM macros by 0.90 and 1.10. Hold ``scan_en`` at 0 in the functional mode and
at 1 in shift. Replace the clocks, port delays, drivers and loads with the
chip's own.

The kit's clock gate (ICGx1) carries its clock arc only when ``ENA + !ENA *
SE`` holds. OpenSTA takes that condition as false with ``scan_en`` held at 1,
so no clock passes the gates in the shift mode and most of the block goes
untimed. The sign-off command and the own checks read the kit's sequential
Liberty with the line ``when : "(ENA) + (!ENA * SE)";`` deleted from each
``asap7sc7p5t_SEQ_*_nldm_220123.lib``, and a chip that times the shift mode
flat in OpenSTA must do the same.

Not checked at chip level
=========================

* The chip-level read is the project's own top, routed with the project's
  router and timed in OpenSTA at SS and FF, with no standard cells around
  the block, no top-level wire parasitics and a ring in place of a chip
  supply grid. No chip team's flow has read the views, and the hand-off
  constraints are read only around the block alone.
* Capture in scan test, the change of ``scan_en``, and the test coverage of
  the chains are not timed or simulated. The shift mode is timed and
  simulated for shift only.
* The monitor's fit in the keep-out is checked against the abstract alone. No
  monitor layout was placed there or checked for DRC.
* The IR-drop figure assumes the bump pattern above and the specification's
  SRAM power. It leaves out the chip's own drop and any dynamic drop.
* Power is measured at TT only, without glitches, over one window of each
  run.
* The sign-off's DRC ran its 258 rules on 41 of the die's 204 windows, with
  the SRAM macros as empty cells, and did not judge 24,480 markers in 14
  rules that the kit's stock blocks also break. ASAP7 has no LVS deck, so the
  sign-off traced the GDS's metal and vias to the cells' pins and found no
  short or open, but extracted no device (run route5). ASAP7 has no antenna
  rules, so antennas are not checked. On release 2.0 the DRC ran on 36 of
  176 windows and left 22,561 markers in 13 such rules unjudged, and the
  metal trace found no short or open in 58,065 nets (run compact2).
