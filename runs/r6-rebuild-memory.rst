.. ----------------------------------------------------------------------
.. r6-rebuild-memory.rst
.. Record of the memory fault of the rebuild and of run R6
.. ----------------------------------------------------------------------

==========================================================
R6: release 1.0 rebuilt within the machine's memory
==========================================================

Release 1.0 (commit b8c8782) did not rebuild from a clean checkout. In a
fresh clone of 771e9c9 with the locked limits beside it, an empty HOME
and an empty ``build/``, ``make signoff`` repeated R5's figures exactly
up to ``eco-shift``. The ``eco`` stage was then killed by the kernel,
twice at the same point, and ``make`` stopped with ``flow/route.mk:62:
eco``. The lines were::

    [INFO DRT-0267] cpu time = 00:00:01, elapsed time = 00:00:01, memory = 8175.01 (MB), peak = 8173.53 (MB)
    [INFO DRT-0194] Start detail routing.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:01:04, memory = 25812.52 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:02:30, memory = 40949.43 (MB).
        Completing 30% with 336 violations.
        elapsed time = 00:03:48, memory = 46784.28 (MB).
    Out of memory: Killed process (openroad.bin) total-vm:50209176kB, anon-rss:49021028kB

R5's own logs show the same three detailed routes close to the
machine's 48 GiB: the router's peak line read 44,946 MB in ``route``,
47,023 MB in ``eco`` and 45,481 MB in ``eco-clean``. R5 had passed
because its ``eco`` route stopped at DRT-1231 at about 40% and its
retry took over before the memory ran out.

1 Cause
=======

The probes below ran the route stage's detailed route on R5's
``7_grt.odb`` and the repair stage's on R5's databases, each stopped
once its figures were read. "Memory" is the router's own line at 10%
and 20% of the first iteration, "peak" the largest resident size
sampled every 5 s.

=====  ==============================================  ==============================  ================================================
run    setting                                         memory at 10% / 20%, peak       reading
=====  ==============================================  ==============================  ================================================
R5     route stage, 14 threads, glibc                  17,155 / 28,629 MB, 44,946 MB   reference
Q1     7 threads                                       15,930 MB at 10%                the thread count does not set the memory
Q2     ``MALLOC_ARENA_MAX=2``                          none                            pin access alone took several times as long;
                                                                                       stopped
Q3     ``MALLOC_MMAP_THRESHOLD_`` fixed at 1 MiB       17,221 MB at 10%                large blocks are not the growth
Q4     jemalloc (``LD_PRELOAD``)                       16,340 / 27,278 MB; 32.0 GB at  the memory falls to 10.2 GB after each quarter;
                                                       the first quarter's end, 35.1   same markers as R5 (7,280 at 30%)
                                                       GB at the second's
Q5     repair route of R5's 592 nets, every other      7,362 / 12,129 MB (glibc)       the first try stopped at DRT-0218 on the held
       net held as special wiring                                                      nets' guides; with them cleared, 15 MB a worker
Q6     the new ``eco`` stage on R5's ``eco-shift``     26,140,580 kB, 1,348 s          first try: signal 11 in
       database: held nets and jemalloc                                                ``dbITerm::setAccessPoint`` at the route's end;
                                                                                       second: the held wires were rewritten; third
                                                                                       passes (section 2)
Q7     jemalloc, supply boxes above M7 taken out       14,895 MB at 10%, 29.3 GB at    8% below Q4, same markers
                                                       the first quarter's end
Q8     the new ``eco-clean`` stage on Q6's database    8,922,924 kB, 302 s             2 markers, 4 nets routed again, 0 markers
=====  ==============================================  ==============================  ================================================

The router creates its workers for the whole die at once and runs them
in four checkerboard batches, each a quarter of the die's 3,060
workers at 7 by 7 global-routing cells. A worker keeps its data after
it has routed, until its whole batch has ended, so the memory grows with
the share of the batch that is done and not with the thread count (Q1).
The freed pages then stay in glibc's heap (Q4 returns them), and the
next batches grew on top of them. In the repair stages every net of the
die is routed already, so each worker takes the routed wires of its
region as well as the 592 new nets: 8.2 GB at the start and about 15 GB
more for every 10% of the first batch. DRT-1231, a pin without an
access point, came on pins whose nets the repair had not touched.

