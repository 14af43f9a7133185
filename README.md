# cortes-teq

cortes-teq is the turbo equalizer of an EDGE Evolution handset modem for
16QAM and 32QAM downlink, in ASAP7 at 850 MHz. It takes a radio block of
four interleaved bursts with their channel estimates, and iterates between
a forward-backward equalizer over an eight-state set-partitioned trellis
and a max-log-MAP decoder for the 3GPP eight-state rate-1/3 turbo code.
Samples enter on a 40-bit valid/ready stream, decoded bits leave on a
32-bit one, and configuration and interleaver tables load over APB. The
block is one flat level, `cortes_teq`, with 16 branch-metric lanes and
12 SRAM macros.

![routed layout](runs/final.png)

The picture is the routed and filled database of run R4 on the derived
outline (269.244 x 179.496 um): the macro columns with the reserved M7
bands over them in dark red, and the units in colour. Its placement is
in `runs/place.png`.

## Status

Run R4 builds the derived outline from a clean clone of the committed
flow with `make signoff` (commit d651cb8; RTL cf31160): placement,
clock trees, global route with no overflow, detailed route with no
marker, the repairs on the routed wires, the threshold swaps of the new
`eco-vt` stage, fill and GDS. On the finish stage's extraction setup is
+6.0 ps at SS and hold +22.5 ps (SS) and +8.7 ps (FF), with 121,529
placed cells at 52.1% utilization and no pin over its slew limit
(`runs/r4-s6-threshold-swaps-and-signoff.rst`). The repair stage had
left setup at -8.7 ps on two endpoints and one clock pin at 325.7 ps of
slew; five SLVT swaps with unchanged routed shapes took both up without
a route.

S6 is the whole sign-off of R4's final database in both modes, func
and shift, run by that same `make signoff` with no pending row. It ends
with **SIGNOFF PASS**: 28 checks passed, and lock, frozen, antenna,
levels, faults and record are not applicable (the clone has no lock to
compare with). The project's own checks on the same database pass:
`check-final` 10 of 10 (utilization 52.1%, SLVT 22.0%, pin sides,
macro orientation, the M7 bands, 32 chains of 410 to 411 flops), and
the scan shift and four-state reset simulations of the final netlist
pass (32 of 32 chains flushed, 13,121 flops; no control output unknown after reset), and the BIST of all 12 macros started over APB on the final netlist ends with BIST_FAIL 000 after 2,593 cycles (and flags the one macro with a stuck bit in its injected run); `make signoff` ended with no failed step. `runs/signoff.csv` holds S6's figures.

Open and thin: the clock slew at `u_smp_ram1`'s clock gate meets its
limit by 0.5 ps, held by an SLVT tree buffer; the tree stage should hang
the four top-edge macro clock gates on a buffer of their own. Hold at
FF has 8.7 ps. The `eco-vt` stage has not been seen to refuse a swap on
a bad input. The placed cell count stays far above the plan's estimate
(below).

**RTL freeze** is declared on the RTL of commit cf31160 (`rtl/` is
unchanged since). From here an RTL change needs a reason from a report,
a review or a failing test. The die outline for the frozen RTL,
269.244 x 179.496 um at 51.98%, is derived from R1's routed area in
`doc/specification.rst` (section 11.1). The committed flow builds it
(`DIE_WIDTH` 269.244 in `flow/flow.mk`, with its bump feed points in
`signoff/cortes_teq.power.toml`); R1 and its repair on the routed wires
use the first outline, 280.8 um wide (`make DIE_WIDTH=280.8`), and its
feed points from commit 419cbca.

