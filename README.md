# Bocaccio-FBC

Bocaccio-FBC is a lossless frame-buffer compressor for the half-float RGBA
frames of an 8K HDR display controller, in ASAP7 at 1.1 GHz. The top takes
8x8-pixel tiles at up to four pixels a clock, deals them to six identical
lane partitions that predict each sample from its neighbours and code the
residuals with adaptive Golomb-Rice codes, and writes every packed tile to its
own slot in memory through a 256-bit AXI4 write master, with a size header per
tile. Control is an AHB-Lite slave on a 400 MHz fabric clock. Each lane holds
three SRAM macros, so the block has 18.

![Top level routed, six lanes (run trial-3)](runs/pictures/trial-3-top-routed.png)

The design is **not signed off**. Both levels have been routed to GDS. The
lane reached SIGNOFF PASS in its whole run (trial-3); the top's whole run
misses setup by 8.0 ps on two endpoints, and its open checks are listed in
`signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup (slow corner) | 0.909 ns, no negative slack | lane +36.6 ps; top -8.0 ps on 2 of 23,991 endpoints (TNS -12.2 ps), open; both sign-off's | trial-3, 146c3f3 with the flow of 8b84605 |
| hold, all corners | no negative slack | lane +10.1 ps (sign-off); top +3.8 ps (flow's extraction) | trial-3 |
| fabric clock | 2.5 ns | crossings bounded, +625 ps or more at placement | trial-2, fa5db36 |
| lane utilization at RTL freeze | 56% | 56.1% placed, 57.6% routed with tree and hold buffers; RTL not frozen yet | trial-2, trial-3 |
| channels between lanes | at most 10 um | 7.344 um in a row, 4.05 um between rows | trial-3 |
| die | about 2 to 1 | 466.992 x 225.99 um, 2.07 to 1 | trial-3 |
| SLVT share | at most 28% | lane 7.7%, top 5.5% | trial-2 (lane), trial-3 (top) |
| static IR drop | 0.75% lane, 2.25% top | lane within 0.75% (sign-off's ir check); top 1.86% (VDD) and 1.79% (VSS) with the M8/M9 pitch halved, 2.74% and 2.77% before; the sum of both levels has no own script yet | trial-3 |
| credit round trip | at most 5 core cycles | 4 clocks by construction; the lane testbench checks the lane's part on every uncongested flit; no top-level measurement yet | open |
| context update loop | one cycle | +125.4 ps slack at placement | trial-2, fa5db36 |
| lane throughput | one tile per 128 clocks | 128 (`bench_cycles_per_tile`) | lane testbench, 6e550c2 |
| block throughput | four pixels a clock | 3087 pixels per 1000 clocks with six lanes; open (see below) | top testbench, 6e550c2 |
| sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF OPEN, 26 checks passed, open: slack, levels (its lane run was read before the lane passed), goals, record | trial-3 |

`NUM_LANES` is 6. The specification's sizing rule takes the lane count that
brings the first full synthesis nearest 215,000 cells: 28,579 cells a lane
and 26,355 at the top gave 197,829 cells with six lanes against 256,415 with
eight. Six lanes carry three pixels a clock (8K at 90 Hz), so the locked
throughput goal of 4000 pixels per 1000 clocks, which belongs to eight lanes,
stands open in `signoff/pending`.

Figures at placement use ideal clocks. The top is timed with the routed
lane's abstract, and flat timing across both levels has not been run. SRAM
timing rests on typical-only views derated by 10%, so every figure that
crosses an SRAM is an estimate.

## Tools and checks

The project needs the sign-off command `signoff`, which judges each level
from `signoff/fbc_lane.toml` and `signoff/fbc_top.toml`. Synthesis, layout,
simulation and equivalence run on the tools named in `tools/README.rst`, with
their versions and the step that each one runs. Python 3 with pytest runs the
reference model's tests.

The test command, which CI runs from `.ci/run`, is:

    make check

It runs the model's unit tests, the function checks of both levels
(testbenches, coverage and mutants), the lane's flow through global placement
with its equivalence check, the early sign-off runs of both levels and the
floorplan check, and ends with a count of passed and failed checks.

## Layout of the repository

| path | holds |
|---|---|
| `doc/` | specification, interface, integration notes, port budgets, design review table |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and shared cells |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | bit-exact reference model of the coder, decoder and memory image |
| `tb/`, `tests/` | testbenches, vector generators and their generated vectors |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | layout stages and floorplan, pin and scan scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |

`make` places both levels into `build/`, which is never committed, and
`make signoff` rebuilds both levels from a clean checkout to GDS and runs both
whole sign-off runs and the checks above.
