.. ----------------------------------------------------------------------
.. design_review.rst
.. Review findings of the plan and their coverage
.. ----------------------------------------------------------------------

=========================
cortes-teq design review
=========================

1 Scope
=======

The plan was reviewed against the statement of work before design work
started. Each reviewer worked concrete cases through one area (normal
operation, limits and errors with mode changes, budgets) and reported
only faults with a failing case. A second reading of the plan added
the cases of section 3. The plan and the specification were changed for
every finding that stood.

The status column says where the covering test or run stands, with the
run of ``runs/runs.rst`` that shows it. "pass" means that every covering
item named passed in that run. "RTL" means that the bench runs pass on
the RTL, while the gate-level and four-state simulations that also
cover the finding have not been run. "unit" means that the unit test
against the model covers it. "est." means that the estimate meets the
limit while the sign-off check has not run. "miss" means that the run
shows the fault still present, and "open" that the covering run has not
been made.

2 Findings of the first review
==============================

The findings, their fixes and the tests or runs that cover them are
listed below.

=====  ========  =======================================================  ==============================================  ===================================  ========
no.    severity  failing case                                             fix                                             covered by                           status
=====  ========  =======================================================  ==============================================  ===================================  ========
R1     serious   Le1 = +45 and Le2 = +30 wrapped in 7 bits to -53,        every 5-bit and 7-bit value formed from a       bench run ``saturate`` against the   pass B3
                 turning a confident bit into a confident wrong one       wider result saturates; only the 13-bit and     model, bit-exact
                                                                          9-bit metrics wrap
R2     serious   HI2 needed Lc and Le1 at pi(k), 2,048 random reads       HI1 writes Lc + Le1 in place, HI2 reads that    bench run ``fullk``: decoded bits    pass B3
                 of u_sys_ram with no path                                one value through the table, copy forms         and memory contents read over APB
                                                                          L2 - Lc in natural order                        against the model
R3     serious   a unit whose clock gate was closed at reset saw no       gate enable is work or reset; port registers,   bench run ``reset_idle``; gatesim     pass T1
                 clock edge, so it kept its power-up state                synchronizers, controller, BIST and the APB     from random starts; four-state
                                                                          path run on the free clock                      reset simulation
R4     serious   smp_ready stayed 1 for an edge after rst_n fell          smp_ready and dec_valid gated by the            bench run ``reset_core``;            pass B3
                                                                          synchronizer's asynchronous output, pready by   reset-to-port bound in the SDC
                                                                          the presetn one
R5     serious   a table reload and a BIST start landed inside a          sets with valid bits and loaded marks; table    bench runs ``conflicts``, ``mixed``  pass B3
                 running block                                            writes to the running block's region and BIST
                                                                          while busy are refused
R6     serious   the interleaved extrinsic path took six cycles           the step counter drives the table macro's       assertion in ``teq_decoder``;        pass P4
                                                                          address pins directly                           placed timing of the path
R7     serious   an outline sized from synthesis missed 52% after         outline fixed from the first routed run's       utilization in the floorplan         pass F6
                 scan and repair growth                                   cell area, at RTL freeze                        check on the routed layout
R8     serious   the planned grid could not hold 2.4% drop                full M8 and M9 mesh, feed points under each     IR estimate on the floorplan;        pass S4
                                                                          pad, dense M7 outside the bands, macro clocks   sign-off ir at every full run
                                                                          gated per access
R9     serious   the per-step recursion loop was left out of the cycle    the two halves of a burst alternate step by     ``FIGURE iteration_cycles`` of the   pass B3
                 budget                                                   step                                            workload run, goal at most 25,000
R10    moderate  the shared window memory read and wrote one address      the reader runs one cycle ahead, and the        behavioural model returns X on a     pass B3
                 in one cycle                                             turning step comes from a bypass register       same-cycle read and write
R11    moderate  12 tail values had no place and no tail steps            12 tail registers and three tail steps in each  bench run ``fullk`` (tail bits       pass B3
                                                                          half-iteration                                  transmitted)
R12    moderate  outcomes of an APB access at a core reset edge were      windows stated in the interface document        bench runs ``reset_core``,           pass B3
                 not fixed                                                                                                ``reset_apb``
R13    moderate  16QAM read-modify-writes overran the decoder input       a 16QAM step takes at least 8 cycles            equalizer unit test at 24 lanes;     unit
                 memories at 19 lanes or more                                                                             see note 1
R14    moderate  a stage's logic budget was 880 ps, not 950 ps            plan budgets 880 ps                             placed timing at the slow corner     pass P4
R15    moderate  the plan misquoted the size bar                          the configured size is 96,000, so the bar is    cell counts of the first synthesis   miss R10
                                                                          144,000, which P1 meets; the design has         and of the routed database
                                                                          120,173 placed cells (R9), 2.5 times the
                                                                          48,000 asked for, a miss
