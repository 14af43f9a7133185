.. ----------------------------------------------------------------------
.. r8-r9-port-skew-router-grid.rst
.. Record of runs R8 and R9: port register skew, the router's grid and
.. a repair route judged in full
.. ----------------------------------------------------------------------

==========================================================
R8 and R9: port register skew, router grid, full judgement
==========================================================

Runs R8 and R9 follow R7 (``runs/r7-mended-rtl.rst``), whose sign-off
S14 failed ``clocks`` and ``routing`` and whose route and repair stages
went over the 36 GiB that a stage may take. R8 is R7's database with
its last three stages done again; R9 is the block routed again from
R7's global route with a coarser grid for the detailed router.

1 Port register skew
====================

Sign-off holds every register on a port path within 5% of the clock
period (58.8 ps) of the mean register arrival, at every corner. In S14
the first flop of scan chain 23, ``u_eq_core/beta[134]``, whose SI
``scan_in[23]`` reaches, came 59.5 ps after the mean at TT and 62.1 ps
at FF, and two other registers were over at FF. The flow's own timing
of R7's final database gives the same figures (62.07 ps at FF).

Cause: the level-4 tree buffer ``clkbuf_4_15__f`` of ``core_clk`` sits
at x = 100 um, west of the fwd and apr RAM column (x = 108 to 141 um),
and its 14 leaf buffers lie east of it, at x = 162 to 194 um. Its net
runs 181 um over the macros on M4 to M6 (68 fF), and at the farthest
leaf, ``clkbuf_leaf_90``, the wire takes 86 ps at FF with a 260 ps
slew. The leaves at the far end of that net, and leaves 98 and 100 of
the next branch, carry the late port registers.

Mend (commit 3473673): ``eco-vt`` walks the clock path of the latest
port register over the budget less ``VT_PORT_MARGIN`` (6 ps), from the
register up to its clock gate, and makes the first tree buffer whose
swap brings that register more than 0.5 ps earlier SLVT, where setup
and hold hold. In the kit an LVT and an SLVT buffer have the same
outline, pins and obstructions, so the swap keeps every wire. On R7's
database (run V1, ``eco_vt.tcl`` on a copy of ``7_eco_clean.odb``) six
swaps were kept: leaves 90, 100 and 98, then ``clkbuf_4_15__f``,
``clkbuf_3_7_0`` and ``clkbuf_1_1_0``; the worst port register offset
fell from 62.1 to 52.5 ps at FF, hold at FF rose from 10.6 to 12.5 ps
and setup stayed at +7.1 ps. The typical corner, which the stage does
not load, lay between the slow and the fast one in S14 (58.1, 59.5 and
62.1 ps at beta[134]).

2 Run R8 and sign-off S15
=========================

R8 is ``make finish`` at commit 3473673 on R7's build: ``eco-clean``
(with the 21 nets of S14's markers listed and their neighbours within
1 um free), ``eco-vt`` and ``finish`` ran again; every earlier stage's
inputs were unchanged.

============  ===========================================================
stage         R8
============  ===========================================================
eco-clean     42 nets routed, 20,895 nets free, 0 markers; 1,564 s, peak
              39,664,620 kB (37.8 GiB, against 34.5 GiB in R7 with 8,557
              free nets)
eco-vt        6 clock swaps as in V1, no other swap
finish        setup +7.1 ps (SS), +325.1 ps (FF); hold +31.0 / +12.5 ps;
              401 s, peak 5,457,724 kB
============  ===========================================================

S15 is ``make signoff-base SIGNOFF_ARGS=--record JOBS=6`` on R8 at
commit 3473673. It ended SIGNOFF FAIL with 27 checks passed:

- ``clocks`` failed only because its pending row had nothing left to
  cover: port skew 52.5 ps against 58.8 ps, every other clock item
  passed.
- ``routing`` was open with 2 markers, both corner spacing on M4
  (``u_apb/_0041_`` and ``u_apb/_0486_`` at 172.730, 126.708 um;
  ``u_decoder/_0518_`` and ``u_decoder/u_writeback/net9658`` at
  242.360, 123.492 um), where S14 had 15. Freeing the listed nets'
  neighbours moved the blind spot to the edge of the freed region.
