.. ----------------------------------------------------------------------
.. runs.rst
.. Table of cortes-teq runs
.. ----------------------------------------------------------------------

==================
cortes-teq runs
==================

1 Flow runs
===========

Every flow run that decided something is listed below. Setup slack is
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the 35 ps setup
uncertainty. Placement runs use ideal clocks and hold at the slow
corner. From the clock tree on, clocks are propagated and hold is given
at the fast corner, on placement or global-route parasitics. Area is
the standard-cell area, taps included, after the run's last stage. The
RTL commit is the one whose ``rtl/`` the run read.

=====  ===========  ==============  ========  =======  ========  =========  ========  =======  ===========  ======================
run    RTL commit   stage reached   WNS (ps)  TNS      hold      overflow   DRC       cells    area (um2)   record
=====  ===========  ==============  ========  =======  ========  =========  ========  =======  ===========  ======================
P1     42e2ce6      synthesis       -         -        -         -          -         120,649  14,306       p1-first-synthesis.rst
P2     76f9465 *    synthesis       -         -        -         -          -         124,559  14,770       p1-first-synthesis.rst
P3     42e2ce6      placement       +14.1     0        -8.7      -          -         113,922  15,148       p3-first-placement.rst
P4     cf31160      placement       +2.4      0        -8.6      -          -         114,471  15,193       p3-first-placement.rst
C3     6e3bcc3      placement       -1.0      -2.1     -8.7      -          -         114,480  15,193       runs.rst (CI)
P5     cf31160      clock tree      +26.8     0        +15.0     -          -         119,628  15,878       p5-clock-tree.rst
P5     cf31160      global route    -50.3     -3,471   -15.5     0          -         120,739  -            p5-clock-tree.rst
P6     cf31160      global route    +5.8      0        +10.1     0          -         120,329  16,100       p5-clock-tree.rst
R0     cf31160      detailed route  -         -        -         -          -         -        -            r1-first-routed-run.rst
R1     cf31160      clock tree      +10.5     0        +14.8     -          -         120,447  16,111       r1-first-routed-run.rst
R1     cf31160      global route    +3.6      0        +10.1     0          -         120,602  16,128       r1-first-routed-run.rst
R1     cf31160      detailed route  +0.6      0        -1.2      0          0         120,602  16,128       r1-first-routed-run.rst
R2     cf31160      repair (eco)    +5.0      0        +15.3     -          -         -        -            r2-repair-on-routed-wires.rst
R3     cf31160      repair (eco)    +5.0      0        +15.0     -          3,871 †   -        -            r3-r4-repair-and-derived-outline.rst
R4     cf31160      placement       -3.1      -14.1    -2.5      -          -         115,012  15,206       r3-r4-repair-and-derived-outline.rst
R4     cf31160      clock tree      +15.6     0        +10.0     -          -         120,913  16,108       r3-r4-repair-and-derived-outline.rst
R4     cf31160      global route    +2.4      0        +10.0     0          -         121,287  16,147       r3-r4-repair-and-derived-outline.rst
R4     cf31160      detailed route  -11.1     -49.4    +2.1      0          0         121,287  16,147       r3-r4-repair-and-derived-outline.rst
R4     cf31160      repair (eco)    -8.7      -12.7    +8.7      -          0         121,529  16,172       r4-s6-threshold-swaps-and-signoff.rst
R4     cf31160      VT swaps        +6.0      0        +8.7      -          0         121,529  16,172       r4-s6-threshold-swaps-and-signoff.rst
R4     cf31160      finish          +6.0      0        +8.7      -          0         121,529  16,172       r4-s6-threshold-swaps-and-signoff.rst
R5     6b0b5d5      placement       +40.9     0        -1.7      -          -         115,296  15,207       r5-s7-closure.rst
R5     6b0b5d5      clock tree      +16.0     0        +14.2     -          -         120,763  16,069       r5-s7-closure.rst
R5     6b0b5d5      global route    +7.9      0        +9.9      0          -         120,851  16,079       r5-s7-closure.rst
R5     6b0b5d5      detailed route  +1.6      0        +5.1      -          0         120,851  16,079       r5-s7-closure.rst
R5     6b0b5d5      repair (eco)    -20.2     -125.2   +14.1     -          336       121,148  16,112       r5-s7-closure.rst
R5     6b0b5d5      marker reroute  -19.2     -117.0   +13.2     -          0         121,148  16,112       r5-s7-closure.rst
R5     6b0b5d5      VT swaps        +7.9      0        +13.2     -          0         121,148  16,112       r5-s7-closure.rst
R5     6b0b5d5      finish          +7.9      0        +13.2     -          -         121,148  16,112       r5-s7-closure.rst
R6     6b0b5d5      placement       +40.9     0        -1.7      -          -         115,296  15,207       r6-rebuild-memory.rst
R6     6b0b5d5      clock tree      +16.0     0        +14.2     -          -         120,763  16,069       r6-rebuild-memory.rst
R6     6b0b5d5      global route    +7.9      0        +9.9      0          -         120,851  16,079       r6-rebuild-memory.rst
R6     6b0b5d5      detailed route  +1.6      0        +5.1      -          0         120,851  16,079       r6-rebuild-memory.rst
R6     6b0b5d5      repair (eco)    -17.0     -97.4    +14.1     -          2         121,148  16,112       r6-rebuild-memory.rst
R6     6b0b5d5      marker reroute  -17.0     -97.4    +14.1     -          0         121,148  16,112       r6-rebuild-memory.rst
R6     6b0b5d5      VT swaps        +5.9      0        +14.1     -          0         121,148  16,112       r6-rebuild-memory.rst
R6     6b0b5d5      finish          +5.9      0        +14.1     -          -         121,148  16,112       r6-rebuild-memory.rst
=====  ===========  ==============  ========  =======  ========  =========  ========  =======  ===========  ======================

