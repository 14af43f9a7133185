.. ----------------------------------------------------------------------
.. r7-mended-rtl.rst
.. Record of the three RTL mends and of run R7
.. ----------------------------------------------------------------------

=====================================================
R7: three RTL faults mended and the block rebuilt
=====================================================

Run R7 builds release 1.0's design with three RTL faults mended, from
an empty ``build/`` on the project's machine (15 cores, 48 GiB, no
swap), with the flow's memory changes of section 3. It replaces R6,
whose sign-off failed on routing, and is the database of release 1.0.1.

1 Faults and mends
==================

Each fault broke a rule of the interface with legal input. Each mend
is at the fault's cause, and each has testbench checks that failed on
the RTL before it (commit 55537cd) and pass after it.

=====================  ==========================================  ==========================================
fault                  cause                                       mend
=====================  ==========================================  ==========================================
``dec_valid`` fell     ``teq_dec_out`` offered a word for one      the word stays in the port register with
after one cycle        cycle and withdrew it in the next, since    ``dec_valid`` high until ``dec_ready``
without a transfer     the registered ``dec_ready`` shows the      shows the transfer, one cycle late; the next
                       transfer a cycle late                       word is loaded in that cycle (a9ebd79)
a one-cycle ``rst_n``  valid bits of ``teq_eq_cand``,              every valid bit behind the unit gates is
pulse hung the         ``teq_eq_core`` and ``teq_isi`` had no      cleared by ``rst`` at its first edge, with
equalizer              reset and were emptied only by clocking,    the gates open (dad6699); the other gated
                       and the gate closed two or three edges      units were checked and already reset theirs
                       after the pulse with old tags inside
two stream faults      ``teq_sample_in`` flipped a toggle for      the toggle changes again only after pclk
within a pclk period   each fault, and two flips between two       returns its last value
cancelled              pclk samples showed no change               (``error_toggle_prev``, synchronized on
                                                                   clk); faults in the meantime are kept and
                                                                   sent as one more change (a9ebd79)
=====================  ==========================================  ==========================================

The crossing waivers of both sign-off configurations give the block-done
toggle its own reason (blocks end thousands of clk cycles apart) and the
stream-fault toggle and its acknowledge theirs.

The checks are in the design's own bench (270c437): every run checks
the ``dec_valid`` handshake at each clk edge; ``qam16`` decodes its
block again under a receiver ready in every second cycle and under one
ready a cycle after ``dec_valid``; ``reset_core`` sends a block after
``rst_n`` pulses of 0.2, 1 and 3 clk cycles at four points of the
equalizer pass; ``qam32`` sends two and four stream faults in
consecutive clk cycles and pairs two and three cycles apart.
On the RTL before the mends ``signoff run --only lock,design,bench``
read ``FAIL bench 7 of 16 items passed``: the handshake failed in nine
runs, both receivers of ``qam16`` took no word in 164.6 us, every group
of ``qam32`` left IRQ_STATUS at 0, and 9 of the 12 pulse points of
``reset_core`` left STATUS at 04 with no word. The same three runs
failed the same way on that RTL's synthesized netlist (``make
bench-netlist`` on ``1_synth.odb``, 570 s). After the mends the bench
passes 16 of 16, and on R7's final netlist ``make bench-netlist`` passes the three runs (qam16 761 checks, reset_core 1,376, qam32 821, 0 failed) and the sign-off's ``gatesim`` passes all twelve runs (section 5).

The mends changed the mutant draw. The design's own bench then killed
13 of 20 control mutants; a last step of the ``conflicts`` run (clk at
100 ns while the set of a waiting block is unloaded) kills the APB
snapshot mutant, so it kills 14 of 20 (fe0f07e, run M4).

2 Memory
========

