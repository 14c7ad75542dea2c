=================================
Release 2.0: the compact layout
=================================

Release 2.0 lays out the netlist of release 1.1 (the synthesis of the patched
sources, 43,785 cells) afresh in the compact outline of
``flow/config_compact.mk``: die 155.736 x 105.840 um (16,483.1 um²), core
151.416 x 101.520 um, starting utilization 65.32%. ``doc/plan.rst``, section
Release 2.0, derives the outline and the settings. Every run here used eight
threads.

.. table:: Runs of release 2.0

   ==========  ==============  ================================================================
   run         commit          what it decided
   ==========  ==============  ================================================================
   compact0    not recorded    a placement without blockages fills the array's pin channels
   compact1    not recorded    the trial of the chosen outline at global route: one gcell edge
                               a track over capacity, the fix for the next run
   compact2    8e5c2bf         the first layout that routed; the outline frozen; sign-off PASS,
                               whole and at the release bars, and every own check
   check1      42f9ef9         the shared flow scripts leave the layouts of releases 1.0 and
                               1.1 byte for byte
   release4    932c48b         ``make signoff`` from a fresh clone rebuilds and signs off all
                               three layouts at the release bars, byte for byte
   release5    1acbae5         the same on a new machine, in 178 minutes; the hand-off
                               constraints compared at TT for the first time
   ==========  ==============  ================================================================

Compact0 and compact1 ran on settings that were not committed; their
settings differ from compact2's only as the table of settings below gives,
and their logs were kept beside the build but are not committed.

.. table:: Settings of the runs

   ==========  ================  ================  ===============  ===================
   run         channel blockage  band blockage     PLACE_DENSITY    routability target
   ==========  ================  ================  ===============  ===================
   compact0    none              none              0.62 (raised by  1.0
                                                   the placer to
                                                   0.66)
   compact1    40%               75%               0.72             1.0
   compact2    40%               75%               0.72             0.9
   ==========  ================  ================  ===============  ===================

Compact0: no blockages
======================

With release 1.0's settings on the smaller core, global placement spread the
cells evenly over every free row: the four pin-channel segments reached 67 to
68% of their rows and the band between the macro rows 67%, against 30 to 51%
and 59% in release 1.0. The first global routes overflowed by 3,523 tracks on
1,949 gcell edges (release 1.0: 927 on 641), and the route ended clean, but
its fullest place, at 102% of what the detailed router can fill, lay in the
north pin channel between columns 0 and 1 (x = 13.7 to 16.0, y = 77.5 to
79.8 um), where the two macros' 148 pins meet the read registers and the
logic that had moved in. This is design review C3's case, and the floorplan
took partial blockages over the channels and the band from here on.

Compact1: the trial at global route
===================================

The chosen outline with the blockages, through the clock tree and global
routing. What was read:

* Regions, placed: the channel segments held 28.4 to 30.7% of their rows, the
  band 53.9%, the array 41.6% (646.8 um²), and the region east of the array
  71.2% (6,464.1 of 9,075.8 um²), against 56.1% in release 1.0. Signal pins per
  um² of rows: 18.9 in the east against 14.9 in release 1.0, 4.0 in the
  channels (``make compact-maps``, ``scripts/region_utilization.tcl``).
* Congestion: the first routes overflowed by 537 tracks on 476 gcell edges.
  The route ended with one M2 gcell edge one track over its adjusted capacity
  (capacity 15, usage 16, at x = 131.7, y = 74.1 um, under the keep-out's
  south edge), with free tracks beside it (GRT-9010), and the router's
  fullest place at 92% of what detailed routing can fill, above the A-block
  column macro (x = 88.9, y = 31.9 um). Usage by layer: M2 20.2%, M3 30.2%,
  M4 32.2%, M5 17.9%, M6 24.6%, M7 21.4%.
* The congestion map (``runs/compact_trial_congestion.png``, guides over
  tracks on M2 to M7 for each 0.57 um gcell) shows no crowded band: the array
  averages 0.087 and the east 0.289, whose fullest 1% start at 0.710, with
  small hot spots in the adder logic of the Gram unit and the triangular
  update between x = 75 and 100 um and along the east edge under the
  keep-out. The overflowed gcell holds 646 cells in its 12 x 12 um
  neighbourhood, mostly full adders and AO/OA gates of the triangular update,
  not the report's pins.
* Worst paths: -28.4 ps at placement before repair (a lane's multiplier,
  ``u_beam_proj.g_lane[0].u_lane.sample_re[0]`` to ``product_rr[20]``, a chain
  of full adders and majority gates behind an operand net of fanout 12, whose
  slew reached 168 ps), +9.8 ps at
  global route with the routes' estimate, where repair found nothing to gain
  and was taken back.
