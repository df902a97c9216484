# Bocaccio-FBC

Bocaccio-FBC is a lossless frame-buffer compressor for the half-float RGBA
frames of an 8K HDR display controller, in ASAP7 at 1.1 GHz. The top takes
8x8-pixel tiles at four pixels a clock, deals them to eight identical
hardened lane partitions that predict each sample from its neighbours and code
the residuals with adaptive Golomb-Rice codes, and writes every packed tile to
its own slot in memory through a 256-bit AXI4 write master, with a size header
per tile. Control is an AHB-Lite slave on a 400 MHz fabric clock. Each lane
holds three SRAM macros, so the block has 24. Eight lanes carry 8K at 120 Hz.

![Top level routed, eight gated lanes, release 2.1.1 (run g8-top-6, rebuilt in rel-2.1.1)](runs/pictures/g8-top-6-routed.png)

**Release 2.1.1**, the clock-gated eight-lane block, is the current design.
Its lanes hold their register banks on clocks gated by their load enables:
61 gates behind `fbc_clock_gate` drive 5,752 of the lane's 6,377 flops
(input FIFO entries, pixel history, context states, 32-bit segments of the
coded word, the raw word's held pixels, write queue entries and the output
word), chosen by the enable duty that the locked workload gives them
(specification, Clock-gated eight-lane block). Its levels are `fbc8lp_lane`
and `fbc8lp_top`. The function, clocks, ports, instance names and targets
are those of release 2.0, and a lockstep testbench compares every output of
releases 2.0.1 and 2.1.1 in every clock. Release 2.1.1 is release 2.1 with
two changes. `STATUS` shows its counts only beside a `CORE_READY` of 1, so no
read joins a fallen `CORE_READY` to the old counts (specification,
Functional ECO). The lane is laid out again on an outline fixed from the
routed freeze lane, 113.184 x 108.0 um, so that its utilization meets the
specification's 55 to 57% on the routed database (55.7%). Release 2.1.1 is
tagged from run rel-2.1.1: `make signoff THREADS=4
SIGNOFF_FLAGS=--record` from a clean clone of `b6ccb41` rebuilt both levels,
gave SIGNOFF PASS for `fbc8lp_lane` (28 checks passed) and `fbc8lp_top` (29)
with both power goals met, and passed all 33 own and CI checks in 134 min
22 s (`runs/release-2.1.1.rst`). The lane takes 29.4 mW and the block
263.6 mW, on a die of 134,535 um2.

**Releases 2.0.1 and 1.2.1** take the `STATUS` change by functional ECOs on
the signed-off tops of releases 2.0 and 1.2 and are signed off in sections of
their own below. Releases 1.2, 2.0 and 2.1 build from the commits of their
release runs (`24e3926`, `87fe38b`, `f838c94`). CI from a clean clone of
`179ba4a` with an empty HOME passed its 24 checks in 19 min 1 s; the commits
after it change documents and run records only.

## Release 2.1.1 targets and results

