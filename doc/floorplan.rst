.. ----------------------------------------------------------------------
.. floorplan.rst
.. cortes-teq floorplan, power grid and bumps
.. ----------------------------------------------------------------------

====================
cortes-teq floorplan
====================

1 Outline
=========

The block is one flat level on a 3:2 die of 280.8 x 187.2 um. The core
lies 1.08 um inside the die edge on every side (278.64 x 184.95 um,
51,534 um2, 685 rows of the asap7sc7p5t site). The die width is the
only size that the scripts take (``DIE_WIDTH`` in ``flow/flow.mk``), and
the macro columns, pin ranges and M7 bands scale with it.

The outline is sized for 52% utilization (cells, taps and macros over
the core) on the routed layout, from the first placement of the full
netlist at 16 lanes. The derivation is given below.

==============================================  ===========
item                                            area (um2)
==============================================  ===========
cells after placement, scan flops included      15,193
growth to routing (tree, hold and repair, 12%)  1,823
taps and end caps (5,991 cells)                 175
macros (table 2)                                8,491
total at routing                                25,682
core at 52%                                     49,388
core as built                                   51,534
==============================================  ===========

The first synthesis gave 120,975 cells, 2.5 times the 48,000 of the
first plan, so the 223 x 149 um core sized from the planned cell count
would have stood at 72% after placement. The outline is fixed at RTL
freeze from the first routed run's cell area: 269.244 x 179.496 um
(``doc/specification.rst`` section 11.1), which the committed flow
builds (run R4: 50.1% after placement, 52.1% after global route). The
figures in the rest of this document are those of the first outline,
on which run R1 was routed.

2 Macros
========

The macros stand in five columns, each macro with its pin edge (every
pin on one vertical edge, on M4) facing the logic that it serves. A
column is stacked down from the core's top edge. Macro origins lie on
multiples of 2.16 um, which are on both the row grid and the M4 tracks,
so the pins stay on track in either orientation. The columns at the
west and east core edges stand flush with the core edge. The columns are
listed below (origin of the placed macro in um).

==========  ==================  ======  ================  ======  ==========
instance    macro               column  origin (x, y)     orient  pins face
==========  ==================  ======  ================  ======  ==========
u_smp_ram0  fakeram_256x64      A       1.080, 142.560    MY      east
u_smp_ram1  fakeram_256x64      A       1.080, 99.360     MY      east
u_fwd_ram   fakeram_256x128     B       112.536, 101.520  R0      west
u_sys_ram   fakeram_256x64      B       112.536, 58.320   R0      west
u_apr_ram   fakeram_256x128     C       129.276, 101.520  MY      east
u_par1_ram  fakeram_256x64      C       129.276, 58.320   MY      east
u_ilv_ram   fakeram_256x128     D       226.800, 101.520  MY      east
u_par2_ram  fakeram_256x64      D       226.800, 58.320   R0      west
u_ext_ram0  fakeregfile_128x64  E       271.296, 151.200  R0      west
u_ext_ram1  fakeregfile_128x64  E       271.296, 116.640  R0      west
u_win_ram0  fakeregfile_32x46   E       271.296, 99.360   R0      west
u_win_ram1  fakeregfile_32x46   E       271.296, 82.080   R0      west
==========  ==================  ======  ================  ======  ==========

Column A holds the sample buffers at the west edge, facing the sample
input and the ISI unit. The equalizer (ISI unit, lanes, recursion and
demapper) fills the region between A and B. Columns B and C stand back
to back at 40% of the core width, B facing the recursion and demapper,
C facing the decoder, which fills the region between C and D. Column D
(81% of the core width) holds the interleaver table, facing east into
the interleaver address pipeline, and parity 2 below it, facing the
decoder. Column E stands at the east core edge, with the extrinsic banks
facing the pipeline and the window memories below them.