* The layout picture of the placement showed the array's channels sparse,
  the band moderately filled and the east evenly dense, with no empty pocket.

The placer had put its own estimate of the fullest 1% of the routes at 90% of
its target, and it swells cells only where the routing demand exceeds that
target (1.0 by default). The fix for the next run sets the target to 0.9, so
that the placer makes room where the demand passes 90% of capacity. Nothing
else in the trial called for a change: the timing was met at global route,
the channels sat at their designed content, and no region overflowed.

Compact2: the frozen outline
============================

Compact1 with the routability target at 0.9. Global placement reached a least
feasible density of 0.710 (0.718 in compact1), and the placer's estimate put
the fullest 1% of the routes at 0.996 of its new target. Placement met setup
(+3.5 ps) before repair. The first global routes overflowed by 652 tracks, and
the route ended with no overflow on any layer, the fullest place at 89% of what
detailed routing can fill, setup +11.1 ps with the routes' estimate. Detailed
routing cleared the 4,325 violations of its first pass in five rounds (release
1.0: 4,143), and left the two M4 spacing markers between the back-to-back
channel macros of each row that release 1.0 has too, which the sign-off's
routing and DRC checks pass. The flow took about five and a half minutes from
the synthesized netlist to GDS, 59 s to global route and 4 min 34 s after it,
most of that in the leakage recovery.

The outline was frozen in the settings at this run: no overflow, setup +21.2 ps
at SS on the extracted wires (2.3% of the period), and the drop 2.02% on VDD
and 1.41% on VSS.

.. table:: Global routing, by run

   =========================  =============  =============  =============  =============
   figure                     release 1.0    compact0       compact1       compact2
   =========================  =============  =============  =============  =============
   first routes' overflow     927 tracks     3,523 tracks   537 tracks     652 tracks
   final overflow             0              0              1 track        0
   fullest place, of what     85%            102%, north    92%, above     89%, above
   detailed routing can fill                 pin channel    the A-block    the A-block
   usage M2 / M3 / M4         16.8 / 26.8 /  20.5 / 31.1 /  20.2 / 30.2 /  19.6 / 30.8 /
                              27.5%          32.9%          32.2%          31.9%
   usage M5 / M6 / M7         16.6 / 21.1 /  19.3 / 27.3 /  17.9 / 24.6 /  18.3 / 24.4 /
                              18.9%          21.9%          21.4%          21.9%
   global route wire length   369,633 um     377,969 um     365,182 um     366,288 um
   map, east: mean / top 1%   0.240 / 0.655  not kept       0.289 / 0.710  0.291 / 0.724
   =========================  =============  =============  =============  =============

``runs/compact_congestion.png`` is compact2's map. Both maps are generated:
``scripts/congestion_map.py`` wrote them from the run's route guides and
placed DEF, as ``make compact-maps`` runs it (compact1's before the target
existed, with the same arguments), and ImageMagick reduced them to 64
colours; the keep-out is drawn in yellow and the macros in white. Its fullest gcell by the
guides, 0.997 at x = 97.5, y = 90.1 um in the Gram unit, is one that the
router fills to less than 89%. The map counts each net's access boxes too,
so its figures run above the router's own demand.

Sign-off
--------

.. table:: Sign-off of compact2

   =============================  ==================================================================
   run                            verdict
   =============================  ==================================================================
   whole sign-off (--record)      SIGNOFF PASS csi_engine_compact: 29 passed; not applicable: frozen,
                                  antenna, levels, faults, record (11 min 33 s)
   release bars (--release)       SIGNOFF PASS csi_engine_compact: 30 passed; not applicable: frozen,
                                  antenna, levels, faults (12 min 9 s); nothing open, the record check
                                  within 2% of the rows just written
   =============================  ==================================================================

``--record`` wrote the 19 figures of ``csi_engine_compact`` into
``runs/signoff.csv``. The frozen check has nothing to judge, since the layout
is new and the configuration freezes nothing; antenna has no rules in the
kit, levels no hardened block, and faults no planted fault.

The own checks (``make compact-own-checks``) all passed on the routed layout,
and the layout check (``make compact-layout-check``) passed on the routed
database against the compact outline. Equivalence of the placed netlist with
the patched RTL passed (``make compact-equivalence``).

Before and after
================

