.. ----------------------------------------------------------------------
.. floorplan.rst
.. cortes-teq floorplan, power grid and bumps
.. ----------------------------------------------------------------------

====================
cortes-teq floorplan
====================

1 Outline
=========

The block is one flat level on a 3:2 die of 269.244 x 179.496 um (48,328
um2). The core lies 1.08 um inside the die edge on the west, east and
south sides. Its height is a whole number of 0.27 um rows, so it ends
1.296 um below the north edge. The core is 267.084 x 177.120 um (47,306
um2) and holds 656 rows of 4,946 asap7sc7p5t sites. The die width is the
only size that the scripts take (``DIE_WIDTH`` in ``flow/flow.mk``), and
the macro columns, pin ranges and M7 bands scale with it. The figures in
this document are those of run R5 (RTL commit 6b0b5d5), read from its
floorplan, grid and placement databases, wherever no other run is named.

The outline is sized for 52% utilization (cells, taps and macros over
the core) from the cell area of the first routed run, R1, after its
repair on the global routes, since detailed routing adds no cell
(``doc/specification.rst`` section 11.1). The derivation is given below.

=================================================  ==========
item                                               value
=================================================  ==========
standard cells and taps, run R1                    16,128 um2
macros (12)                                        8,491 um2
total                                              24,619 um2
core at 52%                                        47,344 um2
die width W from (W - 2.16)(2W/3 - 2.16) = 47,344  269.19 um
die width on a grid of three sites (0.162 um)      269.244 um
core as built (656 rows), run R5                   47,306 um2
utilization of R1's area in that core              52.04%
=================================================  ==========

The equation takes a margin of 1.08 um at the north edge as well. The
row grid leaves 1.296 um there, which moves the utilization by
0.06 point. The core of run R5 fills as listed below (standard cells
and taps, with the 8,491 um2 of macros in the utilization).

============  ==============  ===========
stage         cells and taps  utilization
============  ==============  ===========
placement     15,207 um2      50.1%
clock tree    16,069 um2      51.9%
global route  16,079 um2      51.9%
============  ==============  ===========

On R5's final database the floorplan check reads
52.0% (``check-final`` on R5's final database, run F6).

Every flow run before R4 used the first outline of 280.8 x 187.2 um,
with a core of 278.64 x 184.95 um (51,534 um2, 685 rows). It was sized
from the placed cell area of run P4 (15,193 um2) with 12% growth to
routing, taps and macros at 52%, and run R1 routed it at 47.8%. Its
bands held 1,541 of 4,387 M7 tracks (35.1%) and reached 3.496 um beyond
the columns. Its grid read 1.37% (VDD) and 1.15% (VSS) in the IR
estimate I1 at 93 mW, and 1.81% and 1.55% in the sign-off S4 at 44.6 mW.
``make DIE_WIDTH=280.8`` builds it again, with the feed points of commit
419cbca.

2 Macros
========

The macros stand in five columns, each macro with its pin edge (every
pin on one vertical edge, on M4) facing the logic that it serves. A
column is stacked down from the core's top edge. Macro origins lie on
the site grid in x and on multiples of 2.16 um in y, which are on both
the row grid and the M4 tracks, so the pins stay on track in either
orientation. The columns at the west and east core edges stand flush
with the core edge. The columns are listed below (lower-left corner of
the placed macro in um).

==========  ==================  ======  ================  ======  =========
instance    macro               column  origin (x, y)     orient  pins face
==========  ==================  ======  ================  ======  =========
u_smp_ram0  fakeram_256x64      A       1.080, 136.080    MY      east
u_smp_ram1  fakeram_256x64      A       1.080, 92.880     MY      east
u_fwd_ram   fakeram_256x128     B       107.892, 92.880   R0      west
u_sys_ram   fakeram_256x64      B       107.892, 49.680   R0      west
u_apr_ram   fakeram_256x128     C       124.632, 92.880   MY      east
u_par1_ram  fakeram_256x64      C       124.632, 49.680   MY      east
u_ilv_ram   fakeram_256x128     D       217.404, 92.880   MY      east
u_par2_ram  fakeram_256x64      D       217.404, 49.680   R0      west
u_ext_ram0  fakeregfile_128x64  E       259.740, 142.560  R0      west
u_ext_ram1  fakeregfile_128x64  E       259.740, 108.000  R0      west
u_win_ram0  fakeregfile_32x46   E       259.740, 90.720   R0      west
u_win_ram1  fakeregfile_32x46   E       259.740, 73.440   R0      west
==========  ==================  ======  ================  ======  =========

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
shorter than 14 um are removed, since they would get no tap. This
leaves the 656 rows in 1,616 pieces. Taps stand every 25 um in each
row, with end caps at both ends (2,223 taps and 3,232 end caps).

3 Pins
======

Pins are on M4 on the west and east edges and on M5 on the south edge,
at least two tracks (0.096 um) apart. Each interface is given a range of
its edge, and the pin placer puts its pins within it. The ranges and the
pins' centres in run R5 are listed below (um, along the edge from the
south-west corner).

