# cortes-teq

cortes-teq is the turbo equalizer of an EDGE Evolution handset modem for
16QAM and 32QAM downlink, in ASAP7 at 850 MHz. It takes a radio block of
four interleaved bursts with their channel estimates, and iterates between
a forward-backward equalizer over an eight-state set-partitioned trellis
and a max-log-MAP decoder for the 3GPP eight-state rate-1/3 turbo code.
Samples enter on a 40-bit valid/ready stream, decoded bits leave on a
32-bit one, and configuration and interleaver tables load over APB. The
block is one flat level, `cortes_teq`, of 269.244 x 179.496 um, with 16
branch-metric lanes and 12 SRAM macros.

![routed layout](runs/final.png)

The picture is the routed and filled database of run R10 (the same picture as R9's). The branch-metric lanes are green, the ISI unit yellow, the equalizer recursion and demapper cyan, the decoder magenta and the iteration controller orange; the APB registers, sample input and BIST are the small patches in other colours.
The macro columns carry the reserved M7 bands, drawn in dark red.

## Status

**Release 1.0.1** is the signed-off release: release 1.0's design with
the RTL of commit dad6699. Its database is that of run R10, built from
synthesis to GDS by one `make signoff` in a fresh clone of commit
84746c5, with the locked limits beside it, an empty `build/` and an
empty HOME (`runs/r10-clean-rebuild.rst`). Its sign-off S19, in the
same `make signoff`, ended **SIGNOFF PASS** with 30 checks passed,
`lock`, `goals` and `record` (18 of 18 against `runs/signoff.csv`)
among them, and the project's own checks passed on the same database:
`check-final`, `dft` (with the bench's runs on the final netlist),
`ir-report` and `check-peaks`, with every stage within 36 GiB, the
highest the repair stage at 33.8 GiB. The views were written from
R10's database and read back (W7). R10 repeats R9's database, on which
`runs/signoff.csv` was written (S16), stage for stage.

Release 1.0 (commit b8c8782) does not rebuild on the project's machine:
its repair stage's detailed route needs more than the machine's 48 GiB
(`runs/r6-rebuild-memory.rst`). What a user of release 1.0 must do is
given in `doc/integration.rst` section 1.1.

**Release 1.1** (systematic-first rate matching) is not pursued. Its
patch (`eco/rate_matching.patch`) still applies to the mended RTL, and
its ECO stages (`flow/rm11.mk`) ran on R5's database up to their global
route at commit 55537cd; both stay outside the build, the sign-off and
CI.

The targets are listed below with S19's figures on R10 (commit 84746c5).
Figures that rest on the SRAM macros' typical-only models are estimates.

| target | limit | measured (R10) | run | state |
|---|---|---|---|---|
| lock, goals, record | pass, with the locked limits beside the clone | lock, goals and record (18 of 18) pass | S19 | met |
| setup, routed | slack >= 0 | func +6.6 ps (SS), +275.9 (TT), +348.7 (FF); shift +4,704.6 ps (SS) | S19 | met |
| hold, routed | slack >= 0 | func +30.7 ps (SS), +21.9 (TT), +11.0 (FF); shift +30.7, +21.9, +11.0 ps | S19 | met |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 0 pins over; worst slew 314.6 ps (FF) against 320 ps, worst load 19.0 fF against 23.04 fF | S19 | met |
| clock pins of gates and macros | at least 10% under their slew limit at SS | worst 82.3% under at `u_decoder`'s clock gate | R10's `eco-vt` clock pin report | met |
| routing | no marker | 0 markers, 0 opens, 0 shorts | S19 | met |
| DRC (sign-off deck), LVS, placement, macros, grid | pass | all pass | S19 | met |
| clocks | port registers within 5% of the period (58.8 ps) of their mean | 51.0 ps (SS), 50.9 (TT), 56.0 (FF, `u_eq_core/beta_norm[47]`), after seven SLVT swaps of `core_clk` tree buffers; clock pin slew 38.5 ps against 60 ps (TT) | S19 | met |
| corners, parasitics, sdc, constrained, exceptions | pass | all pass | S19 | met |
| crossings | every crossing listed with a true reason | 19 of 19 | S19 | met |
| power at the workload's steady state | computed | 44.75 mW (estimate: stated macro power) | S19 | met |
| static IR drop | <= 2.4% per rail at peak power (3% at 1.25 times it) | 1.59% VDD, 1.32% VSS; 2.00% VDD, 1.65% VSS at 1.25 times (estimates) | S19 | met |
| iteration cycles, 32QAM block | <= 25,000 | 22,768 | S19 | met |
| die area | <= 48,330 um2 | 48,328 um2 (269.244 x 179.496 um) | S19 | met |
| bench on RTL, gate-level simulation, equivalence, RTL match, structure | pass | bench 16 of 16 items, gatesim 24 of 24 (synthesized and final netlists), equiv, rtl, structure pass | S19 | met |
| mutants (all modules, control logic) | >= 85% of 30, >= 70% of 20 | 29 of 30 (96.7%), 14 of 20 (70.0%), on the design's own bench alone 28 of 30 and 14 of 20 | S19, M4 | met |
| coverage, lines and branches | >= 90% | 98.6%, 96.6% | S19 | met |
| synthesized cells | <= 144,000 | 120,464 | S19 | met |
| placed cells | about 48,000 | 120,173 (2.5 times) | S19 (`check-final`) | missed: the ISI unit, equalizer and decoder are 2.4 to 6 times their planned size (P1) |
| SLVT share | <= 28% | 22.3% (26,806 of 120,173) | S19 (`check-final`) | met |
| utilization, routed | 52% | 51.8% | S19 (`check-final`) | met |
| M7 bands | >= 1/3 of M7 tracks, clear of signal | 35.1% (1,475 of 4,206 tracks), clear on the routed layout | S19 (`check-final`) | met |
| scan chains, scan shift on the final netlist | 32, <= 500 flops, within 1, all flushed | 32 chains of 410 to 411 flops, all flushed | S19 (`make dft`) | met |
| memory BIST on the final netlist | all 12 macros pass over APB | BIST_FAIL 000; a stuck bit injected in `u_par1_ram` reads 008 | S19 (`make dft`) | met |
| four-state reset | no control output X | none X on the RTL and the final netlist | S19 (`make dft`) | met |
| the three RTL faults on the final netlist | the bench's checks pass | qam16, reset_core and qam32 pass (0 of 2,958 checks failed) | S19 (`make bench-netlist`) | met |
| stage peak memory | <= 36 GiB | every stage within it: repair (eco) 33.8 GiB, eco-clean 23.8 GiB, route 23.0 GiB, the others under 6 GiB | R10 (`check-peaks` after S19) | met |
| hand-off views read back | LEF pins and edges, Liberty loads, arcs, stand-alone SDC | 34 of 34 on R10's views; damaged views fail 5 of 16 | W7 | met |
| own checks seen failing on bad inputs | each check | floorplan, DFT, threshold-swap guard, views, IR report and the marker list each fail on their bad inputs | F3, D2, G2, W7, I3, X2 | met |

Open:

- The block has 120,173 placed cells against about 48,000, 2.5 times the size asked for, because the ISI unit, the equalizer (recursion, demapper and control) and the decoder came out 2.4 to 6 times their planned size at first synthesis (`runs/p1-first-synthesis.rst`). No function can be cut, so the figure stands until a new architecture (`signoff/pending`).
- The clk port registers are within 2.8 ps of their budget at FF (56.0 ps against 58.8 ps). The cause is the tree buffer `clkbuf_4_15__f` of `core_clk`, which the tree builder placed west of the fwd and apr RAMs while its 14 leaves lie east of them; the seven threshold swaps reach the unit's root buffer, so no faster cell is left on that path. Moving that buffer is a change of the tree stage.
- The repair stage's peak (33.8 GiB in R10) comes from its stubborn-tile iterations, whose workers each read the held wires of their area; more markers after the repair route would take it higher.
- Control mutants are 14 of 20 (70.0%) on the design's own bench, exactly at the bar. The conflicts run catches the APB snapshot mutant by starting its last block with clk at 100 ns (run M4), and the six survivors are listed with their reasons in `tb/README.rst` section 3. The slow_clock and fullk_iter runs (the latter catches mutant 13 in `teq_eq_cand` by a memory listing after two iterations, run M3) are extra benches, since the bench holds at most twelve runs, and do not count at a release.
- Hold at FF is +11.0 ps in both modes, and the worst data slew at FF is 314.6 ps against 320 ps; a flat top-level timing with a larger hold uncertainty or early derate takes it from these (`doc/integration.rst` section 3.3).
- The sign-off's DRC deck ran on its default draw of windows; the others were not run.
- Cells added by the place stage (port buffers, tie cells) have no supply connection until the tree stage's `global_connect`; the placement database is therefore not complete for a grid analysis.
- Release 1.1's block error rate at 32QAM K = 2,048 is 61.0% against 10% in the model (run L1, `signoff/pending`).

## Tools

The project needs the machine's `signoff` command (the sign-off; only
`SIGNOFF PASS` counts as signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 with numpy (pytest for
the model's checks), tcllib's `json` package, GNU patch, and jemalloc
(Debian's libjemalloc2) for the detailed routes.

## Use

The test command, also run by CI (`.ci/run`):

    make ci

It runs the function checks (`signoff run --only
lock,design,bench,coverage,mutants`) beside the flow from synthesis to
global placement, then `signoff run --early` on the placed database, the
floorplan check, the threshold-swap guard test, and the four-state reset
check on the RTL with its bad input. Other targets:

| target | what it does |
|---|---|
| `make` | every stage to GDS, the whole sign-off and the own checks, the views, the IR estimate and both layout pictures |
| `make signoff` | the block's sign-off and own checks (`make signoff-base`: every stage to GDS, the whole sign-off, `check-final`, `dft`, `ir-report` and `check-peaks`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make check-peaks`, `make check-peaks-test` | every stage's peak memory against 36 GiB, and that check failing on a low limit and a missing record |
| `make rm11-src`, `make rm11-eco`, `make signoff-rm11` | the patched copy of `rtl/` and `tb/` in `build/rm11/src`, the rate-matching ECO on release 1.0's final database in `build/flow-rm11` (last run at 55537cd, on R5's database up to its global route) and its sign-off; outside the build, the sign-off and CI |
| `make unit-rm11`, `make model-bler` | unit tests of the two changed units on the patched copy; the block error rate of both rate matchings (about 21 minutes) |
| `python3 scripts/routing_marker_nets.py VIOLATIONS flow/eco_clean_nets.txt` | the nets at the sign-off's routing markers, for `eco-clean` to route again |
| `make place`, `make cts grt route eco-shift eco eco-clean eco-vt finish` | the stamped stages; each is redone only when its inputs' content changes |
| `make views` | hand-off views: abstract LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF and the stand-alone SDC of both modes (`doc/integration.rst` section 8) |
| `make check-views`, `make check-views-test` | the views read back against the final database, and that check failing on a damaged view |
| `make ir-report`, `make ir-report-test` | static drop per rail at the workload's power and at 1.25 times it, with a drop map; and the report refusing bad inputs |
| `make port-timing` | worst slack at each interface's ports, both modes |
| `make check-final`, `make dft` | floorplan, band and chain checks on the routed database; scan shift, four-state reset, netlist BIST and the bench runs of the three RTL faults on the final netlist (`make bench-netlist`) |
| `make check-floorplan-test`, `make dft-test`, `make four-state-test`, `make eco-vt-guard-test` | each own check failing on its bad input (`four-state-test` needs only the RTL, and `dft-test` runs it too) |
| `make unit`, `make model-test`, `make cases` | unit tests against the model, the model's checks, the case files |

Build results go to `build/`, which is not committed.

## Documents

- `doc/specification.rst`: the design, its arithmetic, schedules, cycle
  budget, memories, clocks, test and decoding limits.
- `doc/interface.rst`: ports, streams, registers and outcomes.
- `doc/floorplan.rst`: outline, macro columns, pins, M7 bands, grid and
  bumps.
- `doc/integration.rst`: notes and views for chip integration.
- `doc/design_review.rst`: review findings and what covers each.
- `tb/README.rst`: the testbench runs and the surviving mutants.
- `runs/runs.rst`: every run with its commit; the run records beside it.
