=====================================
Welshite-CSI engine: interface
=====================================

The engine takes channel estimates for a pair of points on a 96-bit
AXI4-Stream, searches the pair once a configuration is committed and the
engine is enabled, and sends one report for each pair on a second
AXI4-Stream. Software configures it over AXI4-Lite. The numeric definitions
are in ``doc/plan.rst``.

Every release shares this interface. Release 1.1 adds each point's channel
power to the report as a sixth beat, and has its own block identifier.
Release 2.0 is release 1.1 in a smaller outline, with release 1.1's
identifier. Release 3.0 is release 1.1 at the faster clock of the speed
grade (1,228.80 MHz core, 614.40 MHz registers) with an identifier of its
own. Releases 3.1, 3.2 and 3.2.1, the current one, keep release 3.0's
interface, clocks and ID 0x43534903, and release 1.0.1 keeps release 1.0's.
Releases 1.0.1 and 3.2.1 differ from releases 1.0 and 3.2 only at a core
reset that meets a REPORT_SENT or CHAN_ERROR event (Resets). Every latency that this document gives in cycles,
and every cycle figure of the search, is the same in releases 1.1 and 3.0, so
in time they are shorter by 40/36 in release 3.0. All else is the same in
every release.

.. table:: Differences between the releases

   ==================  ==========================  ==========================================  ======================
   item                releases 1.0 and 1.0.1      releases 1.1 and 2.0                        releases 3.0 to 3.2.1
   ==================  ==========================  ==========================================  ======================
   report length       five beats, TLAST on beat   six beats, TLAST on beat 5                  as release 1.1
                       4
   beat 5              absent                      bits 63:32 point 0's channel power field,   as release 1.1
                                                   bits 31:0 point 1's
   ID register         0x43534901                  0x43534902                                  0x43534903
   clk, axil_clk       1,105.92 MHz, 552.96 MHz    1,105.92 MHz, 552.96 MHz                    1,228.80 MHz,
                                                                                               614.40 MHz
   ==================  ==========================  ==========================================  ======================

Ports
=====

.. table:: Ports

   =====================  =====  =====  ========  ======  ===================  ===========================
   port                   dir    width  clock     edge    budget (ps)          function
   =====================  =====  =====  ========  ======  ===================  ===========================
   clk                    in     1                south                        core clock
   rst_n                  in     1      clk       south   360                  core reset, active low
   axil_clk               in     1                south                        register clock, clk / 2
   axil_rst_n             in     1      axil_clk  south   990                  register reset, active low
   s_chan_tdata           in     96     clk       west    360                  four samples, antenna a in
                                                                               bits 24a+23:24a, I in the
                                                                               upper 12 bits
   s_chan_tuser           in     2      clk       west    360                  bit 0 point, bit 1 pair start
   s_chan_tlast           in     1      clk       west    360                  last beat of a point
   s_chan_tvalid          in     1      clk       west    360
   s_chan_tready          out    1      clk       west    360
   m_rpt_tdata            out    64     clk       east    405                  report beat
   m_rpt_tlast            out    1      clk       east    405                  last beat of a report
   m_rpt_tvalid           out    1      clk       east    405
   m_rpt_tready           in     1      clk       east    405
   s_axil_awaddr          in     8      axil_clk  south   990
   s_axil_awvalid         in     1      axil_clk  south   990
   s_axil_awready         out    1      axil_clk  south   990
   s_axil_wdata           in     32     axil_clk  south   990
   s_axil_wstrb           in     4      axil_clk  south   990
   s_axil_wvalid          in     1      axil_clk  south   990
   s_axil_wready          out    1      axil_clk  south   990
   s_axil_bresp           out    2      axil_clk  south   990
   s_axil_bvalid          out    1      axil_clk  south   990
   s_axil_bready          in     1      axil_clk  south   990
   s_axil_araddr          in     8      axil_clk  south   990
   s_axil_arvalid         in     1      axil_clk  south   990
   s_axil_arready         out    1      axil_clk  south   990
   s_axil_rdata           out    32     axil_clk  south   990
   s_axil_rresp           out    2      axil_clk  south   990
   s_axil_rvalid          out    1      axil_clk  south   990
   s_axil_rready          in     1      axil_clk  south   990
   irq                    out    1      axil_clk  south   990                  level interrupt
   scan_en                in     1                north   not timed            scan shift enable
   scan_in                in     16     clk       north   452 at 1,105.92 MHz  chain inputs
                                                          407 at 1,228.80 MHz
                                                          2,000 in shift
   scan_out               out    16     clk       north   452 at 1,105.92 MHz  chain outputs
                                                          407 at 1,228.80 MHz
                                                          2,000 in shift
   =====================  =====  =====  ========  ======  ===================  ===========================

