==========================
Design review of the plan
==========================

The architecture plan was reviewed before design work by reviewers who had no
part in it. Each finding below was worked through a concrete case, and the
specification carries its fix. A second reading of the plan and the
requirements added cases S1 to S6. A row is marked covered only when the named
test or run exists and passes, and the status names that run.

Findings
========

.. table:: Findings and their cover

   ===  ==========================================  ========  ==========================================  ==========================================  ==========
   id   failing case                                severity  fix                                         test or run                                 status
   ===  ==========================================  ========  ==========================================  ==========================================  ==========
   R1   A at 8 ports rank 1 and B at 8 ports rank   high      Gram entries stay unscaled; each layer's    model: pairs mixing ranks and port counts   open
        2: a cross entry of R_BA needs                        diagonal is regularized by σ²·r·P and its   against floating-point log2 det; bench
        1/sqrt(128), so a right shift of the Gram             term is log2(d²) − log2(σ²·r·P)             runs mixed and workload
        entries leaves the matrix indefinite in
        about half of the subbands
   R2   a core reset in mid-traffic accepts a       high      ready and valid forced low by the           bench runs reset_core, reset_axil and       open
        channel beat on the edge at which the                 registered reset flag; pair-start bit and   framing (short and long points)
        store clears, and a cut report runs into              resynchronisation (S1); report header code;
        the next one                                          encoder shares rst_n
   R3   the factor order [A, B] gives per-layer     medium    order kept; only the joint score, which     model: one-subband case (3.585 bits) and    open
        terms of another decoding (3.459 and                  does not depend on the order, is ranked     the floating-point comparison
        0.126 bits against 2.585 and 1.000)                   and reported
   R4   with 64 B hypotheses per A the whole-       medium    figure measured with 128 B hypotheses per   bench run workload, FIGURE                  open
        search figure cannot reach 16 cycles                  A; goal 16.5                                subband_hypothesis_cycles
   R5   a search can start on register defaults     medium    ENABLE defaults off; COMMIT register;       bench runs reset_axil, backpressure and     open
        or a half-written configuration                       configuration sampled per pair (S3);        regs
                                                              report buffer decoupled from the ranker
   R6   synchronous resets miss registers behind    medium    every clock gate held open while its        sign-off gatesim from random starts; the    open
        closed clock gates; the first report                  domain's reset is asserted                  four-state reset simulation
        carries phantom entries
   R7   scan shift at clk/2 on the AXI4-Lite        medium    the clock generator bypasses its divider    scan shift simulation with both clock pins  open
        segment misaligns the chains                          in shift; shift mode times both clocks at   on the test clock
                                                              5 ns
   R8   SRAM power counted on all ten macros, and   medium    wrappers gate the macro clock on chip       sign-off power per macro; IR-drop run with  open
        twice                                                 enable; macro power added only where the    the stated sources
                                                              Liberty falls short of 1.5 mW per accessed
                                                              macro
   R9   an outline sized from the synthesized       low       utilization measured after the scan swap,   layout check on the placed design           open
        area starts near 58%                                  with taps
   R10  Q1.9 saturates +1 and +j, biasing          low       table holds exp(jπ(2e+1)/16); the rotation  model test of rotation invariance; table    open
        co-phasing                                            cancels in every Gram entry                 formula test
   S1   a core reset released between packets      high      pair-start bit in s_chan_tuser[1]; after a  bench run framing (slip after reset)        open
        loses P0(1), then pairs P1(1) with P0(2)              reset or a discarded point the store
        and the slip never ends                               empties and waits for a pair start
   S2   a full store keeps accepting beats until    high      s_chan_tready falls after the completing    bench runs framing and backpressure         open
        the search starts and overwrites the                  beat; a beat already accepted waits in a
        waiting pair                                          skid register until the last channel read
   S3   ingest and search can use different port    high      configuration sampled at the pair-start     bench run framing (commit between the two   open
        counts for one stored pair                            beat and used for the pair's ingest and     points); no beat accepted before a commit
                                                              search
   S4   pin skew between clk and axil_clk breaks    medium    integration limit of 10 ps between the      sign-off sdc and slack checks on the        open
        hold on paths between the clocks                      pins; 10 ps added to the uncertainty of     constraints
                                                              paths between the clocks
   S5   a committed configuration may be lost by    medium    committed configuration and CONFIG_VALID    bench run reset_core (no commit after the   open
        a core reset while the registers still                kept in the AXI4-Lite domain, cleared only  reset)
        show it                                               by axil_rst_n
   S6   two rules disagree on whether a search      medium    the report buffer is no start condition;    bench run backpressure (commit while a      open
        may start while a report waits                        a finished search waits for the buffer      report waits)
   ===  ==========================================  ========  ==========================================  ==========================================  ==========

Budgets checked and found sound in the review: the hypothesis counts and the
16-entry phase table, single-port macro bandwidth in every slot, the
four-context budget of the triangular update, the full-search cycle count,
the macro area (3,530 um²), pin counts per edge, the derated macro read, the
port budgets and the shared edge of the two clocks.