Figures are those of the release run rel-2.1.1 (`make signoff THREADS=4
SIGNOFF_FLAGS=--record` from a clean clone of `b6ccb41`), sign-off's where
sign-off measures them. Its databases are those of runs g8-lane-5 and
g8-top-6 (`runs/g8-lane.rst`, `runs/g8-top.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup (SS) | 0.909 ns, no negative slack | lane +4.0 ps, top +31.3 ps; flat +25.6 ps | rel-2.1.1 (sign-off; `make flat-timing`) |
| hold (FF) | no negative slack | lane +2.0 ps, top +3.4 ps; flat +3.4 ps | rel-2.1.1 |
| flat timing, SS and FF, func and shift | setup and hold met | met in all four (worst setup +25.6 ps func SS, worst hold +3.4 ps func and shift FF); no flat endpoint fails | rel-2.1.1 (`make flat-timing`) |
| lane power | `power_mw` at most 33.0 (project goal) | 29.409 mW | rel-2.1.1 (sign-off goal) |
| top power | `power_mw` at most 295 (project goal) | 263.56 mW, of which the eight lanes 235.27 mW | rel-2.1.1 (sign-off goal) |
| block throughput, sustained workload | at least 4000 pixels per 1000 clocks | 4000 (`bench_pixels_per_kcycle`) | rel-2.1.1 (sign-off's bench) |
| all-raw content | 3,969 after the fill | 3969 on W (noise run); 3969 at the input after the fill, 25,340 clocks after the first beat (`make raw-fill`) | rel-2.1.1 |
| lane throughput | one tile per 128 clocks | 128 (`bench_cycles_per_tile`) | rel-2.1.1 |
| die | lane at most 13,221 um2, top at most 143,801 um2, about two to one | lane 113.184 x 108.0 um (12,224 um2), top 511.056 x 263.25 um (134,535 um2), 1.94 to 1 | rel-2.1.1 |
| lane utilization | 55 to 57% on the routed freeze lane | 55.7% routed with the tree and 1,100 hold buffers (53.7% placed) | rel-2.1.1 (`make check-floorplan-freeze`) |
| channels between lanes | at most 10 um | 7.344 um in a row, 4.05 um between rows | rel-2.1.1 (`make check-floorplan-top`) |
| SLVT share | at most 28% | lane 5.7%, top 7.2% of logic cells | rel-2.1.1 (`make check-floorplan-freeze`, `make check-floorplan-top`) |
| static IR drop, both levels | 3% per rail, 0.75% in the lane | lane VDD 0.614%, VSS 0.577%; sums VDD 0.614% + 1.240% = 1.854%, VSS 0.577% + 1.155% = 1.732% | rel-2.1.1 (`make check-ir-sum`) |
| credit round trip | at most 5 core cycles on every lane | 4 clocks on every lane in all twelve top bench runs | rel-2.1.1 (`make credit-round-trip`) |
| context update loop | one cycle, no stall, bypass or replay | setup +65.9 ps (SS), hold +41.4 ps (FF), 1,056 registers | rel-2.1.1 (`make check-context-loop`) |
| scan | every chain shifts, gated flops included | lane: 4 chains of 1,594 to 1,595 flops shift clean with the gates on `scan_en`; top: 38 chains, 12,264 bits compared clean | rel-2.1.1 (`make scan-shift-lane`, `make scan-shift-top`) |
| lane budgets in all eight placements | every group met by the one abstract | all 128 group placements met in func and shift; thinnest the output credit hold at `u_lane_4`, 7.3 ps, and the lane's own input link setup and hold, 3.1 and 1.9 ps | rel-2.1.1 (`make lane-budgets`) |
| `STATUS` across core resets | every read of `CORE_READY` 0 shows zero counts | three seeds of 48 core resets at 16 read and 8 `clk_core` phases: 10,208 reads, 905 of them with `CORE_READY` 0, none with a count; the RTL without the change fails 22 to 27 reads a seed | rel-2.1.1 (`make status-reads`) |
| function against release 2.0.1 | every lane and top output equal in every clock | 13 lockstep runs pass: 8 lane runs (locked and generated tiles, gaps, stalls, resets mid-tile), 3 top runs (gaps, AXI stalls, write-response delays, resets of each domain and both), and 2 runs of the full-rate workload with AWREADY and WREADY stalled, checked against the model | rel-2.1.1 (`make lockstep`) |
| four-state reset, HREADY free and tied | no control output unknown after reset | 0 unknown samples on the lane and on the top, with HREADY free and tied | rel-2.1.1 (`make reset-xcheck`) |
| clock gate and write queue rules | every gate opens only on its load condition; the write queue never overflows | four lane bench runs with the coder gate's assertion, the gate rules checker, the write queue rule and the pack RAM rules pass | rel-2.1.1 (`make lane-assertions`) |
| hand-off views | built and read back | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF, SDC of both levels, every view read back | rel-2.1.1 (`make views`) |
| sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 29 passed | rel-2.1.1 |

## Release 2.1.1 against release 2.1

Release 2.1's figures are those of its release run rel-2.1, release
2.1.1's those of rel-2.1.1. The gating's own figures against release 2.0
(lane power 38.458 to 29.115 mW, top 335.644 to 261.181 mW, the enable
table's estimate of the saving) are release 2.1's release record
(`runs/release-2.1.rst`).

| figure | release 2.1 | release 2.1.1 | change |
|---|---|---|---|
| lane outline | 111.024 x 105.84 um (11,751 um2) | 113.184 x 108.0 um (12,224 um2) | +4.0% |
| lane utilization, routed | 58.1% | 55.7% | met |
| lane utilization, placed | 55.7% | 53.7% | |
| die | 502.416 x 258.93 um (130,091 um2) | 511.056 x 263.25 um (134,535 um2) | +3.4% |
| lane power | 29.115 mW | 29.409 mW | +0.29 mW |
| top power | 261.181 mW | 263.56 mW | +2.38 mW |
| hold cells, lane | 1,621 | 1,100 | |
| setup, sign-off | lane +11.4 ps, top +15.5 ps | lane +4.0 ps, top +31.3 ps | lane thinner |
| hold, sign-off | lane +2.6 ps, top +1.6 ps | lane +2.0 ps, top +3.4 ps | |
| static IR drop, lane and top added | VDD 1.557%, VSS 1.556% | VDD 1.854%, VSS 1.732% | |
| `STATUS` after a core reset | `CORE_READY` 0 beside the old counts for one `clk_fabric` cycle | zero counts in every read of `CORE_READY` 0 | mended |

## Release 2.1.1: what is open

* `signoff/pending` keeps its one row, release 1.1's four-state reset with
  HREADY tied, which the ECO of release 1.2 mended. Release 2.1.1 has no open
  row, and the locked `tb/pending` is not used.
* The thinnest margins are the lane's: setup +4.0 ps at sign-off (release
  2.1: +11.4 ps), set by its input link into `u_receive.flit_data`, whose
  budget gives the lane 30% of the period, and hold +2.0 ps, the `scan_en`
  tree in function mode into the gated input FIFO entries, which the lane's
  ECO stage could not repair within its margin (run g8-lane-5). The top's
  hold is +3.4 ps. In the placements the thinnest budget share is the output credit hold at `u_lane_4`, 7.3 ps.
* The top's last fixes are scripted settings of release 2.1 alone: the frame
  descriptor's copy registers fenced beside `pix_sof`, and an ECO that
  repairs setup under 5 ps and puts a repeater on wires within 5% of the
  slew limit, since the first full pass missed setup by 2.9 ps and slew on
  one pin (run g8-top-4). Release 2.1.1's layout still uses both (five
  repeaters in run g8-top-6).
* Sign-off's DRC deck draws windows: 281 of the top's 1,404 and 36 of the
  lane's 132 were checked in the release run; the rest were not.
* Mutants pass the bars, with survivors answered outside sign-off's benches.
  In the lane: 3 (a context's count not reset, context 11) and 30 (a halved
  mantissa bit stuck, context 26, which the workload never hits) fail the
  lockstep runs of generated tiles; 6 (the coder gate held open) fails the
  coder gate assertion; 102 (a context gate held open) fails the gate rules
  checker of `make lane-assertions`; 9 is release 2.0's lane 8 (the pair
  counter running in reset), which `make prove-lane-mutant8` proved to change
  no output of release 2.0's lane; those proofs name release 2.0's registers
  and were not run on release 2.1's units, whose control unit is the same
  file. At the top: 29 (a context's second hit inverted in the count read)
  fails the lane lockstep runs; 93 (raw segment gates in the odd clocks, a
  power-only fault) fails the gate rules; 95 and 108 are release 2.0's top
  92 and 104 in the gated packer and fail the pack RAM rules.
* The lockstep benches pass X against X, drive no pipelined AHB transfers,
  never raise `scan_en` and run only at the signed-off periods; the stalled
  workload run checks release 2.1.1 alone against the model, and its figure
  (2335 and 2164 pixels per 1000 clocks for its two seeds) has no bound,
  since the stalls set the rate. The write-response limit of 190 clocks
  still leaves 5 clocks of margin.
* The `STATUS` reads bench holds every core reset for 12 or 13 `clk_fabric`
  cycles, never the minimum length, and applies no fabric or combined
  reset; all its B responses are OKAY, so `ERROR_COUNT` is only seen at zero,
  and it reads neither `IRQ_STATUS` nor `ahb_irq`. The top bench reads no
  `STATUS` while `CORE_READY` is low, so sign-off's benches and gate
  simulation do not exercise the change; the equivalence checks and the new
  bench on the RTL do.
* The write queue's overflow rule runs only in the four lane runs of `make
  lane-assertions`, since it left the packer's RTL for a bound checker; the
  top's runs and sign-off's benches no longer judge it.
* Power rests on estimates: the SRAMs' typical-only Liberty and the 8 mW a
  lane that the locked limits add, the same in every release. The enable
  table's estimate was 9.78 mW against 9.34 mW measured in release 2.1.
* The gated lane modules repeat release 2.0's lane modules line for line
  outside their gated banks, since release 2.0 keeps its own files. The
  `STATUS` reads bench repeats the top bench's ports, AHB and AXI models,
  since the locked bench cannot be shared.

## Release 2.0.1

![Top level routed, eight lanes, release 2.0.1 (run eco-3)](runs/pictures/eco-3-top-routed.png)

**Release 2.0.1** is release 2.0 with `STATUS` showing its counts only beside
a `CORE_READY` of 1, made by a functional ECO on release 2.0's signed-off
top: 26 gates in free sites, one in front of each count bit of the read data
register and two that decode a `STATUS` read with `CORE_READY` low, and 64
nets rerouted (`runs/eco-2.rst`, run eco-3). No cell of release 2.0 moves,
and its ports, pins, outline, placement and clock tree are unchanged; the
lane is release 2.0's. `make release-2.0 THREADS=4 SIGNOFF_FLAGS=--record`
from a clean clone of `b6ccb41` (run rel-2.0.1) rebuilt the lane, release
2.0's top at its release figures and the ECO, and gave SIGNOFF PASS for
`fbc8_lane` (28 checks passed) and `fbc8_top_eco` (30) with every ECO goal
met, and passed all 32 own and CI checks in 153 min 56 s: flat timing +11.6
and +4.4 ps, summed IR drop 2.200% and 2.031%, 38 chains and 11,960 bits
clean, as release 2.0. The run was stopped once for memory and started again
with the same command in the same folder (`runs/release-2.1.1.rst`). The rest of this section describes release
2.0, whose figures release 2.0.1 keeps unless its run says otherwise.

**Release 2.0**, the eight-lane derivative, was the released block before release 2.1. Its lane
(`fbc8_lane`) is the frozen lane RTL on a squarer outline, and its top
(`fbc8_top`) the frozen top RTL at `NUM_LANES = 8` with release 1.2's AHB
slave synthesized in; no RTL changed (specification, Eight-lane
derivative). Release 2.0 is tagged from run rel-2.0: `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` from a clean clone of `87fe38b` rebuilt
both levels, gave SIGNOFF PASS for `fbc8_lane` (28 checks passed) and
`fbc8_top` (29), and passed all 24 own and CI checks in 118 min 59 s
(`runs/release-2.0.rst`). Its databases are the same bytes as those of
runs d8-lane-5 and d8-top-5, and the figures it recorded equal those in
`runs/signoff.csv` to the last digit. **Release 1.2**, six lanes and 8K at
90 Hz, stays signed off in its own section below, which gives its rebuild
by `make release-1.2` from the same commit in run rel-2.0. The release
commit differs from `87fe38b` in the sim checks' unit tests and in
documents; CI passed on `7e41cbb`, which holds those tests, and on the
release commit `4370fca` (16 checks, 20 min 4 s, clean clone, empty HOME).
Since release 2.1, `make` builds release 2.1 and release 2.0 is built by
`make release-2.0`. From clean clones of `e1749cb` and `f838c94` that target
rebuilt the same databases byte for byte, gave SIGNOFF PASS at both levels
with the same figures, and passed its 28 own and CI checks in 110 min 59 s
and 107 min 25 s (runs rel-2.0b and rel-2.0c, `runs/release-2.1.rst`).

### Targets and results

Figures of the lane are from run d8-lane-5 (`54213a6`) and those of the top
from run d8-top-5 (`515d530`), sign-off's where sign-off measures them;
bench figures are from the simulator's runs of the derivative's bench
(`885babd`). The release run rel-2.0 (`87fe38b`) rebuilt the same databases
byte for byte and gave the same sign-off figures, own-check tables and
verdicts (`runs/release-2.0.rst`).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup (SS) | 0.909 ns, no negative slack | lane +10.8 ps, top +12.6 ps; flat +11.6 ps | d8-lane-5; d8-top-5 |
| hold (FF) | no negative slack | lane +4.8 ps, top +2.4 ps; flat +4.4 ps | d8-lane-5; d8-top-5 |
| flat timing, SS and FF, func and shift | setup and hold met | met in all four; no flat endpoint fails (d8-top-4 missed hold by 2.0 ps at five skid inputs, mended by the top's ECO) | d8-top-5 (`make flat-timing`) |
| block throughput, sustained workload | at least 4000 pixels per 1000 clocks | 4000 in all four 256-tile frames, `pix_ready` high in every clock of the windows, write responses 190 clocks after the last beat, 16 bursts outstanding | derivative bench, `885babd`; sign-off's bench figure, d8-top-5 |
| all-raw content | 3,969 after the fill | 3969 on W (noise run) and at the input after the fill at clock 25,340 (`make raw-fill`) | `885babd` |
| lane throughput | one tile per 128 clocks | 128 (`bench_cycles_per_tile`) | d8-lane-5 |
| die | lane at most 13,221 um2, top at most 143,801 um2, about two to one | lane 117.504 x 112.32 um (13,198 um2), top 528.336 x 271.89 um (143,649 um2), 1.94 to 1 | d8-lane-5; d8-top-5 |
| lane utilization | 55 to 57% | 54.7% placed before the tree and hold buffers, 56.1% routed | d8-lane-5 (`make check-floorplan-freeze`) |
| channels between lanes | at most 10 um | 7.344 um in a row, 4.05 um between rows | d8-top-5 (`make check-floorplan-top`) |
| SLVT share | at most 28% | lane 6.6%, top 8.7% of logic cells (3,426 of 39,578) | d8-lane-5; d8-top-5 |
| hold cells at the top | reported | 1,520 (1,426 tree, 78 global route, 16 ECO) | d8-top-5 |
| static IR drop, both levels | 3% per rail | VDD 0.614% + 1.586% = 2.200%, VSS 0.577% + 1.453% = 2.031% | d8-lane-5, d8-top-5 (`make check-ir-sum`) |
| power | reported, about 330 mW planned | lane 38.5 mW, top 335.6 mW, the eight lanes 307.7 mW of it | d8-lane-5; d8-top-5 |
| credit round trip | at most 5 core cycles, lanes 6 and 7 included | 4 clocks on every lane in all twelve bench runs | `make credit-round-trip`, `d1d6989` |
| context update loop | one cycle | setup +66.8 ps (SS), hold +40.3 ps (FF), 1,056 registers | d8-lane-5 (`make check-context-loop`) |
| scan | every chain shifts | 38 chains: 37 core chains of 1,666 to 1,720 flops, fabric chain 304, 11,960 bits compared clean | d8-top-5 (`make scan-shift-top`) |
| lane budgets in all eight placements | every group met | all 128 group placements met in func and shift; thinnest the station link's hold at `u_lane_4`, 5.2 ps | d8-top-5 (`make lane-budgets`) |
| review D3 paths (flat, func) | reported | `u_lane_0` `out_credit` +265.6 ps setup, `u_lane_1` +305.7, `u_lane_7` `in_data` +103.9 and `in_credit` +291.0, against top shares of 75% and 70% (budgets note) | d8-top-5 (`make flat-timing`) |
| four-state reset, HREADY tied | no control output unknown after reset | 0 unknown samples, with HREADY free and tied | `make reset-xcheck`, CI of `ebb4f08` |
| hand-off views | built and read back | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF, SDC of both levels, every view read back | d8-top-5 (`make views`) |
| sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 29 passed | d8-lane-5; d8-top-5; again in the release run rel-2.0 (`87fe38b`) |

### What is open

* `signoff/pending` has no row of release 2.0. Its one row is release 1.1's
  four-state reset with HREADY tied, which the ECO of release 1.2 mended.
* Sign-off's DRC deck draws windows: at the derivative's top it ran on 297
  of the die's 1,484 windows in every run, the release run included, and on
  36 of 144 at the lane. The other windows were not checked.
* CI from a clean clone of `4370fca` with an empty HOME passed all 16
  checks in 20 min 4 s (`7e41cbb` before it: 20 min 15 s). An earlier one of
  `ebb4f08` failed only its release 1.2 lane lock check, which judged nothing
  without the lock folder; it now runs the lock with the design (`a67bbcf`).
* The write-response limit of 190 clocks leaves 5 clocks of margin: the
  sustained workload kept 4000 up to 195 clocks in runs of 16 and 32 frames
  (run d8-bench). The throughput runs never stall `axi_awready` or
  `axi_wready`, and the all-raw run past the fill is an own check
  (`make raw-fill`), not a run of sign-off's bench.
* The thinnest margins are the top's hold of +2.4 ps at sign-off, the station link's
  hold share of 5.2 ps at `u_lane_4`, and the lane's input link setup of
  11.2 ps inside the lane, which its budget of 70% to the top sets.
* The top's ECO keeps 10 ps of extra hold at its core inputs for flat timing,
  whose input delays count from the mean arrival over all registers, lanes
  included (7.3 ps earlier at FF than the top's own).
* Seven drawn mutants survive the derivative's benches: the lane's 6, 8 and
  10 and the top's 5, 95, 105 and 111, the same faults as release 1.2's (the
  coder's clock gate held open, the pair counter running in reset, three
  packer faults and the long frame counter), which its section below
  answers. Both levels pass the mutants check's bars (run rel-2.0).
* Lanes 6 and 7 sit in the frozen top's generate block, so their instance
  names carry the prefix `lanes_6_7.`.
* The estimates and weaknesses of release 1.2 (typical-only SRAM views, the
  budget views' error, reset edges 40 ps clear of the clock in the benches)
  hold for the derivative too. The derivative's bench closes two of release
  1.2's: back-to-back AHB transfers around the fabric reset, and a core reset
  after a fabric reset alone.

## Release 1.2.1

**Release 1.2.1** is release 1.2 with `STATUS` showing its counts only beside
a `CORE_READY` of 1. Its top is release 1.1's after one functional ECO that
makes both of release 1.2's change of the AHB slave and the `STATUS` change:
39 gates in free sites (`runs/eco-2.rst`, run eco-2). `make release-1.2
THREADS=4 SIGNOFF_FLAGS=--record` from a clean clone of `b6ccb41` (run
rel-1.2.1) rebuilt the lane, the release 1.1 top and the ECO, gave SIGNOFF
PASS for `fbc_lane` (28 checks passed) and `fbc_top_eco` (30), and passed 29
of its 30 own and CI checks in 120 min 23 s. The 30th, `make views`, failed
on a port's slack that moved by exactly the read-back's tolerance of
0.002 ps, which the check's float subtraction read as more; with the
rounding of `179ba4a` it passed in the same folder. The rest of
this section describes release 1.2, whose figures release 1.2.1 keeps unless
its run says otherwise.

**Release 1.2.** The signed-off design is the lane of release 1.1 and the
release 1.1 top after a functional ECO on the AHB slave (run eco-1). The
slave now resets its data phase, drives HREADYOUT high and OKAY in reset,
and refuses a transfer sampled in reset with an ERROR, so `ahb_hready` may be
tied to `ahb_hreadyout` and the bus needs no rule but to be reset by
`rst_fabric_n` (interface note, AHB-Lite slave). The frozen RTL (`2e8977e`,
with one assertion added that changes no logic) and the frozen flow still
build the release 1.1 database of run trial-7f; the RTL and bench changes are
patches in `eco/` that make applies to copies, and the ECO stage
(`flow/top/eco_ahb_slave.tcl`) edits that database at the ten changed
registers: 13 cells added in free sites, none moved, 29 nets rerouted.
`make signoff SIGNOFF_FLAGS=--record` from a clean clone of `24e3926` with
an empty HOME (run rel-1.2, `runs/release-1.2.rst`) rebuilt the lane,
the frozen top and the ECO, and ended with SIGNOFF PASS for the lane (28
checks passed), the frozen top (29) and the ECO'd top (30, frozen,
equivalence with the patched RTL and gate simulation of the patched bench
among them; with `--record` the record check writes the figures and is not
applicable), and all 22 own and CI checks passed (143 min 32 s). The
figures it recorded equal those in `runs/signoff.csv` to the last digit. CI
passed from a clean clone of `24e3926` with an empty HOME (14 checks, 13 min
54 s). The release commit differs from `24e3926` in documents, one Makefile
comment and the sim checks' help text (`cdd1355`); CI passed from a clean
clone of `cdd1355` with an empty HOME too (14 checks, 16 min 27 s).
For release 2.0, `make release-1.2` from a clean clone of `87fe38b` (run
rel-2.0) rebuilt it and gave SIGNOFF PASS for the same three runs (28, 29
and 30 checks passed) with the same figures, and its 23 own and CI checks
passed in 159 min 58 s, beside release 2.0's run.

### Targets and results

Figures of the top are from run eco-1 (the ECO at `c89b3ba` on the trial-7f
top, signed off at `8ada854`), those of the lane from run trial-7f (flow
commit `f1988fc`, RTL frozen at `2e8977e`), unless the row says otherwise;
sign-off's figures where sign-off measures them. The ECO left every layout
figure of the top as it was in trial-7f.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup (SS) | 0.909 ns, no negative slack | lane +22.5 ps, top +46.0 ps; flat +12.0 ps | trial-7f; eco-1 |
| hold (FF) | no negative slack | lane +9.6 ps, top +3.3 ps; flat +2.5 ps | trial-7f; eco-1 |
| flat timing, SS and FF, func and shift | setup and hold met | met in all four; no flat endpoint fails | eco-1 (`make flat-timing`) |
| block throughput, steady state | 3000 pixels per 1000 clocks with six lanes | 3000 at the input and on W (8 and 9 whole rounds) | top testbench, fa23200; ECO bench, eco-1 |
| lane throughput | one tile per 128 clocks | 128 (`bench_cycles_per_tile`) | lane testbench, trial-7f |
| die | lane at most 13,221 um2, top at most 107,852 um2 | lane 139.104 x 95.04 um (13,220 um2), top 468.288 x 230.31 um (107,851 um2) | trial-7f; eco-1 |
| lane utilization at RTL freeze | 55 to 57% | 55.7% routed | trial-7f (`make check-floorplan-freeze`) |
| channels between lanes | at most 10 um | 7.344 um in a row, 4.05 um between rows | trial-7f; eco-1 |
| SLVT share | at most 28% | lane 5.7%, top 8.5% of logic cells (3,300 of 38,664), final databases | trial-7f; eco-1 (`make check-floorplan-top`) |
| hold cells at the top | below 2,000 (closure issue) | 1,502 (1,415 tree, 70 global route, 17 ECO of trial-7f); the functional ECO added none | trial-7f; eco-1 |
| static IR drop, both levels | 3% per rail | VDD 0.614% + 1.881% = 2.494%, VSS 0.577% + 1.718% = 2.295% | trial-7f; eco-1 (`make check-ir-sum`) |
| power | reported | lane 38.4 mW, top 245.9 mW | trial-7f; eco-1 |
| credit round trip | at most 5 core cycles | 4 clocks on every lane | `make credit-round-trip`, fa23200 |
| context update loop | one cycle | setup +70.0 ps, hold +40.6 ps (FF), 1,056 registers | trial-7f (`make check-context-loop`) |
| scan | balanced chains, shift clean | 29 core chains of 1,685 to 1,737 flops, fabric chain 304; 30 chains shifted clean | eco-1 (`make scan-shift-top`) |
| lane budgets in all six placements | every group met | all 168 group placements met (14 checks, 6 lanes, 2 modes); thinnest the output link's hold at `u_lane_2`, 3.6 ps | eco-1 (`make lane-budgets`) |
| four-state reset, HREADY tied | no control output unknown after reset | 0 unknown samples on the ECO's RTL; 1,812 on the frozen RTL (release 1.1, listed in `signoff/pending`) | `make reset-xcheck-eco`, 8ada854 |
| ECO of the top | start cells kept, few cells and nets | 13 cells added, 0 moved or removed, 29 nets rerouted; ports, pins, pin order, outline, placement and clock tree unchanged | eco-1 (sign-off's frozen check) |
| hand-off views | built and read back | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF, SDC of the lane and the ECO'd top, every view read back | eco-1 (`make views`) |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS, 28 passed; frozen top SIGNOFF PASS, 29 passed; ECO'd top SIGNOFF PASS, 30 passed (record not applicable under `--record`) | rel-1.2, 24e3926 (`make signoff SIGNOFF_FLAGS=--record`, clean clone), same figures as eco-1 |

`NUM_LANES` is 6: the specification's sizing rule took the count nearest
215,000 cells at the first full synthesis (197,829 cells with six, 256,415
with eight). Six lanes carry three pixels a clock, 8K at 90 Hz.

### What is open

* `signoff/pending` has one row, of the project's own check: the four-state
  reset with HREADY tied fails on the frozen RTL of release 1.1 (1,812
  unknown samples). The ECO's RTL passes it, and CI runs it there.
* Seven drawn mutants survive the benches; both levels pass the mutants
  check's bars. In the ECO's configuration the top's are numbered 5, 92, 105
  and 111 (the same faults). None of them changes the memory image in any
  run or probe. Sign-off's mutants check builds its mutants without
  assertions, so it still counts all seven. Five (lane 6 and 10, top 5, 92
  and 104) are caught by assertions of rules that the specification states:
  the lane RTL's clock gating assertion, and a checker of the pack RAM rules
  (`tb/fbc_packer_rules.sv`) that the simulator binds into every lane packer
  in this check only, so that neither the RTL nor sign-off's benches change.
  `make lane-assertions` (in CI) runs the lane bench's workload,
  backpressure, raw threshold and write queue runs with both, and its unit
  tests apply each of the five edits to the lane's RTL, where each fails it.
  Lane 8 is logic proved redundant and top 110 a long counter, as the bars
  allow.
  * Lane 6 and 10 hold the coder's clock gate open (its enable, its test
    pin), which costs power only. A probe that compared every lane output
    in every clock of the twelve lane bench runs, from all ones, from zeros
    and from four random starts, found no difference with either fault, and
    the specification's gating rule (Clock gating) is internal to the lane.
    The assertion of that rule fails all four runs on both faults.
  * Lane 8 lets the pair counter run in reset. `make prove-lane-mutant8`
    proves, one lane unit at a time by induction, that no lane output can
    differ, and three altered proofs must fail (`tb/proofs/README.rst`). How
    the units join is argued from the lane's wiring, not proved.
  * Top 5 makes lane 1's packer lose bit 1 of its publish wait count while
    it counts down, so a tile can be published while up to four of its words
    wait in the write queue, against the specification's rule that a tile is
    published after its last word is written (Bit packer and pack RAM). The
    same edit in the lane's packer fails the write queue run twice over: a
    send timed to end with the tile reads a stale word, and the assertion
    that a tile is published only once no word of its slot waits fails. The
    lane's own mutants check did not draw this edit. In the top the
    lane's next read of that slot comes at least four free clocks after the
    publish, so every word is written first and only the AXI writes leave
    earlier; probes reached seven queued words at a lane 1 tile end (the top
    benches reach two) with no stale read.
  * Top 92 makes lane 5's raw word builder take the odd pixels too, so each
    raw word is queued twice, with the same data to the same address. The
    assertion that no word is queued while a word of the same address waits
    fails all four lane runs. A search over coded-word and send-read timing
    bounded the queue at ten words with the fault (eight without), so it
    never overflows.
  * Top 104 makes lane 5 queue a raw tile's final partial coded word, which
    the specification rules out (no more coded words once a tile is raw). It
    goes to a word of the slot that a raw tile never sends and that the next
    tile in the slot writes before it is published; no top output differed
    in any clock of 4,725 probe runs. The assertion that a raw tile queues
    no partial coded word fails three of the four lane runs.
  * With each of the three packer edits in every lane, the top bench's
    workload and noise runs, read for failed assertions in a scratch run
    while the rules were still written into the packer's RTL, showed the
    rules of top 92 (both runs) and top 104 (noise) failing and none for top
    5. That RTL form fired at time 0 from two of sign-off's random starts in
    the top's gate simulation, which simulates the lanes from their RTL, so
    the rules became the bound checker, which starts judging once it has
    seen the reset. The probes above ran in scratch folders, not kept in the
    repository.
  * Top 110 is `FRAME_COUNT` bit 14, a long counter that needs 16,384
    frames, about 1.9 ms of simulated time.

### Estimates and weaknesses

* The SRAMs have typical timing views only, derated by 10% at every corner,
  and no GDS in the kit. Every figure that crosses an SRAM, and the lane's
  timing models through them, is an estimate; the GDS holds the SRAMs as
  empty cells.
* Release 1.2's AHB slave refuses with an ERROR every transfer sampled from
  its third edge in reset up to the second edge after `rst_fabric_n` rises,
  so a bus that starts at once after its own reset gets an ERROR. The bus
  must be reset by `rst_fabric_n`: a transfer whose wait state meets the
  slave's first edge in reset is closed OKAY with no effect. At power-up
  `rst_core_n` must not rise before `rst_fabric_n` (integration notes).
* The ECO bench keeps every reset pin change 40 ps clear of the clock edges,
  so a change that a synchronizer sees one edge late is not simulated, and it
  issues no back-to-back AHB transfers. No run applies a core reset after a
  fabric reset alone to check that the commit is not resent.
* From a random start in the simulator, RTL assertions of the core clock
  domain can fire before the reset has acted; they do not guard on the
  reset. The packer's write queue rule did so in sign-off's gate simulation
  of releases 1.2.1 and 2.1.1 and now stands in a checker that judges only
  after the reset (`make lane-assertions`).
* The pack RAM rules' checker reads the packer's own queue, publish and
  coded address signals (only the raw word's address it derives from the
  pixel index), so a fault that corrupts one of those and the queue alike
  could pass it. It runs only in the four lane runs of `make lane-assertions`,
  not in the top bench, and not from random starts.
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
from `signoff/fbc8lp_lane.toml` and `signoff/fbc8lp_top.toml` (release
2.1.1), `signoff/fbc8_lane.toml` and `signoff/fbc8_top_eco.toml` (release
2.0.1, with `signoff/fbc8_top.toml` for the release 2.0 top that its ECO
starts from), and `signoff/fbc_lane.toml` and `signoff/fbc_top_eco.toml`
(release 1.2.1, with `signoff/fbc_top.toml` for the frozen top of release
1.1); only SIGNOFF PASS counts as signed off. Both eight-lane releases share the lane's
port budgets (`signoff/fbc8_lane_budgets.toml`) and the top's port budgets,
crossings and allowances (`signoff/fbc8_top_rules.toml`). Synthesis, layout,
simulation and equivalence run on the tools listed in `tools/README.rst`,
with their versions and the step that each one runs. Python 3 with pytest
runs the reference model's and the own checks' tests; run them through make,
which sets the tools that some of them call, or they fail.

`make` builds release 2.1.1 into `build/flow/fbc8lp_lane` and
`build/flow/fbc8lp_top`. Its top's sources are the frozen files with the
patches of `eco/` and `derivative/` applied to copies, the `STATUS` patch
among them, and the gated lane files of `designs/fbc8lp_lane.json`, in
`build/fbc8lp/src` (`make gated-sources`). Every target also builds release
2.0.1 with `RELEASE=2.0` and release 1.2.1 with `RELEASE=1.2`, into their own
folders: the lane, the top that the ECO starts from, and the ECO'd top
(`build/flow/fbc8_top_eco`, `build/flow/fbc_top_eco`, `make eco-top`).
Releases 1.2, 2.0 and 2.1 themselves build from the commits of their
release runs (`24e3926`, `87fe38b`, `f838c94`).

The test command, which CI runs from `.ci/run`, is:

    make check

It runs the unit tests (each own check is seen to fail on a bad input there),
then for release 2.1.1 the function checks of both levels (testbenches,
coverage and mutants), the lane's flow through placement with its
equivalence check and scan shift simulation, the lane's assertions, pack RAM,
write queue and clock gate rules in four lane bench runs, the early sign-off
runs, the floorplan check, the four-state reset with HREADY free and tied,
the credit round trip, the `STATUS` reads across core resets (`make
status-reads`), the all-raw run past the fill and the lockstep benches against
release 2.0.1 (`make lockstep`), then the lock and design checks of release
2.0's two levels and the lock, design, bench and `STATUS` reads of release
2.0.1's ECO configuration, and for release 1.2.1 the lane's lock, the ECO
configuration's lock, design and bench, the four-state reset of its RTL with
HREADY tied and its `STATUS` reads.

`make signoff` rebuilds release 2.1.1's two levels from a clean checkout to
GDS, runs their two whole sign-off runs and then the checks above and those
that need routed levels: lane utilization at freeze and the top's floorplan,
the context loop, the summed IR drop, flat timing, the top's scan shift, the
lane budgets in all placements, the hand-off views (`make views`, into
`build/views`) and the lane's idle power (`make idle-power`). They stand
beside the sign-off command for targets that it does not measure and replace
none of its checks. `make release-2.0` and `make release-1.2` do the same for
releases 2.0.1 and 1.2.1: the lane, the ECO'd top and the checks. `make signoff SIGNOFF_FLAGS=--record` also writes the
runs' figures into `runs/signoff.csv`. `make enable-table` measures the gates'
duty on the RTL and writes `doc/fbc8lp_enable_table.csv`; it reads release
2.0's lane power report, so it runs after `make RELEASE=2.0 signoff-lane`.

`make prove-lane-mutant8` runs the lane unit proofs of lane mutant 8 with
SBY, three tasks at a time. It takes about 15 minutes, so neither
`make check` nor `make signoff` runs it. From a clean clone of `380f2ba`
with an empty HOME it passed all 11 tasks (8 proofs, and 3 altered proofs
that must and did fail) in 15 min 0 s. An edit that ends each tile one pair
early, so that the lane never sends a tile, fails it (the control proof
ends undecided), in a scratch run before it was committed.

## Layout of the repository

| path | holds |
|---|---|
| `doc/` | specification, interface, integration notes, port budgets, pin tables, design review table |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), release 2.1's gated lane modules (`rtl/lane_lp`), the top (`rtl/top`) and shared cells |
| `designs/` | design files of the lanes of releases 2.0 and 2.1, and of the lane's idle testbench |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | bit-exact reference model of the coder, decoder and memory image |
| `tb/`, `tests/` | testbenches, the `STATUS` reads bench, the write queue rule's checker, the lane unit proofs (`tb/proofs`), release 2.1's lockstep, stall, idle and gate duty benches and gate rules (`tb/lp`), vector generators and their generated vectors, unit tests |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | layout stages, the functional ECO stage and its edits, floorplan, pin, scan, view and check scripts |
| `tools/` | everything that names the flow's tools, with their versions |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/` | patches of the RTL and the top testbench for the ECOs of releases 1.2.1 and 2.0.1, and the `STATUS` patch that release 2.1.1 synthesizes |
| `derivative/` | patches that make release 2.0's top sources: `NUM_LANES = 8` and the benches at eight lanes |
| `runs/` | table of runs and a record of each run that decided something |

`make` places both levels into `build/`, which is never committed.
