.. ----------------------------------------------------------------------
.. integration.rst
.. cortes-teq notes for chip integration
.. ----------------------------------------------------------------------

==============================
cortes-teq integration notes
==============================

1 Block
=======

cortes-teq is one hard block, ``cortes_teq``, of 280.8 x 187.2 um in
ASAP7. It is not signed off yet (``README.md`` lists what is open). The
figures below come from the placed database unless a run is named; the
routed database of run R1 and its whole sign-off (S3, S4) are recorded
in ``runs/``. ``make views`` writes the views for integration (section
8). The ports are given in ``doc/interface.rst``, and the floorplan,
grid and bumps in ``doc/floorplan.rst``.

2 Clocks and resets
===================

``clk`` (850 MHz) and ``pclk`` (100 MHz) are asynchronous to each other.
Every crossing inside the block is synchronized, and the top needs no
relation between them. In scan shift both run at 10 ns from one tester
clock. ``rst_n`` and ``presetn`` are asserted asynchronously and released
inside the block through two-flop synchronizers. Either reset can be
asserted alone, with the outcomes of ``doc/interface.rst`` section 7.

3 Port budgets
==============

The budgets are counted from the mean clock arrival at the block's port
registers. They are listed below for the functional mode, with their
drivers and loads.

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
and in shift mode both at 1. In shift the macros take no hold check from
the APB registers (``constraints/cortes_teq_shift_macros.sdc``): what a
macro stores while the chains shift is discarded, and no test may read
memory written in shift. Memory BIST runs in the functional mode. ``scan_out`` carries each chain's last
functional register in the functional mode. ``dec_ready`` is registered
at the port, so the decoded stream carries at most one word every two
cycles (``doc/interface.rst`` section 3).

4 M7 bands
==========

The top's sample fabric may use the four full-height bands below. The
block puts no signal, strap or via on M7 inside them. Outside them the
block uses M7 for signals and dense power straps.

=======  ===================
band     x range (um)
=======  ===================
1        0.000 to 21.312
2        108.992 to 149.504
3        223.296 to 247.040
4        267.776 to 280.800
=======  ===================

The bands hold 1,541 of the die's 4,387 M7 tracks (35.1%).

The derived outline of 269.244 x 179.496 um (``doc/specification.rst``
section 11.1), which the committed flow builds (run R4, not yet
routed), moves the bands to 0.000-20.608, 105.088-144.192,
214.592-236.928 and 256.896-269.244 um, 1,475 of 4,206 tracks (35.1%,
floorplan check F4).

5 Power
=======

The block's grid reaches M9, with full interleaved VDD and VSS meshes on
M8 and M9 out to the die edge. It is fed from the package bumps directly
above it: VDD and VSS alternate on a 50 um array with a VDD bump at the
lower-left corner, and the north 37.2 um has no bump row. The
specification's static drop limit is 3% per rail at 1.25 times the peak
workload, so 2.4% at the workload's own power. This limit is the
block's whole share, because the block is fed from its own bumps with no
top-level grid between them. The estimate on the floorplan does not meet
it yet (``doc/floorplan.rst`` section 7).

6 Test
======

Scan has 32 chains of at most 411 flops, from ``scan_in[i]`` to
``scan_out[i]``, with one DLLx1 lockup latch where a chain passes
between pclk and clk flops. The six reset-synchronizer flops are outside the
chains. The memory BIST of all 12 macros is started and read over APB
(``BIST_START``, ``STATUS``, ``BIST_FAIL``).

7 Models
========

The SRAM macros have typical-corner models only, so their paths carry a
10% derate, and every timing and power figure that rests on them is an
estimate.

8 Views
=======

``make views`` writes the hand-off views of the final database to
``build/flow/views`` (``flow/scripts/views.tcl``):

===============================  ==============================================
file                             content
===============================  ==============================================
``cortes_teq.lef``               abstract: pins, and one obstruction a layer,
                                 except M7, which is obstructed only between
                                 the four bands (section 4)
``cortes_teq_SS.lib``, ``_TT``,  timing models at each corner, each written in
``_FF``                          a session with only its corner loaded, with
                                 ideal input drivers, so that the top's drivers
                                 are counted once
``cortes_teq.gds``               the layout (the SRAM macros are empty cells)
``cortes_teq.v``                 the final netlist
``cortes_teq.spef``              the extracted parasitics
``cortes_teq.sdc``, ``_shift``   the block's constraints in both modes; they
                                 source the sign-off's ``sdc.tcl`` for the
                                 mean clock arrival
===============================  ==============================================

The timing models carry the block's OCV derates and the macros' 10%
(section 7), so their macro paths are estimates. Besides setup, hold
and clock-to-output arcs, they hold combinational arcs from ``rst_n``
and ``presetn`` to ``dec_valid``, ``smp_ready``, ``irq`` and
``pready``: the timing model's path from each reset's assertion to
those outputs. The views
were first written from R1's final database, to try the script; the
views of the signed-off database come with its run.
