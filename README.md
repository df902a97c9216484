# Bocaccio-FBC

Bocaccio-FBC is a lossless frame-buffer compressor for the half-float RGBA
frames of an 8K HDR display controller, in ASAP7 at 1.1 GHz. The top takes
8x8-pixel tiles at up to four pixels a clock, deals them to six identical
lane partitions that predict each sample from its neighbours and code the
residuals with adaptive Golomb-Rice codes, and writes every packed tile to its
own slot in memory through a 256-bit AXI4 write master, with a size header per
tile. Control is an AHB-Lite slave on a 400 MHz fabric clock. Each lane holds
three SRAM macros, so the block has 18.

![Top level placed, six lanes (run trial-2)](runs/pictures/trial-2-top-placed.png)

The design is **not signed off**. Both levels are placed on the designed
floorplan; clock trees, routing and the whole sign-off runs are the next work.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at placement (slow corner) | 0.909 ns, WNS within -45 ps | lane +36.1 ps, top +8.1 ps, TNS 0 | trial-2, fa5db36 |
| fabric clock | 2.5 ns | crossings bounded, +625 ps or more | trial-2, fa5db36 |
| hold at SS and FF | no violation | not run (no clock tree yet) | open |
| lane utilization at RTL freeze | 56% | 56.1% at placement, no hold buffers yet | trial-2, fa5db36 |
| channels between lanes | at most 10 um | 5.184 um in a row, 4.05 um between rows | trial-2, fa5db36 |
| die | about 2 to 1 | 456.624 x 225.99 um, 2.02 to 1 | trial-2, fa5db36 |
| SLVT share | at most 28% | lane 7.7%, top 5.2% (placed) | trial-2, fa5db36 |
| static IR drop | 3% per rail (0.75% lane, 2.25% top) | not run | open |
| credit round trip | at most 5 core cycles | 4 clocks by construction; the lane testbench checks the lane's part (flit pin to credit pin) on every uncongested flit; no top-level measurement yet | open |
| context update loop | one cycle | +125.4 ps slack at placement | trial-2, fa5db36 |
| lane throughput | one tile per 128 clocks | 128 (`bench_cycles_per_tile`) | lane testbench |
| block throughput | four pixels a clock | 3087 pixels per 1000 clocks with six lanes; open (see below) | top testbench |
| sign-off | SIGNOFF PASS at both levels | function and early checks only | open |

`NUM_LANES` is 6. The specification's sizing rule takes the lane count that
brings the first full synthesis nearest 215,000 cells: 28,579 cells a lane
and 26,355 at the top gave 197,829 cells with six lanes against 256,415 with
eight. Six lanes carry three pixels a clock (8K at 90 Hz), so the locked
throughput goal of 4000 pixels per 1000 clocks, which belongs to eight lanes,
stands open in `signoff/pending`.

Figures at placement use ideal clocks, and the top is timed with an abstract
of the placed lane. SRAM timing rests on typical-only views derated by 10%, so
every figure that crosses an SRAM is an estimate.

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

`make` places both levels into `build/`, which is never committed.
