# Bocaccio-FBC

Bocaccio-FBC is a lossless frame-buffer compressor for the half-float RGBA
frames of an 8K HDR display controller, in ASAP7 at 1.1 GHz. The top takes
8x8-pixel tiles at up to four pixels a clock, deals them to six identical
lane partitions that predict each sample from its neighbours and code the
residuals with adaptive Golomb-Rice codes, and writes every packed tile to its
own slot in memory through a 256-bit AXI4 write master, with a size header per
tile. Control is an AHB-Lite slave on a 400 MHz fabric clock. Each lane holds
three SRAM macros, so the block has 18.

![Top level routed, six lanes (run trial-4)](runs/pictures/trial-4-top-routed.png)

The design is **not signed off**. The RTL is frozen at commit `2e8977e`, and
both levels are routed to GDS on the outline fixed at that freeze. `make
signoff` from a clean checkout of `770b90c` rebuilt both levels and ended
with SIGNOFF PASS for the lane (29 checks) and SIGNOFF OPEN for the top (29
checks passed, open: the locked throughput goal of eight lanes, listed in
`signoff/pending`; see below). Both runs matched the recorded figures of
trial-4, whose layouts they reproduced exactly.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup (slow corner) | 0.909 ns, no negative slack | lane +28.8 ps, top +42.2 ps (sign-off's); flat +3.2 ps | trial-4, 6afb730 |
| hold, all corners | no negative slack | lane +11.6 ps, top +14.1 ps (sign-off's); flat +11.2 ps | trial-4 |
| flat timing, SS and FF, func and shift | setup and hold met | met in all four; no flat path fails while its budgets pass | trial-4 (`make flat-timing`) |
| fabric clock | 2.5 ns | crossings pass sign-off's check; setup +609 ps in the flat shift mode | trial-4 |
| lane utilization at RTL freeze | 56% | 56.0% by the freeze derivation, 56.3% routed, 54.5% placed | trial-3 lane, trial-4 |
| channels between lanes | at most 10 um | 7.344 um in a row, 4.05 um between rows | trial-4 |
| die | about 2 to 1 | 468.288 x 230.31 um (107,851 um2), 2.03 to 1; lane core 12,719 um2 | trial-4 |
| SLVT share | at most 28% | lane 1.5%, top 4.6% (routed, before fill) | trial-4 |
| static IR drop, both levels | 3% per rail | VDD 0.614% + 1.867% = 2.480%, VSS 0.577% + 1.705% = 2.282% | trial-4 (`make check-ir-sum`) |
| credit round trip | at most 5 core cycles | 4 clocks on every lane, 9,113 to 11,102 flits each over the twelve top runs | `make credit-round-trip`, 5fa4281 |
| context update loop | one cycle | setup +44.2 ps, hold +40.4 ps (FF), 1,056 registers, routed lane | trial-4 (`make check-context-loop`) |
| scan | balanced chains, shift clean | 29 core chains of 1,695 to 1,723 flops, fabric chain 304; 30 chains shifted clean | trial-4 (`make scan-shift-top`) |
| lane throughput | one tile per 128 clocks | 128 (`bench_cycles_per_tile`) | lane testbench, trial-4 run |
| block throughput | four pixels a clock | 3087 pixels per 1000 clocks with six lanes; open (see below) | top testbench, trial-4 run |
| sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF OPEN, 29 checks passed, open: goals | trial-4, `make signoff` at 770b90c |

`NUM_LANES` is 6. The specification's sizing rule takes the lane count that
brings the first full synthesis nearest 215,000 cells: 28,579 cells a lane
and 26,355 at the top gave 197,829 cells with six lanes against 256,415 with
eight. Six lanes carry three pixels a clock (8K at 90 Hz), so the locked
throughput goal of 4000 pixels per 1000 clocks, which belongs to eight lanes,
stands open in `signoff/pending`.

SRAM timing rests on typical-only views derated by 10%, so every figure that
crosses an SRAM is an estimate. The IR drops were solved at the sign-off's
power corner (0.7 V); 3% of the slow corner's 0.63 V would be 18.9 mV, which
both sums also meet.

Known weaknesses:

* Seven drawn mutants survive the benches (lane: the coder's clock-gate
  enable and test enable held open, the pair counter's reset; top: three lane
  packer faults inside lanes 1 and 5 that the top's credit timing masks, and
  `FRAME_COUNT` bit 14, which needs 16,384 frames). None shows at a port in a
  run short enough for the mutants check; both levels still pass its bars.
* Flat timing reads the top's port budgets from the mean clock arrival over
  all core registers, the lanes' included, which sits about 11 ps from the
  top's own mean. The top keeps 12 ps of hold in its ECO stage for that.
* With `HREADY` tied to this slave's `HREADYOUT`, a four-state simulation
  keeps `ahb_hreadyout` unknown through reset; the reset check drives the bus
  as an interconnect with a default slave does.
* The pictures are scaled with `convert`.

## Tools and checks

The project needs the sign-off command `signoff`, which judges each level
from `signoff/fbc_lane.toml` and `signoff/fbc_top.toml`. Synthesis, layout,
simulation and equivalence run on the tools named in `tools/README.rst`, with
their versions and the step that each one runs. Python 3 with pytest runs the
reference model's tests.

The test command, which CI runs from `.ci/run`, is:

    make check

It runs the model's and the own checks' unit tests (each own check is seen
to fail on a bad input there), the function checks of both levels
(testbenches, coverage of at least 90% of lines and branches, and mutants),
the lane's flow through global placement with its equivalence check and scan
shift simulation, the early sign-off runs of both levels, the floorplan
check, and the four-state reset and credit round-trip simulations, and ends
with a count of passed and failed checks. A clean clone passed it with an
empty HOME in about 12 minutes (11 checks, commit 51922b3).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs both
whole sign-off runs, lane first, then the checks above and the own checks
that need routed levels: lane utilization at freeze, the top's floorplan and
chains, the context loop, the summed IR drop, flat timing and the top's scan
shift. These own checks stand beside the sign-off command for targets that it
does not measure; they do not replace any of its checks.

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