R6's route stage peaked at 38.9 GiB against the 36 GiB that a stage may
take. A fourth setting was tried in R7: jemalloc returns a finished
worker's freed pages at once (``dirty_decay_ms:0``) rather than after
10 s. The router's own line read::

    [INFO DRT-0267] cpu time = 02:35:24, elapsed time = 00:12:59, memory = 4001.51 (MB), peak = 38954.38 (MB)

at the end of the first iteration and 39,438.91 MB in the second, so the
retained worker data and not the allocator's idle pages sets the peak.
The memory grows by about 43 MB for each worker of a checkerboard batch
of a quarter of the die (21.5 GB at 10% of the second iteration, 34.7
GB at 20%) and falls to 4 GB at each batch's end.

The router's own design-rule check (``drt::check_drc``) was tried as
the repair stages' judge of held routes and dropped: on the whole die it
was killed at 44.8 GB after 155 s, and on 40 um tiles it reported 1,359
markers on the route stage's clean database (134 between two nets), all
at its own work boundaries. A 40 um tile took up to 11 GB.

3 Flow changes
==============

- The detailed routes run under jemalloc with ``dirty_decay_ms:0``
  (``JEMALLOC_CONF`` in ``flow/route.mk``).
- ``eco`` holds every other net, as in R6. Leaving the nets within 1 um
  of its 745 nets' guides free left 43,361 nets to the router, and that
  try was stopped before its route.