- Figures: setup +7.1 / +249.4 / +325.1 ps (func SS / TT / FF), hold
  +31.0 / +23.7 / +12.5 ps (func), +10.1 ps (shift FF); 44.78 mW and
  1.59% IR drop (estimates).
- Own checks: ``check-final``, ``make dft`` (including ``bench-netlist``)
  and ``ir-report`` passed; ``check-peaks`` failed on route, eco and
  eco-clean.

3 Memory: the router's grid
===========================

The router cuts the die into workers of seven gcells and keeps each
worker's data until its checkerboard batch, a quarter of the die, has
ended (R7 record, section 2). The batch size is fixed in the router.
Taking the grid above M7 out of the router's view (``upper_grid.tcl``)
had lowered the route's first quarter from 32.0 to 29.3 GB, so the
shapes that each worker reads set much of its size. On the global
router's gcells of 0.57 um, a worker routes 4 um by 4 um and reads
shapes from a margin around it, so that each shape was read by about
four workers of one batch.

Run G1 took R7's global route (``7_grt.odb``) into one detailed route
iteration with gcells of 1.14 um for the router, at seven threads:

==========  ===================  ===================
progress    R7 route (0.57 um)   G1 (1.14 um)
==========  ===================  ===================
10%         15,987 MB            9,910 MB
20%         25,795 MB            14,368 MB
50%         30,591 MB            15,749 MB
==========  ===================  ===================

From commit cfe9bc4 the route, repair and marker routes give the
router gcells twice as wide (``router_grid.tcl``, ``DR_GCELL_FACTOR``)
and put the global router's grid back after each route. The guides keep
the global router's boxes.

4 Repair route judged in full
=============================

The router does not judge end-of-line, end-of-line keep-out and corner
spacing where a held wire owns the edge. Every repair route that held
the other nets left such markers for the sign-off to find (35 in S13,
15 in S14, 2 in S15 with the neighbours of the listed nets free). From
commit ee51725, ``eco-clean`` routes the nets at the repair
route's markers with every other net an ordinary net
(``CLEAN_NEAR_UM`` = 300 um, over the die's size), so that the router
judges every wire of the block as in the route stage. The repair stage
itself still holds every other net; ``eco-clean`` then sees the whole
block. A repair route that leaves no marker and nothing listed is passed
on as it is.

5 Run R9
========

R9 is ``make finish`` on a copy of R7's build up to ``grt`` (the
placement, tree and global route are R7's, since their inputs did not
change), at commit cfe9bc4 for ``route`` to ``eco`` and at commit ee51725
for ``eco-clean`` on. The route stage shared the machine with
S15.

==========  =======================  ===================  ==================
stage       R7 peak (kB), time (s)   R9 peak (kB)         R9 time (s)
==========  =======================  ===================  ==================
route       40,385,440, 3,039        24,116,948           4,222
eco-shift   4,395,828, 139           4,358,916            168
eco         38,753,144, 1,901        35,263,804           2,020
eco-clean   36,176,312, 1,302        24,966,684           1,345
eco-vt      3,392,684, 125           3,392,912            186
finish      5,456,920, 452           5,443,680            426
==========  =======================  ===================  ==================

The route stage's first iteration peaked at 22,968 MB (R7 38,954 MB)
and the stage ended with 0 markers after five iterations, at setup
-17.2 ps (SS) and hold -10.6 ps (FF) before repair (R7 -4.3 and -2.3
ps). The repair stage's peak, 33.6 GiB, came in its fifth iteration,
whose stubborn-tile workers (nine cost variants of each box around a
marker) each read the held wires of their area; its first two
iterations peaked at 22,542 MB. It changed 383 cells and 761 nets and
left 6 markers, at setup -9.1 ps (SS) and hold +6.1 ps (FF) on its own
extraction.

