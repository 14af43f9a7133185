.. ----------------------------------------------------------------------
.. integration.rst
.. cortes-teq notes for chip integration
.. ----------------------------------------------------------------------

==============================
cortes-teq integration notes
==============================

1 Block
=======

cortes-teq is one hard block, ``cortes_teq``, of 269.244 x 179.496 um
in ASAP7. The release database, release 1.0.1, is that of run R10,
with the RTL of commit dad6699. The ports are given in
``doc/interface.rst``, and the floorplan, grid and bumps in
``doc/floorplan.rst``. ``make views`` writes the views for integration
(section 8).

1.1 Status
----------

Release 1.0.1 is run R10's database, built from synthesis to GDS by one
``make signoff`` in a fresh clone of commit 84746c5 with the locked
limits beside it (``runs/r10-clean-rebuild.rst``). Its whole sign-off in
both modes, S19, ended with SIGNOFF PASS, ``lock``, ``goals`` and
``record`` passing, and the project's own checks passed on it. The
views of section 8 were written from it and read back (W7). Its figures
are listed below. The later sections give release 1.0's (R5's) figures
where they say so; they were not measured again on R10.

Release 1.0 (run R5, commit b8c8782) was signed off in S11 and S12. Its
RTL has three faults that release 1.0.1 mends: its ``dec_valid`` falls
after one cycle without a transfer, so a receiver must raise
``dec_ready`` in the cycle in which ``dec_valid`` is 1; a ``rst_n``
pulse shorter than six clk cycles in the equalizer pass can leave the
core running for good, so ``rst_n`` must be held low for at least six
clk cycles; and two stream faults within a pclk period set no
``stream_error``.

