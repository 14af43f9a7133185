.. ----------------------------------------------------------------------
.. r10-clean-rebuild.rst
.. Record of run R10: release 1.0.1 rebuilt from a fresh clone by one
.. make signoff, and its sign-off S19
.. ----------------------------------------------------------------------

==========================================================
R10: release 1.0.1 rebuilt from a fresh clone
==========================================================

1 The miss
==========

Release 1.0 (commit b8c8782, run R5) did not rebuild from a clean
checkout. In a fresh clone of 771e9c9 with the locked limits beside it,
an empty HOME and an empty ``build/``, ``make signoff`` repeated R5's
figures up to ``eco-shift``, and the repair stage's detailed route was
then killed out of memory, twice at the same point, at 47,264 MB in its
first iteration (``runs/r6-rebuild-memory.rst``, section 1). R5 itself
had passed only because that route stopped at DRT-1231 before the
memory ran out.

2 Causes and fixes
==================

- The router keeps each worker's data until its checkerboard batch, a
  quarter of the die, has ended, and glibc kept the freed pages. The
  detailed routes run under jemalloc, which returns them after each
  batch (``runs/r6-rebuild-memory.rst``, section 2).
- In the repair stages each worker also read every routed wire of its
  region as a net to route. The repair route holds every other net as
  fixed wiring (``flow/scripts/held_route.py``), and the grid above M7
  is out of the router's view during the route (``upper_grid.tcl``).
- Each worker read its shapes from a margin around its area, so each
  shape was loaded into about four workers of one batch. The detailed
  routes take gcells twice as wide as the global router's
  (``router_grid.tcl``), which halved the route stage's peak
  (``runs/r8-r9-port-skew-router-grid.rst``, section 3).

The thread count of the detailed routes is pinned at 14, as in R5. The
grid, the M7 bands, the macros and the pins are as signed off.

3 Run R10
=========

R10 is one ``make signoff`` in a fresh clone of commit 84746c5 with the
locked limits beside it, an empty HOME and an empty ``build/``, on the
project's machine (15 cores, 48 GiB), from 10:53 to 14:41. It built
every stage from synthesis to GDS, ran the whole sign-off (S19) and the
project's own checks, and ended with exit 0. No other run shared the
machine.

Each stage's log, less its times, memory lines and paths, is identical
to R9's, on which S16 wrote ``runs/signoff.csv``: the same cells, slacks
and markers at every stage. R10's peak and time of each stage are listed
below with R5's, which recorded only the router's own peak lines, and
R9's (whose stages up to ``grt`` are R7's).

==========  =======================  =======================  ===================  ============
stage       R5 peak, time (s)        R9 peak (kB), time (s)   R10 peak (kB)         R10 time (s)
==========  =======================  =======================  ===================  ============
synth       not recorded, 242        699,264, 279             699,644              311
floorplan   not recorded             1,027,976, 23            1,027,564            24
pdn         not recorded             919,944, 19              920,288              18
scan        not recorded             939,568, 15              939,496              17
place       not recorded, 413        3,525,696, 517           3,525,128            603
cts         not recorded, 501        2,647,020, 691           2,649,032            791
grt         not recorded, 522        4,142,692, 700           4,141,348            680
route       44,946 MB, 2,993         24,116,948, 4,222        24,088,596           3,057
eco-shift   not recorded, 146        4,358,916, 168           4,357,076            139
eco         47,023 MB, 2,191         35,263,804, 2,020        35,445,836           1,586
eco-clean   45,481 MB, 1,686         24,966,684, 1,345        24,968,536           1,101
eco-vt      not recorded, 123        3,392,912, 186           3,393,444            139
finish      not recorded, 390        5,443,680, 426           5,467,948            365
==========  =======================  =======================  ===================  ============

Every stage stayed within 36 GiB (37,748,736 kB). The highest was the
repair stage (``eco``) at 35,445,836 kB (33.8 GiB), whose peak comes in
its stubborn-tile iterations; the route stage's detailed route peaked at
24,088,596 kB (23.0 GiB). The flow took 2 h 27 min to GDS.

4 Sign-off S19
==============

S19 is the sign-off inside R10's ``make signoff`` (``signoff run
signoff/cortes_teq.toml -j 4``, 52 minutes). It ended **SIGNOFF PASS**
with 30 checks passed, ``lock``, ``goals`` and ``record`` (18 of 18
against ``runs/signoff.csv``) among them; frozen, antenna, levels and
faults do not apply. Its figures equal S16's on R9:

==========================================  ==================================  ==================================
figure                                      R5 (S11)                            R10 (S19)
==========================================  ==================================  ==================================
setup, func SS / TT / FF                    +7.9 / +272.2 / +357.6 ps           +6.6 / +275.9 / +348.7 ps
setup, shift SS                             +4,765.6 ps                         +4,704.6 ps
hold, func and shift, SS / TT / FF          +42.1 / +27.2 / +13.2 ps            +30.7 / +21.9 / +11.0 ps
                                            (shift FF +12.2)
clk port registers from their mean (FF)     52.2 ps                             56.0 ps, against 58.8 ps
routing markers                             0                                   0
power at the workload (estimate)            44.46 mW                            44.75 mW
static IR drop, VDD (estimate)              1.58%                               1.59%
synthesized cells, placed cells             121,040 / 121,148                   120,464 / 120,173
iteration cycles, 32QAM block               22,768                              22,768
==========================================  ==================================  ==================================

The differences from R5 come from the mended RTL (commits a9ebd79 and
dad6699) and the routes on the wider gcells, not from the rebuild.

The project's own checks ran in the same ``make signoff`` on the same
database, and all passed:

- ``check-final``: 10 of 10 items (51.8% utilization, 22.3% SLVT,
  26,806 of 120,173 cells; 12 macros with their pin edges facing their
  logic; the four M7 bands with 35.1% of the M7 tracks, clear of the
  block; 32 chains of 410 to 411 flops).
- ``make dft``: scan shift on the final netlist, 32 of 32 chains
  flushed; four-state reset, no control output X on the RTL and the
  final netlist; BIST on the final netlist, BIST_FAIL 000, and 008 with
  a stuck bit injected in ``u_par1_ram``; ``bench-netlist``, qam16,
  reset_core and qam32 with 0 of 2,958 checks failed.
- ``ir-report``: 1.59% VDD and 1.32% VSS at the workload's power,
  2.00% and 1.65% at 1.25 times it (estimates, on the macros' stated
  power); the drop map equals the committed ``runs/ir_drop.png``.
- ``check-peaks``: 14 of 14 stages within 36 GiB.

``make signoff`` took 3 h 47 min and left the clone's files unchanged.

5 Views W7
==========

W7 is ``make views check-views check-views-test`` in R10's clone after
its ``make signoff``, at commit 84746c5 (675 s for the views, 35 minutes
in all). Each Liberty view is written in a session of its own, with one
corner loaded, and each SDC view for one mode and corner. The views
read back against R10's final database pass 34 of 34 items, and the
damaged views fail 5 of 16, as the test expects.