.. table:: Release 1.1 (run eco1) against release 2.0 (run compact2)

   ======================================  ======================  ======================
   figure                                  release 1.1             release 2.0
   ======================================  ======================  ======================
   die                                     165.888 x 112.320 um,   155.736 x 105.840 um,
                                           18,632.5 um²            16,483.1 um² (-11.5%)
   core                                    161.568 x 108.000 um,   151.416 x 101.520 um,
                                           17,449.3 um²            15,371.8 um²
   starting utilization                    54.03% (release 1.0's   65.32%
                                           floorplan)
   routed utilization of the rows, all     60.4%                   71.8%
   routed, east of the array / array       60.4% / 60.4%           75.7% / 48.9%
   sign-off utilization                    64.3%                   72.7%
   wire length                             290,399 um              270,993 um
   setup, func, SS / TT / FF               +22.1 / +204.4 /        +21.2 / +199.0 /
                                           +270.9 ps               +273.4 ps
   setup, shift, SS / TT / FF              +2,294.0 / +2,350.5 /   +2,315.1 / +2,366.7 /
                                           +2,380.0 ps             +2,390.2 ps
   hold, func and shift, SS / TT / FF      +25.3 / +16.6 / +9.3    +28.0 / +17.1 / +9.2
                                           ps                      ps
   static IR drop, VDD / VSS               1.91% / 2.29%           2.02% / 1.41%
   bump columns, VDD / VSS                 four / four             three / four
   sign-off workload power                 33.63 mW                33.54 mW
   full load, standard cells (TT)          12.59 mW                12.49 mW
   partial load, of full                   5.31 mW, 42.2%          5.24 mW, 42.0%
   idle, of full                           1.40 mW, 11.2%          1.36 mW, 10.9%
   SLVT share, layout                      6.1%                    6.6%
   gated flip-flops                        98.2% of 6,820          98.2% of 6,820
   clk skew, SS / TT / FF                  36.7 / 26.5 / 22.4 ps   37.7 / 29.1 / 24.3 ps
   clk and axil_clk means apart, SS        4.6 ps                  13.5 ps
   scan chains                             426 to 427 flip-flops   426 to 427 flip-flops
   placed cells                            52,021                  51,576
   ======================================  ======================  ======================

Release 1.1's figures are those of run eco1 (``runs/eco1.rst``), its regions
from ``scripts/region_utilization.tcl`` on its routed DEF. Release 2.0 loses
0.9 ps of setup at SS and 0.1 ps of hold at FF against release 1.1. Its worst
setup path is in the Gram unit rather than the lanes, limited by the same kind
of carry chain, and the smaller die shortened the wires by 6.7%. The
region east of the array runs at 75.7% of its rows, as the plan foresaw, and
its tree buffers sit farther from their sinks' mean, so that the skew at SS
rose by 1.0 ps and the two clocks' mean insertion lies 13.5 ps apart instead
of 4.6 (the sign-off's port skew and clocks checks pass, with 15.4 ps of port
skew on clk against its 45.2 ps limit). VDD, with one bump column fewer,
drops more than before (2.02% against 1.91%); VSS, with its four columns
nearer the west array, less (1.41% against 2.29%).

Worst paths
===========

From the sign-off's timing reports of compact2 (``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt``). Clock arrivals are at the register clock pins;
for a port path the launch is the arrival that the budget counts from.

::

   setup, func, SS
   21.2 ps  u_gram.g_pair[0].v[18] -> u_gram.g_pair[0].im_low[0][19]
            launch 272.3 ps, capture 225.2 ps; 22 cells, 806.4 ps of data
   21.8 ps  u_gram.g_pair[0].v[49] -> u_gram.g_pair[0].im_low[1][21]
            launch 277.0 ps, capture 226.1 ps; 20 cells, 802.2 ps of data
   22.3 ps  u_gram.g_pair[0].v[49] -> u_gram.g_pair[0].im_low[1][19]
            launch 277.0 ps, capture 226.0 ps; 19 cells, 801.3 ps of data

   hold, func, FF
    9.2 ps  scan_in[0] -> u_chan_ram_p0_a1.read_data[1] (SI)
            budget 129.1 ps, capture 149.1 ps; two hold buffers and the
            port buffer, 46.4 ps
   10.0 ps  u_tri_update.product_ir_low[27] -> u_tri_update.product_ir_low[29] (SI)
            launch 129.2 ps, capture 153.0 ps; scan link, 29.4 ps
   10.0 ps  u_tri_update.scale_im_high[21] -> u_tri_update.scale_im_high[23] (SI)
            launch 132.7 ps, capture 154.5 ps; scan link, 28.2 ps

The setup paths are the Gram unit's imaginary entries of pair 0: the
products of the operand registers summed through a carry chain of full
adders (about 800 ps), launched 47 to 51 ps later than they are captured, on
two branches of the tree that each pass two levels of clock gates (the
operand gate or the product gate, then an enable gate of synthesis). The stage that limits them is
that carry chain; the clock skew between the gated branches costs the rest.
The hold paths are the functional mode's scan input, with only its port
buffer and two hold buffers before chain 0's first flip-flop, and two scan
links of the triangular update whose capture clock arrives 22 to 24 ps after
the launch. The shift mode has the same hold paths, and its setup margin is
over 2.3 ns.