==========================================  =======================================================
figure                                      S19 on R10's final database
==========================================  =======================================================
result                                      SIGNOFF PASS; 30 passed, lock, goals and record too
setup slack, func SS / TT / FF, shift SS    +6.6 / +275.9 / +348.7 ps; shift +4,704.6 ps
hold slack, func and shift, SS / TT / FF    +30.7 / +21.9 / +11.0 ps in both modes
clk port registers from their mean          51.0 / 50.9 / 56.0 ps (SS / TT / FF) against 58.8 ps
worst clock pin slew and its limit          56.5 ps against 320 ps at ``u_decoder``'s clock gate
                                            (R10's clock pin report at SS)
power at the workload's steady state        44.75 mW (estimate)
static IR drop at that power (limit 2.4%)   1.59% / 1.32% (estimate)
static IR drop at 1.25 times it (limit 3%)  2.00% / 1.65% (``make ir-report`` after S19, estimate)
==========================================  =======================================================

The port slacks are listed in section 3.2.

2 Clocks and resets
===================

``clk`` (850 MHz) and ``pclk`` (100 MHz) are asynchronous to each other.
Every crossing inside the block is synchronized, and the top needs no
relation between them. In scan shift both run at 10 ns from one tester
clock. ``rst_n`` and ``presetn`` are asserted asynchronously and released
inside the block through two-flop synchronizers. Either reset can be
asserted alone, with the outcomes of ``doc/interface.rst`` section 7.

3 Ports
=======

3.1 Budgets
-----------

The budgets are counted from the mean clock arrival at the block's port
registers, and the minimum delays are 0 ps. They are listed below with
their drivers and loads.

==================  =========  =========  ===================  ======
interface           input      output     driver               load
==================  =========  =========  ===================  ======
samples (west)      450 ps     450 ps     BUFx4_ASAP7_75t_R    4 fF
decoded bits        590 ps     590 ps     BUFx4_ASAP7_75t_R    10 fF
(south)
APB (south)         4.5 ns     4.5 ns     BUFx4_ASAP7_75t_R    5 fF
scan (east), shift  4.0 ns     4.0 ns     BUFx4_ASAP7_75t_R    5 fF
scan (east), func   450 ps     450 ps     BUFx4_ASAP7_75t_R    5 fF
==================  =========  =========  ===================  ======

In the functional mode ``scan_en`` and ``test_mode`` must be held at 0,
and in shift mode both at 1. In shift mode every port has the 4.0 ns
budget, and the macros take no hold check from the APB registers
(``constraints/cortes_teq_shift_macros.sdc``). What a macro stores while
the chains shift is discarded, and no test may read memory written in
shift. Memory BIST runs in the functional mode. ``scan_out`` carries
each chain's last functional register in the functional mode.
``dec_ready`` is registered at the port, so the decoded stream carries
at most one word every two cycles (``doc/interface.rst`` section 3).

3.2 Timing at the ports
-----------------------

The port registers of clk lie -31.9 to +52.4 ps (SS) and -18.3 to
+55.2 ps (FF) from their mean clock arrival, and those of pclk -14.5 to
+21.0 ps (SS) and -11.8 to +19.3 ps (FF), in R5's clock tree. The
sign-off holds them within 58.8 ps of the mean. The worst slacks at the
ports of R5's final database, against the budgets of section 3.1, are
listed below in ps (``make port-timing``, run T7, on the finish stage's
extraction).

==================  ===========  ==========  ===========  ==========
interface           func setup   func hold   shift setup  shift hold
                    at SS        at FF       at SS        at FF
==================  ===========  ==========  ===========  ==========
samples             +135.0       +36.9       +5,536.1     +23.7
decoded bits        +167.2       +48.5       +5,668.3     +35.2
APB                 +4,958.2     +15.5       +5,563.5     +15.5
scan                +213.6       +57.5       +5,625.5     +44.8
==================  ===========  ==========  ===========  ==========

3.3 Hold at FF
--------------

Hold is tightest at the fast corner, where S11 reads the slack of section
1.1 (R5 at global route: +9.9 ps). The slack is what is left after the
10 ps hold uncertainty and the 5% early derate on every cell and wire of
the block. A flat top-level timing keeps it on the block's own paths as
long as it times them with the same uncertainty and derates. The top's
clock path ahead of the ``clk`` and ``pclk`` ports is common to the
launch and capture of every such path, so clock reconvergence pessimism
removal cancels it. Whatever the top adds beyond the block's settings,
such as a larger hold uncertainty or a larger early derate on the
block's clock tree, comes out of this slack, and the block's paths fail
hold once it is used up. At the ports the block assumes no outside hold
margin. Input data must not change before the mean clock arrival at the
port registers, and the outputs change no earlier than that arrival, so
hold across the boundary rests on the top's own margin.

4 M7 bands
==========

The top's sample fabric may use the four full-height bands below
(run R5). The block puts no signal, strap or via on M7 inside them.
Outside them the block uses M7 for signals and dense power straps.

=======  ===================  ======
band     x range (um)         tracks
=======  ===================  ======
1        0.000 to 20.608      322
2        105.088 to 144.192   611
3        214.592 to 236.928   349
4        256.896 to 269.244   193
=======  ===================  ======

The bands hold 1,475 of the die's 4,206 M7 tracks (35.1%), against the
third (1,402) that the top reserves. They are the block's M7 routing
obstructions, fixed at the floorplan, and ``doc/floorplan.rst``
section 4 derives them.

5 Power
=======

The block's grid reaches M9, with full interleaved VDD and VSS meshes on
M8 and M9 out to the die edge. It is fed from the package bumps directly
above it: VDD and VSS alternate on a 50 um array with a VDD bump at the
lower-left corner, 24 bumps in all, which feed 22 points on the M9
straps of each net (``signoff/cortes_teq.power.toml``, the points of
R5's grid). The north 29.5 um has no bump row.

The specification's static drop limit is 3% per rail at 1.25 times the
peak workload, so 2.4% at the workload's own power. This limit is the
block's whole share, because the block is fed from its own bumps with
no top-level grid between them. The power of the release database and
its drop, at the workload's power from the sign-off and at 1.25 times
it from ``make ir-report``, are given in section 1.1. The macros are
counted at the specification's figures (1.8 mW each single-port macro,
0.9 mW each two-port, 18 mW for the 12).

6 Test
======

Scan has 32 chains of 410 to 411 flops (13,122 scan flops in R5), from
``scan_in[i]`` to ``scan_out[i]``, with one DLLx1 lockup latch where a
chain passes between pclk and clk flops. The six reset-synchronizer
flops are outside the chains. The memory BIST of all 12 macros is
started and read over APB (``BIST_START``, ``STATUS``, ``BIST_FAIL``).

7 Models
========

The SRAM macros have typical-corner models only. Their timing views
stand in at every corner with a 10% derate each way, and their power is
taken at the specification's figures. Every figure that rests on them
is an estimate:

- setup and hold of every path into or out of a macro, at every corner
  and in both modes;
- the slew at the macros' clock pins, whose limit (227 ps) and load
  come from the typical model;
- the macros' paths in the Liberty views (section 8);
- the power of the block and the static IR drop.

The GDS holds the macros as empty cells, since the platform has no
layout for them, and LVS treats them as black boxes.

8 Views
=======

``make views`` writes the hand-off views of the final database to
``build/flow/views`` (``flow/scripts/views.tcl``), and ``make
check-views`` reads them back against that database
(``scripts/check_views.py``). The views are listed below.

===================================  ==============================================
file                                 content
===================================  ==============================================
``cortes_teq.lef``                   abstract: the pins, and one obstruction over
                                     the whole die on every layer except M7, which
                                     is obstructed only between the four bands
``cortes_teq_SS.lib``, ``_TT``,      timing model at each corner, each written in a
``_FF``                              session with only its corner loaded, without
                                     the input ports' driving cells
``cortes_teq.gds``                   the layout, with the macros as empty cells
``cortes_teq.v``                     the final netlist
``cortes_teq.spef``                  the extracted parasitics, one file for each
                                     corner of the kit's extraction rules (ASAP7
                                     has one, which serves SS, TT and FF)
