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

The picture is the routed and filled database of run R7. The branch-metric lanes are green, the ISI unit yellow, the equalizer recursion and demapper cyan, the decoder magenta and the iteration controller orange; the APB registers, sample input and BIST are the small patches in other colours.
The macro columns carry the reserved M7 bands, drawn in dark red.

## Status

**Release 1.0** (commit b8c8782, run R5) is the signed-off release
(SIGNOFF PASS in S11 and S12). It could not be rebuilt on the project's
machine: its repair stage's detailed route needed more than the
machine's 48 GiB and was killed by the kernel, because the router keeps
every worker's data until a quarter of the die is done
(`runs/r6-rebuild-memory.rst`). Its RTL also had three faults: the
decoded stream withdrew `dec_valid` after one cycle without a transfer,
a one-cycle `rst_n` pulse in the equalizer pass hung the core, and two
stream faults within a pclk period cancelled in IRQ_STATUS.

**Run R7** is the mended RTL (commits a9ebd79 and dad6699) built from
an empty `build/` with the flow's memory changes (`runs/r7-mended-rtl.rst`).
Its sign-off S14 (`make signoff-base SIGNOFF_ARGS=--record`, commit
b0ceb17) ended **SIGNOFF FAIL**: 26 checks passed, `lock` and `goals`
among them, and `crossings`, `clocks` and `routing` failed.
`crossings` passes on the same database with the acknowledge's entry
renamed (ce47970). `clocks` misses the port skew by 0.7 ps at TT and
3.3 ps at FF at the first flop of scan chain 23. `routing` has 15
markers between nets of the held repair route and held wires. Release
1.0.1 (the mended RTL) is therefore not declared. Run R7b, which routes the
marker nets again (`flow/eco_clean_nets.txt`), was stopped in its first
iteration. The route and repair stages peak at 38.5 and 37.0 GiB
against the 36 GiB that a stage may take.

The three faults are caught by checks in the design's own bench, which
failed on the RTL before the mends (bench 7 of 16 items) and pass on
the mended RTL and, in S14, on its final netlist (`gatesim`, `make
bench-netlist`).

**Release 1.1** (systematic-first rate matching) is not pursued. Its
patch (`eco/rate_matching.patch`) still applies to the mended RTL, and
its ECO stages (`flow/rm11.mk`) ran on R5's database up to their global
route at commit 55537cd; both stay outside the build, the sign-off and
CI.

The targets are listed below with S14's figures on R7 (commit b0ceb17).
Figures that rest on the SRAM macros' typical-only models are estimates.

