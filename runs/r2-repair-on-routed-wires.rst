=====================================================
Run R2: repair on the routed wires of R1 (unfinished)
=====================================================

:database: ``7_route.odb`` and ``7_route.spef`` of run R1
:stages: ``make eco-shift``, ``make eco`` (``flow/route.mk``)
:state: the repairs ran; the detailed route of the changed nets stopped
        at DRT-1231 after 44 minutes, so no repaired database exists

Purpose
=======

Run R1's sign-off trials (S1) left three classes of miss on the routed
database: hold from ``scan_in`` to the first SI pin of each chain in the
functional mode, hold from pclk registers to the macros' inputs in the
shift mode, and slew on the reset synchronizers' tie net. R2 takes the
routed database of R1 and repairs it on its extracted wires, without a
new placement or global route, in two sessions:

1. ``flow/scripts/eco_shift.tcl``: hold in scan shift.
2. ``flow/scripts/eco.tcl``: tie cells, slew and capacitance, setup and
   hold in the functional mode, then global and detailed route of every
   net whose pins changed or whose cells moved.

Every cell of R1 is locked during the repairs, and only new and resized
cells are legalized.

Shift-mode hold: the cause
==========================

The flow's shift session (``cts_shift.tcl``) read the macro paths as
met, while the sign-off read -174.2 ps at SS. The shift constraints hold
``test_mode`` at 1, and ``test_mode`` drives the SE pin of every clock
gate. OpenSTA passes no clock edge through an ICG whose SE is held at 1,
so in the flow every register and macro behind a clock gate was
untimed in shift. The sign-off times them. With ``test_mode`` left free
(``eco_shift.tcl``), the flow read the sign-off's figure on the same
path:

=============================  ==========================================
item                           value (SS, flow extraction)
=============================  ==========================================
launch                         ``u_apb/access_wdata[25]``, pclk at 185.3 ps
capture                        ``u_ilv_ram/u_macro/wd_in[25]``, macro clock
                               behind the memory clock gate at 437.7 ps
data path                      138.2 ps
macro hold time                50.0 ps
slack                          -174.2 ps (2,280 endpoints under a 20 ps
                               margin, TNS -20.0 ns)
=============================  ==========================================

A hold miss on these paths can only change what a macro stores while
the chains shift: no macro is in a chain, its address and enable come
from flops that are shifting, and no test reads memory written in
shift (BIST runs in the functional mode). The shift mode therefore
takes a hold false path from pclk to the macros' inputs, with this
reason, in ``constraints/cortes_teq_shift_macros.sdc``. Setup stays
timed. The sign-off reads that file in its shift mode, and
``eco_shift.tcl`` reads it after ``cortes_teq_shift.sdc``. Buffering the
paths instead would have taken about five HB cells on each of the
1,280 macro inputs, behind the functional multiplexer that the core
paths share.

The tree stage's shift session still holds ``test_mode`` at 1; freeing
it there changes the tree stage and so every later stage, which waits
for the next full pass.

What ran
========

=============================  ==========================================
step                           result
=============================  ==========================================
shift hold before              -26.7 ps (SS), -6.4 ps (FF), from
                               ``scan_in[24]`` to ``u_decoder/sys_word[9]``
                               SI
shift hold repair, 20 ps       +26.4 ps (SS), +20.0 ps (FF); about 2,050
margin                         hold cells, 4,104 nets changed
functional setup before        -58.8 ps (SS): an HB4 cell of the shift
repair                         repair on ``issue_half`` to
                               ``u_cand/slot_low[5]``
tie cells                      101 TIEHI and 218 TIELO, one beside each
                               load
slew and capacitance           11 slew and 3 capacitance misses, 14
                               buffers
setup repair                   +5.0 ps (SS), 24 cells resized
functional hold before         +12.1 ps (SS), -15.5 ps (FF)
hold repair, scan inputs 40 ps +30.5 ps (SS), +15.3 ps (FF), 21 hold
early, 15 ps margin            cells
changed                        2,429 new or resized cells, 4,510 nets to
                               route
detailed route                 pin access 11 min; iteration 0 reached 90%
                               with 2,415 violations at 44 GB, then
                               stopped at DRT-1231 (no access point on
                               ``u_decoder/pipe_word[14]`` SE)
=============================  ==========================================

The router reads every region of the die in its first iteration however
few nets changed, so its memory (44 GB) and the first iteration's time
are those of a full route. It cannot run beside a sign-off run on this
machine.

Findings and changes
====================

- Shift checks hold on every functional D pin, and the shift session
  cannot see functional setup. Its 20 ps margin, above the functional
  one, put hold cells on functional paths and cost 59 ps of setup, which
  the functional repair then won back by resizing. The shift margin is
  now 10 ps (``ECO_SHIFT_HOLD_MARGIN``).
- DRT-1231 stops the router on a pin of a cell that the stage did not
  touch. ``eco.tcl`` now reads the pin from its log, takes the wires
  off every net of that cell, and starts the route again (at most four
  times).
- The two sessions are now two stamped stages, ``eco-shift`` and
  ``eco``, so that the route restarts without the shift repair.
- The stages are not ahead of ``finish`` yet: the final database and the
  sign-off runs of this commit are those of R1.

Still open
==========

- A repaired and routed database, and its sign-off run.
- The sign-off's functional hold at the scan inputs reads 34 ps below
  the flow's on the same path (S3: -13.1 ps, flow: +21.3 ps at SS). The
  capture clock agrees (346.5 ps in both); the input delay does not.
  The port budgets are set against ``at_mean_arrival``, which names the
  register nearest the mean arrival. The sign-off times one corner a
  session and names ``u_decoder/u_forward/best_p1[9]`` at 285.7 ps,
  while the flow's sessions load both corners and name a register at
  320.2 ps at SS. ``ECO_SCAN_EARLY`` covers the scan inputs in the
  flow's repair; the other input ports meet hold in the sign-off, with
  less to spare than the flow reads.
