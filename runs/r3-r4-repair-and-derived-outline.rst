===================================================================
Runs R3 and R4: the repair on R1's wires, and the derived outline
===================================================================

:R3: ``make eco`` on R1's routed database, flow of commit bd3c06d
     (RTL cf31160, die 280.8 um wide); stopped in detailed route
:R4: ``make grt``, ``make route`` and ``make eco-shift`` in a fresh
     clone of commit fa4c031, then 33c923e and 4b9f639 (RTL cf31160,
     die 269.244 um wide); routed, not yet repaired or finished
:threads: R3 8 (repairs and detailed route); R4 8 (placement, shift
          repair), 6 (tree and global route), 14 (detailed route)

R3: repair on the routed wires of R1
====================================

R3 is R2 again with the shift repair's margin lowered to 10 ps and with
the retry on DRT-1231 (``r2-repair-on-routed-wires.rst``). The shift
repair (``eco-shift``) had run in the session before and kept its
stamp.

Repairs
-------

==========================================  ===============================
step                                        result (flow, R1's extraction)
==========================================  ===============================
shift hold, margin 10 ps (eco-shift)        53 hold buffers; hold +13.8 ps
                                            (SS), +10.0 ps (FF)
tie cells, one a load                       101 TIEHI, 218 TIELO
port buffers (BUFx4)                        6 inputs, 103 outputs
slew and capacitance                        11 slew and 3 capacitance
                                            misses, 15 buffers, 1 resize
setup, margin 5 ps                          7 endpoints; +0.6 to +5.0 ps
                                            by 5 resizes
hold, margin 15 ps, scan inputs 40 ps       210 endpoints, 216 hold
early                                       buffers; hold +30.5 ps (SS),
                                            +15.0 ps (FF)
cells new or resized                        715
nets to route again                         1,093
==========================================  ===============================

Detailed route
--------------

The router's pin access took 11 minutes. The first attempt stopped at
DRT-1231 on ``u_decoder/pipe_word[14]$_DFF_P_/SE`` after 30.6 minutes
of iteration 0, the same pin as in R2. The stage then removed the
wires of that cell's nets and routed again, as written. The second
attempt passed the point where the first stopped:

=========  ==========  ==========  =====================================
iteration  time        markers     note
=========  ==========  ==========  =====================================
0          39.0 min    3,871       shorts on M2 to M6 (1,831), end-of-
                                   line keep-out (973), spacing (320)
1          (stopped)   2,283       at 90%, after 32.2 min
=========  ==========  ==========  =====================================

The router held 44.9 GB at its peak. Each iteration took about as long
as one of a full route's first iterations, however few nets changed:
the router reads every region of the die. At that pace, R3 would have
ended about three hours after it began, and its whole sign-off would
not have fitted in the session. R3 was stopped in iteration 1, so that
R4's detailed route could run alone in the machine's memory. R1's final
database is unchanged.

Diagnosis of DRT-1231
---------------------

The pin is the SE pin of an SDFHx1 at (175.338, 99.900) um, between
two routed cells with gaps of 0.432 um and 0.756 um beside it. The
repair stage legalizes only new and resized cells, and one of them can
take such a gap and abut the flop. The router then finds no access
point for that pin in the new neighbour pattern, although the net
itself did not change. From commit 57f838b, every new and resized cell
keeps one site clear on each side when it is legalized
(``legalize_changed`` in ``flow/scripts/eco_common.tcl``). This has not
run yet.

R4: the derived outline from a clean clone
===========================================

R4 is ``make signoff`` of a fresh clone, run a stage group at a time so
that its detailed route does not share the machine with other runs:
``make grt`` from nothing, then ``make route``, then ``make
eco-shift``. Synthesis ran from the
RTL (720 s). The die is 269.244 x 179.496 um
(``doc/specification.rst`` 11.1).

==========================  =========  =========  ========  ========  ==========
stage                       time       setup SS   hold FF   util.     cells
==========================  =========  =========  ========  ========  ==========
placement (ideal clocks)    926 s      -3.1 ps    -2.5 ps   50.1%     115,012
                                       (TNS       (SS)
                                       -14.1)
clock tree, func            883 s      +15.6 ps   +10.0 ps  52.0%     120,913
clock tree, shift                      +4,768.9   +15.0 ps  52.0%     121,109
global route and repair     1,268 s    +2.4 ps    +10.0 ps  52.1%     121,287
detailed route              7,140 s    -11.1 ps   +2.1 ps   52.1%     121,287
                                       (TNS
                                       -49.4)
shift repair (eco-shift)    299 s      -          +10.2 ps  -         +15
==========================  =========  =========  ========  ========  ==========

Figures from the detailed route on are the route stage's own
extraction. The shift repair's hold is the shift mode's (+22.5 ps at
SS); it found 13 endpoints under its 10 ps margin and added 15 hold
buffers.

Global route has no overflow. The clk port registers lie -35.5 to
+48.5 ps (SS) and -22.0 to +55.2 ps (FF) from the mean arrival, inside
the sign-off's 58.8 ps; the pclk ones -10.2 to +21.2 ps. The SLVT share
is 22.0%. The placement picture is ``runs/place.png``.

Checks on R4's placement:

- Floorplan check (F4): 10 of 10 items pass. Utilization 50.1% before
  routing, SLVT 23.1%, 32 chains of 410 to 411 flops, and the four M7
  bands at 0.000-20.608, 105.088-144.192, 214.592-236.928 and
  256.896-269.244 um hold 1,475 of 4,206 tracks (35.1%).
- Early sign-off (E5): PARTIAL with placement, exceptions 3/3,
  constrained 19/19 and sdc 21/21 passing.
- The bump feed points of the new grid differ from those of the first
  outline, and ``make signoff`` compares them with the committed file
  (F5): the comparison failed on the first outline's file and passed on
  the regenerated one.

Detailed route of R4
--------------------

The router took 1 h 47 min at 14 threads (22 h 7 min of processor
time) and held 46.4 GB at its peak; R1's took 2 h 52 min at 8 threads.
Pin access took 5.7 minutes against R1's 8.6.

=========  ==========  ==========
iteration  R4 markers  R1 markers
=========  ==========  ==========
0          40,524      41,441
1          5,740       5,793
2          4,144       3,840
3          86          116
4          10          4
5          10          0
6          0           -
=========  ==========  ==========

The routed layout has 716.6 mm of wire and 1,313,910 vias, and the
route stage's check has no marker. Iteration 0's markers are mostly
end-of-line keep-out (15,648) and recheck (12,960) on M2 and M3.

Setup at SS misses by 11.1 ps on 11 endpoints (TNS -49.4 ps), all in
the equalizer: the demapper's ``demap_value`` and the ISI unit's
``z_state`` registers. The worst path runs from
``u_equalizer/u_rmw/fill_pointer[1]`` to
``u_equalizer/u_eq_core/demap_value[12]``: the flop's output drives a
BUFx10 with 95 loads, and its wire to one NAND2 input takes 183.7 ps.
The launch clock arrives 62.3 ps after the capture clock (356.2 against
293.9 ps). The next endpoints are the ISI unit's registers behind
``u_equalizer/u_ctrl/job_index[0]`` and ``phase[0]``; the ISI unit's
``z_state`` registers were also the endpoints that missed at R1's
global route before its repair. The repair stage
(``make eco``) repairs setup with a 5 ps margin on these extracted
wires; it has not run on R4.

Repair trial on R4 (no route)
-----------------------------

``flow/scripts/eco.tcl`` was run on R4's routed database up to the
route of the changed nets, from a copy cut there, so as to count what
``make eco`` will change. The first trial (commit 4b9f639) put 319 new
tie cells and 103 output buffers on a database that needed neither:
``repair_tie_fanout`` replaces every tie cell, shared or not, and
``buffer_ports`` buffers every output, buffered or not. The stage now
runs each only where the database still needs it (check G1 in
``runs.rst``):

==================================  ===============  ===============
repair                              first trial      with the guards
==================================  ===============  ===============
tie cells                           319              0
port buffers                        103              0
slew and capacitance                18 buffers,      18 buffers,
                                    3 resizes        3 resizes
setup, margin 5 ps (11 endpoints)   -11.1 to +7.5    -11.1 to +7.5
                                    ps, 2 resizes    ps, 2 resizes
hold, margin 15 ps (205 endpoints)  209 buffers      209 buffers
new or resized cells                669              247
nets to route again                 1,022            497
==================================  ===============  ===============

The figures are the flow's, on the route stage's extraction.

Still open
==========

- R4's repair stage (``make eco``), finish, whole sign-off and own
  checks: setup misses by 11.1 ps at SS before the repair.
- R1's final database keeps the misses of S5 (slack, electrical).
- The padding of new cells in the repair stage has not run.

W1: hand-off views, tried on R1's final database
================================================

``flow/scripts/views.tcl`` ran once for each view on R1's
``8_final.odb`` and ``8_final.spef`` (one thread; at most 3 min 33 s
and 2.4 GB a corner). The abstract LEF has 233 pins, and its M7
obstruction is three pieces between the bands (21.312-108.992,
149.504-223.296 and 247.040-267.776 um). Each Liberty model has 123
setup and 120 hold arcs, 103 clock-to-output arcs and 4 reset arcs.
With one corner loaded a session, the corners keep their own delays:

=======  ======================================  ====================
corner   ``prdata[0]`` clock-to-output (ps)      ``pwdata[0]`` hold
=======  ======================================  ====================
SS       457.6 to 767.1                          64.0 ps
TT       333.1 to 532.8                          47.5 ps
FF       264.8 to 407.2                          38.1 ps
=======  ======================================  ====================

The figures span the model's output-load index. The macros' paths in
these views are estimates (typical-only macro models).