``eco-clean`` routed the 12 nets at those markers with all 120,479
other nets ordinary: its first iteration, which starts from the
existing wires, left 104 markers, the third 0, and setup read -8.9 ps
(SS) and hold +6.1 ps (FF). ``eco-vt`` then made six data-path cells of
two ISI state endpoints SLVT (setup +6.6 ps) and seven tree buffers of
``core_clk`` SLVT for the port registers. On R9's route the clk port
registers came later than on R7's (66.4 ps at ``beta_norm[47]`` before
the swaps): the seven swaps, the last at the unit's root buffer
``clkbuf_0``, brought the worst to 56.0 ps, and ``beta_norm[47]`` and
``beta_norm[164]`` stay over the stage's 52.8 ps target, with no faster
cell left on their paths. ``finish``: setup +6.6 ps (SS) and +348.7 ps
(FF), hold +30.7 ps (SS) and +6.1 ps (FF), 120,173 placed cells, 22.3%
SLVT, 51.8% utilization.

Every stage of R9 stayed within 36 GiB (37,748,736 kB); the highest was
the repair stage at 35,263,804 kB (33.6 GiB).



6 Sign-off S16 and views W6
===========================

S16 is ``make signoff-base SIGNOFF_ARGS=--record JOBS=12`` on R9's
final database at commit ee51725. It ended **SIGNOFF PASS**: 29 checks
passed, ``lock`` and ``goals`` among them; ``record`` wrote its figures
to ``runs/signoff.csv`` (commit c331108).

- ``routing``: 0 markers, 0 opens, 0 shorts (2,590 s).
- ``clocks``: clk port registers within 51.0 ps (SS), 50.9 ps (TT) and
  56.0 ps (FF, ``u_eq_core/beta_norm[47]``) of their mean, against
  58.8 ps; clock pin slew 38.5 ps against 60 ps at TT.
- Setup +6.6 / +275.9 / +348.7 ps (func SS / TT / FF), shift
  +4,704.6 ps; hold +30.7 / +21.9 / +11.0 ps in both modes.
- Worst slew 314.6 ps at FF against 320 ps; worst load 19.0 fF against
  23.04 fF.
- 44.75 mW; IR drop 1.59% VDD and 1.32% VSS (estimates).
- Bench 16 of 16, gatesim 24 of 24, mutants 29 of 30 and 14 of 20,
  coverage 98.6% lines and 96.6% branches, 22,768 iteration cycles.

The project's own checks passed on the same database: ``check-final``
10 of 10 (51.8% utilization, 22.3% SLVT, 32 chains of 410 to 411 flops,
the M7 bands clear), ``make dft`` (scan shift, four-state reset on RTL
and netlist, BIST_FAIL 000 and 008 with a stuck bit, ``bench-netlist``
with 0 of 2,958 checks failed), ``ir-report`` (2.00% VDD and 1.65% VSS
at 1.25 times, estimates) and ``check-peaks`` (14 of 14 stages within
36 GiB).

W6 is ``make views check-views check-views-test`` on R9 at commit
ee51725: the views were written in 657 s (peak 2,712,952 kB), and read
back against the final database they pass 34 of 34 items; the damaged
views fail 5 of 16, as the test expects.

S17 is ``signoff run signoff/cortes_teq.toml -j 7`` again on the same
database at commit c331108, which judges ``record`` against S16's
figures: **SIGNOFF PASS**, 30 checks passed, ``record`` 18 of 18 among
them. S18, run beside it, is the same with ``--release``: **SIGNOFF
PASS**, 30 passed; mutants 28 of 30 and, on the design's own bench, 14
of 20 control mutants (70.0%). Both took about 55 minutes, the routing
check about 50 of them.

7 What is open
==============

- R9 reused R7's stages up to the global route and ran its later stages
  in the working checkout; release 1.0.1 was not rebuilt by one ``make
  signoff`` in a fresh clone with an empty ``build/``.
- The clk port registers keep 2.8 ps of their budget at FF. The tree
  buffer ``clkbuf_4_15__f`` stands west of the fwd and apr RAMs while
  its leaves lie east of them, and the seven swaps reach ``core_clk``'s
  root buffer. Moving that buffer changes the tree stage and everything
  after it.
- The repair stage peaked at 33.6 GiB in a stubborn-tile iteration; more
  markers after its route would take it higher.
