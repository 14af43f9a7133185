=================================================
Runs S3 and S4: the whole sign-off on R1's layout
=================================================

:database: ``8_final.odb`` and ``8_final.gds`` of run R1 (RTL cf31160),
           judged from a copy (``-D final=build/r1-final``)
:command: ``signoff run signoff/cortes_teq.toml -j N -D final=build/r1-final --record``
:modes: func and shift, each at SS, TT and FF

S3 ran at commit 56fc976 with ``-j 6``. It was stopped in its last
checks (the routing rule check's later strips, the VSS drop and the
record), once every other check had given its result, so that S4 could
start with the pending rows that S3 showed. S4 ran at commit 36a1035
with ``-j 10``. Between the two, the shift mode gained the hold false
path into the macros (``constraints/cortes_teq_shift_macros.sdc``, see
``r2-repair-on-routed-wires.rst``), and the pending rows followed S3.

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

Worst slack in S3, from its reports (``timing/MODE/CORNER``):

=====  ======  ==========  =========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  =========
func   SS      +24.0       -13.1
func   TT      +297.2      -2.8
func   FF      +360.6      -2.6
shift  SS      +4,744.0    -174.2
shift  TT      +4,791.9    -159.5
shift  FF      +4,821.9    -152.7
=====  ======  ==========  =========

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
  sizes; a marker counts only if it shows at all three. At 17 um tiles
  the first two strips held 60 Lef58EolKeepOut, 14 metal spacing, 4
  corner spacing, 3 minimum width and 2 end-of-line markers, on M2 and
  M3 (and a few on M4), away from the tile edges. The router ended with
  no marker of its own. Its checker (``drt::check_drc``), run on
  ``7_route.odb`` itself over a 25 x 5 um box of the lanes (x 5 to 30,
  y 95 to 100 um), reads 3 minimum-width and 3 Lef58EolKeepOut markers
  on M3, each a few nanometres long at a wire's end; the final database
  reads the same six, so fill and the finish stage add none. So at least
  part of the markers are in the routed database and escaped the
  router's own count; the sign-off's markers in that box (on M2, where
  it reads the wires anew) are not among the six, so part may come from
  the wires' second reading. Not yet resolved.

S4
==

S4_RESULTS
