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
gates hang on branches of their own (commit cbc7ff8 and the fixes that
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

=========================  ========  ========  ========  =========  ========  =======
stage                      time      setup     TNS       hold FF    markers   cells
=========================  ========  ========  ========  =========  ========  =======
synthesis                  242 s     -         -         -          -         -
placement                  413 s     +40.9     0         -          -         115,296
clock tree                 501 s     +16.0     0         +14.2      -         120,763
global route and repair    522 s     +7.9      0         +9.9       -         120,851
detailed route, 14 thr.    2,993 s   +1.6      0         +5.1       0         120,851
shift repair               146 s     -         -         +10.0      -         -
repair (eco)               2,191 s   -20.2     -125.2    +14.1      336       121,148
marker reroute             1,686 s   -19.2     -117.0    +13.2      0         121,148
threshold swaps            123 s     +7.9      0         +13.2      0         121,148
finish                     390 s     +7.9      0         +13.2      -         121,148
=========================  ========  ========  ========  =========  ========  =======

Global route had no overflow. At global route the worst clock pin slew
was 183.0 ps against 320 ps (42.8% under the limit) at
``u_par1_ram/u_clock_gate.u_icg/CLK``, and every macro clock pin was
under 30 ps against 227 ps, so the tree change was taken to detailed
route.

The repair stage's lines::

    eco: 64 nets from the shift repair
    eco: 298 new or resized cells, 592 nets to route again
    eco: estimate before the route: setup 15.3 ps, hold 36.4 / -2.4 ps

Its router stopped twice at DRT-1231 (``u_equalizer/u_ctrl/paths[4]``
SI and ``u_equalizer/u_isi/stored[24]`` SE), routed again with those
cells' nets unrouted, and then held 336 markers (157 shorts, 121
end-of-line keep-outs, 40 spacing) from its third iteration to its
64th. The new ``eco-clean`` stage took every net named at a marker (267
nets, new and old) off its wires and routed them again after an
incremental global route: 1,465, 82, 23, 1 and 0 markers, in 28
minutes.

On the extraction after the reroute, setup was -19.2 ps at SS on
``u_equalizer/u_rmw/fill_pointer[1]`` to ``u_equalizer/u_eq_core/demap_value[12]``.
The repair stage's slew repair had split the 65-load select net after
``place11775`` with ``load_slew17754`` (BUFx16f, 74 loads); routed, that
stage took 45.8 ps and the BUFx2 after it 137.6 ps. On the route's own
extraction the same path had +1.6 ps, and the placement estimate of the
new nets had read +15.3 ps overall, so the estimate of a 74-load net
was about 35 ps short. The threshold swap stage still made 5 swaps
(none is the aim)::

    u_equalizer/u_eq_core/_27635_ OA211x2 R -> SL  -19.2 -> -14.1 ps
    u_equalizer/u_eq_core/_27521_ OA211x2 L -> SL  -14.1 ->  -7.3 ps
    u_equalizer/u_rmw/load_slew17754 BUFx16f R -> SL  -7.3 -> 13.0 ps
    u_equalizer/u_isi/_35321_ XOR2x2 R -> SL  (z_state[63])  -0.9 -> 4.0 ps
    u_equalizer/u_isi/_35133_ OR3x1 L -> SL   (z_state[63])   4.0 -> 8.5 ps

No swap was made on a clock tree cell, and no clock pin slew miss was
left. The final clock pin report (``7_eco_vt_clock_pins.txt``) gives the
worst clock pin slew as 181.5 ps against 320 ps (43.3% under) at
``u_par1_ram/u_clock_gate.u_icg/CLK``, and at most 30 ps against 227 ps
at the macros. The macros are clocked after the registers that feed
them, as listed below (ps at SS).