R6 repeats R5 to the detailed route; it is built with the memory fixes
of ``runs/r6-rebuild-memory.rst`` (flow commits fdfe327 to 9aac526), and
S13 built its stages from the route on again with the same figures.

\* with LANES = 15. R0 was killed out of memory in the first iteration
of detailed route. R1's routed figures come from the route stage's own
extraction. R4's repair, threshold swaps (eco-vt, commit d651cb8)
and finish were rebuilt from nothing in a clean clone, with every
earlier stage giving its first figures again. R2's figures are the flow's after its repairs on R1's
extracted wires, before the route of the changed nets, which stopped
at DRT-1231 (2,429 new or resized cells). R3 is R2 with a 10 ps shift
margin: 715 new or resized cells and 1,093 nets; its detailed route
passed DRT-1231 on a second attempt and was stopped in iteration 1
(† markers after iteration 0). R4 is the derived outline (269.244 x
179.496 um), built in a fresh clone of commit fa4c031 and later; its
routed figures come from the route stage's own extraction.

2 Sign-off runs
===============

The sign-off runs of the function and constraint groups are listed
below.

=====  ===========  ============================================  ===================================================
run    commit       checks                                        result
=====  ===========  ============================================  ===================================================
B1     e203e84      lock, design, bench, mutants                  bench 16/16, iteration_cycles 22,768; no mutant
                                                                  judged (the Yosys-read RTL failed every run)
B2     e203e84 *    bench                                         16/16, iteration_cycles 24,624
B3     83e1599      bench, mutants                                bench 16/16, iteration_cycles 22,768; mutants
                                                                  28 of 30 overall, 13 of 20 in control logic
E1     P4 database  early                                         FAIL: scan ports in func had false paths that
                                                                  matched nothing, then no delay
E3     P4 database  early, after the scan-port fix                PARTIAL: lock, placement (taps), exceptions 3/3,
                                                                  constrained 19/19, sdc 21/21
V1     fecb2a3      coverage                                      PASS: 98.6% of lines, 96.6% of branches
C1     b6bab13      CI from a clean clone (``make ci``)           4 passed, 0 failed; but placement read
                                                                  WNS -3,191 ps on scan_out (see below)