Every macro has a halo of 2.16 um on its sides and 1.08 um above and
below, which keeps room for the hold buffers of the macro inputs at the
pin edge. Rows are cut under the macros and halos, and row pieces
shorter than 14 um are removed, since they would get no tap. Taps stand
every 25 um in each row, with end caps at both ends.

3 Pins
======

Pins are on M4 on the west and east edges and on M5 on the south edge,
at least two tracks apart. Their ranges are listed below, as fractions
of the die width on the south edge.

==============  ============================================  ======  ===================
interface       ports                                         edge    range
==============  ============================================  ======  ===================
samples         smp_valid, smp_first, smp_data, smp_ready     west    3 um to the sample
                                                                      buffers' halo
clocks, resets  clk, rst_n, pclk, presetn                     south   0.464 to 0.518
APB             paddr, psel, penable, pwrite, pwdata,         south   0.526 to 0.668
                prdata, pready, pslverr, irq
decoded bits    dec_valid, dec_first, dec_last, dec_data,     south   0.677 to 0.784
                dec_ready
test            scan_en, test_mode, scan_in, scan_out         east    3 um to column E's
                                                                      halo
==============  ============================================  ======  ===================

4 M7 bands
==========

The modem's sample fabric crosses the block on M7, and the top reserves
a third of the M7 tracks. The die holds 4,387 vertical M7 tracks (pitch
64 nm), so the bands must hold at least 1,463. Each band runs the full
height of the die over a macro column, where the block needs no M7, and
carries an M7 routing obstruction, so no signal, strap or via lands in
it. The bands reach 3.496 um beyond their columns, the least step that
gives a third of the tracks with a 2% margin, and run out to the die
edge at the west and east columns. The bands are listed below.

=======  ===================  ======
columns  x range (um)         tracks
=======  ===================  ======
A        0.000 to 21.312      333
B, C     108.992 to 149.504   633
D        223.296 to 247.040   371
E        267.776 to 280.800   204
total                         1,541
=======  ===================  ======

The bands hold 1,541 of the 4,387 tracks (35.1%).

5 Power grid
============

The grid is built from the package bumps (section 6) down to the cell
rails. Its layers are listed below. M5 and M6 cover the core and the
macros, M7 stops at the bands, and M8 and M9 cover the whole die out to
its edge, so M8 and M9 cross the bands joined only by V8.

=====  =========  =====  =======  =====  =================================
layer  direction  width  spacing  pitch  extent and connections
=====  =========  =====  =======  =====  =================================
M1     rails      0.018  -        0.54   rows, to M2
M2     rails      0.018  -        0.54   rows, to M5
M5     vertical   0.120  0.072    2.16   core, to M6
M5     vertical   0.216  0.096    2.16   macros and halos, to their M4
                                         supply pins and to M6
M6     horiz.     0.288  0.096    4.32   core, to M7 (cut pitch 0.078)
M7     vertical   0.544  0.416    5.12   core outside the bands, to M8
M8     horiz.     2.000  1.000    6.00   die, to M9 (cut pitch 0.114)
M9     vertical   3.000  1.000    8.00   die
=====  =========  =====  =======  =====  =================================

Widths, spacings and pitches are in um, and each pitch holds one VDD and
one VSS strap. M8 is at its maximum width and least spacing. M9 at an
8 um pitch puts two straps of each net under every 16 um pad; wider and
fewer M9 straps dropped more in the estimate of section 7, because each
pad then feeds fewer points. The cut pitches keep the V6 and V8 arrays
to the deck's spacing. No strap is removed or narrowed after this stage.

6 Bumps and feed points
=======================

VDD and VSS bumps alternate on a 50 um array, with a VDD bump at the
die's lower-left corner, so same-rail bumps stand 70.7 um apart
diagonally. The die holds 24 bumps (12 of each net) in four rows at
y = 0, 50, 100 and 150 um, and the north 37.2 um has no bump row. Each
pad is 16 um across. It feeds every M9 strap of its net whose centre
lies under the on-die part of the pad, with one feed point on each strap
at the bump's centre line (moved in by half a strap width where that
line is the die edge). This gives 22 feed points on each net.

