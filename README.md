# Bocaccio-FBC

Bocaccio-FBC is a lossless frame-buffer compressor for the half-float RGBA
frames of an 8K HDR display controller, in ASAP7 at 1.1 GHz. The top takes
8x8-pixel tiles at up to four pixels a clock, deals them to six identical
hardened lane partitions that predict each sample from its neighbours and code
the residuals with adaptive Golomb-Rice codes, and writes every packed tile to
its own slot in memory through a 256-bit AXI4 write master, with a size header
per tile. Control is an AHB-Lite slave on a 400 MHz fabric clock. Each lane
holds three SRAM macros, so the block has 18.

![Top level routed, six lanes (run trial-7f)](runs/pictures/trial-7-top-routed.png)

**Release 1.1.** Both levels are signed off on the outline fixed at the RTL
freeze (`2e8977e`), with the layouts of run trial-7f (flow commit `f1988fc`),
and every lane budget now meets in all six placements.
`make signoff` from a clean checkout of `ee1be5b` with an empty HOME rebuilt
both levels and ended with SIGNOFF PASS for the lane (29 checks passed) and
for the top (30 checks passed), both with the recorded figures and the same
slacks as trial-7f, and all 19 own and CI checks passed, the lane budgets by
placement among them. `signoff/pending` has no row. CI passed from a clean
clone of `ee1be5b` (11 checks, 15 min 36 s). The release commit differs from
`ee1be5b` in this README only.

## Targets and results

Figures are from run trial-7f (flow commit `f1988fc`, RTL frozen at `2e8977e`)
unless the row says otherwise; sign-off's figures where sign-off measures
them.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup (SS) | 0.909 ns, no negative slack | lane +22.5 ps, top +46.0 ps; flat +12.0 ps | trial-7f, f1988fc |
| hold (FF) | no negative slack | lane +9.6 ps, top +3.3 ps; flat +2.5 ps | trial-7f, f1988fc |
| flat timing, SS and FF, func and shift | setup and hold met | met in all four; no flat endpoint fails | trial-7f (`make flat-timing`) |
| block throughput, steady state | 3000 pixels per 1000 clocks with six lanes | 3000 at the input and on W (8 and 9 whole rounds) | top testbench, fa23200 |
| lane throughput | one tile per 128 clocks | 128 (`bench_cycles_per_tile`) | lane testbench, trial-7f |
| die | lane at most 13,221 um2, top at most 107,852 um2 | lane 139.104 x 95.04 um (13,220 um2), top 468.288 x 230.31 um (107,851 um2) | trial-7f |
| lane utilization at RTL freeze | 55 to 57% | 55.7% routed | trial-7f (`make check-floorplan-freeze`) |
| channels between lanes | at most 10 um | 7.344 um in a row, 4.05 um between rows | trial-7f |
| SLVT share | at most 28% | lane 5.7%, top 8.5% of logic cells, final databases | trial-7f |
| hold cells at the top | below 2,000 (closure issue) | 1,502 (1,415 tree, 70 global route, 17 ECO); 809 in trial-6, 3,129 in trial-7b | trial-7f |
| static IR drop, both levels | 3% per rail | VDD 0.614% + 1.881% = 2.494%, VSS 0.577% + 1.718% = 2.295% | trial-7f (`make check-ir-sum`) |
| power | reported | lane 38.4 mW, top 245.9 mW | trial-7f |
| credit round trip | at most 5 core cycles | 4 clocks on every lane | `make credit-round-trip`, fa23200 |
| context update loop | one cycle | setup +70.0 ps, hold +40.6 ps (FF), 1,056 registers | trial-7f (`make check-context-loop`) |
| scan | balanced chains, shift clean | 29 core chains of 1,685 to 1,737 flops, fabric chain 304; 30 chains shifted clean | trial-7f (`make scan-shift-top`) |
| lane budgets in all six placements | every group met | all 168 group placements met (14 checks, 6 lanes, 2 modes); thinnest the output link's hold at `u_lane_2`, 3.6 ps | trial-7f (`make lane-budgets`) |
| hand-off views | built and read back | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF, SDC of both levels, every view read back | trial-7f (`make views`) |
| sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 29 passed | trial-7f, whole runs with `--record` |

`NUM_LANES` is 6: the specification's sizing rule took the count nearest
215,000 cells at the first full synthesis (197,829 cells with six, 256,415
with eight). Six lanes carry three pixels a clock, 8K at 90 Hz.

## What is open

* `signoff/pending` lists what sign-off leaves open, with its figure and
  cause. At trial-7f it holds no row.
