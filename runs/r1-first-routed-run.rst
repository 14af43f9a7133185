.. ----------------------------------------------------------------------
.. r1-first-routed-run.rst
.. First routed run of the full-size design
.. ----------------------------------------------------------------------

=======================================
Run R1: first routed run of the design
=======================================

Run R1 is the first run of the stamped stages past placement, by
``make finish`` at commit 57f4763 and later (the routing stages were
split into ``grt`` and ``route`` at that commit, and no script that R1
read changed after it). The placement is that of CI run C4, rebuilt
in ``build/flow`` because the functional SDC had changed since the
stage last ran there. The tree and global route ran at 6 threads, the
detailed route at 8.

Detailed route out of memory (R0)
---------------------------------

A first detailed route, on the P6 database in ``build/route``, was
killed by the kernel at half of its first iteration. It held 36.5 GB
and shared the machine's 48 GB with the placement and gate-level
simulation runs beside it. The router of R1 ran alone and peaked at
45.9 GB in its second iteration. ``make route`` therefore needs about
45 GB of memory, and a machine with less needs swap space.

Clock trees
-----------

The tree stage is that of P5 and P6. Its results on placement
parasitics are listed below.

====================================  ==============  ==============
figure                                slow            fast
====================================  ==============  ==============
setup WNS / TNS (ps)                  +10.5 / 0       +345.5 / 0
hold WNS (ps), func / shift           +16.1 / +16.8   +14.8 / +15.0
clk latency, registers to macros      162 to 491      -
clk port registers from the mean      -44.8 / +28.9   -25.7 / +37.3
pclk port registers from the mean     -13.2 / +25.7   -12.3 / +20.6
====================================  ==============  ==============

Hold repair added 2,016 functional hold buffers (1,852 and 164 in two
rounds) and the shift step 164 more. The stage left 120,447 placed
cells, 47.7% utilization and 22.2% SLVT.

Global route
------------

Global route reached zero overflow. Before repair, 227 endpoints missed
setup by up to 82.5 ps, against 47.2 ps in P6 from the P4 placement.
The worst paths run from the equalizer controller's ``load_half`` into
the ISI unit's ``z_state`` registers. Their launch clock arrives 66 ps
after the capture clock, and the select fans out to 54 and 47 loads
over buffers whose wires take up to 151 ps. Repair on the global
routes sized 154 cells and added 19 buffers, and closed setup.

====================================  ===============  ===============
figure                                global route     after repair
====================================  ===============  ===============
setup WNS / TNS, slow (ps)            -82.5 / -8,547   +3.6 / 0
hold WNS, slow / fast (ps)            -11.0 / -14.9    +13.3 / +10.1
placed cells                          120,447          120,602
utilization                           47.7%            47.8%
overflow                              0                0
====================================  ===============  ===============

Detailed route
--------------

The route stage took 3 hours 8 minutes at 8 threads: 8.5 minutes of pin
access, 2 hours 52 minutes of routing, then extraction and reports. The router's markers by iteration are listed below. Most
markers of the first iteration were end-of-line keep-out and spacing on
M2 at the cells' pins (13,581 eolKeepOut and 2,515 EOL of 41,441), and
the third iteration cleared them.

=========  ==========  ==============
iteration  markers     time (min)
=========  ==========  ==============
0          41,441      53
1          5,793       56
2          3,840       38
3          116         22
4          4           2
5          0           0.1
=========  ==========  ==============

The routed block has 720.6 mm of signal wire (M2 185.2, M3 252.5,
M4 154.3, M5 50.7, M6 77.3 and M7 0.7 mm) and 1,311,388 vias.
``check_antennas`` found no violation, which is expected since the
technology LEF has no antenna rules. The stage's own extraction gave
the timing below.

====================================  ===============  ===============
figure                                slow             fast
====================================  ===============  ===============
setup WNS / TNS (ps)                  +0.6 / 0         +360.6 / 0
hold WNS / TNS (ps)                   +17.3 / 0        -1.2 / -1.2
====================================  ===============  ===============

Setup lost 3.0 ps from the global routes. The one hold miss is the APB
input ``pwdata[15]`` into ``u_apb/wdata_q[15]`` at the fast corner. The
port has no outside hold margin (minimum input delay 0 at the mean
arrival), the pin drives the register through one BUFx12f over a long
wire, and the register's clock arrives 47 ps after the mean. A hold
buffer on that input will close it by the scripted ECO on the routed
database, which was not run in this record.

Finish
------