C2     09397d1      CI from a clean clone                         mutants 28 of 30 and 14 of 20 (70%), so the
                                                                  pending row for mutants failed as stale;
                                                                  stopped during placement
C3     6e3bcc3      CI from a clean clone (40 minutes)            function PASS (design, bench, coverage,
                                                                  mutants 28/30 and 14/20), placement and the
                                                                  floorplan check pass; early failed on the
                                                                  zero scan-port budget ("max above 0")
E4     C3 database  early, scan ports at 450 ps in func           PARTIAL: exceptions 3/3, constrained 19/19,
                                                                  sdc 21/21; scan_out paths meet with 322 ps
C4     fea4067      CI from a clean clone (34 minutes)            4 passed, 0 failed: function PASS (design,
                                                                  bench, coverage, mutants), placement WNS
                                                                  -1.0 ps, early PASS (sdc 21/21, constrained
                                                                  19/19, exceptions 3/3), floorplan 10/10
C5     c9534b2      ``.ci/run`` in a clean worktree, with port    4 passed, 0 failed: placement WNS -1.0 ps, TNS
                    buffers and tie cells one a load in the       -2.1 ps, 115,047 cells (212 port buffers, 101
                    place stage                                   TIEHI and 218 TIELO), early PASS (exceptions
                                                                  3/3 with the shift macros' false path),
                                                                  floorplan 10/10
T1     P6 tree      gatesim, equiv, rtl, structure, crossings     gatesim 24/24 runs on both netlists, equiv pass;
                                                                  rtl: 60 registers unmatched, structure: lockup
                                                                  latch unlisted, crossings: scan_out[0] and [1]
                                                                  (pclk chains) unlisted
T2     R1 tree      size, placement, macros, grid, clocks,        size, placement, macros pass; grid: 8,722
                    electrical, structure                         supply pins of late cells on no net; clocks and
                                                                  electrical need extraction
T3     P6 tree      rtl, with ``i1_label`` under [[retimed]]      every comparison item passes; 139 points rest on
                                                                  the random runs
T4     R1 tree      crossings, structure, with the new entries    both pass (crossings 17 items, the static ones
                                                                  printed as not verified)
S1     R1 final     placement, macros, grid, routing, antenna,    placement and antenna pass; func hold -13.1 ps
                    corners, parasitics, slack, clocks,           (SS) on scan_in to SI, shift hold -174.2 ps (SS)
                    electrical (unfinished at this record)        pclk to macro inputs; 44 slew misses (reset
                                                                  synchronizer tie net 774 ps); setup +24.0 ps (SS)
S2     R1 final     drc, lvs                                      lvs passes (macros as black boxes); drc
                                                                  unfinished at this record
S3     R1 final     whole run, both modes (stopped in its last    FAIL on stale pending rows (grid, drc, power,
                    routing strips, VSS drop and record)          clocks, corners, parasitics pass); open: slack
                                                                  (func hold -13.1 ps, shift hold -174.2 ps into
                                                                  the macros), electrical (43 slew pins at SS,
                                                                  15 unbuffered ports)
S4     R1 final     whole run, both modes, with the shift         FAIL on one stale pending row (routing passes);
                    macros' hold false path                       open: slack (hold -13.1 ps at SS on scan_in in
                                                                  both modes), electrical; 26 passed; power
                                                                  44.6 mW, IR 1.81% and 1.55%
S5     R1 final     whole run, both modes, routing row removed    OPEN: 27 passed; open: slack, electrical
S6     d651cb8      whole run, both modes, on R4's final          **SIGNOFF PASS**: 28 passed; not applicable:
                    database (derived outline), no pending row    lock, frozen, antenna, levels, faults, record;
                                                                  setup +6.0 ps, hold +8.7 ps (FF), 44.7 mW,
                                                                  IR 1.58% / 1.32%; 60 minutes
S7     cb8e18d      whole run, both modes, on R5's final          SIGNOFF FAIL on record alone
                    database, clean clone with the locked limits  (``excepted_endpoints`` 8,131 against R4's
                    beside it (``make signoff``)                  8,129); 29 passed with lock and goals; setup
                                                                  +7.9 ps, hold +13.2 ps (FF), 44.46 mW, IR
                                                                  1.58% / 1.32%; 63 minutes
