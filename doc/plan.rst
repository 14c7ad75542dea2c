=====================================
Welshite-CSI engine: design and plan
=====================================

Welshite-CSI (``csi_engine``) searches Type I single-panel precoders for a pair
of CSI-RS resources sent from two transmission points (TRPs), and reports the
four best joint hypotheses by MMSE-SIC capacity. It is hardened as one flat
ASAP7 macro with ten SRAM macros, and runs at 1,105.92 MHz (904.22 ps), which
is 36 times the 30.72 MHz sample rate. Registers are on a 32-bit AXI4-Lite port
clocked at half that rate.

This document is the specification. The ports, registers, stream formats and
reset behaviour are specified in ``doc/interface.rst``. Every figure that the
bit-exact model (``model/``) and the testbench rely on is given here once.

Function
========

Codebook
--------

Each point carries P = 4 or 8 CSI-RS ports, set per point by register. The
codebook is one-dimensional (N2 = 1) with oversampling O1 = 4, so a point has
N1 = P/2 beam elements per polarization and NB = 4·N1 beams (8 or 16).

Port q (0 to P-1) has polarization ``pol = q / N1`` and element
``m = q mod N1``. Every weight is a power of exp(j2π/16), written by its
exponent e (0 to 15):

* beam phase ``b(l, m) = (l · m · 4/N1) mod 16``
* layer 0 of a hypothesis: ``e = (b(l, m) + pol · 4n) mod 16``
* layer 1 (rank 2): ``e = (b(l', m) + pol · (4n + 8)) mod 16``, with
  ``l' = (l + 4·i13) mod NB``

A rank-1 hypothesis is (l, n) with n in 0 to 3. A rank-2 hypothesis is
(l, i13, n) with i13 in 0 to N1-1 and n in 0 to 1.

.. table:: Hypotheses per point

   =====  ==========================  ==================================  =====
   ports  rank 1 (l, n)               rank 2 (l, i13, n)                  total
   =====  ==========================  ==================================  =====
   4      8 x 4 = 32                  8 x 2 x 2 = 32                      64
   8      16 x 4 = 64                 16 x 4 x 2 = 128                    192
   =====  ==========================  ==================================  =====

Hypothesis index and search order
---------------------------------

Within a point, hypotheses are numbered in this order, which is also the search
order:

* rank 1: index ``l·4 + n``
* rank 2: index ``4·NB + (l·N1 + i13)·2 + n``

A hypothesis is allowed when its rank is allowed (rank restriction, two bits)
and every beam that it uses (l, and l' at rank 2) is allowed (beam
restriction, one bit per beam). The search visits every allowed A hypothesis
in index order, and for each of them every allowed B hypothesis in index
order. In reports a hypothesis is identified by the 9-bit code
``{rank2, l[3:0], i13[1:0], n[1:0]}`` (i13 = 0 at rank 1).

Point roles
-----------

The channel power of a point is the sum of I² + Q² over every sample of every
beat of that point, as a 36-bit unsigned integer. The point with the larger
power is point A, decoded first. Equal powers select point 0 as A. Point A is
chosen this way for every pair, also when no slot is run.

In release 1.1 the report also carries each point's power, as a 32-bit field
``(power + 2) >> 2`` (``doc/interface.rst``, Report stream). The sums are at
most 2^33, so the field never saturates. Point A is still chosen on the
unrounded sums, so two equal fields can go with either point as A.

Score
-----

For the joint hypothesis the projected layers are ordered A0, A1, B0, B1 (a
rank-1 point has only its layer 0). The engine factors the regularized Gram
matrix

   R = Gᴴ G + σ² · D,  with D = diag(r·P of each layer's point)

as R = L Lᴴ, in that column order, where G holds the projected columns with
unit-modulus weights. Layer k's term is log2(d_k²) − log2(σ²) − log2(r·P),
where d_k² is the squared diagonal of column k. The joint score is the sum of
all terms over all 32 subbands, which is log2 det(I + G̃ᴴ G̃ / σ²) for the
codebook-normalized precoders G̃, the MMSE-SIC capacity. Because r·P is a
power of two (4, 8 or 16), the regularization is a shift of σ² by 2, 3 or 4
bits. The per-layer terms belong to this factorization and are not the
per-layer SINRs of stronger-first decoding.

Ranking
-------

The ranker keeps the four best joint scores of the pair in descending order. A
new score is placed after every kept entry whose score is greater than or
equal to it, so that among equal scores the earlier hypothesis in search order
comes first. Entries beyond the number of joint hypotheses searched stay
invalid.

Numeric formats
===============

Rounding and saturation
-----------------------

Every narrowing rounds half up and saturates:

   ``rnd(x, n) = floor((x + 2^(n-1)) / 2^n)`` for n ≥ 1, on the exact integer x

followed by saturation to the range of the target width. Complex values are
rounded per component. Sums and products inside one step are exact; the
roundings below are the only ones.

.. table:: Formats (LSB in brackets)

   ================================  ============  =====================================
   value                             width         format
   ================================  ============  =====================================
   channel sample h (I, Q)           12 signed     Q1.11 (2^-11)
   phase table weight w (I, Q)       10 signed     Q1.9 (2^-9)
   projected column g (I, Q)         16 signed     Q5.11 (2^-11)
   Gram entry R (I, Q)               32 signed     Q12.20 (2^-20)
   noise variance σ²                 24 unsigned   Q4.20 (2^-20)
   squared diagonal d²               31 unsigned   integer (2^-20), at least 1
   reciprocal root mantissa y        16 unsigned   Q1.15, with shift k (0 to 15)
   factor entry L (I, Q)             24 signed     Q8.16 (2^-16)
   log2 value                        16 signed     Q7.8 (2^-8)
   per-point score sum, joint score  24 signed     Q16.8 (2^-8)
   ================================  ============  =====================================

Phase table
-----------

Entry e (0 to 15) holds exp(jπ(2e+1)/16), half a step off the codebook's
phase, so no component reaches 1.0:

   ``W_I[e] = rnd_real(512 · cos(π(2e+1)/16))``,
   ``W_Q[e] = rnd_real(512 · sin(π(2e+1)/16))``

where ``rnd_real(v) = floor(v + 0.5)``. The largest magnitude is 502. In
exact arithmetic the common rotation of every weight by exp(jπ/16) cancels in
every Gram entry. The rounded table is exact under a quarter turn
(W[e+4] = j·W[e]), and other common rotations move a joint score within the
accuracy bound.

Projection
----------

For layer t and receive antenna a (0 to 3):

   ``g[t][a] = sat16(rnd(Σ_q h[a][q] · w_t[q], 9))``

The complex products are exact (LSB 2^-20) and summed exactly over the P
ports.

Gram entries
------------

For columns i and j (i after j in the order A0, A1, B0, B1):

   ``R_ij = sat32(rnd(Σ_a conj(g_i[a]) · g_j[a], 2))``

Diagonal entries are real and regularized after rounding:

   ``R_ii = sat32(rnd(Σ_a |g_i[a]|², 2) + (σ²_e << s_i))``

with ``σ²_e = max(σ², 1)`` and ``s_i = log2(r·P)`` of column i's point
(2 for 4 ports at rank 1, 3 for 4 ports at rank 2 or 8 ports at rank 1, 4 for
8 ports at rank 2).

Cholesky columns
----------------

Column j, in order, from the entries of R and the earlier columns of L:

* ``d_j² = clamp(R_jj − rnd(Σ_{k<j} |L_jk|², 12))``, where clamp raises a
  value below 1 to 1 and saturates at 2^31 − 1
* ``(y_j, k_j) = rsqrt(d_j²)``
* for each later column i: ``t_ij = sat32(R_ij − rnd(Σ_{k<j} L_ik · conj(L_jk), 12))``
  and ``L_ij = sat24(rnd(t_ij · y_j, 9 + k_j))``

The sums run over exact products (LSB 2^-32), and each sum is rounded once.
The value of L_ij is t_ij / d_j. The reciprocal of the last column is not
needed and is not computed.

Reciprocal square root
----------------------

``rsqrt(x)`` for 1 ≤ x < 2^31 (value x·2^-20) returns y and k with
1/sqrt(x·2^-20) ≈ y · 2^-15 · 2^(10−k):

1. e is the position of the leading one of x, p = e with its low bit cleared,
   and k = p/2.
2. ``M = x << (30 − p)``, a 32-bit Q2.30 value in [1, 4).
3. Index: for even e, ``f = M[29:25]`` and ``i = f``; for odd e,
   ``f = M[30:26]`` and ``i = 32 + f``.
4. Table: ``T[i] = rnd_real(2^15 / sqrt(c_i))`` with
   ``c_i = (1 + (f + 0.5)/32)`` for i < 32 and twice that for i ≥ 32.
5. Newton step:

   * ``M16 = min(rnd(M, 16), 65535)`` (Q2.14)
   * ``S = rnd(T[i]², 15)`` (Q1.15)
   * ``B = rnd(M16 · S, 13)`` (Q2.16)
   * ``C = 3 · 2^16 − B``
   * ``y = min(rnd(T[i] · C, 17), 65535)``

Log2
----

``log2q(x)`` for 1 ≤ x < 2^31 (value x·2^-20) returns a Q7.8 value:

1. e is the position of the leading one of x.
2. f is the five bits of x below the leading one, zero-filled below bit 0:
   ``f = ((x << 5) >> e) mod 32``.
3. ``log2q(x) = 256·(e − 20) + LG[f]``, with
   ``LG[f] = rnd_real(256 · log2(1 + (f + 0.5)/32))``.

Scores
------

Layer k's term in a subband is

   ``term_k = log2q(d_k²) − log2q(σ²_e) − 256·s_k``

The A sum adds the terms of A's layers over the 32 subbands in the A pass.
The B sum does the same for B's layers in each B pass. The joint score is
``sat24(A sum + B sum)``. The sums cannot overflow 24 bits.

Accuracy against floating point
-------------------------------

The model is held to a double-precision evaluation of
log2 det(I + G̃ᴴ G̃ / σ²) summed over subbands, with exact unit weights
normalized by 1/sqrt(r·P), on the same quantized channel and the same σ²_e.
The model tests hold the difference on a joint score to 0.05 · 32 · (layers)
bits, that is 0.05 bits per layer and subband. The bound applies to channels
with independent complex Gaussian samples of 4 to 1,024 LSB deviation per
component, and to channels with one propagation path per point and
independent scattering 20 dB below it, at a per-port SNR from -10 to 40 dB,
for every mix of ports and ranks. It holds for pairs that mix ranks and port
counts, which a right shift of the Gram entries would not meet.

.. table:: Largest difference measured (``model/float_check.py``)

   ============================================  ================  ==========================
   channels, per-port SNR                        joint hypotheses  bits per layer and subband
   ============================================  ================  ==========================
   Gaussian, -10 to 40 dB                        18,900            0.032
   one path, scattering at -20 dB, -10 to 40 dB  2,520             0.032
   one path, no scattering, -10 to 20 dB         1,680             0.032
   one path, no scattering, 30 dB                420               0.068
   one path, no scattering, 40 dB                420               0.49
   ============================================  ================  ==========================

The Gaussian runs cover deviations of 4 to 1,024 LSB, and the path runs 128
and 512 LSB. In every run σ² was spread over a factor of two around each SNR
step, so that its table error took every value. A single subband can be off
by more than the bound (up to 0.24 bits per layer was seen at 40 dB), because
the errors of a joint score partly average out over the subbands.

The log2 table alone is off by up to 0.0234 bits per evaluation, at a
mantissa of exactly 1. The error of log2q(σ²_e) is the same in every term of a
search, so it shifts every score of a pair equally. The reciprocal square root
has a relative error of at most 1.3 · 10^-4.

Columns that are nearly parallel at high SNR fall outside the bound, as the
last two rows show. There the squared diagonal is the small difference of two
large entries, and the error of the reciprocal square root dominates it.

Architecture
============

Data flow
---------

.. table:: Units

   ==============================  =============================================
   module                          function
   ==============================  =============================================
   csi_chan_store                  channel ingest, pair tracking, power, writes
   csi_beam_proj, csi_cmac_lane    projection lanes and phase table
   csi_gram                        Gram entries, A-column store
   csi_tri_update, csi_rsqrt       Cholesky columns, A-factor store
   csi_scorer, csi_log2            per-layer terms and sums
   csi_ranker                      best four of a pair
   csi_report_tx                   report buffer and report stream
   csi_sequencer                   search order, slots, point roles
   csi_regs                        AXI4-Lite registers, committed configuration
   csi_reset_sync                  reset pipelines
   csi_clock_gate                  clock-gate wrapper (ICGx1)
   csi_sram_256x32                 channel macro wrapper with read register
   csi_sram_128x64                 A-block macro wrapper with read register
   csi_engine                      top level
   ==============================  =============================================

The search has two nested loops:

1. A pass. For one A hypothesis, 32 slots project A's channel, form R_AA,
   factor it, add A's terms, and write A's projected columns and factor block
   for each subband into the two 128x64 macros.
2. B passes. For each B hypothesis, 32 slots project B, form R_BA and R_BB,
   run B's columns against A's stored factor, and add B's terms. After the last
   subband the joint score goes to the ranker.

Slots
-----

Every subband-hypothesis occupies one slot of 16 cycles at four lanes
(L = 4), at every port count and rank. Lane a serves receive antenna a. The
sequencer issues a slot token every 16 cycles while it has work, and the token
travels through the units with the data.

In a slot the four channel macros of the projected point are read at address
``subband·8 + q`` for q = 0 to 7, one port every second cycle. Each lane
spends the even cycle on layer 0 and the odd cycle on layer 1. Work that the
configuration lacks is idled, not compacted: a 4-port point reads no port
above 3 (the macros' chip enables stay low), and at rank 1 the layer-1
operands are held by their isolation enables and the layer-1 accumulators'
clocks are gated. The isolation enables are registered one cycle ahead and
replicated per lane. The Gram unit likewise loads no operand for an entry of a
missing layer, and clocks each entry register once in a slot that forms the
entry.

After the last slot of an A pass, and after the last B pass of an A
hypothesis, the sequencer waits until the datapath is idle. This keeps the
single-port A-block macros and the A sum free of overlap between passes.

Throughput
----------

With N_B allowed B hypotheses per A hypothesis and a drain of D cycles after
each of the two phases, one A hypothesis takes 16·32·(1 + N_B) + 2·D cycles.
The figure ``subband_hypothesis_cycles`` is the whole search's cycles divided
by (joint hypotheses × 32). With N_B = 128 and D ≤ 100 it is at most
16.125 + 200/4,096 ≈ 16.17, against the goal of 16.5.

Triangular update budget
------------------------

The triangular update runs a fixed program for each subband, with a new
subband every 16 cycles and up to four subbands in flight. Each arithmetic
unit is used at most once in each residue of the program cycle modulo 16, so
the four contexts never compete.

.. table:: Units of the triangular update

   =======  ===========================================  ======
   unit     operation                                    stages
   =======  ===========================================  ======
   SCL      L = rnd(t · y, 9 + k), complex by real       2
   CMU      t = R − rnd(Σ a·conj(b), 12), one product a  3
            cycle, up to three products
   RSQ      rsqrt (index, table, three products)         5
   =======  ===========================================  ======

.. table:: Column step of B0 (the binding recursion), rank 2 on both points

   ========  ===================================================
   cycle     operation
   ========  ===================================================
   0         SCL: L_B0,A0 = t · y_A0 (t = R_B0,A0)
   1         SCL: L_B1,A0 = R_B1,A0 · y_A0
   2         CMU: t_B0,A1 = R_B0,A1 − L_B0,A0 · conj(L_A1,A0)
   3         CMU: t_B1,A1 = R_B1,A1 − L_B1,A0 · conj(L_A1,A0)
   5         SCL: L_B0,A1 = t_B0,A1 · y_A1
   6         SCL: L_B1,A1 = t_B1,A1 · y_A1
   7, 8      CMU: ``d²_B0 = R_B0B0 − (|L_B0,A0|² + |L_B0,A1|²)``
   11        RSQ: y_B0 from d²_B0
   16        y_B0 ready for column B1
   ========  ===================================================

The step from column B0's Gram entries to y_B0 takes 16 cycles, the limit.
Column B1 (L_B1,B0 and d²_B1) then takes about 10 cycles more, and the Gram
and scorer stages add about 12 and 6, so a subband needs about 50 of the 64
cycles that four contexts give. The implemented schedule, with its exact
cycles, is the table at the top of ``csi_tri_update.sv``.

Memories
========

.. table:: Macros

   ====================================  ===============  ==========================  ====================
   instance                              macro            contents                    address
   ====================================  ===============  ==========================  ====================
   u_chan_ram_p0_a0 .. u_chan_ram_p1_a3  fakeram7_256x32  point p, antenna a; sample  subband·8 + port
                                                          in bits 23:0 (I above Q),
                                                          bits 31:24 zero
   u_ablk_col_ram                        fakeram7_128x64  A's projected columns       subband·4 + word
   u_ablk_fac_ram                        fakeram7_128x64  A's factor block            subband·4 + word
   ====================================  ===============  ==========================  ====================

A-column word w (0 to 3) holds layer ``w/2``, antennas ``2·(w mod 2)`` in bits
31:0 and ``2·(w mod 2) + 1`` in bits 63:32, each as I in the upper and Q in the
lower 16 bits. Words 2 and 3 are written only at rank 2.

A-factor word 0 holds ``y_A0`` in bits 15:0, ``k_A0`` in 19:16, ``y_A1`` in
35:20 and ``k_A1`` in 39:36. Word 1 holds L_A1,A0 with I in bits 23:0 and Q in
bits 47:24. Words 2 and 3 are not used.

Each macro sits behind its wrapper, the only module that names it. The
wrapper gates the macro's clock while chip enable is low, because the kit's
Liberty charges the clock energy on every edge. Every read is captured in a
register in the wrapper, placed next to the macro. A request made in cycle t
(from registers) gives data in the read register in cycle t+2. The read
register is clocked only in the cycle after a read, so it holds its word until
the next read. Read data are undefined while chip enable is low, a read during
a write returns the old word, and there is no write mask. Every chip enable is
low from the edge that clears the core logic in a core reset until that logic
runs again, so no macro is accessed during the reset.

The macros have one typical view for timing and power. Timing at SS and FF
takes it with a 10% derate, twice the cells' 5%, so setup at SS, hold at FF,
power and IR drop computed with it are estimates. The tables mark them
(est.), and the text gives the macro power and the IR drop as estimated.

Clocks, resets and test
=======================

.. table:: Clocks

   ========  ===========  ===================================================
   clock     period       source
   ========  ===========  ===================================================
   clk       904.22 ps    input port, core domain
   axil_clk  1,808.44 ps  input port, clk divided by two in the chip's clock
                          generator, rising edges aligned with every other
                          clk rising edge
   ========  ===========  ===================================================

The two clocks are synchronous and timed together; no path between them is
false. The skew between the two clock pins, in either direction, must stay
within 10 ps at chip level. The block's constraints add these 10 ps to the
uncertainty of every path between the clocks (37 ps setup, 18 ps hold).

A signal from the core domain to the AXI4-Lite domain is a level, or a pulse
held for two core cycles, because a one-cycle pulse can fall between axil_clk
edges. A core reset lets a pulse that has started keep its second cycle, so
that an event up to edge 1 of an rst_n assertion reaches the register clock
(releases 1.0.1 and 3.2.1; releases 1.0 to 3.2 clear the pulse at edge 2 and
can lose such an event). A signal from the AXI4-Lite domain to the core is a
level that changes only on an axil_clk edge.

Each domain has a synchronous active-low reset (``rst_n``, ``axil_rst_n``)
that passes through a two-stage register pipeline before it reaches the logic.
Every clock gate in front of a register that has a reset is held open while
its domain's reset is asserted. The macro wrappers' gates need not be, because
their registers have no reset and no macro is accessed during a core reset. Each
port's ready and valid outputs are forced low by the same registered reset
flag that resets the logic behind it. What each reset does, and its
latencies, are given in ``doc/interface.rst``.

Clock gates are the kit's ICGx1 inside ``csi_clock_gate``, with the test
enable tied to ``scan_en``. At least 90% of flip-flops are behind a clock
gate.

Flip-flops are swapped to SDFH cells after the floorplan, and 16 chains,
balanced to within one flip-flop, are stitched by location after the first
global placement. A chain that passes from one clock domain to the other goes
through a lock-up latch (DLLx1). In scan shift the chip's clock generator
bypasses its divider, so clk and axil_clk carry the same test clock, and the
channel and A-block macros are disabled.

.. table:: Modes

   =====  =========  ===========  =======================
   mode   clk        axil_clk     held by case analysis
   =====  =========  ===========  =======================
   func   904.22 ps  1,808.44 ps  scan_en = 0
   shift  5 ns       5 ns         scan_en = 1
   =====  =========  ===========  =======================

Floorplan
=========

The outline is 3:2, wider than tall. Its core area is the cell area after the
scan swap, with tap cells, divided by 0.54, plus the ten macros, their halos
and the 25 x 25 um keep-out. The macros take 3,530 um² (eight of 8.36 x 42 um
and two of 16.72 x 21.6 um). Die heights come in steps of the least common
multiple of the row height and the M4 pitch (2.16 um), so that the macro pins
stay on track, and the width is the narrowest that holds the cells at that
utilization. On the netlist of the RTL freeze this gives a die of
165.888 x 112.320 um and a core inset by 2.16 um. That outline is frozen: the
flow takes the die and core as fixed settings, so a later netlist moves
neither the outline nor the macros, and ``make outline`` runs the sizing again
on the current netlist and prints what it would give.

Data flows west to east. The eight channel macros form a four-column, two-row
array against the west edge, point 0 in the north row and point 1 in the south
row, with their pins facing vertical channels that hold the read registers.
The channel stream pins sit on the west edge between the rows. The projection
lanes lie east of the array, then the Gram unit and the triangular update. The
two 128x64 macros sit on the south edge below them. The scorer, ranker and
report stream lie against the east edge below the keep-out, and the registers
and sequencer north of the AXI4-Lite pins on the south edge. The keep-out in
the northeast corner holds no cells and blocks M1 to M4. Scan pins sit on the
north edge, west of the keep-out. Macros sit flush with the core edge, because
short rows beside a macro get no tap cell.

Signals route on M2 to M7. The grid has M1 and M2 follow-pin rails, M5 and M6
straps, sparse M7 straps, and M8 and M9 straps that carry power only, with
the supply pins on M9. Each macro's M4 supply pins are crossed by M5 straps.

Flip-flops and clock buffers are LVT. Logic maps to LVT and RVT, with SLVT
only where a path needs it, aiming at 25% of cells against the limit of 32%.
Once the block is routed, a leakage recovery step moves logic cells and
flip-flops to the next higher threshold voltage (SLVT to LVT, LVT to RVT)
wherever every path through the cell keeps 40 ps of setup slack on the
extracted wires. Each step cuts a cell's leakage about tenfold. Paths under
the margin keep their cells, so the worst slack stays where routing left it.
The margin is about 4% of the period and holds the small changes of load and
slew that a swap brings to the paths beside it. Where a path still falls below
the starting worst setup or hold slack, the swapped cells that share a net with
it are taken back. Clock buffers and
clock gates keep their cells, so that the trees stay balanced.
The clock root is the clk pin at the middle of the south edge, and the SRAM
clock pins hang on the register tree through their wrappers' gates.

Timing budget
=============

At the slow corner a cycle holds 904 ps less 27 ps of uncertainty, the 5%
derate, flip-flop overhead and the scan mux, so logic gets about 750 ps. A
channel macro's read (218 ps, 240 ps derated) goes only to its read register.
A complex multiply-accumulate takes two stages. The port budgets leave
544 ps for the channel stream, 499 ps for the report stream and 818 ps for
AXI4-Lite, each to or from a register next to the pin.

Unit interfaces
===============

All units run on ``clk`` except ``csi_regs``, which runs on ``axil_clk``. Core
units take ``core_rst``, the active-high output of the core reset pipeline,
and ``scan_en`` for their clock gates. A unit's clock gates in front of
registers with a reset are held open while ``core_rst`` is high. Types are in ``rtl/csi_pkg.sv``.

.. table:: Signals between units

   ==============================  ================  ===================================================
   signal                          from, to          meaning
   ==============================  ================  ===================================================
   cfg_valid, cfg_committed        regs, store       committed configuration (pair_cfg_t), levels
   engine_enable                   regs, sequencer   CTRL.ENABLE, level
   pair_ready, pair_cfg            store, sequencer  a complete pair and its sampled configuration
   pow0, pow1 (36)                 store, sequencer  channel power of each point of the stored pair
   pair_release                    sequencer, store  one-cycle pulse after the search's last channel
                                                     read has been issued
   slot_valid, slot (slot_t)       sequencer, proj   one-cycle token at the start of each slot
   search_noise (24)               sequencer, gram,  σ² of the search, stable while it runs
                                   scorer
   chan_rd_en, chan_rd_point,      proj, store       channel read request; data in chan_rd_data
   chan_rd_addr (8)                                  three cycles later
   chan_rd_data (4 x 24)           store, proj       samples of antennas 0 to 3
   proj_valid, proj_slot,          proj, gram        one-cycle result of a slot; proj_g uses the
   proj_g (256)                                      A-column word layout
   gram_valid, gram_slot, gram     gram, tri         gram_t; d0, d1 regularized diagonals of the
                                                     projected point; x10 = layer 1 against layer 0;
                                                     cKJ = B layer K against A layer J (B pass only)
   tri_valid, tri_slot,            tri, scorer       clamped squared diagonals of the projected
   tri_d0, tri_d1 (31)                               point's layers
   score_valid, score (24),        scorer, ranker    joint score after a B pass's last subband
   a_code, b_code (9)
   rank_clear                      sequencer,        empty the list at the start of a search
                                   ranker
   rank_list (4 x rank_entry_t)    ranker, report    sorted list
   rpt_load, rpt_header (64)       sequencer,        move the list into the report buffer
                                   report            (only while rpt_full is low, and no earlier
                                                     than two cycles after pair_release, so that
                                                     the sequencer goes idle only once the store
                                                     has dropped pair_ready)
   rpt_power (64)                  sequencer,        release 1.1: both points' power fields, copied
                                   report            at the search start and cleared by core_rst;
                                                     taken into the report buffer with rpt_load
   rpt_full                        report, seq       the report buffer is occupied
   dp_idle                         each unit, seq    no slot in flight in the unit
   status and events               core, regs        BUSY, PAIR_STORED, REPORT_PENDING levels;
                                                     REPORT_SENT and CHAN_ERROR pulses of two cycles;
                                                     REPORT_COUNT, DISCARD_COUNT
   ==============================  ================  ===================================================

The wrappers of the ten macros are instantiated in ``csi_engine`` with the
instance names of the memory table. ``csi_chan_store`` drives the eight
channel wrappers, ``csi_gram`` the A-column wrapper, and ``csi_tri_update``
the A-factor wrapper.

Release 1.1
===========

Release 1.1 adds each point's channel power field to the report as a sixth
beat (``doc/interface.rst``) and is built as a functional ECO on the routed
database of release 1.0. The RTL, constraints, flow scripts and sign-off
configuration of release 1.0 are not changed, and ``make`` still builds its
layout from them. The change to the RTL, the model and the testbench is the
patch ``eco/release_1_1.patch``, which ``make`` applies to a copy of the
sources in ``build/eco1/src``.

Logic
-----

.. table:: Registers and gates of release 1.1

   ========================  ===========  ==================================  ==================================
   register                  flip-flops   clock gate and enable               loaded with
   ========================  ===========  ==================================  ==================================
   u_sequencer.pow0_q,       32 + 32      u_sequencer.u_power_gate,           both power fields at the start of
   u_sequencer.pow1_q                     start or core_rst                   a search, zero in a core reset
   u_report_tx.power_q       64           u_report_tx.u_power_gate,           rpt_power with the best-four
                                          rpt_load or core_rst                list, zero in a core reset
   ========================  ===========  ==================================  ==================================

The fields are rounded from the 36-bit sums before the copy, at the clock
edge at which point A is chosen, so that both come from the same sums. Each
new register has its own clock gate rather than a load on the gates of
release 1.0, so that the clock tree of release 1.0 keeps its loads. Like
every gate, both are held open while ``core_rst`` is high. The beat counter
of the transmitter runs to 5, TLAST moves to beat 5, and the ID constant
changes.

ECO
---

The ECO does what synthesis cannot do incrementally. Synthesis of the patched
RTL maps much unchanged logic into different gates, so the changed registers
are found on the RTL instead: both versions are read by Yosys, flattened to
generic gates, and every register input, clock-gate enable and macro input
whose fan-in cone differs, or is new, is an endpoint (74 of release 1.0, and
the 130 new registers and gates). ``eco/patch_netlist.py`` takes the fan-in
cones of those endpoints from the synthesized netlist of release 1.1, down
to registers, ports and macros, and a register behind a gate that synthesis
inferred takes that gate's enable along. ``eco/eco.tcl`` then edits the
routed database of release 1.0:

#. The endpoints let go of their old cones, and logic left without loads is
   removed.
#. The patch's cells are added, flip-flops as SDFH scan cells, and each pin
   that reads kept logic takes the nearest copy of that net behind buffers.
   The new loads of each kept net sit behind one buffer next to its driver,
   so that kept paths see one added pin.
#. New cells start at the mean of the cells that they connect and are
   legalized into free sites with every kept cell locked.
#. Each chain takes a group of eight neighbouring new flip-flops, spliced
   between two flip-flops of the core clock where the detour is shortest, so
   no lock-up latch is needed and the chains stay balanced.
#. Each new gate drives its 64 flip-flops through four leaf buffers of
   sixteen loads. Its clock comes from the leaf net of the core tree that
   brings the new loads closest to the mean arrival of the 32 kept
   flip-flops nearest them.
#. Repair sizes, buffers and rebuilds only new cells, kept cells being held
   in size and place, and the nets whose pins changed are routed again
   incrementally. The first round works on placement estimates and mends only
   misses beyond 40 ps. Later rounds work on extracted wires and aim at the
   worst setup slack that the kept logic had before the ECO, and at hold
   slack no larger than the kept logic's, so that no kept path is padded.
#. Fillers are placed again, and the flow's final report and stream-out write
   the netlist, DEF, SPEF and GDS of release 1.1.

The sign-off of release 1.1 is ``signoff/csi_engine_eco1.toml``. Its frozen
table starts from the routed DEF of release 1.0 and keeps ports, pins, pin
order, outline, placement and clock tree. Its exceptions, written by ``make
eco-frozen-list`` into ``signoff/csi_engine_eco1_removed.toml``, are the
cells that the ECO removed and the new clock sinks. Its goals bound the cells
added, removed, moved and resized, and the nets routed again, with the
derivation given in the configuration.

Release 2.0
===========

Release 2.0 is the compact derivative. It lays out the RTL of release 1.1
unchanged (the sources of release 1.0 with ``eco/release_1_1.patch``
applied, and its synthesized netlist) afresh in a smaller outline. The
derivative's outline replaces the 54% starting utilization of release 1.0:
its die area is the bound, at most 16,500 um², 11.5% under release 1.0's
18,632.5 um², and its starting utilization follows from it. Every other target
is unchanged: both clocks at their periods, uncertainty, derates, port
budgets, both modes, sixteen balanced chains, full scan and gating, the SLVT
share, the idle and partial-load ratios, static IR drop per rail, the
northeast keep-out with M1 to M4 blocked, signals on M1 to M7 and supply on
M8 and M9, and each interface's edge. Module, ports, function and ID
(0x43534902) are those of release 1.1. Releases 1.0 and 1.1 stay as they
were handed off.

The derivative's settings are ``flow/config_compact.mk``, which includes
release 1.0's ``flow/config.mk`` and sets only what differs. The flow scripts
are shared. Those that the derivative needed act only where its settings ask,
so that the routed DEFs of releases 1.0 and 1.1 are unchanged byte for byte
(run check1, ``runs/compact.rst``). Its sign-off is
``signoff/csi_engine_compact.toml``, level ``csi_engine_compact``, with the
locked limits of ``signoff/csi_engine_compact.limits.toml`` and no frozen
table.

Outline
-------

The cell area is that of release 1.1's netlist after the scan swap, with
taps, at the floorplan: 6,951.3 um², of which the swap of 6,820 flip-flops to
SDFH adds 497 um². The ten macros take 3,531.3 um², their halos
573.2 um² and the keep-out 625.0 um², 4,729.5 um² in all. Die heights come in
steps of 2.16 um, so that the macro pins stay on the M4 tracks at both core
edges, and widths in steps of four sites (0.216 um). Under the bound, a die
105.84 um tall (49 steps) can be at most 155.9 um wide, and 155.736 um is the
widest width on the step.

.. table:: Outline of release 2.0

   ===========================  ==========================================
   item                         value
   ===========================  ==========================================
   die                          155.736 x 105.840 um, ratio 1.471
   die area                     16,483.1 um² (bound 16,500)
   core                         151.416 x 101.520 um, inset by 2.16 um
   core area                    15,371.8 um²
   macros, halos, keep-out      4,729.5 um²
   free for cells               10,642.3 um²
   starting utilization         65.32% (6,951.3 um² of cells with taps)
   ===========================  ==========================================

The sizing of release 1.0 (``make compact-outline``), run at a utilization of
66% on the same netlist, picks the height whose outline comes nearest 3:2:
157.896 x 103.680 um (16,370.7 um², ratio 1.523, 65.93%). That outline is 2.16
um lower, so the band between the macro rows narrows from 17.4 to 15.2 um and
the west edge keeps 295 tracks for its 101 pins instead of 340. The
derivative takes the taller one, which is nearly as near 3:2 (1.9% under it,
against 1.5% over) and keeps the band. Both are under the bound.

Floorplan
---------

The floorplan of release 1.0 stands on the smaller core: the same script
places the macros by the same rules from the core's corners. The north row of
channel macros moves down with the core top, so the band between the rows
(from y = 44.16 to 61.56 um) is 17.4 um tall, 16.32 um inside the halos,
against 24.0 um in release 1.0. The pin channels between facing macro columns
are sized by their wires (4.61 um for 74 pins a macro) and keep their width
of 6.80 um with halos. The A-block macros stand on the south edge at the
middle of the region east of the array (x = 84.672 and 101.466 um). The
keep-out takes the northeast 25 x 25 um of the core, from x = 128.574 and
y = 78.570 um.

.. table:: Regions of the core, release 2.0 (run compact2, placed)

   ==============================  ==========  ===========  =============
   region                          rows (um²)  cells (um²)  utilization
   ==============================  ==========  ===========  =============
   four pin-channel segments       195 each    57 to 60     29.0 to 31.0%
   band between the macro rows     774.7       415.7        53.7%
   array, all                      1,556.0     647.0        41.6%
   east of the array               9,075.8     6,463.7      71.2%
   core                            10,631.8    7,110.8      66.9%
   ==============================  ==========  ===========  =============

The array's free rows were sized for its read registers and their buffers,
53.9 um² in each pin-channel segment (28% of its rows), and the band carries
the macros' address and control wiring and the channel stream's input
registers. A global density of 66% would fill them at the core's average: in
a placement without blockages (run compact0) the four segments reached 67 to
68% and the band 67%, and the fullest gcell of the global route lay in the
north channel between columns 0 and 1, at 102% of what detailed routing can
fill. The floorplan therefore puts partial placement blockages over the four
segments, at most 40% of their rows, and the band, at most 75%
(``ARRAY_CHANNEL_DENSITY``, ``ARRAY_BAND_DENSITY``). They steer global
placement alone and are removed once it ends, since the legalizer would take
them as hard blockages over the taps beneath; the cells that later steps add
are legalized where they are needed. The region east of the array then holds
the logic of the lanes, the Gram unit, the triangular update, the scorer and
the ranker at about 71% of its rows when placed and 76% when routed, against
56% and 60% in release 1.0, with 18.9 signal pins per um² of rows against
14.9.

.. table:: Signal pins by edge, release 2.0

   =====  =====  ========  ===================  ======  ========================
   edge   layer  pins      span (um)            tracks  ports
   =====  =====  ========  ===================  ======  ========================
   west   M4     101       y 44.700 to 61.020   340     channel stream
   east   M4     67        y 2.160 to 78.140    1,582   report stream
   south  M5     102, clk  x 50.372 to 83.592   692     AXI4-Lite, irq, resets,
                                                        axil_clk, clk
   north  M5     33        x 50.372 to 127.496  1,606   scan
   =====  =====  ========  ===================  ======  ========================

Each interface keeps its edge, and the pin order within an edge follows the
placement, as in release 1.0, so the positions differ from release 1.0's.
The report stream's pins lie below y = 78.14 um, under the keep-out's south
edge. ``doc/integration.rst`` lists the positions.

Power grid
----------

The grid keeps its layers, straps and offsets. M9 straps of each rail stand
10.8 um apart, VSS from x = 7.56 um and VDD from x = 10.76 um. The chip's bumps
lie on a grid of 43.2 x 50 um, each rail's bumps on every fourth strap of that
rail, so four columns of one rail span 3 x 43.2 um and the two rails' columns
lie 18.4 um apart. Four columns of both rails would span 148 um between the
outer bumps, and no pair of first straps leaves that much room on a die
155.7 um wide. VSS, whose drop was the larger in release 1.0, keeps four
columns, at x = 7.56, 50.76, 93.96 and 137.16 um, and VDD takes three, at
x = 32.36, 75.56 and 118.76 um. The two rows stand at y = 27.92 and 77.92 um,
25.76 um inside the core's south and north edges, and each bump feeds its
strap at three points 6 um apart under its 16 um pad. With 1.5 mW for each
SRAM, the static drop of the first routed layout (run compact2) was an
estimated 2.02% on VDD and 1.41% on VSS, within 3% per rail, so the strap
offset needed no setting of its own.

Placement
---------

.. table:: Placement settings of release 2.0

   ==============================  =======  ===============================================
   setting                         value    reason
   ==============================  =======  ===============================================
   ``PLACE_DENSITY``               0.72     just above the least density that the blockages
                                            leave feasible (0.71 to 0.72), so that the
                                            region east of the array fills evenly
   ``ARRAY_CHANNEL_DENSITY``       40%      the pin channels near their designed content
   ``ARRAY_BAND_DENSITY``          75%      the band near release 1.0's content (59%)
   routability target              0.9      the trial's global route left one gcell edge a
                                            track over its capacity, where the placer had
                                            put its fullest 1% at 90% of the target
   padding                         0        as in release 1.0; one site each side would
                                            add about a fifth to the width of the east's
                                            cells (ten sites on average) and lift it past
                                            85%, and the detailed router cleared its
                                            first pass's violations within five rounds
   ==============================  =======  ===============================================

The routability target is the placer's ``-routability_target_rc_metric``, the
ratio of routing demand to capacity at which it swells cells, 1.0 by default.
The outline was frozen in the settings at run compact2, the first layout that
routed: no overflow at global route, setup +21.2 ps at SS and hold +9.2 ps at
FF on the extracted wires, and the drop within 3% on each rail
(``runs/compact.rst``).

Release 3.0
===========

Release 3.0 is the fast grade of release 1.1. It runs the core clock at
1,228.80 MHz (40 x 30.72 MHz, 813.80 ps) and the register clock at half that,
614.40 MHz (1,627.60 ps), in release 1.1's footprint: the same die, macro
places, keep-out, strap plan and bump map, each interface on its edge. Its
function is release 1.1's, bit-exact against the same model, and every other
target is unchanged: uncertainty, derates, port budgets in picoseconds, hold
at FF, scan shift at 200 MHz on sixteen balanced chains, full scan and
gating, the SLVT share, the idle and partial-load ratios, static IR drop per
rail, the layers, and the triangular update's column step. Releases 1.0 to
2.0 stay as they were handed off.

.. table:: Release 3.0 against release 1.1

   ==============================  ==========================  ==========================
   item                            release 1.1                 release 3.0
   ==============================  ==========================  ==========================
   clk, axil_clk                   904.22 ps, 1,808.44 ps      813.80 ps, 1,627.60 ps
   scan port budgets in func       452 ps                      407 ps (half a core period)
   ID register                     0x43534902                  0x43534903
   die, macros, keep-out, bumps    release 1.0's               the same
   starting utilization            54.03% (release 1.0's       55.71%
                                   sizing)
   SRAM power for IR drop          1.5 mW per accessed macro   1.667 mW (x 40/36)
   constraints, func               ``constraints/func.sdc``    ``constraints/fast/func.sdc``
   settings                        ``flow/config.mk``          ``flow/config_fast.mk``
   sign-off configuration          ``csi_engine_eco1.toml``    ``csi_engine_fast.toml``
   ==============================  ==========================  ==========================

The sources are release 1.1's patched copy with ``fast/release_3_0.patch``
applied on top, which ``make`` builds in ``build/fast/src``. The patch
changes the ID, the testbench's ID constant and the registers' unit bench,
and gives the grade its own design file, with the new periods and
``+period_ns=0.81380`` on every testbench run, so that the activity for power
and IR drop is taken at the new clock. No unit's logic changes (Timing
budget, below). The shift mode's constraints are shared with the other
releases; the functional ones differ only in the two periods and the scan
ports' budgets. The power scripts and the own checks take the period from the
build.

Timing budget
-------------

At SS a register-to-register path of the core clock gets 813.80 ps less
27 ps of uncertainty and the capture flip-flop's setup time (about 20 ps for
SDFH), plus the clock-reconvergence credit of the tree's shared part (about
11 ps), less the launch register's clock-to-output delay (about 80 ps) and
the skew between launch and capture. With 40.7 ps of skew, the most that the
own skew check allows, that leaves about 655 ps for the derated logic of a
path, and about 645 ps between clk and axil_clk, whose paths carry 37 ps of
uncertainty. At 904.22 ps the same sum gave about 745 ps.

The trial (run fast0, ``runs/fast.rst``) synthesized release 1.1's RTL
against the new periods and laid it out with release 1.1's settings. No
endpoint failed at placement or at global routing, so no unit needed a
pipeline stage, a wider adder or a replicated control. Synthesis at 813.80 ps
shortens the paths that it had left at 800 ps of data at 904.22 ps (release
2.0's worst, run compact2) by faster cells: SLVT rises from 19.1% to 27.3% of
the synthesized cells, and the leakage recovery after routing returns about
half of them. The near-critical endpoints, those within 5% of the period,
are grouped below.

.. table:: Setup endpoints within 40.7 ps of slack at SS, trial (run fast0)

   ================  ===========================  =================  =================
   unit              limiting stage at placement  placed, ideal      global route,
                                                  clocks             propagated clocks
   ================  ===========================  =================  =================
   u_tri_update      multiplier, logic depth      200, worst +9.1    165, worst +17.0
   u_gram            multiplier                   113, worst +15.7   138, worst +12.5
   u_beam_proj       multiplier, carry chain      75, worst +14.1    83, worst +17.9
   u_chan_store      multiplier (power sums)      24, worst +5.8     20, worst +15.0
   u_sequencer       logic depth                  4, worst +31.8     3, worst +39.5
   u_scorer          carry chain, multiplier      3, worst +27.2     2, worst +27.5
   u_report_tx       clock-gate enable            none               1, worst +32.3
   inferred gate     clock-gate enable            none               1, worst +27.8
   all                                            419, none failing  413, none failing
   ================  ===========================  =================  =================

At global routing every one of them is launched later than it is captured,
by 33 to 79 ps. Launch and capture registers hang on different gated
branches, each behind a wrapper's gate and one that synthesis inferred, whose
insertion delays the tree builder balances to its 30 ps target, and the
derates add about 5% of the branches' unshared delay on each side. The skew
of clk at SS is 31.1 ps in the grade's layout (run fast1), inside the 40.7 ps
of the own check, and the paths close with that skew, so the gated branches
need no balance of their own. The stages of each unit are unchanged: a complex
multiply-accumulate of the lanes keeps two stages, the Gram products and
sums, the log2 and the scorer's sums keep theirs.

Triangular update and throughput
--------------------------------

The triangular update keeps its program. SCL, CMU and RSQ keep 2, 3 and 5
stages, the column step of B0 from its Gram entries to y_B0 takes 15 cycles
(of at most 16), the program is 28 cycles long with the slot in two
registers (to cycle 15 and from cycle 16), and each Gram entry is read within
16 cycles of its arrival. The schedule table at the top of
``csi_tri_update.sv`` holds for this release unchanged. The drain after each
phase, and so the throughput in cycles, are release 1.1's:
``subband_hypothesis_cycles`` is 16.151 in the testbench's workload at
813.80 ps, against the goal of 16.5, and every report comes well inside the
testbench's bound of 512 cycles per joint hypothesis, 1,024 per A hypothesis
and 2,000 more. In time, a subband-hypothesis takes 13.14 ns instead of
14.60 ns.

Floorplan and placement
-----------------------

The grade's settings are ``flow/config_fast.mk``, which includes release
1.0's ``flow/config.mk`` and sets only the constraints, the utilization
target and the array's blockages. The outline, the macro places, the pin
channels, the keep-out, the grid and the pin sides are release 1.0's. The
cell area after the scan swap, with taps, is 7,086.8 um² (release 1.1:
6,951.3 um²), since the cells sized for the faster clock are larger, and the
free area of the core, less the macros, their halos and the keep-out, is
12,719.8 um², so placement starts at 55.71%. The grade's target is 56%, with
release 1.0's tolerance of one point, which the layout check holds; release
1.0's 54% belongs to the sizing that froze the outline.

.. table:: Regions of the core, release 3.0 (run fast1, placed)

   ==============================  ==========  ===========  ==============
   region                          rows (um²)  cells (um²)  utilization
   ==============================  ==========  ===========  ==============
   four pin-channel segments       195 each    43 to 56     22.2 to 28.8%
   band between the macro rows     1,080.1     486.6        45.0%
   array, all                      1,861.4     680.4        36.6%
   east of the array               10,848.0    6,550.3      60.4%
   core                            12,709.4    7,230.7      56.9%
   ==============================  ==========  ===========  ==============

Density is budgeted by region as in release 2.0. Without blockages the
trial's placement filled the pin-channel segments to 36 to 57% and the band
to 59%, against the 28% that their read registers need. The grade takes
release 2.0's partial blockages over the segments (at most 40% of their
rows) and the band (at most 75%), so that the logic goes east, where the
region then runs at 60% of its rows. Release 1.0's placement density of 0.62
and no padding stand, since the trial's global route had no overflow and its
fullest gcell was at 90% of capacity.

Power grid and IR drop
----------------------

The grid and the bump map are release 1.0's. A macro's power is dynamic, so
at 1,228.80 MHz the specification's 1.5 mW for each accessed SRAM becomes
1.667 mW. The sign-off configuration adds to each instance what its Liberty
figures fall short of that (1.522 mW on each channel macro and 1.330 mW on
each A-block macro, from the least-used instances' estimated 0.145 and
0.337 mW), and the testbench's workload runs at 813.80 ps for the activity.
The drop of the first routed layout decided the strap plan: an estimated
1.98% on VDD and 2.31% on VSS (run fast1, release 1.1: 1.91% and 2.29%),
within 3% on each rail, so the M5 to M8 strap pitch and the M9 pitch keep
release 1.0's values and the grade has no grid setting of its own.

Release 3.1
===========

Release 3.1 is release 3.0 respun for power and area. Its RTL, function,
ports, clocks, constraints, periods, footprint, macro places, keep-out, grid
and bump map are release 3.0's, and so is its ID (0x43534903), since no RTL
changed. A chip built around release 3.0 takes it as it is: every pin stands
where release 3.0 has it, and the mean clock arrival at the port registers
stays within 5 ps of release 3.0's at SS, TT and FF. What changes is the
netlist, the clock tree below the ports, the scan order and the hold repair.
Releases 1.0 to 3.0 stay as they were handed off, and ``make`` builds all
four byte for byte.

.. table:: Release 3.1 against release 3.0

   ==========================================  ========================  ==========================
   item                                        release 3.0 (run fast1)   release 3.1 (run lp3)
   ==========================================  ========================  ==========================
   standard-cell power, full load, TT (est.)   14.16 mW                  11.96 mW (at most 13.0)
   partial load, idle, of full load (est.)     5.88 mW (41.5%),          5.06 mW (42.3%),
                                               1.50 mW (10.6%)           1.43 mW (11.9%)
   cell area (the sign-off's, without taps)    7,664.0 um²               6,645.3 um² (at most 7,430)
   cells, placed with trees                    53,021                    48,878
   hold buffers                                4,344                     2,117
   clock gates, inferred and instantiated      607 and 154               97 and 154
   setup at SS, hold at FF, sign-off (est.)    +21.1 ps, +6.6 ps         at least +10 and +5 ps
   synthesis profile                           default                   recovery
   settings                                    ``flow/config_fast.mk``   ``flow/config_fast_lp.mk``
   sign-off configuration                      ``csi_engine_fast.toml``  ``csi_engine_fast_lp.toml``
   ==========================================  ========================  ==========================

The sources are release 3.0's patched copy in ``build/fast/src``, with the
grade's design file, constraints and testbench, all unchanged. The locked
limits of ``signoff/csi_engine_fast_lp.limits.toml`` are release 3.0's with
two goals: ``cell_power_mw`` (the sign-off's power of its workload at TT less
the macros') at most 13.0 mW, and ``cell_area_um2`` at most 7,430 um². The
sign-off's power settings (mode, corner, window, the SRAM additions of 1.522
and 1.330 mW, the bump feeds) are release 3.0's, since the RTL and so the
macros' activity do not change.

Where the power goes
--------------------

Release 3.0's routed layout drew 14.16 mW of standard-cell power at full load
(run fast1): 7.61 mW in combinational cells (4.43 mW of it switching), 3.97 mW
in the flip-flops, almost all of it internal, 2.57 mW in the clock network,
and under 0.1 mW of leakage at TT. The breakdown of that layout by group,
kind, unit and class is the record of the trial (``runs/fast_lp.rst``). Three
facts set the plan. Synthesis split each enable set among copies of ICGx1 by
its drive, so the 3,934 gated bits of the inferred gates took 607 gates of
6.5 bits on average, and the ungated tree had to reach 746 gate pins. The
hold repair's 4,344 buffers sat mostly on scan inputs (2,219 buffers on 2,070
of 3,089 endpoints), where neighbours of a chain hang on different gates,
each of them switching with the previous flip-flop in functional mode too,
and 2,637 of them lay on chains that no corner needed once the layout was
routed and its leakage recovered, since the repair ran at 10 ps of margin on
estimated parasitics. And the platform's bar on the narrow cells (``*xp*``)
left synthesis with nothing smaller than the x1 gates, while leakage at TT is
too small for the SLVT share to matter.

The levers, largest first, were judged on globally routed layouts with the
activity of all three workloads, and each was kept only if it lowered full-load
power without raising idle or partial-load power (``runs/fast_lp.rst``,
runs x1 to r5):

- Synthesis (the recovery profile, ``tools/README.rst``): high effort with
  the narrow cells freed took cell area from 7,664 to about 7,170 um² at
  global route, and one ICGx3 for each enable set of up to 64 bits took the
  inferred gates from 607 to 97. At normal effort the narrow cells put the
  clock out of synthesis' reach and it relaxed the period, so the profile
  maps at high effort. A stronger gate cell (ICGx3) drives its set, so the
  tree below a gate stays shallow. With ICGx1 at 64 bits the tree builder
  padded the ungated branches to balance the deeper gated ones, and idle power
  rose by 0.2 mW (run x5).
- Scan order (``SCAN_ORDER=branches``): the flip-flops of one gate follow one
  another in a chain, in groups whose members lie within 20 um of each other,
  and the groups follow release 3.0's columns. Neighbours then share a
  branch, and the hold buffers on scan inputs fell by about half (runs r1 to
  r3). The chains keep 426 to 427 flip-flops; neighbours lie 2.2 um apart on
  average.
- Hold repair: the kit's delay cells (HB1xp67 to HB4xp67) are freed for the
  repair, which the platform's bar on narrow cells had kept out, and the
  repair's margin at FF is 7 ps instead of 10. The extracted hold of release
  3.0 came out 3.4 ps under its repair margin, and release 3.1's first routed
  layouts came out 1 to 2 ps above 7 ps of margin at sign-off, against the
  floor of +5 ps.
- Sizing after routing is left at the leakage recovery's threshold-voltage
  swap, now with floors of 5 ps of setup and 6 ps of hold in the flow's own
  extracted timing (the sign-off reads 6 to 7 ps more setup). The goals were
  met with over 1 mW and 780 um² to spare, so no cell was downsized after
  routing and no flip-flop's drive changed; the flip-flops are SDFHx1 but
  for about 170 in both releases.

Clock tree and port arrival
---------------------------

The tree of release 3.1 is shallower below the gates (433 buffers behind the
clk gates against 933) and reaches 238 gate pins instead of 746 above them,
so it arrives about 15 ps earlier at the port registers. A chip built around
release 3.0 balanced its own registers to release 3.0's latency, and release
3.0's hand-off constraints count the port budgets from it, so the tree step
(``flow/clock_tree_repair.tcl``) brings each clock back with buffers between
its port and its tree: after the crossing balance of release 1.0, buffers are
added until the mean arrival at the port registers reaches the target at the
slow corner, and each of them and of the balance buffers then takes the size
and threshold voltage that brings the means nearest the targets at the slow
and fast corners together. The targets are release 3.0's means at its tree
step (clk 297.4 and 171.0 ps, axil_clk 298.7 and 170.9 ps at SS and FF), less
what routing added to release 3.1's arrival beyond release 3.0's in runs lp1
and lp2 (``flow/config_fast_lp.mk``). The port registers are the flip-flops
on timing paths from the functional inputs or to the functional outputs (175
of clk and 81 of axil_clk in release 3.1). On the routed layout their mean
arrival lies within 1.6 ps of release 3.0's at every corner (run lp3).

Every signal pin is placed from release 3.0's table of pins
(``fast_lp/release_3_0_ports.txt``, written by ``make port-arrival-reference``
from release 3.0's layout). Release 1.0's pin sides leave the placer free
within an edge, and a new placement moved 127 of them (run lp1), so the table
now fixes them all.

Power and area budget
---------------------

.. table:: Budget and measured result (full load, TT, own power table)

   ======================================  ============  ==============  ================
   item                                    release 3.0   release 3.1     change
   ======================================  ============  ==============  ================
   combinational cells (est.)              7.61 mW       5.89 mW         -1.72 mW
   flip-flops (est.)                       3.97 mW       4.04 mW         +0.07 mW
   clock network (est.)                    2.57 mW       2.03 mW         -0.55 mW
   standard cells (est.)                   14.16 mW      11.96 mW        -2.20 mW (15.5%)
   cell area                               7,664.0 um²   6,645.3 um²     -1,018.7 um²
   ======================================  ============  ==============  ================

The plan allowed about 1.4 mW against the 1.16 mW needed; the layout gave
2.20 mW and 1,019 um². Most of it is in the combinational cells, which are
smaller and fewer and switch less capacitance (internal power 3.10 to 1.96 mW,
switching 4.43 to 3.87 mW), and the rest in the clock network (0.55 mW). The
flip-flops are the same cells with the same activity. Later ECOs keep their margin of setup (+10 ps) and
hold (+5 ps) and the block keeps 0.8 mW of power under its goal.

Release 3.1.1
=============

Release 3.1.1 is release 3.1's layout, byte for byte, with its hand-off set
reissued. The RTL, constraints, layout settings and locked limits of all five
releases stay, so every routed DEF is unchanged and the ID reads 0x43534903.
Only the views and the settings of the view writer may change, and each
release whose views change is signed off again on them.

Three items stood open at release 3.1. Its shift views asked 2.27 ps (TT) and
3.07 ps (FF) more hold at ``m_rpt_tready`` than the flat block, against the
2 ps that the views are held to. No chip-level flow had read an abstract, so
pin access from outside, the keep-out and the supply were read only by the
block's own checks. And ``make signoff`` of all five releases had not run to
its end in one invocation.

.. table:: Release 3.1.1, what changes

   ========================  ================================================================
   item                      release 3.1.1
   ========================  ================================================================
   shift view                mended at its cause, the view writer's timing of gate inputs
                             that carry one signal (``VIEW_SEPARATE_INPUTS``); the other
                             releases' views change where the same cause shows in them
   abstract                  mended only if the chip-level read shows a fault that the
                             writer put into every release, behind a views setting
   chip-level read           a top routed to every pin, the bumps on their straps, the
                             keep-out proven open by a monitor stand-in, and the views
                             timed at SS and FF from the interface manual's port table
   sign-off                  each release with reissued views signed off again on them,
                             all five in one ``make signoff`` from a fresh clone
   ========================  ================================================================

The timing views of all five releases showed the cause, so all thirty were
reissued. The chip-level read found no fault in any abstract, so the abstract
writer and the abstracts stay as they were (``doc/verification.rst``,
Release 3.1.1; ``runs/release_3_1_1.rst``).

Release 3.2
===========

Release 3.2 is release 3.1 laid out again with groups of spare cells, so that
a fault found in a chip can be mended by a change of the metal and via layers
alone. None of the earlier releases holds a spare cell, and release 1.1's
change needed new base layers. The RTL and ID (0x43534903), constraints,
synthesis netlist (the recovery profile), pins, footprint, macro places,
keep-out, grid, bump map and sign-off power settings are release 3.1's, and so
are its bars and goals (``signoff/csi_engine_fast_spare.limits.toml``).
Releases 1.0 to 3.1 stay as they were handed off.

.. table:: Release 3.2 against release 3.1

   ==========================================  ========================  ================================
   item                                        release 3.1 (run lp3)     release 3.2 (run spare1)
   ==========================================  ========================  ================================
   spare cells                                 none                      708 in 41 groups, 1.4% of cells
   standard-cell power, workload, TT (est.)    11.893 mW                 11.984 mW (at most 13.0)
   cell area (the sign-off's)                  6,645.3 um²               6,713.3 um² (at most 7,430)
   idle and partial load, of full load (est.)  11.9%, 42.3%              12.4%, 42.5% (at most 15%, 50%)
   setup at SS, hold at FF, sign-off (est.)    +22.4 ps, +7.2 ps         +21.9 ps, +8.3 ps
   port-register arrival against release 3.0   within 1.6 ps             within 2.5 ps (limit 5 ps)
   settings                                    ``config_fast_lp.mk``     ``config_fast_spare.mk``
   sign-off configuration                      ``csi_engine_fast_lp``    ``csi_engine_fast_spare``
   ==========================================  ========================  ================================

What the spares can mend
------------------------

A metal-only change can mend control logic: a status or enable bit of the
register file, a condition in the state machines of the sequencer, the channel
ingest or the report encoder, or a constant such as the ID or a reset value. A
fault in the datapath (the lanes, the Gram unit, the triangular update, the
scorer's arithmetic and tables) needs new base layers. The sizing case is a
new sticky status bit with its interrupt enable in the register clock's
domain: two flip-flops on the axil_clk tree and in the scan chains, and about
ten gates, within one group's reach of the register file.

Group mix
---------

The mix was set from the cells of the control units' synthesized netlist, the
fan-in cones of the registers of ``u_regs``, ``u_sequencer``, ``u_chan_store``
and ``u_report_tx`` (3,729 cells):

.. table:: Commonest cells of the control cones

   ===============================  =====  ==========================================
   function                         cells  spare cells of a group
   ===============================  =====  ==========================================
   inverter                         1,012  INVx1 (2), with the flip-flops' QN
   NOR2                             350    NOR2x1 (2)
   NAND2                            337    NAND2x1 (2)
   AOI21 and OAI21                  313    OAI21x1 (1)
   OAI22                            248    OAI22x1 (1)
   XOR2 and XNOR2                   110    XOR2x1 (1)
   AOI22                            59     AOI22x1 (1)
   ===============================  =====  ==========================================

Every group holds two SDFHx1_ASAP7_75t_L (the cell that the scan swap makes
of a plain flip-flop), two each of NAND2x1, NOR2x1 and INVx1, one each of
OAI21x1, OAI22x1, AOI22x1 and XOR2x1, one BUFx4, two HB1xp67 (the hold
repair's delay cell), and a TIEHIx1 and a TIELOx1; every fourth group adds an
ICGx1. The three-input AND-OR gates are the commonest complex gate in the
cones, ahead of OAI22 and four times as common as AOI22, so a group gains an
OAI21 over the plan's first mix; with an inverter it also serves as an
AOI21. The gates and the buffer are LVT cells of x1 drive or more, since a
change cannot resize a cell and an RVT gate of the smallest drive takes about
90 ps at SS into the wire of a 20 um detour. The buffer drives a net of up to
about 100 um, and the two delay cells pad hold of a spare flip-flop on
another branch of its clock.

A spare's inputs are tied to its group's tie cells at the level at which the
cell leaks least in the typical Liberty, found by ``flow/spare_levels.py``
(NAND2 and OAI21 low, NOR2, INV, AOI22, OAI22 and XOR2 high, the buffer and
delay cells low, the flip-flop with SE high and D and SI low, the clock gate
low), and a clock pin is always tied low, so that no spare is a sink of a
tree. Outputs stay open. Gates, buffers, delay cells, clock gates, ties and
the tie nets are dont_touch. The flip-flops are left free, since the tree
builder stops at a dont_touch flip-flop, and the leakage recovery skips them
by name (``VT_RECOVERY_SKIP``), so they keep their cell.

Grid and reach
--------------

The spare step (``flow/spare_cells.tcl``) adds the groups once global
placement stands, ahead of the placement's own hook, and detailed placement
then legalizes them with their neighbours. The centres come from
``flow/spare_grid.py``: a diagonal grid whose points stand 19 um apart along
both diagonals, which reaches every point of the plane within 19 um
(Manhattan), offset so that the fewest groups remain once points on a macro
have moved off it and points that reach no cell have gone; then groups are
added until every register of the control units and the ranker lies within
17 um. The grid reaches into the array's pin channels (groups 03, 05, 06, 31, 32
and 35), and the five groups that the control registers add (36 to 40)
stand by the sequencer and the report encoder in the north-east of the
logic (around 105, 90 um and 122, 100 um) and by the ingest in the band
between the array's rows (around 48, 68 um), where those units were placed.

The plan's 36 groups are the bare grid at 19 um; release 3.2 keeps the
denser cover near the control units, at 41 groups and 708 cells (1.4% of the
cells, 87.2 um² and 0.59 uW of leakage at TT). On the routed layout every
logic cell lies within 19.62 um of a group's centre, against the spare
check's 20 um.

Layout
------

The flow is release 3.1's with the spare step: release 3.0's pins, the tree's
latency targets, scan chains by clock gate and hold repair with delay cells.
The leakage recovery spends no slack on the control units: the fan-in cones
of the core-domain registers of ``u_regs``, ``u_sequencer``, ``u_chan_store``
and ``u_report_tx`` (4,357 cells, 2,550 timed data pins) keep their cells,
and a swap beside one of those paths that costs its endpoint any slack goes
back (1,969 swaps went back, and no endpoint lost slack). Leakage at SS came
down from 742 to 540 uW (release 3.1: 699 to 480 uW). Setup at SS is +21.9 ps
and hold at FF +8.3 ps at sign-off, and the mean clock arrival at the port
registers lies within 2.5 ps of release 3.0's at SS, TT and FF
(``runs/release_3_2.rst``).

Thirty-four core-domain endpoints of the control units have less than 50 ps
of setup at SS, where one spare gate and its detour are not expected to fit.
Thirty-three are the ingest's power datapath (``u_chan_store.square``,
``pow0`` and ``pow1``); the other is ``u_report_tx.beat_index_q[2]`` at 45 ps.
The sequencer, whose conditions gave the review's example at 31.8 ps, has no
endpoint under 50 ps, and the register file has none in the core domain.
The integration manual lists them.

Release 3.2.1
=============

Release 3.2.1 is release 3.2 with the core reset's event mend (Clocks,
resets and test), made in the metal and via layers alone on release 3.2's
spare cells. In releases 1.0 to 3.2 the REPORT_SENT pulse of the report
encoder (``sent_first_q``, ``sent_q``) and the CHAN_ERROR pulse of the
ingest (``discard_step``, ``chan_error_event``) are cleared by the core
reset at edge 2, so an event at edge 1 is lost when edge 1 is an axil_clk
edge. The mend loads ``sent_q`` from ``sent_first_q`` and
``chan_error_event`` from ``discard_step != 0`` in the reset branch
(``eco/reset_events.patch``), so each register's next state becomes its
old one OR'ed with the first cycle's flag. On release 3.2's layout that is
one inverter and one NAND2 from ``spare_g19`` for ``sent_q``, and two
inverters and two NAND2 from ``spare_g36`` for ``chan_error_event``
(``fast_metal_eco/reset_events.change``). The ID, pins and base layers are
release 3.2's, and release 3.2 stays as it was handed off.

Full load is measured on the case ``full_load``, with both points at 8
ports and rank 2, for the own power check and for the sign-off's power and
IR drop. Releases 1.0 to 3.2 measured it on the workload, whose point A is
at rank 1 on one beam, so that in each B-pass slot the Gram unit made no
A-column reads of words 2 and 3 and stored no c01 or c11 entry, and the
triangular update skipped the 8 of its 22 rows that need A at rank 2. The
throughput figure stays on the workload.

.. table:: Release 3.2.1 against release 3.2

   ==========================================  =========================  ================================
   item                                        release 3.2 (run spare1)   release 3.2.1 (run mend1)
   ==========================================  =========================  ================================
   full load                                   workload, A at rank 1      full_load, both at rank 2
   standard-cell power, full load, TT (est.)   11.984 mW                  15.108 mW (at most 13.0, missed)
   idle and partial load, of full load (est.)  12.4%, 42.5%               9.9%, 34.0% (at most 15%, 50%)
   static IR drop, VDD / VSS (est.)            1.93% / 2.25%              1.96% / 2.29%
   setup at SS, hold at FF, sign-off (est.)    +21.9 ps, +8.3 ps          +21.9 ps, +8.3 ps
   spare cells taken                           none                       6 of 708
   cell area (the sign-off's)                  6,713.3 um²                6,713.3 um²
   sign-off configuration                      ``csi_engine_fast_spare``  ``csi_engine_fast_metal_eco``
   ==========================================  =========================  ================================

The full-load figure misses the goal of 13.0 mW by 2.11 mW and stands
in ``signoff/pending``. The extra work of the B passes at rank 2 is in the
Gram unit and the triangular update, which the spares cannot change, and
no target is relaxed.

Release 1.0.1
=============

Release 1.0.1 is release 1.0 with the same mend, as a functional ECO on
release 1.0's routed database (``eco/release_1_0_1.mk``), since release 1.0
holds no spare cell. The ECO takes the changed cones from the synthesis of
the patched sources, as release 1.1's ECO does: 38 cells added (19 of the
two cones, 4 buffers in front of kept loads and 15 of timing repair), the 3
cells of the old cones removed, no kept cell moved or resized, and 73 nets
given new pins. Release 1.0 stays as it was handed off.

.. table:: Release 1.0.1 against release 1.0

   ==========================================  ========================  ================================
   item                                        release 1.0 (run route5)  release 1.0.1 (run eco2)
   ==========================================  ========================  ================================
   full load                                   workload, A at rank 1     full_load, both at rank 2
   standard-cell power, full load, TT (est.)   12.56 mW                  15.81 mW
   idle and partial load, of full load (est.)  11.1%, 42.1%              8.8%, 33.5% (at most 15%, 50%)
   static IR drop, VDD / VSS (est.)            1.91% / 2.29%             1.93% / 2.33%
   setup at SS, hold at FF, sign-off (est.)    +21.1 ps, +8.7 ps         +21.3 ps, +8.8 ps
   cells added, removed                        none                      38, 3
   hand-off constraints                        reference register        mean arrival
   sign-off configuration                      ``csi_engine``            ``csi_engine_eco2``
   ==========================================  ========================  ================================