``cortes_teq_func_SS.sdc``,          stand-alone constraints of the functional
``_TT``, ``_FF``                     mode at each corner
``cortes_teq_shift_SS.sdc``,         stand-alone constraints of scan shift at each
``_TT``, ``_FF``                     corner, with the shift macros' hold exception
===================================  ==============================================

The views are read as follows.

- Abstract: read the kit's technology LEF and then ``cortes_teq.lef``.
  The pins are on M4 on the west and east edges and on M5 on the south
  edge. M7 is obstructed in three pieces (20.608 to 105.088, 144.192 to
  214.592 and 236.928 to 256.896 um, from R5's bands), so the top's M7
  routes cross the block only in the bands of section 4.
- Timing model: read one ``cortes_teq_CORNER.lib`` with the top's
  libraries of the same corner, one corner a session. With several
  corners loaded, OpenSTA gives a fast view the slow corner's
  clock-to-output, which hides hold misses at the top. The model has no
  input driver, so the top's own driving cells are counted once. It
  carries no OCV derate, so the top must apply its own. The top should
  time it with propagated clocks, because with ideal clocks OpenSTA
  takes the model's own clock tree delay off its clock-to-output arcs.
- Flat timing: read the kit's cell libraries and the macros' Liberty of
  one corner, ``cortes_teq.v``, ``cortes_teq.spef`` and
  ``cortes_teq_MODE_CORNER.sdc``. The SDC sources nothing. Its port
  delays are numbers counted from the clock ports at 0 ps, each the
  budget of section 3.1 plus the clock arrival at its reference register
  at that corner, and its header lists those registers and arrivals.
  At the top the port delays give way to the top's own paths.

``make check-views`` holds each view to the final database: the ports
of the netlist and the abstract, the abstract's size, pin edges, layers
and shapes, its obstructions and its M7 openings against the bands, the
GDS top cell, the SPEF count, each SDC's text, and each model's ports,
supply pins and arcs. The models' setup, hold and clock-to-output arcs
are compared with the block timed the same way, with ideal input
drivers and without derates, to 1 ps, 1 ps and 3 ps. The port slacks
read with the views alone must match those of the project's
constraints to 0.5 ps in each mode and at each corner. The macros'
paths in the models are estimates (section 7).

9 Release 1.1
=============

Release 1.1 is the rate-matching patch ``eco/rate_matching.patch``,
which is not applied. It changes the rate matching only: the ``K``
systematic bits are sent first, and the rate field holds the new step
with 8 fraction bits, saturated at 16,383 (specification section 6).
Software computes the step and ``j_p1``, ``j_p2`` and ``j_tail``
with the new formulas; a configuration written for release 1.0 decodes
wrongly on release 1.1. The ECO keeps the ports, pins, outline, macros,
grid and clock trunks, so no pin or outline change is planned; whether
the timing models change is known only once the ECO has been routed
and its views written, which has not been done. Release 1.1 is not
released.