==============  ====================================  =====  =========  ===============
interface       ports (pins)                          edge   range      R5 pins
==============  ====================================  =====  =========  ===============
samples         smp_valid, smp_first, smp_data,       west   3.0 to     86.748 to
                smp_ready (43)                               90.8       90.780
clocks, resets  clk, rst_n, pclk, presetn (4)         south  124.9 to   134.460 to
                                                             139.5      134.748
APB             paddr, psel, penable, pwrite,         south  141.6 to   141.660 to
                pwdata, prdata, pready, pslverr,             179.9      149.436
                irq (82)
decoded bits    dec_valid, dec_first, dec_last,       south  182.3 to   182.364 to
                dec_data, dec_ready (36)                     211.1      185.724
test            scan_en, test_mode, scan_in,          east   3.0 to     3.036 to
                scan_out (66)                                71.4       71.388
==============  ====================================  =====  =========  ===============

The sample range ends 1 um below the halo of the lower sample buffer
and the test range 1 um below the halo of the lower window memory. The
south ranges are 0.464 to 0.518, 0.526 to 0.668 and 0.677 to 0.784 of
the die width.

4 M7 bands
==========

The modem's sample fabric crosses the block on M7, and the top reserves
a third of the M7 tracks. The die is 4,206 M7 pitches (64 nm) wide, so
the bands must hold at least 1,402 tracks. Each band runs the full
height of the die over a macro column, where the block needs no M7, and
carries an M7 routing obstruction, so no signal, strap or via lands in
it. The floorplan widens the bands on both sides from 1 um beyond the
columns, in steps of one pitch, until they hold 35% of the tracks. In R5
this stopped at 2.792 um, and each edge is rounded out to a multiple of
the pitch, so the bands reach 2.804 to 2.844 um beyond their columns. At
the west and east columns they run out to the die edge. The bands are
listed below.

=======  ===================  ======
columns  x range (um)         tracks
=======  ===================  ======
A        0.000 to 20.608      322
B, C     105.088 to 144.192   611
D        214.592 to 236.928   349
E        256.896 to 269.244   193
total                         1,475
=======  ===================  ======

The bands hold 1,475 of the 4,206 tracks (35.1%). The track grid has
4,207 tracks, the first at 0.016 um, and the same 1,475 of them lie in
the bands. The floorplan check on R5's placement finds nothing of the
block on M7 in them.

5 Power grid
============

The grid is built from the package bumps (section 6) down to the cell
rails. Its layers are listed below. M5 and M6 cover the core and the
macros, M7 stops at the bands, and M8 and M9 cover the whole die out to
its edge, so M8 and M9 cross the bands joined only by V8.

