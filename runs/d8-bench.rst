D8-bench: the top bench at eight lanes on the frozen RTL
=========================================================

Before the derivative's lane outline was fixed, the top bench's workload ran
on the frozen top RTL at ``NUM_LANES = 8`` with release 1.2's AHB slave (the
sources of ``make derivative-sources``), as the design review's finding D2
asks. The question was whether the frozen top loses a clock at a stream
hand-over, a frame start or a credit wait once the flit streams and the
write port run at their ceiling.

First probe
-----------

The first probe was a scratch copy of release 1.2's bench with ``LANES = 8``
and no other change (``3e27873``). Ten of its twelve runs passed. The
workload and noise runs failed on their windows, not on the design::

    BENCH FAIL: no frame has 8 whole rounds at the input after the fill
    BENCH FAIL: the raw frame has no 8 whole rounds on W after the fill

The window opened only after the input had waited on ``pix_ready`` once, and
at eight lanes the input never waited. With the window forced open from the
fill and three rounds allowed, the same 64-tile frames read 4000 at the input
and 3968 on W (6 rounds in 774 clocks, 3968.99 truncated). A write response
held back 150 to 240 clocks did not change the 4000 of two such short
frames. These probes ran in a scratch folder and are not kept.

The derivative's bench
----------------------

The bench was then written again for the derivative's throughput case
(specification, Eight-lane derivative), in ``derivative/top_bench.patch``
(``f0035e9``, and the four-frame workload after it): input in every clock,
the NoC model's ready signals high and each write response exactly 190
clocks after the burst's last W beat, frames of 256 tiles of at most 15
beats a tile on average. Figures from the simulator's runs of that bench:

======================================= ==========================================
run                                     result
======================================= ==========================================
workload, 4 frames of 256 tiles         4000 in every frame's window (29 rounds
                                        in 3712 clocks each), ``pix_ready`` low
                                        in 0 clocks of the windows, 16 bursts
                                        outstanding there
noise, 128 raw tiles                    3969 on W (14 rounds in 1806 clocks)
raw_fill, 2,304 raw tiles               3969 at the input, 89 rounds of 129
                                        clocks after the fill, which ended
                                        25,340 clocks after the first beat
the other ten runs                      pass at eight lanes
======================================= ==========================================

So the frozen RTL carries four pixels a clock at eight lanes, and the
derivative's RTL is the frozen RTL with no change (design review D2).

The largest write-response latency that still gives 4000 with ``pix_ready``
high was found by raising ``+b_latency``: 195 clocks passes and 196 fails
(3984, with 50 and 274 low clocks) with 16 and 32 frames. All-raw content
holds 3969 up to 196 and falls to 3954 at 197. The integration notes state
190, so the margin is 5 clocks.

What was checked to fail
------------------------

Each new check of the bench failed once on a bad input, in scratch copies or
with plusargs: the workload at ``+b_latency=300`` (2775, and ``pix_ready``
low in 2935 clocks), the outstanding limit never reached at
``+b_latency=100``, input gaps, content above 15 beats a tile, a truncated
noise and raw-fill figure (3968), raw-fill at ``+b_latency=197`` (3954), the
pipelined AHB transfers on release 1.1's slave, and a commit resent after a
fabric reset alone. ``make raw-fill`` fails with the issuer's outstanding
limit at 15 (3820).

The two-frame workload that the bench first had passed the own check's
``tile_gap`` fault, in which every lane idles one clock between tiles: its
lanes' buffers absorbed the lost clocks for 512 tiles. The workload now runs
four frames, and the fault reads 3973.

Not covered
-----------

The throughput runs never stall ``axi_awready`` or ``axi_wready``, reset
pins still move 40 ps clear of the clock edges, and ``raw_fill`` runs only
in the own checks (``make raw-fill``), not in sign-off's bench.