- ``eco-clean`` routes again the nets at the repair route's markers and
  the nets listed in ``flow/eco_clean_nets.txt`` (the sign-off's routing
  markers on the flow's own database), and leaves every net within 1 um
  of their guides as an ordinary net that the router judges in full
  (``CLEAN_NEAR_UM``).
- ``make signoff`` is the block's sign-off; the rate-matching ECO's
  stays in ``make signoff-rm11``.

4 Run R7
========

R7 ran in ``/work``'s checkout with an empty ``build/``, by ``make
finish`` at commits dad6699 (synthesis to ``eco-shift``) and b0ceb17
(``eco`` on). Two tries were stopped and restarted from their stage:
the ``eco`` try with 43,361 free nets (section 3), and an ``eco-clean``
whose make had read the route makefile before it changed. Every stage's
stamp matches the content of the final commit, so ``make`` there finds
every stage's inputs unchanged. It was not one uninterrupted ``make
signoff`` in a fresh clone.

The peak and time of each stage (``logs/STAGE.peak``; the route and
repair stages shared the machine with function checks of at most four
processes, so their times are long):

==========  ===================  ===================  ===================
stage       R6 peak (kB), time   R7 peak (kB)         R7 time (s)
==========  ===================  ===================  ===================
synth       700,904, 241         699,264              279
floorplan   1,029,244, 16        1,027,976            23
pdn         920,876, 14          919,944              19
scan        940,596, 13          939,568              15
place       3,543,632, 491       3,525,696            517
cts         2,628,132, 460       2,647,020            691
grt         4,149,848, 473       4,142,692            700
route       40,837,012, 2,451    40,385,440           3,039
eco-shift   4,410,724, 143       4,395,828            139
eco         32,614,712, 1,201    38,753,144           1,901
eco-clean   10,149,372, 255      36,176,312           1,302
eco-vt      3,407,760, 131       3,392,684            125
finish      5,455,864, 402       5,456,920            452
==========  ===================  ===================  ===================

``route`` (38.5 GiB) and ``eco`` (37.0 GiB) miss the 36 GiB limit;
``eco-clean`` (34.5 GiB) meets it, though its free nets took it from
9.7 GiB in R6. The kernel killed no flow stage.

==========================  ===================  ===================
flow figure                 R6                   R7
==========================  ===================  ===================
placement setup (SS)        +40.9 ps             +2.8 ps
tree, global route (SS)     +16.0, +7.9 ps       +20.5, +6.6 ps
route: setup SS, markers    +1.6 ps, 0           -4.3 ps, 0
repair (eco): cells, nets   298, 592             377, 745
repair route markers        2                    18
marker reroute              0 markers, 1 round   0 markers, 1 round
                                                 (21 nets, 8,557 free)
threshold swaps             6                    0
finish: setup SS / FF       +5.9 / +357.7 ps     +7.1 / +325.1 ps
finish: hold SS / FF        +36.4 / +14.1 ps     +31.0 / +10.6 ps
placed cells                121,148              120,167
==========================  ===================  ===================

5 Sign-off S14
==============

S14 is ``make signoff-base SIGNOFF_ARGS=--record JOBS=8`` on R7's final
database at commit b0ceb17. The sign-off ended with SIGNOFF FAIL: 26
checks passed, ``lock`` and ``goals`` among them, ``record`` wrote its 16
figures to ``runs/signoff.csv``, and three failed::

    FAIL  crossings    17 of 19 items passed
      unlisted/func: u_apb.stream_error_ack (pclk) to u_sample_in.u_ack_sync.stage1 (clk)
    FAIL  clocks       14 of 16 items passed
      port_skew/func/TT/clk: 0.05946 ns (at most 0.0588), u_equalizer/u_eq_core/beta[134]$_SDFFE_PP0P_/CLK
      port_skew/func/FF/clk: 0.062066 ns (at most 0.0588), 3 of 140 port registers over
    OPEN  routing      5 of 10 items passed
      rules/Corner_Spacing/M2 5, M4 3, M5 1; rules/Lef58EolKeepOut/M2 3, M3 3

The crossing entry named the acknowledge's register, while the flat
netlist keeps the port's name; with the entry renamed (ce47970) the
crossings check passes 19 of 19 on the same database. The clock miss is
the first flop of scan chain 23, which ``scan_in[23]`` reaches and which
sits far from the other port registers; no repair has been made. The
routing markers are of the kind that S13 found (15 against 35), each
between a net of the held repair route and a held wire.

The other figures: setup +7.1 / +284.4 / +401.0 ps (func SS / TT / FF),
shift +4,704.1 ps; hold +31.0 / +25.8 / +10.6 ps (func), +10.4 ps
(shift FF); worst slew 291.6 ps against 320 ps; 44.75 mW and IR drop
1.59% VDD and 1.32% VSS (estimates); bench 16 of 16, gatesim 24 of 24
(the synthesized and the final netlist), equiv, rtl, structure, lvs,
drc, grid, macros, placement, power and every other timing check pass;
mutants 29 of 30 and 14 of 20 (control, 70.0%); coverage 98.6% lines,
96.6% branches; iteration cycles 22,768.

The project's own checks on the same database: ``check-final`` 10 of 10
(51.8% utilization, 22.3% SLVT, 32 chains of 410 to 411 flops, the M7
bands clear), ``make dft`` PASS (scan shift, four-state reset on RTL and
netlist, BIST_FAIL 000 and 008 with a stuck bit, ``bench-netlist``),
``ir-report`` 2.00% VDD at 1.25 times (estimate), and ``check-peaks``
FAIL on ``route`` and ``eco``.

6 Run R7b
=========

The 21 nets of S14's markers are listed in ``flow/eco_clean_nets.txt``
(``scripts/routing_marker_nets.py``), and ``make finish`` started
``eco-clean`` again. It had 42 nets to route, the listed ones and those
of the repair route's 18 markers, and left 20,895 nets within 1 um of
them free. Its first iteration reached 25.9 GB at 30%, and the run was
stopped there to leave the machine to CI, so the list's effect on the
markers is not known.

7 What is open
==============

- Release 1.0.1 is not declared: S14 failed ``clocks`` and ``routing``
  (section 5), and R7b, which routes the marker nets again, did not
  run to its end.
- ``route`` and ``eco`` peak over 36 GiB (section 4).
- No views were written from R7, and R7 was not rebuilt by one
  ``make signoff`` in a fresh clone.