=====  ========  =======================================================  ==============================================  ===================================  ========

Note 1. Under the channel interleaver of the specification (section 6),
the bits of one symbol lie 212 transmitted positions apart, so the four
bits of a 16QAM symbol span 636 positions. Under release 1.0's rate
matching each of the three decoder input memories takes a contiguous
range of about ``N / 3`` transmitted positions (619 for 16QAM), so at
most three of them reach one memory. The minimum step of 8 cycles is
kept regardless, and the worst case that the mapping allows is
exercised instead of the one in the finding. Under release 1.1's rate
matching ``u_sys_ram`` takes the first ``K`` transmitted positions, so
from ``K`` = 637 all four bits of a symbol can reach it, which is the
finding's case, and the 8-cycle minimum is what holds it there.

3 Cases from the second reading
===============================

The cases below were found by reading the plan. Each is entered with its
outcome.

=====  ==========================================================  ==============================================  ==========================  ========
no.    failing case                                                fix                                             covered by                  status
=====  ==========================================================  ==============================================  ==========================  ========
S1     a block waiting for its table refused the table load into   writes are refused only in the running          bench run ``conflicts``     pass B3
       its own region, so the core hung                            block's region; a waiting block starts once
                                                                   its set is valid and loaded
S2     after a core reset in mid-block the sample stream stayed    ``smp_first`` marks headers, words are          bench run ``reset_core``    pass B3
       misaligned for good                                         discarded after reset until one; ``dec_first``
                                                                   lets the receiver drop an unfinished block
S3     HI2 read and wrote one word of an extrinsic bank in one     a write whose word is being read waits in a     decoder unit test and the   unit
       cycle, about seven times a half-iteration                   write queue                                     X-on-collision model
S4     punctured positions kept stale channel values of an         the decoder input memories, the a-priori        bench run ``mixed``;        pass T1
       earlier block or of power-up                                memory and the tail registers are cleared at    gatesim random starts
                                                                   each block start (256 cycles)
S5     a core reset shorter than a pclk period was missed by the   a third reset synchronizer takes rst_n into     bench run ``short_reset``   pass B3
       APB side, so an in-flight access hung or completed          the pclk domain and ends in-flight core-side
       without pslverr                                             accesses with pslverr
=====  ==========================================================  ==============================================  ==========================  ========

4 Findings on the signed-off design
===================================

The signed-off database of run R4 (sign-off S6) was read again for
margin at its causes and for what chip integration receives. The
findings and their coverage are listed below.

=====  ========  =======================================================  ==============================================  ===================================  ========
no.    severity  failing case                                             fix                                             covered by                           status
=====  ========  =======================================================  ==============================================  ===================================  ========
V1     moderate  ``u_smp_ram1``'s macro clock gate met its 320 ps slew    the macro gates of each tree net hang on a      clock pin report of the tree,        pass S11
                 limit by 0.5 ps, and only through an SLVT tree buffer,   branch of BUFx12 repeaters, one every 60 um     global route and final stages;
                 because four top-edge gates hung on one level-3 net      from the net's driver; no threshold swap on a   sign-off ``electrical``
                 140 um from its driver                                   tree cell
V2     serious   setup -8.7 ps at SS after the repair stage on two ISI    the controller registers the three history      sign-off ``slack``; the repair       miss R5
                 endpoints, from the job index through selects of 60      slots, one register each; the repair stage      stage's estimate against its own
                 and 57 loads, where the repair stage had estimated       times changed nets on placement estimates       extraction
                 +7.5 ps with ideal new wires
V3     minor     the threshold swap stage was never seen refusing a       a guard test on a doctored footprint; a bench   ``make eco-vt-guard-test``;          pass G2
                 swap, and a mutant of the APB configuration snapshot     run with clk slower than a third of pclk        sign-off ``mutants``
                 survived because no run had clk slower than pclk / 3
V4     serious   closure was shown in a clone with no lock beside it,     the whole sign-off runs from a clean clone      whole sign-off with ``lock``,        pass S11
                 so ``lock`` and ``record`` were not judged               with the locked limits beside it                ``goals`` and ``record``
V5     moderate  the hand-off SDC sourced the sign-off's procedures,      the views' SDC is written with the arrival      ``make check-views`` and its         pass W2
                 and the floorplan and integration documents cited        references resolved; the documents follow the   damaged-view test
                 earlier runs                                             release run
