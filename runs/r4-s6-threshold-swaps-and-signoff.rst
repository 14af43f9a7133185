.. ----------------------------------------------------------------------
.. r4-s6-threshold-swaps-and-signoff.rst
.. Record of R4's repair, threshold swaps and finish, and sign-off S6
.. ----------------------------------------------------------------------

=====================================================
R4 to GDS: repair, threshold swaps, finish and S6
=====================================================

R4 is the derived outline (269.244 x 179.496 um, RTL cf31160). This
record covers its last stages and its whole sign-off, S6, all from one
clean clone with an empty HOME: ``make eco-shift`` from nothing, then
``make eco``, then ``make signoff SIGNOFF_ARGS=--record`` at commit
d651cb8, which ran the new ``eco-vt`` stage, ``finish``, the sign-off,
``check-final`` and ``dft``. Every stage up to the route gave R4's
figures again to the tenth of a picosecond at the same thread counts
(``runs/r3-r4-repair-and-derived-outline.rst``).

Stage times on this machine
===========================

=========================  =======  ==========================
stage                      time     R4's first build
=========================  =======  ==========================
synthesis                  242 s    720 s
placement                  456 s    926 s
clock tree                 440 s    883 s
global route and repair    545 s    1,268 s
detailed route (14 thr.)   2,662 s  7,140 s
shift repair               137 s    299 s
repair (eco, 14 thr.)      1,660 s  4,355 s
threshold swaps (eco-vt)   143 s    -
finish                     473 s    617 s
=========================  =======  ==========================

Repair (eco)
============

The repair stage's lines::

    eco: 30 nets from the shift repair
    eco: 0 tie nets with several loads
    eco: 0 ports with no buffer:
    eco: 247 new or resized cells, 497 nets to route again

It made 3 resizes and 18 buffers for slew and capacitance, 2 resizes and
4 pin swaps for setup, and 209 hold buffers; the route of the 497 nets
ended with no marker. On its own extraction of the result:

- setup -8.7 ps at SS (TNS -12.7 ps) on two endpoints in
  ``u_equalizer/u_isi`` (``_40999_`` and ``_41000_``), from
  ``u_equalizer/u_ctrl/job_index[0]`` through the 60- and 57-load select
  buffers ``place11781`` and ``place11780``. The stage's setup repair had
  estimated +7.5 ps, since it timed its new wires without parasitics.
- hold +22.5 ps at SS and +8.7 ps at FF.
- one pin over its slew limit: 325.7 ps against 320 ps at SS on
  ``u_smp_ram1/u_clock_gate.u_icg/CLK``. The four macro clock gates at
  the top edge hang on one tree net, ``clknet_3_1_0_clk_regs``, driven by
  ``clkbuf_3_1_0_clk_regs`` (BUFx12f, LVT) from 140 um away, with 13 leaf
  buffers and 46.4 fF of wire.

Threshold swaps (eco-vt)
========================

Diagnosis: both misses are a few picoseconds of drive on cells whose
wires are final. In the kit's LEF, an RVT, LVT and SLVT cell of one
function and drive have the same outline, pins and routing-layer
obstructions, so a change of threshold keeps every wire and access
point. The new stage ``flow/scripts/eco_vt.tcl`` compares those shapes
for each swap, makes the cells of each worst setup path SLVT one at a
time and keeps a swap only where the endpoint gains and hold stays at
or above 5 ps at both corners; then it gives the driver of each pin
over its slew limit the same treatment. Its list
(``build/flow/reports/7_eco_vt_swaps.txt``)::

    u_equalizer/u_isi/place8648 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL setup u_equalizer/u_isi/_40999_/D -8.7 -> -0.7 ps
    u_equalizer/u_isi/_26365_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL setup u_equalizer/u_isi/_40999_/D -0.7 -> 1.5 ps
    u_equalizer/u_isi/place8907 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL setup u_equalizer/u_isi/_40999_/D 1.5 -> 7.2 ps
    u_equalizer/u_isi/_26186_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_SL setup u_equalizer/u_isi/_41000_/D -4.1 -> 6.0 ps
    clkbuf_3_1_0_clk_regs BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL slew u_smp_ram1/u_clock_gate.u_icg/CLK 5.7 ps over

==========================  ==========  ==========
figure (flow extraction)    before      after
==========================  ==========  ==========
setup WNS at SS             -8.7 ps     +6.0 ps
setup TNS at SS             -12.7 ps    0
hold WNS at SS / FF         +22.5 /     +22.5 /
                            +8.7 ps     +8.7 ps
pins over slew limit        1           0
SLVT share                  22.0%       22.0%
==========================  ==========  ==========

The finish stage re-extracted the final database and read the same
figures: setup +6.0 ps at SS and +343.8 ps at FF, hold +22.5 ps (SS) and
+8.7 ps (FF), 121,529 placed cells, 16,172 um2 of cells, 52.1%
utilization, SLVT 22.0%.

Left for a later pass: the tree stage hangs the macro clock gates on a
level-3 tree net; a buffer of their own would give the slew margin
without the SLVT clock buffer. The repair stage's setup estimate should
include the parasitics of the nets it changes. The stage has no
bad-input test of its own; its one guard, the comparison of routed
shapes, has not been seen to refuse a pair.

S6: the whole sign-off on R4's final database
=============================================

S6 ran ``signoff run signoff/cortes_teq.toml -j 4 --record`` on the
content of commit d651cb8 in the clean clone, with no pending row, and
took 60 minutes. Its last line::

    SIGNOFF PASS cortes_teq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` is not applicable only because a clean clone has no lock to
compare with. Main items (``build/signoff/cortes_teq/report.json``):

==========================  ==============================================
item                        figure
==========================  ==============================================
setup, func, SS / TT / FF   +6.0 / +288.5 / +405.0 ps
hold, func, SS / TT / FF    +22.5 / +19.2 / +8.7 ps
setup, shift, SS            +4,790.5 ps
hold, shift, SS / TT / FF   +22.5 / +19.2 / +8.7 ps
slew, worst pin             319.5 ps at SS against 320 ps, on
                            ``u_smp_ram1/u_clock_gate.u_icg/CLK``;
                            0 pins over at any corner
capacitance, worst pin      19.4 fF against 23.04 fF
clk port registers          49.1 to 52.0 ps from the mean (at most 58.8)
clock slew (TT)             43.7 ps against 60 ps
power                       44.7 mW (macros by their stated figures:
                            an estimate)
IR drop                     1.58% VDD, 1.32% VSS against 2.4% (an
                            estimate, from the macro power)
wire                        716,580 um
drc                         pass on 98 of 486 windows; 181,975 markers
                            in 17 stock rules, not judged
mutants                     28 of 30, and 14 of 20 in control logic
==========================  ==============================================

The clock slew at ``u_smp_ram1``'s clock gate meets its limit by
0.5 ps: the SLVT driver is a thin fix, and the tree change named above
is what gives it margin.

The project's own checks then ran on the same database:
``check-final`` passed all 10 items (utilization 52.1% routed, SLVT
22.0%, 12 macros with their pin edges to their logic, pins on their
edges, four M7 bands holding 35.1% of the tracks and clear of the
block, 32 chains of 410 to 411 flops), and ``make dft`` ran the scan
shift, BIST and four-state reset simulations on the final netlist
(scan shift PASS: 32 of 32 chains flushed,
13,121 flops, lengths 410 to 411; four-state PASS; BIST of all 12
macros over APB: BIST_FAIL 000 after 2,593 cycles, 0 APB errors).