Check1: releases 1.0 and 1.1 unchanged
======================================

With the flow scripts of commit 42f9ef9 (the blockages, their removal after
global placement, and the scan swap's reading of a buffered scan enable),
``make route eco-layout`` rebuilt release 1.0's flow and release 1.1's ECO into
a separate build folder at eight threads. Both routed DEFs equal those of
runs release3 and eco1 byte for byte (``cmp``), and the synthesis of the
patched sources gave the same netlist. The layout checks of releases 1.0
(placed) and 1.1 (ECO database) pass with the layout check of commit 1724df6.

Release4: all three releases from a fresh clone
================================================

A fresh clone of commit 932c48b beside the lock, with an empty build folder,
ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS=--release COMPACT_SIGNOFF_FLAGS=--release``. It took
84 min 9 s and ended with exit 0, after rebuilding release 1.0's layout, the
ECO of release 1.1 and the compact layout of release 2.0, their hand-off sets
and equivalence, and running each sign-off at the release bars, the own checks
of each and the layout checks of the ECO and compact layouts.

::

   SIGNOFF PASS csi_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks passed
   SIGNOFF PASS csi_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   own checks passed
   Layout check: passed
   SIGNOFF PASS csi_engine_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks passed
   Layout check: passed

The three routed DEFs equal those of the main build byte for byte (``cmp``):
releases 1.0 and 1.1 as in runs release3 and eco1, release 2.0 as in compact2.
The record check of each release passed within 2% of ``runs/signoff.csv``.

Release5: all three releases on a new machine
=============================================

The machine was replaced between sessions and the build cache with it. A fresh
clone of commit 1acbae5 (the build inputs of 932c48b; later commits change CI
and documents only) ran the same ``make signoff THREADS=8
SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release
COMPACT_SIGNOFF_FLAGS=--release`` into an empty build folder. It took
178 min 29 s (10,709 s, against 84 min on the former machine, whose cores
were faster; CI took 20 min 20 s here against 8 min 45 s there) and ended with
exit 0::

   SIGNOFF PASS csi_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks passed
   SIGNOFF PASS csi_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   own checks passed
   Layout check: passed
   SIGNOFF PASS csi_engine_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks passed
   Layout check: passed

The former builds were lost with the machine, so the layouts were compared
through what they are committed as: the abstracts and the six timing views of
each release, written from the routed layouts, equal the committed
``views/``, ``views/release_1_1/`` and ``views/compact/`` byte for byte, as
the sign-off's rebuilt check also found.

On these layouts the hand-off constraints were compared with the project's at
TT for the first time (``make own-handoff-sdc-tt``, commit d8b8146)::

   release 1.0  func_TT, shift_TT: 568 port checks, largest gap 1.28 ps (hold at s_chan_tdata[78])  PASS
   release 1.1  func_TT, shift_TT: 568 port checks, largest gap 0.77 ps (hold at s_chan_tdata[48])  PASS
   release 2.0  func_TT, shift_TT: 568 port checks, largest gap 2.65 ps (hold at scan_in[9])        FAIL

Release 2.0's hand-off constraints name one reference register for the port
budgets at every corner; at TT the register nearest the mean arrival of its
tree is another, and the budgets move by 2.65 ps against the 2 ps limit. The
miss stands open. At SS and FF the default check repeated compact2's 0.92 and
0.29 ps with the refactored target.

What failed or went unchecked
=============================

* The first floorplan of the compact layout stopped in the scan swap: the
  floorplan's repair, which found a setup miss in release 1.1's netlist with
  the wire-load estimate, had buffered ``scan_en`` on its way to two SRAM
  wrappers' clock gates, and the swap took the buffered net for a foreign test
  enable. It now accepts a net that buffers alone lead to from ``scan_en``.
* The first layout check of the routed compact database failed on nine clock
  gates whose scan enable passes an inverter pair that repair had inserted.
  The check now counts inverters and fails an odd number (seen to fail on a
  copy with one inverter added).
* Partial blockages and soft ones cannot both stand in a DEF, and the
  legalizer takes a partial blockage for a hard one over the taps, so the
  blockages are removed once global placement ends; the cells that later steps
  add are legalized without them (the channels held 29 to 31% when placed and
  the array 48.9% when routed).
* The hand-off constraints of release 2.0 miss the project's at TT by
  2.65 ps (run release5); the own checks compare SS and FF.
* One outline was trialled, and it routed; the smaller outline of the sizing
  (157.896 x 103.680 um) was not laid out.
* The congestion map is the project's own count of guides over tracks, not the
  router's demand, and compact0's map was not kept.
* No chip-level top has read the compact views; the bumps are the positions
  that ``doc/integration.rst`` states, not a chip's bump map.