V6     moderate  a 32QAM block at K = 2,048 never decodes, because the    release 1.1 sends every systematic bit first    bench run ``k2048`` on the 1.1 RTL   open
                 rate matching punctures the systematic stream like the   and punctures only the parity and tail          and the ECO netlist;
                 parity streams                                           positions (specification section 6, findings    ``make model-bler``
                                                                          E1 to E3 in section 5)
=====  ========  =======================================================  ==============================================  ===================================  ========

V2 stays a miss. The slot registers took placement setup from -3.1 ps
(R4) to +40.9 ps (R5), but the repair stage's slew buffer on a 74-load
select in ``u_rmw`` cost about 21 ps after the route, where its
placement estimate had read +15.3 ps overall, and five threshold swaps
were still needed. V4 passes in S11: S7, judged with the lock, had
failed ``record`` alone, on the exceptions figure that the RTL change
moved, and after S10 wrote R5's figures into ``runs/signoff.csv`` the
whole ``make signoff`` in the clean clone (S11) and the release run
(S12) ended with SIGNOFF PASS, ``lock``, ``goals`` and ``record``
passing (``runs/r5-release.rst``).

V6 is taken up by release 1.1. In the model every 32QAM block at
``K`` = 2,048 whose bursts have h0 alone decodes at 22 dB, where
release 1.0's mapping decodes none, but over the workload's channel the
block error rate is 61.0% against the 10% target, so the target stands
in ``signoff/pending`` (specification section 6.1). The bench run
``k2048`` is made in the ECO's sign-off.

5 Findings on the release 1.1 change
====================================

The plan of release 1.1, systematic-first rate matching made as a
functional ECO on release 1.0's final database, was read against the
specification's rate matching and schedules and the two units that
compute ``m(j)``. Over every accepted ``K`` in both modulations, each
sent position was distinct and in range, ``j_p1`` was ``K``, and the
demapper and the a-priori writer agreed wherever the step fitted the
field. The findings and their coverage are listed below.

=====  ========  =======================================================  ==============================================  ======================================  ========
no.    severity  failing case                                             fix                                             covered by                              status
=====  ========  =======================================================  ==============================================  ======================================  ========
E1     serious   16QAM at K = 1,800: the step of 16,512 at F = 8 wrapped  the step saturates at 16,383 in the             model check                             open
                 in the 14-bit rate field to 128, so j = 1,800 and 1,801  specification, the model and the software; a    ``tests/model/test_rate_matching.py``
                 both carried z(0) and the a-priori writer wrote one of   saturated step stays at least 256 and below     over every accepted K; bench runs
                 HI1's 28 values; from K = 1,801 the wrapped step no      the quotient, so positions stay distinct and    ``k1800`` and ``k1855``, memories
                 longer matched the model                                 in range                                        against the model
E2     serious   the ECO's sign-off judged release 1.0's function:        the ECO's sign-off configuration has its own    the ECO sign-off's ``bench``,           open
                 fullk's step of 10,868 read at F = 8 gives m = 6,293 at  design file with the patched copy's RTL,        ``gatesim``, ``equiv`` and ``rtl`` on
                 j = 2,148, past 3K + 11 = 6,155, so the demapper         testbench and ``tests/cases/rm11/``, and the    the 1.1 cases; release 1.0's sign-off
                 overwrote tail register 5, and ``rtl`` failed at j =     testbench takes its case folder from            on its own
                 2,048 (m = 1,933 in 1.0 against 2,048)                   ``+cases=DIR``
E3     moderate  ``[frozen]`` placement failed on resized cells: with     resized or moved cells are listed under         the ECO sign-off's ``frozen`` check     open
                 the other cells locked, detailed placement still moves   ``except`` with their reason, or repair is
                 them, the driver of ``cfg_k`` being a likely case, as    held to new cells and buffers; the stage
                 its fan-out grows with the j < K test, the per-block     reports the cells it moved
                 constant and the writer's start
=====  ========  =======================================================  ==============================================  ======================================  ========

E1's model check passes on every accepted ``K`` of both modulations and
both releases, and fails on the wrapped step, with 28 repeated mother
positions at ``K`` = 1,800 and the writer reaching 1,801 of 1,856
transmitted bits. Its bench runs, like the covering runs of E2 and E3,
are made in the ECO's sign-off and stay open until it has run.

Three lesser points were taken into the plan. The low product bits and
the flops of the demapper's first stage, likely swept in release 1.0,
return with F = 8 and count in the ECO's cells, scan and timing. The
writer and the memory select compare with 0, ``K`` and ``2 K`` instead
of adding ``K`` in front of a wide enable. The block error rate over
200 blocks is a figure of the model's script, not a sign-off goal,
because it takes about 18 million cycles.