S8     cb8e18d      ``--release`` on R5's final database          SIGNOFF FAIL on record alone, as S7
S9     cb8e18d      ``--only exceptions --record`` on R5          exceptions figures of ``runs/signoff.csv``
                                                                  renewed from R5
S10    9d09ea5      whole run, both modes, ``--record``, on R5's  **SIGNOFF PASS**: 29 passed; record not
                    final database, clean clone with the locked   applicable (16 figures written to
                    limits beside it, ``-j 8``                    ``runs/signoff.csv``); 43 minutes
S11    b8c8782      whole run, both modes, on R5's final          **SIGNOFF PASS**: 30 passed, lock, goals and
                    database, clean clone with the locked limits  record (18 of 18) among them; setup +7.9 ps,
                    beside it (``make signoff JOBS=8``)           hold +12.2 ps (shift FF), 44.46 mW, IR
                                                                  1.58% / 1.32%; own checks pass; 49 minutes
S12    b8c8782      ``--release`` on R5's final database, after   **SIGNOFF PASS**: 30 passed, record 18 of 18;
                    S11's sign-off, ``-j 8``                      control mutants 14 of 20 (70.0%) on the
                                                                  design's own bench; 46 minutes; release 1.0
S13    9aac526      whole run with ``--record`` on R6's final     SIGNOFF FAIL on routing alone: 35 markers
                    database, clean clone, lock beside it         between held-route wires and held wires; 28
                    (``make signoff-base``)                       passed, lock and goals too; setup +5.9 ps,
                                                                  hold +11.9 ps (shift FF); figures not
                                                                  committed
C6     af17982      ``.ci/run`` in a fresh clone, empty HOME,     4 passed, 0 failed in 40 minutes: function
                    derived outline                               PASS (design, bench 16/16, coverage,
                                                                  mutants), placement WNS -3.1 ps, early
                                                                  PASS (sdc 21/21, constrained 19/19,
                                                                  exceptions 3/3), floorplan 10/10
E5     R4 placed    early, derived outline                        PARTIAL: placement (taps), exceptions 3/3,
                                                                  constrained 19/19, sdc 21/21
C9     a397f0f      ``.ci/run`` in a fresh clone, empty HOME      6 passed, 0 failed in 15 minutes: function PASS
                                                                  (design, bench 16/16, coverage, mutants 29/30
                                                                  and 14/20), early PASS, floorplan 10/10, guard
                                                                  test, four-state on the RTL and its bad input
C10    a397f0f and  ``.ci/run`` as C9, with the BIST_FAIL load    5 passed, 1 failed: four-state reads X in
       the fault    fault made by hand (``teq_apb.sv`` line 331,  ``prdata`` at BIST_FAIL (586 ns); bench 16/16
                    ``&&`` made ``||``)                           from zeros, coverage and mutants PASS
B4     a397f0f and  the bench check's program, runs bist and      with the fault: both fail from all ones
       the fault    reset_apb from zeros and from all ones        (BIST_FAIL FFF against 0), both pass from
                    (``+verilator+rand+reset+1``)                 zeros; without it: all four pass
N1     a397f0f,     ``scripts/dft.py bench-netlist``, runs bist   both pass on the placed netlist from a random
       C9's placed  and reset_apb                                 start: bist 1,519 checks, reset_apb 1,964, 0
       database                                                   failed
=====  ===========  ============================================  ===================================================

\* with LANES = 15.

Run C1 passed, but its placement summary read ``setup WNS (ps)
-3190.8`` on paths from each chain's last flop to ``scan_out``. The
functional SDC gave the scan ports the 4 ns shift budget, which no path
in a 1.176 ns cycle meets, and repair worked on those paths for nothing.
``scan_out`` is read by nothing outside in the functional mode, so both
scan port groups got a zero outside delay there (commit 09397d1). The
early check of run C3 then failed, since a port's maximum delay must be
above 0, so the scan ports now take the block's tightest functional
budget, the sample interface's 450 ps (run E4).