* Seven drawn mutants survive the benches, with no test found from the
  specification: lane 6, 8 and 10 (the coder's clock-gate enable and test
  enable held open, the pair counter's reset), and top 5, 92, 104 (lane
  packer faults in lanes 1 and 5 that the top's credit timing masks) and
  110 (`FRAME_COUNT` bit 14, which needs 16,384 frames). Both levels pass the
  mutants check's bars.

## Estimates and weaknesses

* The SRAMs have typical timing views only, derated by 10% at every corner,
  and no GDS in the kit. Every figure that crosses an SRAM, and the lane's
  timing models through them, is an estimate; the GDS holds the SRAMs as
  empty cells.
* The AHB slave keeps its data-phase registers out of reset so that a
  transfer whose address phase falls in a fabric reset completes after it.
  The bus must therefore drive `ahb_hready` high in at least one `clk_fabric`
  cycle while `rst_fabric_n` is low. With `ahb_hready` tied to
  `ahb_hreadyout` and no such cycle, a power-up data phase can complete once
  after reset, possibly as a write, and a four-state simulation keeps
  `ahb_hreadyout` unknown (`sim_checks.py --check top-reset-tied` fails, as
  expected; it is outside the CI groups).
* The steady-state throughput sits exactly at the rate of six lanes: one lost
  clock in the eight-round window fails it. Tiles are dealt again from lane 0
  at each frame, so a frame whose tile count is not a multiple of six leaves
  lanes idle at its end (a window across the boundary of two 64-tile test
  frames would read about 2937).
* The top's hold at the ports is pessimistic by construction: port budgets
  count from one register, with the 5% derates on the whole fast-corner
  tree and no common-path credit, which costs 30 to 40 ps at every port
  register (trial-5 record).
* Hold repair on global routes misjudged the top's clock leaves by up to
  110 ps, so the top repairs hold only after the tree and on the extracted
  design; the setup repair on global routes still adds its own hold cells
  (70 in trial-7f).
* The top is laid out against budget views of the lane, whose arcs model
  the top's share of each budget. Their error against the share was
  measured on two tops (trial-7a, trial-7e) and has tails of 14 to 29 ps;
  guard bands cover the outputs, and `make lane-budgets` decides. The output
  link's hold share is 3.6 ps at `u_lane_2` and the top's hold at sign-off
  +3.3 ps, so a later layout of the top can miss (budgets note, Budget views).
* The lane's setup at sign-off fell from +33.4 ps (trial-6) to +22.5 ps when
  it was laid out again under the new hold minimums; the top's hold cells
  rose from 809 to 1,502 with the budget views, 490 of them on the output
  link's station registers.
* The scan shift check runs without timing; the credit monitor reads lane
  internals and runs at RTL only. The pictures are scaled with `convert`.

## Building, checking and signing off

The project needs the sign-off command `signoff`, which judges each level
from `signoff/fbc_lane.toml` and `signoff/fbc_top.toml`; only SIGNOFF PASS
counts as signed off. Synthesis, layout, simulation and equivalence run on
the tools listed in `tools/README.rst`, with their versions and the step that
each one runs. Python 3 with pytest runs the reference model's and the own
checks' tests.

The test command, which CI runs from `.ci/run`, is:

    make check

It runs the unit tests (each own check is seen to fail on a bad input there),
the function checks of both levels (testbenches, coverage and mutants), the
lane's flow through placement with its equivalence check and scan shift
simulation, the early sign-off runs, the floorplan check, and the four-state
reset, credit round-trip and throughput simulations. A clean clone passed it with an empty HOME in about 16 minutes (11 checks, commit ee1be5b).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs both
whole sign-off runs, lane first, and then the checks above and those that need
routed levels: lane utilization at freeze and the top's floorplan, the
context loop, the summed IR drop, flat timing, the top's scan shift, the lane
budgets in all placements and the hand-off views (`make views`, into
`build/views`). These own checks stand beside the sign-off command for
targets that it does not measure; they replace none of its checks.
The run from a clean checkout of `ee1be5b` took 90 minutes on this machine.

## Layout of the repository

| path | holds |
|---|---|
| `doc/` | specification, interface, integration notes, port budgets, pin tables, design review table |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and shared cells |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | bit-exact reference model of the coder, decoder and memory image |
| `tb/`, `tests/` | testbenches, vector generators and their generated vectors, unit tests |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | layout stages, floorplan, pin, scan, view and check scripts |
| `tools/` | everything that names the flow's tools, with their versions |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |

`make` places both levels into `build/`, which is never committed.
