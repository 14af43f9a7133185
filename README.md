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

The picture is the routed and filled database of run R5. The branch-metric lanes are green, the ISI unit yellow, the equalizer recursion and demapper cyan, the decoder magenta and the iteration controller orange; the APB registers, sample input and BIST are the small patches in other colours.
The macro columns carry the reserved M7 bands, drawn in dark red.

## Status

**Run R6** is release 1.0's RTL rebuilt (flow commits fdfe327 to
9aac526) by `make` in a clean clone with the locked limits beside it.
Release 1.0 (commit b8c8782, run R5) could not be rebuilt on the
project's machine: its repair stage's detailed route needed more than
the machine's 48 GiB and was killed by the kernel, because the router
keeps every worker's data until a quarter of the die is done and glibc
kept the freed pages. The flow now runs the detailed routes under
jemalloc, routes the repair stages' nets with every other wire held,
and records every stage's peak memory (`runs/r6-rebuild-memory.rst`).
Up to the detailed route R6 repeats R5 exactly; from the repair stage
on the database differs, so it would be released as 1.0.1. Release 1.0's
figures, for comparison: setup +7.9 ps, hold +13.2 ps at FF, 44.46 mW
(S11, commit b8c8782).

R6's whole sign-off S13 (`make signoff-base SIGNOFF_ARGS=--record`,
the same clone) ended **SIGNOFF FAIL on `routing` alone**: 28 checks
passed, `lock` and `goals` among them, with setup +5.9 ps (SS) and hold
+14.1 ps (FF); 35 markers lie between wires of the held repair route
and the held wires. So release 1.0.1 is not declared, and release 1.0
(R5, commit b8c8782, SIGNOFF PASS in S11 and S12) stays the
signed-off release, although the committed flow no longer rebuilds it.
The route stage's peak, 38.9 GiB, misses the 36 GiB limit; the repair
stages, which killed the earlier rebuild, now peak at 31.1 GiB and
9.7 GiB.

**Release 1.1** (systematic-first rate matching as an ECO on this
database) is in progress and not released. Its specification, model,
cases, RTL and testbench patch (`eco/rate_matching.patch`), unit tests
and ECO stages (`flow/rm11.mk`) are committed; its bench passes on the
patched RTL with no bit error in the K = 2,048 32QAM block, and CI runs
its function checks. The ECO stage has run on R5's database only up to
its incremental global route, and its sign-off has not been run.

The targets are listed below with S11's figures on R5 (commit b8c8782), the signed-off release 1.0.
Figures that rest on the SRAM macros' typical-only models are estimates.

| target | limit | measured (R5) | run | state |
|---|---|---|---|---|
| lock, goals, record | pass, with the locked limits beside the clone | all three pass; record 18 of 18 figures within 2% | S11, S12 | met |
| setup, routed | slack >= 0 | func +7.9 ps (SS), +272.2 (TT), +357.6 (FF); shift +4,765.6 ps (SS) | S11 | met |
| hold, routed | slack >= 0 | func +42.1 ps (SS), +27.2 (TT), +13.2 (FF); shift +42.1, +27.2, +12.2 ps | S11 | met |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 0 pins over; worst slew 268.3 ps against 320 ps, worst load 18.5 fF against 23.04 fF | S11 | met |
| clock pins of gates and macros | at least 10% under their slew limit at SS, no threshold swap on the tree | worst 181.5 ps against 320 ps (43.3% under) at `u_par1_ram`'s clock gate; macro pins at most 30 ps against 227 ps | R5's final clock pin report | met |
| routing, DRC (sign-off deck), LVS, placement, macros, grid | no marker, pass | routing 0 markers, 0 opens, 0 shorts; drc 0 judged markers on 98 of 486 windows; lvs, placement, macros, grid pass | S11 | met |
| clocks, corners, parasitics, sdc, constrained, exceptions | pass | all pass; clk port registers at most 52.2 ps from the mean (FF; limit 58.8) | S11 | met |
| power at the workload's steady state | computed | 44.46 mW (estimate: stated macro power) | S11 | met |
| static IR drop | <= 2.4% per rail at peak power (3% at 1.25 times it) | 1.58% VDD, 1.32% VSS; 1.99% and 1.65% at 1.25 times (estimates) | S11 | met |
| iteration cycles, 32QAM block | <= 25,000 | 22,768 | S11 | met |
| die area | <= 48,330 um2 | 48,328 um2 (269.244 x 179.496 um) | S11 | met |
| bench on RTL, gate-level simulation, equivalence, RTL match, structure, crossings | pass | bench 16 of 16 items, gatesim 24 of 24, equiv, rtl, structure, crossings pass | S11 | met |
| mutants (all modules, control logic) | >= 85% of 30, >= 70% of 20 | 28 of 30 (93.3%), 15 of 20 (75%); at the release, on the design's own bench, 28 of 30 and 14 of 20 (70.0%); 29 of 30 with the fullk_iter run; on the present RTL's draw 29 of 30 and 14 of 20, and 28 of 30 and 14 of 20 (70.0%) on the design's own bench | S11, S12, M3, M4 | met |
| coverage, lines and branches | >= 90% | 98.6%, 96.6% | S11 | met |
| synthesized cells | <= 144,000 | 121,040 (110,456 without buffers and ties) | S11 | met |
| placed cells | about 48,000 | 121,148 (2.5 times) | S11 (`check-final`) | missed: the ISI unit, equalizer and decoder are 2.4 to 6 times their planned size (P1) |
| SLVT share | <= 28% | 21.7% (26,319 of 121,148) | S11 (`check-final`) | met |
| utilization, routed | 52% | 52.0% | S11 (`check-final`) | met |
| M7 bands | >= 1/3 of M7 tracks, clear of signal | 35.1% (1,475 of 4,206 tracks), clear on the routed layout | S11 (`check-final`) | met |
| scan chains, scan shift on the final netlist | 32, <= 500 flops, within 1, all flushed | 32 chains of 410 to 411 flops (13,122), 32 of 32 flushed | S11 (`make dft`) | met |
| memory BIST on the final netlist | all 12 macros pass over APB | BIST_FAIL 000, and the STATUS read that shows done ends 2,593 clk cycles after the BIST_START write; a stuck bit injected in `u_par1_ram` reads 008 | S11 (`make dft`) | met |
| four-state reset | no control output X | none X on the RTL and the final netlist | S11 (`make dft`) | met |
| hand-off views read back | LEF pins and edges, Liberty loads, arcs within 1 to 3 ps, stand-alone SDC | 34 of 34 items; arcs within 0.55 ps; port slacks from the view SDC within 0.5 ps | W5 | met |
| own checks seen failing on bad inputs | each check | floorplan, DFT, threshold-swap guard, views and IR report each fail on their bad inputs | F3, D2, G2, W5, I3 | met |