A budget is the time outside the block, counted from the clock's mean
arrival at the block's registers at each corner, which the integration
manual gives for each release. Release 3.2's hand-off constraints and the
chip-level read count from that arrival; those of releases 1.0 to 3.1 count
from one reference register, and the integration manual lists the
difference.

Every input is captured in a register next to its pin, and every output comes
from a register next to its pin, ANDed with the registered reset flag where it
is a valid or ready. In the RTL scan_out is tied low and scan_in is unread;
the chains are stitched in the layout.

Channel stream
==============

A point is one packet of 32·P beats, in subband order and within a subband in
port order, so beat n carries subband ``n / P`` and port ``n mod P``. TLAST
marks the last beat. ``s_chan_tuser[0]`` gives the point (0 or 1). It is
read on each packet's first beat and ignored on its other beats.
``s_chan_tuser[1]`` is set on the first beat of a pair and on no other
beat. A pair is two packets, one of each point, in either order, the first
of them starting with the pair-start bit.

The ingest takes the configuration that is committed when the pair-start
beat is accepted at the pin, and keeps that copy for the pair's ingest and
search, so both use the same port counts. A commit takes effect at the
axil_clk edge at which the COMMIT write's BVALID rises. A pair-start beat
accepted at a later clk edge takes the new configuration, and one accepted at
that edge or before takes the previous one. Each beat's four samples are written at address ``subband·8 + port``
of the point's four channel macros.

.. table:: Ingest outcomes

   =========================================  ==========================================
   case                                       outcome
   =========================================  ==========================================
   no configuration committed                 s_chan_tready stays low
   beat while waiting for a pair start,       discarded; counted once per packet in
   without the pair-start bit                 DISCARD_COUNT, and raises CHAN_ERROR
   pair-start beat at any time before the     the partial pair is discarded and counted,
   pair is complete                           and this beat starts a new pair
   second packet with the first one's point   discarded with the pair. The rest of that
                                              packet is discarded without another
                                              count, and the ingest waits for a pair
                                              start
   TLAST before 32·P beats, or no TLAST on    the pair is discarded and counted. The
   beat 32·P                                  rest of that packet is discarded without
                                              another count, and the ingest waits for
                                              a pair start
   last beat of the second point              the pair is complete
   =========================================  ==========================================

Every discard, of a pair or of a packet while waiting, raises CHAN_ERROR and
adds one to DISCARD_COUNT. A complete pair is protected until the search's
last read of the channel macros: s_chan_tready falls in the cycle after the
completing beat is accepted, and any beat accepted in that cycle is held in
the ingest and written after the last read. The store then accepts the next
pair while the search finishes.

Report stream
=============

Each pair gives one report of five beats in release 1.0 and six in release
1.1. The transmitter keeps one report buffer, so a search can run while the
previous report waits on m_rpt_tready.
A search that finishes while the buffer is still occupied waits until it is
free, and the sequencer starts no new search until then.

.. table:: Report beats

   ====  ===========  =========================================================
   beat  bits         field
   ====  ===========  =========================================================
   0     63:56        header code 0xC5
   0     55:48        report number, counting from 0 after a core reset
   0     47           point that was A
   0     46:44        number of valid entries (0 to 4)
   0     43:42        point 0 rank restriction (bit 42 rank 1, bit 43 rank 2)
   0     41:40        point 1 rank restriction
   0     39           point 0 has 8 ports
   0     38           point 1 has 8 ports
   0     37:0         zero
   1-4   63           entry valid
   1-4   62:54        A hypothesis code
   1-4   53:45        B hypothesis code
   1-4   44:24        zero
   1-4   23:0         joint score (Q16.8, signed)
   5     63:32        point 0's channel power field (release 1.1)
   5     31:0         point 1's channel power field (release 1.1)
   ====  ===========  =========================================================

Beat 1 holds the best entry. Invalid entries are all zero. TLAST is set on
the last beat, beat 4 in release 1.0 and beat 5 in release 1.1. A report that
a core reset cuts short ends without TLAST, and the
report encoder downstream must share rst_n so that it drops the partial
report. When either point has no allowed hypothesis, no slot is run and the
report has no valid entry.

