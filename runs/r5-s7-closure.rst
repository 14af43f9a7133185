.. ----------------------------------------------------------------------
.. r5-s7-closure.rst
.. Record of run R5 and its sign-off against the locked limits
.. ----------------------------------------------------------------------

==========================================================
R5 and S7: closure against the locked limits
==========================================================

R5 rebuilds the derived outline (269.244 x 179.496 um) from synthesis,
with three changes made at their causes: the ISI unit's history slots
are registered in the controller (RTL commit 6b0b5d5), the macro clock
gates hang on branches of their own (commit b54d652 and the fixes that
follow it), and the repair stage times the nets that it changes on
placement estimates (commit ee373b8). It ran by ``make`` in a clean
clone with the locked limits beside it and an empty HOME. The clone was
brought forward with ``git pull`` between stage groups as the flow
scripts of later stages were committed; the stamps hash each stage's
inputs, so every stage ran once on the content of the commit named in
``runs/runs.rst``.

1 Causes and changes
====================

History slots (review V2). On R4 the repair stage left -8.7 ps at SS on
two ISI endpoints, from ``job_index[0]`` through an adder and select
buffers of 60 and 57 loads. The controller now registers the three
slots (index + 1 to + 3, modulo 8) in registers of their own, so the
ISI unit's history selects start at a register. The equalizer unit test
(33 runs, bit-exact) and the bench (16 of 16 items) pass on the new RTL.
Setup at placement went from -3.1 ps (R4) to +40.9 ps.

Macro clock branches (review V1). On R4 the four top-edge macro clock
gates hung on one level-3 tree net 140 um from its driver and met the
320 ps limit by 0.5 ps only after an SLVT tree buffer. The tree stage
now gives the macro gates of each tree net a branch of BUFx12
repeaters, one every 60 um from the net's driver to the gates' centre,
and picks the tree net with the branch's delay counted. The stage's
lines::

    branch 0 from clkbuf_2_0_0_clk_regs: 5 gates, 82.9 um, 2 repeaters
    branch 1 from clkbuf_2_3_0_clk_regs: 10 gates, 79.8 um, 2 repeaters
    branch 2 from clkbuf_2_2_0_clk_regs: 1 gates, 79.8 um, 2 repeaters

``flow/scripts/clock_pins.tcl`` reports every clock gate and macro clock
pin against its Liberty limit (320 ps at the gates, 227 ps at the
macros). The eco-vt stage no longer swaps any cell of the clock network.

Repair estimate (review V2). The repair stage now times every net it
changes on a placement estimate and every other net on the route's
extraction. It still read +15.3 ps before its route where its own
extraction after the route gave -20.2 ps (table 2).

2 Stages
========

The stage figures are listed below. Setup is at SS and hold at FF.

@@STAGES@@

@@ECO@@

3 Sign-off S7
=============

@@S7@@

4 Against R4
============

The table below compares the release database with R4 (sign-off S6).

@@COMPARE@@

5 Not done or not met
=====================

@@OPEN@@