Open:

- The block has 121,148 placed cells against about 48,000, 2.5 times the size asked for, because the ISI unit, the equalizer (recursion, demapper and control) and the decoder came out 2.4 to 6 times their planned size at first synthesis (`runs/p1-first-synthesis.rst`). No function can be cut, so the figure stands until a new architecture (`signoff/pending`).
- R6's sign-off S13 fails `routing` with 35 markers between wires of the repair route and held wires, which the router's own check does not see (`signoff/pending`, `runs/r6-rebuild-memory.rst` section 4). Release 1.0.1 is therefore not declared.
- The route stage peaks at 38.9 GiB against the 36 GiB that a stage may take (`check-peaks`); every other stage stays within it.
- Release 1.1's block error rate at 32QAM K = 2,048 is 61.0% against 10% in the model (run L1, `signoff/pending`); its ECO has not been routed or signed off.

- The repair stage still misjudges a large new net: it estimated +15.3 ps before its route where its extraction gave -20.2 ps (a 74-load slew buffer on the `fill_pointer` select), and the threshold swap stage made 5 swaps to reach +7.9 ps. None is the aim.
- The repair route stalled at 336 markers; the `eco-clean` stage clears them by rerouting the nets at the markers (28 minutes on R5).
- Control mutants are 14 of 20 (70.0%) on the design's own bench, exactly at the bar. The conflicts run catches the APB snapshot mutant by starting its last block with clk at 100 ns (run M4), and the six survivors are listed with their reasons in `tb/README.rst` section 3. The slow_clock and fullk_iter runs (the latter catches mutant 13 in `teq_eq_cand` by a memory listing after two iterations, run M3) are extra benches, since the bench holds at most twelve runs, and do not count at a release.
- Hold at FF is +12.2 ps (shift) and +13.2 ps (func); a flat top-level timing with a larger hold uncertainty or early derate takes it from these (`doc/integration.rst` section 3.3).
- The sign-off's DRC deck ran on 98 of the die's 486 windows, its default draw; the others were not run.
- Cells added by the place stage (port buffers, tie cells) have no supply connection until the tree stage's `global_connect`; the placement database is therefore not complete for a grid analysis.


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
| `make signoff` | release 1.0's sign-off and own checks (`make signoff-base`: every stage to GDS, the whole sign-off, `check-final`, `dft`, `ir-report` and `check-peaks`), then the release 1.1 ECO's (`make signoff-rm11`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make check-peaks`, `make check-peaks-test` | every stage's peak memory against 36 GiB, and that check failing on a low limit and a missing record |
| `make rm11-src`, `make rm11-eco` | the patched copy of `rtl/` and `tb/` in `build/rm11/src`, and the release 1.1 ECO on release 1.0's final database in `build/flow-rm11` |
| `make unit-rm11`, `make model-bler` | unit tests of the two changed units on the patched copy; the block error rate of both rate matchings (about 21 minutes) |
| `make place`, `make cts grt route eco-shift eco eco-clean eco-vt finish` | the stamped stages; each is redone only when its inputs' content changes |
| `make views` | hand-off views: abstract LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF and the stand-alone SDC of both modes (`doc/integration.rst` section 8) |
| `make check-views`, `make check-views-test` | the views read back against the final database, and that check failing on a damaged view |
| `make ir-report`, `make ir-report-test` | static drop per rail at the workload's power and at 1.25 times it, with a drop map; and the report refusing bad inputs |
| `make port-timing` | worst slack at each interface's ports, both modes |
| `make check-final`, `make dft` | floorplan, band and chain checks on the routed database; scan shift, four-state reset and netlist BIST simulations |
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