A point's channel power field is its 36-bit channel power (``doc/plan.rst``,
Point roles) shifted right by two and rounded half up, ``(power + 2) >> 2``.
The power is at most 2^33, so the field is at most 2^31 and never saturates.
Point A is chosen on the unrounded powers, so a report can carry two equal
fields with either point as A (powers 8 and 9 give fields 2 and 2 with point
1 as A). Both fields are copied in the core domain at the clock edge at which
the search starts, the edge at which point A is chosen, because the store may
take the next pair's beats while the search runs. The copies move into the
report buffer with the best-four list, so each report carries the powers of
its own pair however long it waits on m_rpt_tready and however many pairs
arrive meanwhile. A pair whose points have no allowed hypothesis still
reports both fields.

Registers
=========

Addresses are byte offsets of 32-bit registers, and address bits 1:0 are
ignored. Writes with any strobe low are applied to the bytes whose strobe is
set. Unmapped addresses read zero and answer OKAY; writes to them are
ignored. Bits outside the fields read 0 and ignore writes.

.. table:: Register map

   ======  =============  ======  ==========  =================================================
   offset  name           access  reset       fields
   ======  =============  ======  ==========  =================================================
   0x00    ID             RO      0x43534901  block identifier (0x43534902 in releases
                                              1.1 and 2.0, 0x43534903 in releases 3.0 to
                                              3.2.1)
   0x04    CTRL           RW      0x0         bit 0 ENABLE
   0x08    COMMIT         RW      0x0         write bit 0 = 1 to commit; reads bit 0
                                              CONFIG_VALID
   0x0C    STATUS         see     0x0         bit 0 REPORT_SENT (W1C), bit 1 CHAN_ERROR
                          fields              (W1C), bit 8 BUSY, bit 9 PAIR_STORED,
                                              bit 10 REPORT_PENDING (RO)
   0x10    IRQ_ENABLE     RW      0x0         bit 0 REPORT_SENT, bit 1 CHAN_ERROR
   0x14    NOISE_VAR      RW      0x0         bits 23:0 σ² (Q4.20)
   0x18    P0_CFG         RW      0x7         bit 0 EIGHT_PORTS, bit 1 RANK1_ALLOW,
                                              bit 2 RANK2_ALLOW
   0x1C    P0_BEAMS       RW      0xFFFF      bits 15:0 beam allow mask (bit l = beam l)
   0x20    P1_CFG         RW      0x7         as P0_CFG
   0x24    P1_BEAMS       RW      0xFFFF      as P0_BEAMS
   0x28    REPORT_COUNT   RO      0x0         bits 15:0 reports sent since a core reset
   0x2C    DISCARD_COUNT  RO      0x0         bits 15:0 discards since a core reset (pairs,
                                              and packets while waiting), saturating
   ======  =============  ======  ==========  =================================================

NOISE_VAR, P0_CFG, P0_BEAMS, P1_CFG and P1_BEAMS are staging registers. A
write of 1 to COMMIT bit 0 copies all five into the committed configuration
and sets CONFIG_VALID. The committed configuration and CONFIG_VALID are kept
in the AXI4-Lite domain and are cleared only by axil_rst_n, so they survive a
core reset, and a commit made while the core is in reset takes effect after
it. Beam bits at or above NB are ignored by the search. All 16 bits of a beam
mask are kept and read back. For a 4-port point only beams 0 to 7 exist.

.. table:: STATUS bits

   ===  ==============  ===========================================  ===========================================
   bit  name            set                                          cleared
   ===  ==============  ===========================================  ===========================================
   0    REPORT_SENT     at the first axil_clk edge after the clk     by a write of 1
                        edge at which a report's last beat is
                        transferred
   1    CHAN_ERROR      at the first axil_clk edge after the ingest  by a write of 1
                        takes a discarding beat, which is one clk
                        cycle after the beat is accepted, or after
                        the store's release for a beat held during
                        the protection
   8    BUSY            at the clk edge at which a search starts     at the clk edge before its result is
                                                                     loaded into the report buffer, after any
                                                                     wait of the result in the ranker
   9    PAIR_STORED     at the second clk edge after the completing  at the store's release, the clk edge at
                        beat is accepted                             which s_chan_tready rises again while a
                                                                     configuration is committed
   10   REPORT_PENDING  at the clk edge at which the report buffer   at the clk edge at which its last beat is
                        is loaded                                    transferred
   ===  ==============  ===========================================  ===========================================