The finish stage took 894 s. Its first attempt stopped at once in fill
(``DPL-0050 No fillers found for SLVTN``), because the filler list held
only the RVT cells and each threshold's implant needs fill of its own
flavour. With the fill of all three thresholds it placed 878,981 fill
cells in every free site. Both supply nets are in one piece
(``PSM-0040``), every net is routed, and the GDS of 240 MB was streamed
from the final DEF with the platform's layer map. The macros stay
empty cells in the GDS, since the platform has no layout for them.

Own checks on the final database
--------------------------------

The project's own checks ran on ``8_final.odb`` and its netlist. Their
results are listed below.

==========================  ================================================
check                       result
==========================  ================================================
utilization                 47.8% of the first outline, against 52%: a miss
                            until the derived outline is built
SLVT share                  26,832 of 120,602 cells (22.2%), limit 28%
macros, orientation         12 macros, every pin edge facing its logic
keepouts, pins              2 um halos clear; interfaces on their edges
M7 bands                    4 bands, 1,541 of 4,387 tracks (35.1%)
M7 clear                    no signal wire, strap or via on M7 in the bands
layers                      no signal shape off M1 to M7
scan chains                 32 chains of 410 to 411 flops, one lockup latch
scan shift (netlist)        a pattern flushed through every chain: PASS
four-state reset            no control output X or Z, RTL and netlist: PASS
memory BIST (netlist)       BIST_FAIL = 0 over APB, and a stuck bit planted
                            in u_par1_ram is found: PASS
==========================  ================================================

The floorplan check first failed on the routed database in two ways: it
counted fill in utilization (96.4%) and in the SLVT share, and the wire
iterator that it used is not in OpenROAD's Python interface. Fill is now
left out, and routed wires are read with the wire decoder. The bad-input
test of the check (``make check-floorplan-test``) breaks a placed
database only, so the routed-wire path of the band check has not yet
been seen to fail on a band intrusion.

Sign-off on the final database (S1, S2)
---------------------------------------

Parts of the sign-off ran on the final database of R1 with ``--only``
(S1: layout and timing checks, S2: drc and lvs). They had not all
finished when this record was written, and the whole run in both modes
has not been made. What they showed is listed below.

=====================  =============================================================
check                  result
=====================  =============================================================
placement              pass (4 of 4)
antenna                pass (the kit has no antenna rules)
lvs                    pass; the macros are black boxes taken as their LEF pins
setup, func            +24.0 ps at SS, +360.6 ps at FF, +297.2 ps at TT
hold, func             -13.1 ps at SS, -2.6 ps at FF and -2.8 ps at TT, from
                       scan_in to SI pins (one endpoint at each corner)
hold, shift            -174.2 ps at SS and -159.5 ps at TT, pclk registers to
                       macro data inputs (5 endpoints)
max slew               44 misses at SS, worst 774 ps against 320 ps
shift at FF, routing,  not finished
drc, corners,
parasitics, clocks,
grid, macros
=====================  =============================================================

Three classes of miss stand out. First, the functional hold misses start
at ``scan_in`` and end on the SI pin of each chain's first flop. The
sign-off times SI in the functional mode, while the flow's SDC note
takes scan_in to reach no timed pin there, so no hold repair reached
these inputs, and the port's minimum input delay of 0 at the mean
arrival leaves nothing to spare. Second, in the shift mode clk and pclk
are timed together at 10 ns, and the pclk registers that hold the APB
write data reach the macro data inputs on clk, whose macro clocks arrive
about 100 ps later. Third, the reset synchronizers' D and set pins hang
on one tie net across the die with a 774 ps slew, since tie nets get no
repair. The slew misses in the lanes (up to 385 ps) are on nets that the
global-route repair left, and the route stage read the same kind of
figure only at the slow corner.

Each class has a fix in the flow or the constraints, to be made with its
reason in the next run: hold repair with the scan inputs timed (or a
written false path in the functional mode, proved by the case analysis
of ``scan_en``), a shift-mode treatment of the functional crossings
between clk and pclk, separate tie cells at the synchronizers, and the
ECO stage on the routed database for what is left.

Later findings
--------------

The diagnosis of the second class above was wrong in its cause. The
macros' clocks arrive about 250 ps after the pclk registers, not 100 ps,
and the flow did not see these paths at all: its shift session held
``test_mode`` at 1, and OpenSTA passes no clock edge through a clock gate
whose SE pin is held at 1, so every register and macro behind a gate was
untimed there. Run R2 (``r2-repair-on-routed-wires.rst``) gives the
figures and the treatment. The whole sign-off runs on this database are
recorded in ``s3-s5-whole-signoff.rst``.
