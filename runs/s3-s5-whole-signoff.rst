========================================================
Runs S3 to S5: the whole sign-off on R1's layout
========================================================

:database: ``8_final.odb`` and ``8_final.gds`` of run R1 (RTL cf31160),
           judged from a copy (``-D final=build/r1-final``)
:command: ``signoff run signoff/cortes_teq.toml -j N -D final=build/r1-final --record``
:modes: func and shift, each at SS, TT and FF

S3 ran with ``-j 6`` on a working tree after commit 991c3d6, whose
changes for the sign-off (the committed bump feed points, the ``final``
entry of [vars] and pending rows without the record row) were
committed in 56fc976 and 36a1035. It was stopped in its last
checks (the routing rule check's later strips, the VSS drop and the
record), once every other check had given its result, so that S4 could
start with the pending rows that S3 showed. S4 ran on the content of
commit 36a1035 with ``-j 10``. Between the two, the shift mode gained
the hold false path into the macros
(``constraints/cortes_teq_shift_macros.sdc``, see
``r2-repair-on-routed-wires.rst``), and the pending rows followed S3.
S4 failed on one stale pending row, and S5 ran on the content of commit
d40e8c1 (``-j 12``), with that row removed and nothing else changed.

S3: the tool's lines
====================

The lines below are copied from S3's output, with the pending reasons,
most notes and the mutants' survivor notes cut, and the three shift
slew lines, which equal the func ones, joined::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  design       14 of 14 items passed, 111 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 572 s
    FAIL  grid         7 of 8 items passed, 807 s
            fail pending/*: nothing fails under the pending row cortes_teq:grid: remove the row
    PASS  lvs          7 of 7 items passed, 831 s
    PASS  gatesim      24 of 24 items passed, 1499 s
    PASS  crossings    17 of 17 items passed, 1642 s
    PASS  placement    4 of 4 items passed, 2714 s
    FAIL  drc          3 of 4 items passed, 3116 s
            fail pending/*: nothing fails under the pending row cortes_teq:drc: remove the row
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 202129 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 3191 s
    PASS  mutants      2 of 2 items passed, 3272 s
    OPEN  electrical   6 of 13 items passed, 6548 s
            fail slew/func/SS: 43 pins over; worst u_rst_core_apb_sync.u_stage1/D 0.7741 ns (at most 0.32)
            fail slew/func/TT: 61 pins over; worst u_rst_core_apb_sync.u_stage1/D 0.7763 ns (at most 0.32)
            fail slew/func/FF: 71 pins over; worst u_rst_core_apb_sync.u_stage1/D 0.78 ns (at most 0.32)
            fail slew/shift/SS, TT, FF: as in func
            fail port_buffers: 15 ports meet logic with no buffer or pad between: dec_valid, irq, pready, presetn, pwdata[20] and 10 more
    FAIL  parasitics   3 of 4 items passed, 6550 s
            fail pending/*: nothing fails under the pending row cortes_teq:parasitics: remove the row
    FAIL  corners      11 of 12 items passed, 6559 s
            fail pending/*: nothing fails under the pending row cortes_teq:corners: remove the row
    OPEN  slack        33 of 39 items passed, 6559 s
            fail hold/func/SS: -0.013139 ns (at least 0), scan_in[24] to u_decoder/sys_word[9]$_DFFE_PP_/SI; 1 of 27444 endpoints miss
            fail hold/func/TT: -0.002822 ns (at least 0), scan_in[24] to u_decoder/sys_word[9]$_DFFE_PP_/SI; 1 of 27444 endpoints miss
            fail hold/func/FF: -0.002552 ns (at least 0), scan_in[29] to u_decoder/u_writeback/next_word[100]$_DFFE_PP_/SI; 1 of 27444 endpoints miss
            fail hold/shift/SS: -0.17421 ns (at least 0), u_apb/access_wdata[25]$_DFFE_PP_/QN to u_ilv_ram/u_macro/wd_in[25]; 134 of 27446 endpoints miss, by 19.93 ns in all
            fail hold/shift/TT: -0.15953 ns (at least 0), u_apb/access_wdata[25]$_DFFE_PP_/QN to u_ilv_ram/u_macro/wd_in[25]; 151 of 27446 endpoints miss, by 19.16 ns in all
            fail hold/shift/FF: -0.15269 ns (at least 0), u_apb/access_wdata[25]$_DFFE_PP_/QN to u_ilv_ram/u_macro/wd_in[25]; 193 of 27446 endpoints miss, by 20.01 ns in all
    FAIL  power        4 of 5 items passed, 6803 s
            fail pending/*: nothing fails under the pending row cortes_teq:power: remove the row
    PASS  exceptions   3 of 3 items passed, 7630 s
    FAIL  clocks       16 of 17 items passed, 7630 s
            fail pending/*: nothing fails under the pending row cortes_teq:clocks: remove the row
    PASS  constrained  19 of 19 items passed, 7631 s
    PASS  sdc          21 of 21 items passed, 7631 s
    PASS  macros       19 of 19 items passed, 7859 s

S3's times include 35 minutes in which the run was stopped, while the
detailed route of run R2 held the machine's memory.

Worst slack, from S4's figures (``report.json``); S3 read the same
database under the same functional constraints:

=====  ======  ==========  =========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  =========
func   SS      +0.6        -13.1
func   TT      +260.6      -2.8
func   FF      +360.6      -2.6
shift  SS      +4,744.0    -13.1 (S3: -174.2)
shift  TT      +4,791.9    -2.8 (S3: -159.5)
shift  FF      +4,821.9    -2.6 (S3: -152.7)
=====  ======  ==========  =========

The worst setup path at SS is a crossing bounded by ``set_max_delay``:
``u_apb/access_macro[2]`` (pclk) to ``u_ext_ram1``'s inputs (clk), through a
hold cell of the tree stage, at +0.6 ps. The worst register-to-register
path in the clk group meets by +24.0 ps. S1 gave that one as the
worst, since the report lists the path groups one after another.

The VDD drop was 1.81% (12.6 mV worst, 1.47 mV average) against 2.4%;
the VSS analysis had not run when S3 was stopped.

Diagnosis of each class
=======================

Hold at the scan inputs (func)
  One endpoint a corner, on the SI pin of a chain's first flop, fed
  straight from ``scan_in`` with no cell between. The sign-off sets the
  input budget against ``u_decoder/u_forward/best_p1[9]``, the register
  nearest the mean arrival at SS alone (285.7 ps). The flow's sessions
  load SS and FF together and name a register at 320.2 ps at SS, so the
  flow read +21.3 ps on the same path, with the same capture clock
  (346.5 ps). The repair stage covers it (``ECO_SCAN_EARLY``).

Hold into the macros (shift)
  pclk registers (``u_apb/access_wdata``) to the macros' data inputs,
  whose clocks sit behind the memory clock gates about 250 ps later.
  The flow had never timed them: see ``r2-repair-on-routed-wires.rst``.
  A hold miss there only changes what a macro stores while the chains
  shift, so the shift mode takes a hold false path with that reason.

Slew
  The three reset synchronizers' D, SETN and RESETN pins hang on one
  TIEHI net of 102 pins that crosses the die (774 ps). The flow never
  split tie nets; six more tie nets have 10 to 70 loads. The lanes'
  misses (up to 385 ps) sit on nets that the global-route repair left
  within its margin, and that grew on the routed wires.

Port buffers
  The place stage removes synthesis buffers and adds none at the ports,
  so 15 ports meet logic directly. ``buffer_ports`` belongs in the place
  stage of the next pass.

Routing rules
  The sign-off checks the routed wires again with the router's own
  checker, from a fresh copy of the wires, in strips and at three tile
  sizes; a marker counts only if it shows at every size. At 17 um tiles
  S3's first two strips held 60 Lef58EolKeepOut, 14 metal spacing, 4
  corner spacing, 3 minimum width and 2 end-of-line markers, mostly on
  M2 and M3, which S3's pending row took as real. S4 ran the check to
  its end: none of them showed again at 21.3 um, and the check passed.
  The router's checker run directly on ``7_route.odb`` over a lanes box
  (x 5 to 30, y 95 to 100 um) reads six markers on M3 that the sign-off
  does not confirm; the sign-off reads the wires anew because that
  checker misreads paths that go on through a via. Not pursued further.

S4: the tool's lines
====================

S4 ran for 90 minutes. Its lines, with the pending reasons and most
notes cut::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  structure    7 of 7 items passed, 100 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 131 s
    PASS  bench        16 of 16 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 273 s
    PASS  crossings    17 of 17 items passed, 279 s
    PASS  equiv        6 of 6 items passed, 375 s
    PASS  grid         7 of 7 items passed, 490 s
    PASS  placement    4 of 4 items passed, 691 s
    PASS  gatesim      24 of 24 items passed, 790 s
    PASS  mutants      2 of 2 items passed, 948 s
    PASS  lvs          7 of 7 items passed, 1199 s
    PASS  drc          3 of 3 items passed, 1756 s
    PASS  rtl          7 of 7 items passed, 2256 s
    PASS  power        4 of 4 items passed, 2589 s
    OPEN  electrical   6 of 13 items passed, 2832 s
    PASS  parasitics   3 of 3 items passed, 2832 s
    OPEN  slack        33 of 39 items passed, 2835 s
            fail hold/func/SS: -0.013139 ns (at least 0), scan_in[24] to u_decoder/sys_word[9]$_DFFE_PP_/SI; 1 of 27444 endpoints miss
            fail hold/shift/SS: -0.013139 ns (at least 0), scan_in[24] to u_decoder/sys_word[9]$_DFFE_PP_/SI; 1 of 27446 endpoints miss
            (TT and FF as in S3, in both modes)
    PASS  corners      11 of 11 items passed, 2836 s
    PASS  ir           2 of 2 items passed, 4075 s
    PASS  constrained  19 of 19 items passed, 4582 s
    PASS  clocks       16 of 16 items passed, 4582 s
    PASS  exceptions   3 of 3 items passed, 4583 s
    PASS  sdc          21 of 21 items passed, 4583 s
    PASS  macros       19 of 19 items passed, 4587 s
    FAIL  routing      6 of 7 items passed, 5405 s
            fail pending/*: nothing fails under the pending row cortes_teq:routing: remove the row
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cortes_teq (not signed off): 26 passed; failed: routing; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record

The routing check passed: none of the markers at 17 um tiles showed
again at 21.3 um, so each lay where a tile's edge parted a wire from
its via, and the 13.1 um pass was not needed. The pending row written from S3's first strips was
therefore stale, and S4's verdict is FAIL for that row alone. With the
shift mode's hold false path into the macros, shift hold now misses
only on the scan inputs, as func does.

Main figures of S4: power 44.6 mW at the workload's steady state
(macros 23.2 mW by their stated figures, an estimate), IR drop 1.81% on
VDD and 1.55% on VSS against 2.4%, 720.6 mm of wire and 1,311,388 vias,
cell area 15,953 um2, utilization 47.8%, clock skew 81 ps, port skew
37 ps, clock slew 34.6 ps.

S5
==

S5 ran on the content of commit d40e8c1 and took 122 minutes. Every
check gave the result that it gave in S4 (routing passes, now with no
pending row), and its last line is::

    SIGNOFF OPEN cortes_teq (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record

The figures in ``runs/signoff.csv`` are S5's; they equal S4's.