``flow/scripts/bumps.py`` generates the bump map and the feed points from
the power-grid database into ``build/flow/power_sources.toml`` (the
sign-off's ``[power]`` sources), ``build/flow/power_sources_VDD.vsrc``
and ``power_sources_VSS.vsrc`` (the voltage sources of OpenROAD's
``analyze_power_grid``) and ``build/flow/bump_map.txt``.

7 IR estimate
=============

``make ir-estimate`` runs ``flow/scripts/ir_estimate.tcl`` on the power
grid database. It places the cells without timing, so that their
current lies as the logic will, and solves the static drop of each net
from the feed points of section 6. The power is the planned peak
workload, 75 mW of logic (the top of the 65 to 75 mW estimate) spread
over the cells by area, plus the specification's count for each macro
(1.8 mW single-port, 0.9 mW two-port, 18 mW in all), 93 mW in total.
The supply is 0.7 V, the typical corner at which sign-off takes power.
M8 and M9 are given the extraction rules' resistance (0.34 and
0.36 ohm a square), since the platform gives them none. The figures
rest on the typical-only SRAM models and the planned power, and are
estimates.

The estimate's session loads no design Liberty. With the timing views
loaded, ``analyze_power_grid`` adds its own vectorless power to each
value that the script sets, and the first estimate read 41% at a tie
cell with 102 loads (9.3 mW of its own) and 3.0% on average. The drop
at the cell and macro supply pins on the placed P4 database (run I1) is
listed below, against the specification's 2.4% at the workload's
power.

=====  ===============  ===============  ===============
net    worst            99th percentile  average
=====  ===============  ===============  ===============
VDD    9.6 mV (1.37%)   6.3 mV (0.90%)   4.0 mV (0.57%)
VSS    8.0 mV (1.15%)   6.8 mV (0.97%)   4.2 mV (0.60%)
=====  ===============  ===============  ===============

The worst points are the supply pins of the two window register files
in the band at the east edge. M7 stops at the bands, so their current
crosses the band on M6 from the M7 straps about 11 um to the west, and
M6 holds 44 to 48% of the drop there. Elsewhere the M8 and M9 mesh holds
86 to 88% of it, and the stacks from M2 to M5 and the rails less than
0.5 mV. Drop is linear in power, so the limit would be reached at about
160 mW with the same spread of current. More M6 over the bands would
lower the worst points (three more pairs of straps a pitch gave 0.90% on
both nets) at the cost of three quarters of the M6 tracks there, and is
kept for the case that the sign-off's workload power needs it.

The sign-off's own static analysis on the routed database of run R1
(run S4), at the workload's 44.6 mW with the same 22 feed points a net,
reads 1.81% (12.6 mV) on VDD and 1.55% on VSS, against 2.4%. It runs
at the typical corner with the macros' stated power, so these figures
are estimates as well. The extra M6 over the bands is not needed.

8 Runs
======

The stages run from the project's root, each only when the content of
its inputs has changed. The stage times of the first full run (8
threads) are listed below.

================  =====================================  ========
target            result                                 time (s)
================  =====================================  ========
synth             build/flow/results/.../1_2_yosys.v     633
floorplan         build/flow/2_floorplan.odb             44
pdn               build/flow/3_pdn.odb                   42
bumps             build/flow/power_sources.toml          3
scan              build/flow/4_scan.odb                  29
place             build/flow/5_place.odb, 5_place.png    1,031
ir-estimate       build/flow/ir/                         469
check-floorplan   scripts/check_floorplan.py             13
================  =====================================  ========

``make check-floorplan`` holds the placed database to the targets of
this document that sign-off does not measure (utilization, SLVT share,
keep-outs, macro orientation, pin sides, M7 bands, routing layers and
scan chains), and ``make check-floorplan-test`` shows it failing on a
database with known faults.