| target | limit | measured (R7) | run | state |
|---|---|---|---|---|
| lock, goals, record | pass, with the locked limits beside the clone | lock and goals pass; record wrote 16 figures to `runs/signoff.csv` (not compared) | S14 | met, record not yet judged |
| setup, routed | slack >= 0 | func +7.1 ps (SS), +284.4 (TT), +401.0 (FF); shift +4,704.1 ps (SS) | S14 | met |
| hold, routed | slack >= 0 | func +31.0 ps (SS), +25.8 (TT), +10.6 (FF); shift +31.0, +25.8, +10.4 ps | S14 | met |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 0 pins over; worst slew 291.6 ps against 320 ps, worst load 19.5 fF against 23.04 fF | S14 | met |
| clock pins of gates and macros | at least 10% under their slew limit at SS, no threshold swap on the tree | worst 81.8% under at `u_decoder`'s clock gate; 0 threshold swaps | R7's `eco-vt` clock pin report | met |
| routing | no marker | 15 markers (corner spacing M2 5, M4 3, M5 1; end-of-line keep-out M2 3, M3 3), each between a held-route net and a held wire; 0 opens, 0 shorts | S14 | missed (`signoff/pending`); the rerun with the nets listed was stopped |
| DRC (sign-off deck), LVS, placement, macros, grid | pass | all pass | S14 | met |
| clocks | port registers within 5% of the period (58.8 ps) of their mean | 59.5 ps (TT), 62.1 ps (FF) at `u_eq_core/beta[134]`, the first flop of scan chain 23 | S14 | missed (`signoff/pending`) |
| corners, parasitics, sdc, constrained, exceptions | pass | all pass | S14 | met |
| crossings | every crossing listed with a true reason | 17 of 19 in S14 (the acknowledge's entry named its register); 19 of 19 with the port's name | S14, X1 | met at ce47970 |
| power at the workload's steady state | computed | 44.75 mW (estimate: stated macro power) | S14 | met |
| static IR drop | <= 2.4% per rail at peak power (3% at 1.25 times it) | 1.59% VDD, 1.32% VSS; 2.00% VDD at 1.25 times (estimates) | S14 | met |
| iteration cycles, 32QAM block | <= 25,000 | 22,768 | S14 | met |
| die area | <= 48,330 um2 | 48,328 um2 (269.244 x 179.496 um) | S14 | met |
| bench on RTL, gate-level simulation, equivalence, RTL match, structure | pass | bench 16 of 16 items, gatesim 24 of 24 (synthesized and final netlists), equiv, rtl, structure pass | S14 | met |
| mutants (all modules, control logic) | >= 85% of 30, >= 70% of 20 | 29 of 30 (96.7%), 14 of 20 (70.0%), on the design's own bench alone 28 of 30 and 14 of 20 | S14, M4 | met |
| coverage, lines and branches | >= 90% | 98.6%, 96.6% | S14 | met |
| synthesized cells | <= 144,000 | 120,464 | S14 | met |
| placed cells | about 48,000 | 120,167 (2.5 times; R5 121,148) | S14 (`check-final`) | missed: the ISI unit, equalizer and decoder are 2.4 to 6 times their planned size (P1) |
| SLVT share | <= 28% | 22.3% (26,793 of 120,167) | S14 (`check-final`) | met |
| utilization, routed | 52% | 51.8% | S14 (`check-final`) | met |
| M7 bands | >= 1/3 of M7 tracks, clear of signal | 35.1% (1,475 of 4,206 tracks), clear on the routed layout | S14 (`check-final`) | met |
| scan chains, scan shift on the final netlist | 32, <= 500 flops, within 1, all flushed | 32 chains of 410 to 411 flops, all flushed | S14 (`make dft`) | met |
| memory BIST on the final netlist | all 12 macros pass over APB | BIST_FAIL 000; a stuck bit injected in `u_par1_ram` reads 008 | S14 (`make dft`) | met |
| four-state reset | no control output X | none X on the RTL and the final netlist | S14 (`make dft`) | met |
| the three RTL faults on the final netlist | the bench's checks pass | qam16, reset_core and qam32 pass (0 of 2,958 checks failed) | S14 (`make bench-netlist`) | met |
| stage peak memory | <= 36 GiB | route 38.5 GiB, eco 37.0 GiB; every other stage within it (eco-clean 34.5 GiB) | R7 (`check-peaks`) | missed (`signoff/pending`) |
| hand-off views read back | LEF pins and edges, Liberty loads, arcs, stand-alone SDC | not written from R7 (R5's passed 34 of 34, W5) | none | open |
| own checks seen failing on bad inputs | each check | floorplan, DFT, threshold-swap guard, views, IR report and the marker list each fail on their bad inputs | F3, D2, G2, W5, I3, X2 | met |

Open:

- The block has 120,167 placed cells against about 48,000, 2.5 times the size asked for, because the ISI unit, the equalizer (recursion, demapper and control) and the decoder came out 2.4 to 6 times their planned size at first synthesis (`runs/p1-first-synthesis.rst`). No function can be cut, so the figure stands until a new architecture (`signoff/pending`).
- S14 fails `routing` with 15 markers between nets of the held repair route and held wires, which the router does not judge against held wires. `flow/eco_clean_nets.txt` lists their 21 nets, which `eco-clean` now routes again with every net within 1 um of them free; run R7b of that stage was stopped in its first iteration (`runs/r7-mended-rtl.rst` section 6), so a `make` from this commit builds a database that has not been judged.
- S14 fails `clocks`: the first flop of scan chain 23 (`u_eq_core/beta[134]`) is clocked 62 ps after the mean of the clk port registers at FF, against 58.8 ps. No clock repair of chain heads has been made.
- Release 1.0.1 is therefore not declared, and release 1.0 (R5) stays the signed-off release, which the committed flow no longer rebuilds.
- The route stage peaks at 38.5 GiB and the repair stage at 37.0 GiB against the 36 GiB that a stage may take (`check-peaks`, `signoff/pending`); five settings have been tried (`runs/r7-mended-rtl.rst` section 2).
- R7 ran as one `make finish` restarted twice from its stage, in the working checkout with an empty `build/`; it was not one `make signoff` in a fresh clone, and no views were written from it.
- Control mutants are 14 of 20 (70.0%) on the design's own bench, exactly at the bar. The conflicts run catches the APB snapshot mutant by starting its last block with clk at 100 ns (run M4), and the six survivors are listed with their reasons in `tb/README.rst` section 3. The slow_clock and fullk_iter runs (the latter catches mutant 13 in `teq_eq_cand` by a memory listing after two iterations, run M3) are extra benches, since the bench holds at most twelve runs, and do not count at a release.
- Hold at FF is +10.4 ps (shift) and +10.6 ps (func); a flat top-level timing with a larger hold uncertainty or early derate takes it from these (`doc/integration.rst` section 3.3).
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
floorplan check and the threshold-swap guard test. Other targets:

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
| `make check-floorplan-test`, `make dft-test`, `make eco-vt-guard-test` | each own check failing on its bad input |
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