=====  =========  =====  =======  =====  =================================
layer  direction  width  spacing  pitch  extent and connections
=====  =========  =====  =======  =====  =================================
M1     rails      0.018  none     0.54   rows, to M2
M2     rails      0.018  none     0.54   rows, to M5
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
8 um pitch puts two straps of each net under every 16 um pad. Wider and
fewer M9 straps dropped more in the estimate of section 7, because each
pad then feeds fewer points. The cut pitches keep the V6 and V8 arrays
to the deck's spacing. No strap is removed or narrowed after this stage.

The grid of R5 has 41 M6 straps of each net, 35 VDD and 34 VSS straps
on M7 (from x = 22.56 to 253.92 um, none in a band), 30 and 29 on M8,
and 34 and 33 on M9.

6 Bumps and feed points
=======================

VDD and VSS bumps alternate on a 50 um array, with a VDD bump at the
die's lower-left corner, so same-rail bumps stand 70.7 um apart
diagonally. The die holds 24 bumps (12 of each net) in four rows at
y = 0, 50, 100 and 150 um and six columns at x = 0 to 250 um, so no
bump centre lies in the north 29.5 um or the east 19.2 um. Each pad is 16 um
across. It feeds every M9 strap of its net whose centre lies under the
on-die part of the pad, with one feed point on each strap at the bump's
centre line (moved in by half a strap width where that line is the die
edge). The four pads on the west edge feed one strap each and the
others two, which gives 22 feed points on each net.

``flow/scripts/bumps.py`` generates the bump map and the feed points from
the power-grid database into ``build/flow/power_sources.toml`` (the
sign-off's ``[power]`` sources), ``build/flow/power_sources_VDD.vsrc``
and ``power_sources_VSS.vsrc`` (the voltage sources of OpenROAD's
``analyze_power_grid``) and ``build/flow/bump_map.txt``. The committed
``signoff/cortes_teq.power.toml`` is the file that it writes from the
grid of R5, to the byte, and ``make signoff`` fails where the two
differ.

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
0.36 ohm a square), since the platform gives them none. The session
loads no design Liberty, because with the timing views loaded
``analyze_power_grid`` adds its own vectorless power to each value that
the script sets. The figures rest on the typical-only SRAM models and
the planned power, and are estimates.

The estimate's recorded run, I1, is on the first outline (section 1).
There the worst points were the supply pins of the window register
files in the east band, whose current crosses the band on M6 from the
nearest M7 straps, and more M6 over the bands was kept in reserve. The
derived outline keeps that structure. The sign-off's own static
analysis of the release database (R5, run S11), on the same outline,
grid and feed points, read 1.58% on VDD and 1.32% on VSS at the
workload's 44.46 mW, against 2.4%, so the extra M6 is not needed (R4's,
run S6, read the same at 44.7 mW). The figures of
the release database are given in ``doc/integration.rst`` section 1.1.

8 Runs
======

The stages run from the project's root, each only when the content of
its inputs has changed. The stage times of R5, built in a clean clone
with 8 threads, are listed below.

================  =====================================  ========
target            result                                 time (s)
================  =====================================  ========
synth             build/flow/results/.../1_2_yosys.v     242
floorplan         build/flow/2_floorplan.odb             16
pdn               build/flow/3_pdn.odb                   14
scan              build/flow/4_scan.odb                  14
place             build/flow/5_place.odb, 5_place.png    413
================  =====================================  ========

``make bumps`` writes ``build/flow/power_sources.toml``,
``make ir-estimate`` writes ``build/flow/ir/``, and ``make
check-floorplan`` runs ``scripts/check_floorplan.py``. The check holds
the placed database to the targets of this document that sign-off does
not measure (utilization, SLVT share, keep-outs, macro orientation, pin
sides, M7 bands, routing layers and scan chains). On R5's placement it
passes 10 of 10 items. ``make check-floorplan-test`` shows it failing
on a database with known faults.