============  ==============  ==========================  =====
macro         macro clock     feeding registers' clocks   feeds
============  ==============  ==========================  =====
u_apr_ram     399.2           189.0 to 334.2              436
u_ext_ram0    383.5           189.0 to 334.2              148
u_ext_ram1    368.9           189.0 to 334.2              148
u_fwd_ram     376.5           189.0 to 334.2              166
u_ilv_ram     378.8           189.0 to 334.2              168
u_par1_ram    418.8           189.0 to 334.2              135
u_par2_ram    386.5           189.0 to 334.2              135
u_smp_ram0    362.4           189.0 to 362.1              91
u_smp_ram1    362.4           189.0 to 362.1              91
u_sys_ram     322.3           189.0 to 334.2              173
u_win_ram0    375.0           189.0 to 334.2              82
u_win_ram1    381.1           189.0 to 334.2              80
============  ==============  ==========================  =====

3 Sign-off S7
=============

S7 is the whole ``signoff run`` in both modes on R5's final database,
started by ``make signoff`` in the clean clone with the locked limits
beside it, at ``-j 4``, in 63 minutes. S8 is ``signoff run --release``
on the same database, run beside it. Both end the same way::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 8131, recorded as 8129 (within 0.02)
    SIGNOFF FAIL cortes_teq (not signed off): 29 passed; failed: record;
      not applicable: frozen, antenna, levels, faults

Every other check passed. ``record`` compares with the figures that S6
wrote from R4, and the slot registers add two register bits under an
exception, so ``excepted_endpoints`` moved from 8,129 to 8,131. The
exceptions figures were then renewed from R5 with ``signoff run --only
exceptions --record``. The remaining figures in ``runs/signoff.csv``
are still R4's. No whole run has compared against a file written from
R5, so R5 is not signed off, and R4 stays the release database.

The project's own checks on the same database, from the same
``make signoff``: ``check-final`` 10 of 10 (utilization 52.0%, SLVT
21.7%, 32 chains of 410 to 411 flops, M7 bands clear), scan shift 32 of
32 chains flushed, four-state reset PASS, netlist BIST of the 12 macros over APB BIST_FAIL 000 after 2,593 cycles (the run with a stuck bit injected in u_par1_ram reads BIST_FAIL 008, that macro). The
views (``make views``) pass ``make check-views`` 34 of 34, and the
damaged views fail 5 of 16 items as intended.

4 Against R4
============

The table below compares the release database with R4 (sign-off S6).
R5's setup at FF first stood here as +405.8 ps, a figure not taken from
S7's report; the sign-off of the same database (S11,
``runs/r5-release.rst``) and the finish stage read +357.6 ps.

=====================================  ======================  ======================
figure                                 R4 (S6)                 R5 (S7)
=====================================  ======================  ======================
setup, func SS / TT / FF (ps)          +6.0 / +288.5 / +405.0  +7.9 / +272.2 / +357.6
hold, func SS / TT / FF (ps)           +22.5 / +19.2 / +8.7    +42.1 / +27.2 / +13.2
hold, shift FF (ps)                    +8.7                    +12.2
threshold swaps after the repair       5 (one on the tree)     5 (none on the tree)
worst clock pin slew, clock gates      319.5 ps                181.5 ps (43.3% under)
setup after the repair stage (SS)      -8.7 ps                 -20.2 ps
repair route markers                   0                       336, 0 after eco-clean
placed cells                           121,529                 121,148
synthesized cells                      120,963                 121,040
wire length                            716.6 mm                715.0 mm
power                                  44.68 mW                44.46 mW
IR drop VDD / VSS                      1.58% / 1.32%           1.58% / 1.32%
utilization, routed                    52.1%                   52.0%
SLVT share                             22.0%                   21.7%
control mutants                        14 of 20                15 of 20
verdict                                PASS (lock, record      FAIL (record)
                                       not judged)
=====================================  ======================  ======================

5 Not done or not met
=====================

- ``record``: a whole run with ``--record`` on R5 and a whole run that
  compares are both still to be made.
- The repair stage's estimate missed by 35 ps on one 74-load net, and
  the threshold swap stage made 5 swaps; none is the aim.
- The repair route stalled at 336 markers, which the new ``eco-clean``
  stage cleared in 28 minutes.
- The macros are clocked 0 to 230 ps after the registers that feed them
  (section 2), which helps setup into the macros and costs hold there.
- Release 1.0 is not declared.
