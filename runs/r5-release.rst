.. ----------------------------------------------------------------------
.. r5-release.rst
.. Record of the sign-off of R5 and of release 1.0
.. ----------------------------------------------------------------------

==========================================================
R5 signed off: S10 to S12 and release 1.0
==========================================================

Run S7 on R5's final database ended with SIGNOFF FAIL on ``record``
alone (``runs/r5-s7-closure.rst``), because ``runs/signoff.csv`` still
held R4's figures. This record gives the three whole runs that followed
on the same database, with no stage built again, and the views built
from it. All ran in the clean clone, with the locked limits beside it
and an empty HOME. The flow commands reported "inputs unchanged" for
every stage from synthesis to finish, so the database is R5's (RTL
commit 6b0b5d5, flow commit cb8e18d).

1 Runs
======

====  =========  ==================================================  ==========================================
run   commit     command                                             result
====  =========  ==================================================  ==========================================
S10   9d09ea5    ``signoff run signoff/cortes_teq.toml -j 8          SIGNOFF PASS, 29 passed; ``record`` not
                 --record``, 43 minutes                              applicable: 16 figures written
S11   b8c8782    ``make signoff JOBS=8``, 49 minutes (sign-off       SIGNOFF PASS, 30 passed, ``record`` 18 of
                 41 minutes, then the project's own checks)          18 compared; own checks all pass
S12   b8c8782    ``signoff run signoff/cortes_teq.toml --release     SIGNOFF PASS, 30 passed, ``record`` 18 of
                 -j 8``, 46 minutes, started as S11's own checks     18 compared; release bars applied
                 began
====  =========  ==================================================  ==========================================

Commit b8c8782 adds to 9d09ea5 only the figures that S10 wrote into
``runs/signoff.csv``.

2 S11: the whole sign-off with the lock and the record compared
===============================================================

The last lines of S11::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  routing      6 of 6 items passed, 2451 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cortes_teq: 30 passed; not applicable: frozen, antenna, levels, faults

The figures of ``build/signoff/cortes_teq/report.json`` are listed
below. They equal S10's, and S7's where S7 gave them.

==========================================  ===================================================
figure                                      S11
==========================================  ===================================================
setup, func, SS / TT / FF                   +7.9 / +272.2 / +357.6 ps (SS: ``u_rmw``
                                            ``fill_pointer[1]`` to ``u_eq_core``
                                            ``demap_value[5]``)
setup, shift, SS / TT / FF                  +4,765.6 / +4,822.8 / +4,854.1 ps
hold, func, SS / TT / FF                    +42.1 / +27.2 / +13.2 ps
hold, shift, SS / TT / FF                   +42.1 / +27.2 / +12.2 ps
worst slew, worst load (all corners)        268.3 ps against 320 ps; 18.52 fF against 23.04 fF
clock skew, clock port registers (FF)       86.6 ps; 52.2 ps from the mean against 58.8 ps
power at the workload's steady state        44.46 mW, 23.18 mW of it in the macros (estimate)
static IR drop, VDD / VSS                   1.58% / 1.32% against 2.4% (estimate)
DRC                                         0 judged markers on 98 of 486 windows
mutants, all / control                      28 of 30 (93.3%) / 15 of 20 (75%; 70.0% on the
                                            design's own bench)
coverage, lines / branches                  98.6% / 96.6%
synthesized cells, placed cells             121,040 / 121,148
wire length, vias                           715.0 mm, 1,312,606
utilization                                 52.0%
die area                                    48,328 um2 (269.244 x 179.496 um)
iteration cycles, 32QAM block               22,768
==========================================  ===================================================

S7's record and the documents of commits 4972347 to 9d09ea5 gave
setup at FF as +405.8 ps. That figure was not taken from S7's report
(S7's folder was emptied by S11, and the flow's finish stage reads
+357.6 ps on the same database); S11's +357.6 ps replaces it.

The own checks of the same ``make signoff``, on the final database:

- ``check-final``: 10 of 10 items (utilization 52.0%, SLVT 26,319 of
  121,148 cells (21.7%), 12 macros, orientation, keep-outs, pins, M7
  bands 1,475 of 4,206 tracks (35.1%) and clear, layers, 32 chains of
  410 to 411 flops);
- ``make dft``: scan shift PASS (32 chains flushed), four-state PASS on
  the RTL and the netlist, netlist BIST ``BIST_FAIL 000`` after 2,593
  cycles, and ``008`` (``u_par1_ram``) with bit 5 of word 77 of
  ``u_par1_ram`` stuck at 1;
- ``make ir-report``: VDD 1.99% and VSS 1.65% at 1.25 times the
  workload's power, against 3% (estimates).

3 S12: the release run
======================

S12 applies the release bars (``report.json``: release true, no check
left out), under which the mutant and coverage figures count the
design's own bench alone. Its last lines::

    PASS  routing      6 of 6 items passed, 2750 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cortes_teq: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal S11's. Under the release bars the control mutants are
70.0% (14 of 20) on the design's own bench against 70%, and lines and
branches 98.6% and 96.6% on the same bench. Nothing is listed in
``signoff/pending``.

Release 1.0 is the content of commit b8c8782, built as R5 and signed
off by S11 and S12.

4 Views
=======

Run W4 (``make views check-views check-views-test`` in the clean clone
at b8c8782, after S12) found the views stage's inputs unchanged, so
``make views`` wrote nothing and the check read the views written from
the same final database in run W2. It passed 34 of 34 items, and the
damaged views failed 5 of 16.

Run W5 then removed the views stage's stamp and ran the same command,
so that the views were written after the release run. ``views.tcl``
took 678 s: the abstract LEF, and then one OpenROAD session for each
corner and mode, each loading only its own corner's libraries. All 13
files came out byte for byte equal to W4's (MD5 of each). ``make
check-views`` passed 34 of 34 items::

    PASS  arc-SS-setup           smp_data[0]: model 83.95 ps, block 83.95 ps, difference +0.00 (tolerance 1)
    PASS  arc-SS-hold            pwdata[0]: model 68.31 ps, block 68.31 ps, difference +0.00 (tolerance 1)
    PASS  arc-SS-clock-to-output dec_data[0]: model 438.56 ps, block 439.10 ps, difference -0.55 (tolerance 3)
    PASS  arc-FF-setup           smp_data[0]: model -37.11 ps, block -37.11 ps, difference +0.00 (tolerance 1)
    PASS  arc-FF-hold            pwdata[0]: model 49.76 ps, block 49.76 ps, difference +0.00 (tolerance 1)
    PASS  arc-FF-clock-to-output dec_data[0]: model 251.31 ps, block 251.81 ps, difference -0.49 (tolerance 3)
    PASS  sdc-func-FF            ... 213 port slacks against the project SDC's, worst pready max 5219.07 against 5219.071 ps (tolerance 0.5)
    PASS  sdc-shift-FF           ... 158 port slacks against the project SDC's, worst pready max 5804.232 against 5804.233 ps (tolerance 0.5)
    PASS  check_views 0 of 34 items failed

The fast model's clock-to-output (251.3 ps) is the fast corner's own,
not the slow corner's (438.6 ps), since each model is written with one
corner loaded.

``make check-views-test`` in W5 damaged a copy of the views (``smp_valid``
moved to the north edge of the abstract, 50 ps added to the setup arc
of ``smp_data[0]`` in the SS model, and in the func SDC at SS a
``source`` of the sign-off's procedures and ``dec_data[0]``'s output
delay 40 ps longer) and the check failed 5 of
16 items, as the target requires::

    FAIL  lef-edges              230 of 231 pins on their edges and layers; smp_valid north M4 (wanted west M4)
    FAIL  lef-shapes             230 of 231 pin shapes as placed in the database; differ: smp_valid
    FAIL  sdc-text-func-SS       line 14 reads a file; line 14 sign-off procedure
    FAIL  arc-SS-setup           smp_data[0]: model 133.95 ps, block 83.95 ps, difference +50.00 (tolerance 1)
    FAIL  sdc-func-SS            ... worst dec_data[0] max 328.175 against 368.176 ps (tolerance 0.5)
    FAIL  check_views 5 of 16 items failed

5 Not done or not met
=====================

- The repair stage's estimate missed by about 35 ps on one 74-load
  net, and the threshold swap stage made 5 swaps; none is the aim
  (review V2).
- The DRC deck ran on 98 of the die's 486 windows, the sign-off's
  default draw; the other windows were not run.
- Power and IR drop rest on the macros' stated power and typical-only
  models, and are estimates.