3 Own checks
============

The project's own checks of what the sign-off does not measure are
listed below, each with its result.

=====  =============  ==========================  ===========================================
run    database       check                       result
=====  =============  ==========================  ===========================================
F1     P4             ``make check-floorplan``    10 of 10 items pass (utilization 46.0%
                                                  before routing, SLVT 23.2%, 35.1% of the
                                                  M7 tracks in the bands, 32 chains)
D1     P4             ``make dft``                all 32 chains shift, 410 to 411 flops, one
                                                  lockup latch; no control output X or Z
                                                  after reset (RTL and netlist); netlist BIST
                                                  ends with BIST_FAIL = 0
D2     P4             ``make dft-test``           each check fails on its bad input (a broken
                                                  chain, an unreset register, a stuck bit)
I1     P4             IR estimate, corrected      worst drop 1.37% on VDD and 1.15% on VSS at
                                                  93 mW (p99 0.90% and 0.97%)
F2     R1 final       floorplan check             9 of 10: utilization 47.8% on the first
                                                  outline; M7 bands clear on the routed layout
D3     R1 final       ``make dft``                scan shift, four-state (RTL and netlist) and
                                                  netlist BIST all pass
F3     P4             ``make                      orientation, m7-bands, pins and m7-clear
                      check-floorplan-test``      fail on the broken database; m7-clear names
                                                  the M6-to-M7 wire planted in a band, so the
                                                  routed-wire path is seen to fail
F4     R4 placement   floorplan check             10 of 10 items pass (utilization 50.1%
                                                  before routing, SLVT 23.1%, 1,475 of 4,206
                                                  M7 tracks in the bands, 35.1%)
G1     R1, R4 routed  repair stage's guards       R1: 7 tie nets with several loads, 16
                      (``eco.tcl``)               ports with no buffer (sign-off S5: 15);
                                                  R4: none of either, so the stage leaves
                                                  ties and ports as placed
F5     R4 grid        ``make signoff``'s feed-    fails on the first outline's committed
                      point comparison            points against the R4 grid's, passes on
                                                  the regenerated file
G2     unit block     ``make eco-vt-guard-test``  the swap rules refuse INVx2 with pin A moved
                                                  18 nm and AND2x2 with an M1 obstruction
                                                  moved, name both, accept BUFx2 and AO21x1,
                                                  and keep the clock buffer, clock gate, leaf
                                                  buffer and dummy load out of the swaps