2 Fix
=====

- The detailed routes run under jemalloc (``DR_ENV`` in
  ``flow/route.mk``, the Debian package libjemalloc2). It returns each
  batch's pages to the system at the batch's end.
- The repair stages (``eco``, ``eco-clean``) route their nets under
  ``flow/scripts/held_route.py``. Every other net with wires is made
  special for the route, with its shapes copied into special wiring and
  its own wire detached, so the router treats it as a fixed shape: it
  neither reroutes it nor needs access points on its pins. The copies
  go after the route, each held wire is attached again and compared with
  its shapes before, and the guides are put back. Every cell's pin access
  is cleared before the route, since the router otherwise wrote its new
  access points through the route stage's stale ones and crashed (Q6).
- The repair route runs 20 iterations in place of 64. In R5 and Q6 its
  last markers stood from the third iteration on, and ``eco-clean``
  routes their nets again.
- The route stage takes the 2,103 supply boxes wholly above M7 out of
  the router's view and puts them back after the route, checked against
  the grid before (``flow/scripts/upper_grid.tcl``). No rule joins the
  M2 to M7 signal wires to them (Q7).
- Every stage records the peak resident size of its largest process in
  ``logs/STAGE.peak``, and ``make check-peaks`` holds each stage to 36
  GiB in ``make signoff``.

The grid, the M7 bands, the macros and the pins are unchanged. The
thread counts are unchanged (14 for the detailed routes), so every
stage up to the route gives R5's figures again.

3 Run R6
========

R6 is release 1.0's RTL built again from an empty ``build/`` in a fresh
clone with the locked limits beside it and an empty HOME, with ``make
signoff JOBS=8``. Its first try (commit fdfe327) was killed out of
memory at 90% of the route stage's first iteration, with two probe
runs beside it: the route alone read 38,035,084 kB by then. The second
try started at fdfe327 as well; the clone was moved to 784de08 during
its first stages and to ee2efed before its route stage began, so the
route ran with ``upper_grid.tcl``. Its make had read the route stage's
input list before that file joined it, so when the clone was moved on
to 9aac526 the next ``make`` (run S13) found the route stage's stamp
stale and built the route and every later stage again. S13's stages
gave R6's figures exactly. Its route peak is not a measurement: a
second ``make`` (E1, the ECO) started the same route stage in the same
folder by mistake, was killed out of memory, and wrote the peak file
last. R6's figures are used below.

The peak and time of each stage are listed below. R5 recorded only the
router's own peak lines.

==========  ==================  ==================  =======================
stage       R5 peak, time       R6 peak (kB)        R6 time (s)
==========  ==================  ==================  =======================
synth       not recorded, 242   700,904             241
floorplan   not recorded        1,029,244           16
pdn         not recorded        920,876             14
scan        not recorded        940,596             13
place       not recorded, 413   3,543,632           491
cts         not recorded, 501   2,628,132           460
grt         not recorded, 522   4,149,848           473
route       44,946 MB, 2,993    40,837,012          2,451
eco-shift   not recorded, 146   4,410,724           143
eco         47,023 MB, 2,191    32,614,712          1,201
eco-clean   45,481 MB, 1,686    10,149,372          255
eco-vt      not recorded, 123   3,407,760           131
finish      not recorded, 390   5,455,864           402
==========  ==================  ==================  =======================