BUSY falls one clk cycle before REPORT_PENDING rises, so a read taken at the
edge that loads the report buffer finds both clear. ``irq`` is registered. It
is high while any bit of STATUS[1:0] is set together with its bit in
IRQ_ENABLE, and follows STATUS[1:0] and IRQ_ENABLE by one axil_clk cycle.
REPORT_COUNT wraps at 16 bits.

Order of requests
=================

.. table:: Requests that meet

   ==================================================  =====================================================
   requests                                            outcome
   ==================================================  =====================================================
   register write during a search                      written to the staging register; the search goes on
                                                       with its pair's copy
   COMMIT during a search or an ingest                 taken at the next pair start
   read and write of one register in the same cycle    the read is served first and returns the old value
   write to STATUS while an event sets the same bit    the bit stays set
   ENABLE cleared during a search                      the search finishes and reports; no new search starts
   report still waiting when the next search ends      the result waits in the ranker, BUSY stays set
   pair complete while a search runs                   the new pair waits in the store for the next start
   ==================================================  =====================================================

A search starts when ENABLE is set, a pair is complete, and no search is in
progress or waiting for the report buffer.

AXI4-Lite handshakes
--------------------

The slave takes one transaction at a time. A write needs both AWVALID and
WVALID. When they are sampled high at edge k, AWREADY and WREADY are high for
the one cycle after edge k+1, and the write is taken at edge k+2. BVALID
rises at that edge, so it is high in the cycle after edge k+2. A read is
taken the same way with ARREADY, and RVALID rises at the take edge, as BVALID
does.
When a read and a write are both pending, the read is taken first. BRESP and
RRESP are always OKAY.

Resets
======

Latencies count rising edges of the domain's clock. Edge 0 is the first edge
at which the reset pin is sampled low (assertion) or high (release).

.. table:: Reset latencies

   ==========================================  ======================================
   event                                       outcome
   ==========================================  ======================================
   rst_n assertion                             s_chan_tready and m_rpt_tvalid low after
                                               edge 1; core logic cleared at edge 2
   rst_n release                               core logic runs from edge 2;
                                               s_chan_tready low through edge 2 and
                                               high after edge 3 once a configuration
                                               is committed
   axil_rst_n assertion                        AXI4-Lite ready and valid outputs low
                                               after edge 1; registers at reset values
                                               at edge 2
   axil_rst_n release                          AWREADY, WREADY and ARREADY low through
                                               edge 3; a request can be taken at edge 4
                                               at the earliest
   ==========================================  ======================================

A core reset alone abandons the search, empties the channel store and the
ranker, and drops the report buffer; a report being sent ends without TLAST.
REPORT_COUNT and DISCARD_COUNT return to zero. In release 1.1 it also clears
both copied power fields and the report buffer's power word to zero, and the
next report carries the fields of the pair whose search starts after the
reset. The committed configuration,
CONFIG_VALID, CTRL, IRQ_ENABLE and the STATUS sticky bits are kept. A beat
taken at edge 0 or 1 of an rst_n assertion is lost with the store. A beat
taken at edge 1 reaches the ingest as the ingest clears, and has no effect.
After the reset the ingest waits for a pair-start beat.

In releases 1.0.1 and 3.2.1 a report's last beat transferred at edge 1 of
an rst_n assertion sets REPORT_SENT, and a discard that the ingest takes at
edge 1 (of a beat accepted at edge 0) sets CHAN_ERROR, as outside a reset.
In the earlier releases either bit stays clear when edge 1 is an axil_clk
edge, and is set when edge 0 is one.

An AXI4-Lite reset alone returns every register to its reset value, so the
engine is disabled and no configuration is committed. A search in progress
finishes with its pair's configuration and its report is sent, with its power
fields in release 1.1, since the copied fields are core registers that an
AXI4-Lite reset does not touch. A pair that is already complete waits for
ENABLE.

For the channel stream, clk edges count from edge 0 of the axil_rst_n
assertion, the axil_clk edge that first samples axil_rst_n low.
s_chan_tready stays high through clk edge 5 and then low until the next
commit. A pair-start beat taken up to clk edge 4 starts a pair with the
previous configuration. A pair-start beat taken at clk edge 5 starts no
pair, and is discarded and counted. A pair in its ingest keeps its
configuration, and continues after the next commit.

A core event (a report's last beat transferred, or a discarding beat taken
by the ingest) at a clk edge before axil_clk edge 1 of the axil_rst_n release
leaves STATUS clear. From edge 1 on, it sets its bit.

No port accepts a transfer while the logic behind it is in reset.