The targets are listed below against the measured figures, with the run
that gave each. Runs are recorded in `runs/`, and `runs/runs.rst` gives
each run's commit. Figures marked S6 (R4) come from the whole sign-off
of R4's final database at commit d651cb8
(`runs/r4-s6-threshold-swaps-and-signoff.rst`), and `runs/signoff.csv`
holds them. The earlier whole runs S3 to S5 read R1's final database on
the first outline (`runs/s3-s5-whole-signoff.rst`).

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS with OCV (placed) | WNS >= -59 ps before routing | -1.0 ps, TNS -2.1 ps | C4, R1 | met at placement |
| core clock after the clock tree (placement parasitics) | slack >= 0 | setup +10.5 ps (SS), hold +14.8 ps (FF) | R1 | met before routing |
| core clock at global route, after repair | slack >= 0 | setup +3.6 ps (SS), hold +10.1 ps (FF), 0 overflow | R1 | met before detailed route |
| setup, routed (sign-off) | slack >= 0 | func +6.0 ps (SS), +288.5 ps (TT), +405.0 ps (FF); shift +4,790.5 ps (SS) | S6 (R4) | met |
| hold, routed, func (sign-off) | slack >= 0 | +22.5 ps (SS), +19.2 ps (TT), +8.7 ps (FF) | S6 (R4) | met |
| hold, routed, shift (sign-off) | slack >= 0 | +22.5 ps (SS), +19.2 ps (TT), +8.7 ps (FF) | S6 (R4) | met |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 0 pins over; worst slew 319.5 ps against 320 ps (one macro clock gate, 0.5 ps margin), worst load 19.4 fF against 23.04 fF; 0 unbuffered ports | S6 (R4) | met |
| detailed route | no router marker | 0 markers (route and the repair stage's route) | R4 | met |
| routing rules (sign-off) | no marker | 0 | S6 (R4) | met |
| DRC (sign-off deck, 98 of 486 windows) | no marker outside the stock rules | 0 (181,975 in 17 stock rules, not judged) | S6 (R4) | met |
| LVS, placement, macros, grid (antenna: no rules in the kit) | pass | all pass | S6 (R4) | met |
| clocks: tree, slew, port registers near the mean | pass | clk port registers up to 52.0 ps from the mean (at most 58.8), clock slew 43.7 ps (TT) | S6 (R4) | met |
| corners and parasitics | pass | pass | S6 (R4) | met |
| power at the workload's steady state | computed | 44.7 mW (estimate: stated macro figures) | S6 (R4) | met |
| static IR drop at peak workload | <= 2.4% per rail | 1.58% VDD, 1.32% VSS (estimate: macro power) | S6 (R4) | met |
| iteration cycles, 32QAM block | <= 25,000 | 22,768 | B3, S4 | met |
| bench on RTL (12 runs) | all pass | 12 of 12 (16 of 16 items) | S4 | met |
| gate-level simulation, final netlist | all runs pass | 24 of 24 | S4 | met |
| equivalence and RTL match, final netlist | pass | equiv pass, rtl pass | S4 | met |
| structure and crossings, final netlist | pass | both pass | S4 | met |
| constraints (sdc, constrained, exceptions) | pass | 21/21, 19/19, 3/3 | S4 | met |
| mutants, all modules | >= 26 of 30 | 28 of 30 | C2, S4 | met |
| mutants, control logic | >= 14 of 20 | 14 of 20 | C2, S4 | met |
| coverage, lines and branches | >= 90% | 98.6%, 96.6% | V1, S4 | met |
| synthesized cells | <= 144,000 | 120,963 (size check passes) | S4 | met |
| placed cells (plan estimate) | about 48,000 | 120,602 after global route | R1 | estimate missed, see below |
| SLVT share | <= 28% | 22.0% (26,748 of 121,529 cells) | R4 final | met |
| utilization, routed | 52% | 52.1% on the derived outline | R4 final | met |
| derived outline at global route | 0 overflow, slack >= 0 | 0 overflow, setup +2.4 ps (SS), hold +10.0 ps (FF) | R4 | met before detailed route |
| derived outline, final database (flow extraction) | no marker, slack >= 0 | 0 markers; setup +6.0 ps (SS) after 5 threshold swaps (-8.7 ps after the repair stage), hold +8.7 ps (FF) | R4 | met |
| M7 bands | >= 1/3 of M7 tracks, clear of signal | 35.1%, clear on the routed layout | F1, F2 | met |
| scan chains | 32, <= 500 flops, within 1 | 32 of 410 to 411, all flushed | D3 | met on the final netlist |
| memory BIST on the netlist | all 12 macros pass | BIST_FAIL = 0 | D3 | met on the final netlist |
| four-state reset (Icarus) | no control output X | none X | D1, D3 | met |
| own checks seen failing on bad inputs | each check | floorplan (with a routed wire in a band) and DFT checks fail | F3, D2 | met |

The plan estimated about 48,000 placed cells. The first synthesis gave
120,975 at 16 lanes: the ISI unit, the equalizer recursion with its
demapper and the decoder are each two to three times their planned
size (`runs/p1-first-synthesis.rst`). Sixteen lanes is the nearest lane
count to the plan that meets the iteration goal, because 15 lanes
synthesize to more cells (a lane cycle then spans three candidate slots)
and 14 miss the goal. The die was sized from this placement, at
280.8 x 187.2 um.

Figures from the SRAM macros rest on their typical-only models and are
estimates.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys
with `read_slang`, Verilator, Python 3 with numpy (and pytest for the
model's checks). Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

The test command, also run by CI (`.ci/run`):

    make ci

It runs the function checks (`signoff run --only lock,design,bench,mutants`)
beside the flow from synthesis to global placement, then
`signoff run --early` on the placed database and the floorplan check
`scripts/check_floorplan.py`. Other targets:

| target | what it does |
|---|---|
| `make` | every stage to GDS, the whole sign-off and the own checks, the hand-off views, the IR estimate and both layout pictures |
| `make cases` | regenerate `tests/cases/` from the model |
| `make unit` | decoder and equalizer unit tests against the model |
| `make model-test` | the model's own checks (pytest) |
| `make place` | synthesis, floorplan, grid, scan and placement (stamped stages) |
| `make ir-estimate` | static IR estimate with the bump feed points |
| `make check-floorplan-test` | shows the floorplan check failing on a broken database, a routed wire in an M7 band among its faults |
| `make cts grt route finish` | clock trees, global and detailed route, fill and GDS (stamped stages) |
| `make eco-shift eco` | repair on the routed wires, shift hold then the functional mode, and the route of the changed nets; `finish` reads its database (runs R2, R3 did not reach the end of the route) |
| `make views` | the hand-off views of the final database: abstract LEF (M7 open in the bands), Liberty at SS, TT and FF, GDS, netlist, SPEF and both modes' SDC (`doc/integration.rst` section 8) |
| `make check-final` | floorplan, band and chain checks on the routed database |
| `make signoff` | every stage to GDS, then the whole sign-off on the final database and the own checks on it; fails if the committed bump feed points differ from the grid's (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |

Build results go to `build/`, which is not committed.

## Documents

- `doc/specification.rst`: the design, its bit-exact arithmetic, schedules
  and cycle budget, memories, clocks and test.
- `doc/interface.rst`: ports, streams, registers, and the outcome wherever
  requests meet, and at each reset edge.
- `doc/floorplan.rst`: outline, macro columns, pins, M7 bands, grid and
  bumps, with their derivations.
- `doc/equalizer.rst`, `doc/decoder.rst`: the two datapaths as built.
- `doc/integration.rst`: notes for chip integration (budgets, M7 bands,
  power, test).
- `doc/design_review.rst`: the review findings and what covers each.
- `tb/README.rst`: the testbench runs. `model/README.rst`: the model.

## Open items

- Hold at the scan inputs in func (-13.1 ps at SS). The sign-off sets
  the port budgets against a reference register chosen with one corner
  loaded, 34 ps earlier at SS than the one that the flow's two-corner
  sessions choose, so the flow read +21.3 ps on the same path. The
  repair stage covers it with `ECO_SCAN_EARLY`, and since commit
  fa4c031 the tree and global-route stages repair these paths against
  an input 40 ps early (`SCAN_EARLY`), so R4 carries it from the tree
  on.
- Slew on the reset synchronizers' tie net (774 ps) and in the lanes
  (up to 385 ps), and 15 ports with no buffer. Since commit c9534b2 the
  place stage buffers every switching port and gives each tie load its
  own tie cell (seen at placement in C5); R1's layout predates it. The
  lanes' slew is left to the repair stage and the next pass.
- The repair stages (R2, R3): R2's detailed route stopped at DRT-1231;
  R3's retry with the pin's nets unrouted passed that point, but each
  router iteration took 32 to 39 minutes, as a full route's first ones
  do, and R3 was halted in iteration 1. Since commit 57f838b new cells
  keep a site clear on each side, which is meant to keep old pins'
  access; it has not run yet. The router needs about 45 GB and cannot
  run beside a sign-off run on this machine.
- The tree stage's shift session held `test_mode` at 1, which left
  gated registers untimed in the flow's shift repair. Since commit
  c9534b2 it leaves `test_mode` free; this changes the tree stage and
  every later one, so it takes effect in the next full pass.
- The committed flow is that of R4. R1's databases, on which the
  sign-off runs S3 to S5 ran, come from the flow before commit c9534b2
  (R1 from 57f4763; `runs/runs.rst` gives each run's commit).
- The derived outline (52%) is built to global route (R4), not yet
  routed; utilization of the routed R1 is 47.8%.
- `make signoff` has not run end to end. R4 runs it from a fresh
  clone, a stage group at a time; it is routed, and its shift repair
  has run. Its
  parts ran on R1's final database: the whole sign-off (S5, the same
  command with the database kept in a copy) and the own checks (F2,
  D3).
- Mutants pass at the bar (14 of 20 in control logic). Of the six
  control survivors, five change no port under any reachable reset
  order, and one (the configuration snapshot condition in `teq_apb`)
  shows only with clk slower than a third of pclk.
- Size: 2.5 times the planned cell count (above).
- Decoding limits written into the specification: a 32QAM block at
  K = 2,048 does not decode at any SNR under the project's rate matching,
  and the first pass cancels tap h1 only with the subset mean.