Every stage but ``route`` stays within 36 GiB (37,748,736 kB), the
largest being ``eco`` at 31.1 GiB. The route stage peaked at 38.9 GiB
(router's line 39,880 MB, in its second iteration), so it misses the
limit by 8%; the limit stands, and the item is listed in
``signoff/pending``. Its batches rose from 31 GB in the first quarter
of the die to 39 GB in the last, as each batch's workers take the wires
that the batches before them routed. Three settings were tried (the
thread count and glibc's arenas and thresholds, then jemalloc, then the
grid above M7 taken out of view) and none brought the last batches
under the limit. A route in two passes over the die's halves, each
with the other half's nets held, would take each batch to about half;
it has not been run.

Up to the detailed route R6 repeats R5 exactly: the same netlist,
placement (+40.9 ps), tree (+16.0 ps) and global route (+7.9 ps), and
the route's markers per iteration (40,328, then 5,664 and so on) and
its 714,877 um of wire and 1,311,064 vias. From the repair stage on the
database differs, since the repair route now holds the other nets.

==========================  ===================  ===================
flow figure                 R5                   R6
==========================  ===================  ===================
repair (eco): cells, nets   298, 592             298, 592
repair: setup SS, markers   -20.2 ps, 336        -17.0 ps, 2
marker reroute              0 markers, 3 rounds  0 markers, 1 round
threshold swaps             5                    6
finish: setup SS / FF       +7.9 / +357.6 ps     +5.9 / +357.7 ps
finish: hold SS / FF        +36.5 / +13.2 ps     +36.4 / +14.1 ps
cells, SLVT share           121,148, 21.7%       121,148, 21.7%
==========================  ===================  ===================

The database therefore differs from R5's. It would be released as
1.0.1, with release 1.0's RTL, but its sign-off fails (section 4).

4 Sign-off S13
==============

S13 is ``make signoff-base SIGNOFF_ARGS=--record JOBS=8`` in the same
clone at 9aac526, on the final database of the stages it built again.
The sign-off ended with SIGNOFF FAIL on ``routing`` alone: 28 checks
passed, ``goals`` among them, ``record`` was not applicable because it
wrote its figures, and ``lock`` passed. The failing items::

    FAIL  routing      5 of 11 items passed, 2462 s
      rules/Corner_Spacing/M2       13, e.g. sys_rdata[48] and u_ctrl/u_access/net17715 at 146.079 106.785 um
      rules/Corner_Spacing/M4       2
      rules/Lef58EolKeepOut/M3      3, u_ctrl/net17722 and u_equalizer/u_rmw/_03374_ at 182.412 76.095 um
      rules/Lef58EolKeepOut/M4      12, clknet_3_6__leaf_u_equalizer/isi_clk and u_equalizer/u_isi/net17714
      rules/Lef58SpacingEndOfLine/M3  1
      rules/Lef58SpacingEndOfLine/M4  4

Every marker pairs a net that the repair stage routed (the names from
net17708 to net17724 are the repair's new buffers) with a wire that was
held during that route. The router's own check had read 0 markers after
``eco-clean``, so it does not judge corner spacing and end-of-line rules
between its routed wires and the held wires given as special wiring.
The held route is therefore not yet a fix: the next step is to route
again, in a held round of ``eco-clean``, every net named in the
sign-off's ``routing/violations.txt`` together with its partner, or to
give the held wires to the router in a form it judges in full.

The other figures of S13 are those of a signed-off block: setup +5.9 /
+273.6 / +357.7 ps (func SS / TT / FF), shift +4,767.4 ps; hold +42.0 /
+27.2 / +14.1 ps (func), +11.9 ps (shift FF); 44.46 mW and IR drop 1.58%
(estimates); bench, gatesim, equiv, rtl, drc, lvs, mutants (96.7%, control
75.0%) and every timing check pass. Its figures were written to the
clone's ``runs/signoff.csv``; they are not committed, since the database
is not signed off, and ``runs/signoff.csv`` keeps R5's.

5 What is open
==============

- R6's database fails ``routing`` (section 4), so release 1.0.1 is not
  declared and release 1.0 (R5, b8c8782) stays the signed-off release,
  which the committed flow no longer rebuilds.
- The route stage peaks at 38.9 GiB against 36 GiB (section 3).
- S13's own checks ran after its sign-off and are not recorded here;
  ``check-peaks`` in S13 read a route figure written by the killed
  second make and is not a measurement.
- Views were not written from R6, and the whole ``make signoff`` with
  ``record`` judged was not run again.