M2     cb8e18d RTL    mutants with the            control mutants 15 of 20 (14 of 20 on the
                      slow_clock run              design's own bench); survivor 91, the APB
                                                  snapshot condition, caught at clk 100 ns
M3     6b0b5d5 RTL,   ``--only lock,design,       all mutants 29 of 30 (28 on the design's own
       bench of       bench,coverage,mutants``    bench), control 15 of 20; survivor 13 in
       05885ad        with the fullk_iter run     ``teq_eq_cand`` caught by the two-iteration
                                                  memory listing; bench 16 of 16
M4     0376bfb RTL,   ``--only lock,design,       control mutants 14 of 20 on the design's own
       conflicts run  bench,coverage,mutants``    bench (13 of 20 before); survivor 91, the APB
       with a 100 ns  ``-j 2``                    snapshot condition, caught by the conflicts
       block start                                run; 92 left with its reason; all mutants 29
                                                  of 30 (28 on the own bench); bench 16 of 16;
                                                  mutants check 1,166 s
T7     R5 final       ``make port-timing``        func: samples +135.0 / +36.9 ps, decoded
                                                  bits +167.2 / +48.5, APB +4,958.2 / +15.5
                                                  (setup SS / hold FF); shift hold at least
                                                  +15.5 ps
W2     R5 final       ``make check-views``        34 of 34 items pass: LEF pins and edges,
                                                  M7 openings, Liberty at SS, TT, FF, three
                                                  arcs within 0.55 ps, 213 func and 158 shift
                                                  port slacks within 0.5 ps
W3     R5 final       ``make check-views-test``   5 of 16 items fail on the damaged views, as
                                                  listed (lef-edges, lef-shapes, arc-SS-setup,
                                                  sdc-text-func-SS, sdc-func-SS)
F6     R5 final       ``check-final``             10 of 10 items pass (utilization 52.0%,
                                                  SLVT 21.7%, 32 chains of 410 to 411, M7
                                                  bands clear)
D4     R5 final       ``make dft``                scan shift 32 of 32 chains flushed, four-
                                                  state PASS, netlist BIST of the 12 macros over APB BIST_FAIL 000 after 2,593 cycles (the run with a stuck bit injected in u_par1_ram reads BIST_FAIL 008, that macro)
I2     R5 final       ``make ir-report``          1.25 times the workload's power: VDD 1.99%,
                                                  VSS 1.65% against 3%, at the ``u_win_ram``
                                                  macros (estimate); at 1.00 times the
                                                  sign-off's 1.58% and 1.32%
I3     R5 final       ``make ir-report-test``     stops on VSS feed points given as VDD's ("not
                                                  on an M9 strap of VDD") and on a power table
                                                  one instance short (860,454 against 860,455)
F7     R5, S11        ``check-final``             10 of 10 items pass, as F6
D5     R5, S11        ``make dft``                scan shift PASS, four-state PASS (RTL and
                                                  netlist), netlist BIST BIST_FAIL 000 after
                                                  2,593 cycles, 008 with a stuck bit in
                                                  u_par1_ram
I4     R5, S11        ``make ir-report``          as I2: VDD 1.99%, VSS 1.65% at 1.25 times
                                                  (estimate)
W4     b8c8782, R5    ``make views check-views    views stage's inputs unchanged, nothing
                      check-views-test``          written; W2's views pass 34 of 34, the
                                                  damaged views fail 5 of 16
W5     b8c8782, R5    the same, views stamp       views written again after S12 (678 s), all
                      removed                     13 files byte for byte equal to W4's; 34 of
                                                  34 pass; the damaged views fail 5 of 16
Q1-Q8  R5 databases   detailed-route memory       the thread count, glibc's arenas and mmap
                      probes                      threshold leave the growth; jemalloc returns
                                                  each batch's pages (32.0 GB first quarter);
                                                  held nets take the repair route to 24.9 GiB
                                                  and eco-clean to 8.5 GiB; the grid above M7
                                                  out of view, 29.3 GB (runs/r6-rebuild-memory.rst)
K1     R6             stage peaks (``logs/        route 38.9 GiB over 36 GiB; every other
                      *.peak``)                   stage within it (eco 31.1 GiB); S13's
                                                  ``check-peaks`` is not a measurement, since
                                                  a killed second make wrote its route figure
L1     model          ``make model-bler``         32QAM K = 2,048, 22 dB, 200 blocks: 1.0
                                                  fails 200, 1.1 fails 122 (61.0%, target 10%)
L2     model          ``rate_matching_bler.py     decoding limits of both mappings
                      --limits``                  (specification section 6.1)
U1     1.1 patch      ``make unit-rm11``          26 of 26 runs match the model (39,966 words);
                                                  a one-off and a wrapped step each fail
B4     1.1 patch      ECO configuration's lock,   bench 16 of 16, ``k2048_bit_errors`` 0,
                      design, bench, mutants      iteration cycles 22,768; mutants 29 of 30,
                                                  control 15 of 20; on 1.0's RTL 0 of 12 runs
                                                  pass (1,038 bit errors in k2048)
T1     55537cd RTL    bench with the three new    FAIL bench 7 of 16 items: handshake in nine
                      checks (270c437)            runs, both qam16 receivers take no word,
                                                  qam32 IRQ_STATUS 0, 9 of 12 reset_core
                                                  pulse points STATUS 04; the same on its
                                                  synthesized netlist (``bench-netlist``)
T2     dad6699 RTL    the same bench              bench 16 of 16 items
R7     dad6699,       ``make finish`` from an     route 0 markers, -4.3 ps; repair 377 cells,
       b0ceb17        empty ``build/``            745 nets, 18 markers; eco-clean 0 markers;
                                                  0 swaps; finish +7.1 / +325.1 ps setup,
                                                  +31.0 / +10.6 ps hold; route peak 38.5 GiB,
                                                  eco 37.0 GiB (runs/r7-mended-rtl.rst)
S14    b0ceb17, R7    ``make signoff-base         SIGNOFF FAIL: 26 passed; crossings 17 of 19,
                      SIGNOFF_ARGS=--record``     clocks port skew 62.1 ps (FF) against 58.8,
                                                  routing 15 markers; own checks pass but
                                                  check-peaks
X1     ce47970, R7    ``--only crossings``        19 of 19 with the acknowledge's port name
X2     scripts        ``routing_marker_nets.py``  stops on an unparsed line (exit 1); S14's
                      on a damaged report         report gives 15 markers, 21 nets
R7b    R7, listed     ``make finish`` again       42 nets to route, 20,895 left free;
       nets                                       stopped in its first iteration
V1     3473673, R7    ``eco_vt.tcl`` on a copy    6 clock swaps; port register offset 62.1
       eco-clean      of R7's ``7_eco_clean``     to 52.5 ps (FF); hold FF 10.6 to 12.5 ps
R8     3473673, R7    ``make finish``:            42 nets, 20,895 free, 0 markers, 37.8
                      eco-clean, eco-vt, finish   GiB; 6 clock swaps; setup +7.1 ps, hold
                                                  +12.5 ps (FF) (r8-r9-port-skew-router-
                                                  grid.rst)
S15    3473673, R8    ``make signoff-base         SIGNOFF FAIL: 27 passed; clocks passes
                      SIGNOFF_ARGS=--record``     (52.5 ps) but for its pending row;
                                                  routing 2 markers (corner spacing M4);
                                                  own checks pass but check-peaks
G1     R7's global    one detailed route          gcells of 1.14 um: 14.4 GB at 20% and
       route          iteration, seven threads    15.7 GB at 50% (R7 25.8 and 30.6 GB)
R9     cfe9bc4,       ``make finish`` from R7's   route 0 markers, 23.0 GiB; repair 383
       ee51725        global route                cells, 761 nets, 6 markers, 33.6 GiB;
                                                  eco-clean with no net held 0 markers,
                                                  23.8 GiB; 7 clock and 6 setup swaps;
                                                  setup +6.6 ps, hold +6.1 ps (FF)
S16    ee51725, R9    ``make signoff-base         **SIGNOFF PASS**: 29 passed, lock and
                      SIGNOFF_ARGS=--record``     goals too; routing 0 markers; port skew
                                                  56.0 ps; setup +6.6 ps, hold +11.0 ps
                                                  (FF); own checks pass
W6     ee51725, R9    ``make views check-views    views in 657 s; 34 of 34 pass; the
                      check-views-test``          damaged views fail 5 of 16
S17    c331108, R9    ``signoff run`` again,      **SIGNOFF PASS**: 30 passed, record 18
                      whole, ``-j 7``             of 18
S18    c331108, R9    ``signoff run --release``,  **SIGNOFF PASS**: 30 passed, record 18
                      ``-j 7``                    of 18, control mutants 14 of 20;
                                                  release 1.0.1
R10    84746c5        one ``make signoff`` in a   every stage as R9's; route 23.0 GiB,
                      fresh clone, empty          repair 33.8 GiB, eco-clean 23.8 GiB;
                      ``build/`` and HOME         3 h 47 min with S19 and the own checks
                                                  (r10-clean-rebuild.rst); release 1.0.1
S19    84746c5, R10   the whole sign-off in       **SIGNOFF PASS**: 30 passed, lock, goals
                      R10's ``make signoff``,     and record 18 of 18; figures as S16; own
                      ``-j 4``                    checks pass, check-peaks 14 of 14
W7     84746c5, R10   ``make views check-views    views in 675 s; 34 of 34 pass; the
                      check-views-test``          damaged views fail 5 of 16
=====  =============  ==========================  ===========================================

