D8-top: the eight-lane derivative's top, first full pass
=========================================================

``fbc8_top`` is the frozen top RTL at ``NUM_LANES = 8`` with release 1.2's
AHB slave, on the routed ``fbc8_lane`` of run d8-lane-5, in two rows of four
(specification, Eight-lane derivative). Synthesis gave 28,945 logic cells
against sign-off's bound of 45,000. Four placements decided the ring; the
fourth went on through the clock tree, routing, the ECO and GDS with the
release 1.2 flow, which needed no change for eight lanes. Its sign-off passed,
flat timing missed hold by 2.0 ps, and run d8-top-5 mended that in the ECO
stage.

.. image:: pictures/d8-top-5-routed.png

Placement and the ring
----------------------

The first placement, with release 1.2's strips of 18.09 um, met timing
(+51.7 ps) but its congestion map (``make congestion-top``) overflowed on
5,594 edges, all in the south strip between x = 160 and 280 um at its bottom
rows, beside the clock, reset and scan pins::

    Total          6244628       1478339           23.67%             7 /  1 / 5594
    [INFO GRT-9011] Tightest area (214.3, 2.3) (216.6, 4.6) um: 113% of what detailed routing can fill; 0.8% of the die is above 100%.

The placer had pulled the control block (443 cells), half of the issuer and
the frame descriptors into that part of the strip.

.. image:: pictures/d8-top-1-placed.png Two fences were tried:

* The control block alone in the north strip under the AHB pins (run
  d8-top-2) took the issuer and the frame descriptors with it and pushed the
  write FIFO along the south strip. The channel between lane columns 1 and 2
  then carried their traffic: 75,426 edges over, 760% at the worst bin, and
  -94.3 ps.
* The control block in the north and the merge, write FIFO, issuer and AXI
  master in the east column (run d8-top-3) crowded the column's wires:
  849,584 edges over and -522.4 ps.

Both were dropped. Each strip carries about 400 east-west wires over a
longer run than in release 1.2 and past the pins of all eight lanes' scan
chains, so the strips took the die area that the limit leaves instead: 80
rows (21.6 um) each, a die of 528.336 x 271.89 um (143,649 um2 of 143,801,
1.94 to 1). Run d8-top-4 then placed with +44.1 ps and overflowed on 209
edges with no bin above 100%.

============== ========== ========= ========= ============= ============
run            strips     fences    WNS (ps)  overflow      worst bin
============== ========== ========= ========= ============= ============
d8-top-1       18.09 um   none      +51.7     5,594         113%
d8-top-2       18.09 um   control   -94.3     75,426        760%
d8-top-3       18.09 um   control,  -522.4    849,584       3166%
                          east
d8-top-4       21.6 um    none      +44.1     209           106%
============== ========== ========= ========= ============= ============

Routing
-------

The route stage's global route had no overflow, and detailed routing left
no marker. The flow's own extraction read:

============== ============ ============ ==========================
stage          setup (ps)   hold (ps)    note
============== ============ ============ ==========================
clock tree     +0.9         +3.2         1,426 hold buffers
route          -12.6        -1.8         78 hold buffers on global
                                         routes
ECO            +9.5         +3.2         4 hold buffers, 6 nets
final          +9.5         +3.1         0 router markers
============== ============ ============ ==========================

The tree put 1,005 core port registers within 33.2 ps of their mean
arrival, and every lane register within 18.6 ps of the top's mean. The top
holds 1,508 hold buffers.

Sign-off of d8-top-4
--------------------

The whole run (``signoff run signoff/fbc8_top.toml --record``, lane run
d8-lane-5) passed, in 73 minutes, most of it the DRC windows::

    PASS  slack        36 of 36 items passed, 817 s
    PASS  ir           2 of 2 items passed, 1383 s
    PASS  mutants      2 of 2 items passed, 3540 s
    PASS  drc          3 of 3 items passed, 4353 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_pixels_per_kcycle=4000 bench_noise_pixels_per_kcycle=3969 synth_cells=28947 die_area_um2=1.4365e+05 core_area_um2=1.4193e+05 cell_area_um2=7582.6 wire_length_um=8.2347e+05 power_mw=335.64 period_ns=0.909 setup_slack_ns=0.012673 hold_slack_ns=0.002394 timed_endpoints=51643 exceptions=24 excepted_endpoints=688 max_delays_ns=4.209
    SIGNOFF PASS fbc8_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its static drop was 1.586% on VDD and 1.453% on VSS, under the top's
2.25%, and with the lane's 0.614% and 0.577% 2.200% and 2.031% in all
(``make check-ir-sum``). The specification's estimate was 1.95%.

Flat timing and the ECO guard
-----------------------------

Flat timing of d8-top-4 (``make flat-timing``) met setup everywhere but
missed hold at FF, in both modes, at five ends of the input skid::

    func   FF      flat        209.1   ...   -2.0   -5.4   5
    u_skid.spare_data[238] -2.0, u_skid.spare_data[230] -1.8, u_skid.out_data[119] -1.1, u_skid.out_data[3] -0.4, u_skid.out_data[5] -0.1

The top alone meets them by 5.3 to 7.2 ps. The input delay of a port counts
from the mean clock arrival over the registers, and in the flat run these
include the lanes' registers: the reference register's early arrival was
272.7 ps flat against 280.0 ps for the top alone, so every core input's
hold reads 7.3 ps worse flat. The top's ECO stage now repairs the core
inputs (``pix_*``, ``axi_*``) against minimum delays moved 10 ps earlier in
its own session, and leaves sign-off's constraints as they are. Run d8-top-5
is d8-top-4 from the route on, with that stage:

============================ ============== ==============
figure                       d8-top-4       d8-top-5
============================ ============== ==============
ECO hold buffers             4              16
flat hold, FF (func, shift)  -2.0 ps        +4.4 ps
flat setup, SS               +11.6 ps       +11.6 ps
top alone hold, SS           +10.7 ps       +14.2 ps
flow's final setup, hold     +9.5, +3.1 ps  +9.5, +4.4 ps
============================ ============== ==============

The lane's ECO stage, which reads the same script, ran again and wrote
byte-identical files, so the lane's sign-off still stands.

Own checks on d8-top-5
----------------------

=========================== ==================================================
check                       result
=========================== ==================================================
flat timing                 met in func and shift at SS and FF, no flat
                            endpoint fails; D3 paths +265.6 ps
                            (``u_lane_0`` ``out_credit``), +305.7 ps
                            (``u_lane_1``), +103.9 and +291.0 ps (``u_lane_7``
                            ``in_data``, ``in_credit``) at SS
lane budgets                every group met in all eight placements, func and
                            shift; thinnest the station link's hold at
                            ``u_lane_4``, 5.2 ps
scan shift                  38 chains, 11,960 bits compared, no error
floorplan                   1.94 to 1, channels 7.344 and 4.05 um, SLVT 8.7%,
                            chains of 1,698 to 1,699 flops and 304
views                       every view written and read back
=========================== ==================================================

Sign-off of d8-top-5
--------------------

The whole run of d8-top-5 (``--record``, lane run d8-lane-5) passed, with
the figures that ``runs/signoff.csv`` now holds::

    PASS  slack        36 of 36 items passed, 857 s
    PASS  ir           2 of 2 items passed, 1442 s
    PASS  mutants      2 of 2 items passed, 3534 s
    PASS  drc          3 of 3 items passed, 4292 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_pixels_per_kcycle=4000 bench_noise_pixels_per_kcycle=3969 synth_cells=28947 die_area_um2=1.4365e+05 core_area_um2=1.4193e+05 cell_area_um2=7583.4 wire_length_um=8.2347e+05 power_mw=335.64 period_ns=0.909 setup_slack_ns=0.012624 hold_slack_ns=0.002394 timed_endpoints=51643 exceptions=24 excepted_endpoints=688 max_delays_ns=4.209
    SIGNOFF PASS fbc8_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutants check caught 29 of 30 drawn mutants and 17 of 20 in control
logic (96.7% and 85%); coverage reached 99.6% of lines and 99.4% of
branches. The drop (1.586% VDD, 1.453% VSS) and power (335.6 mW) equal
d8-top-4's.

Not run here: ``make signoff`` from a clean checkout, which the release
needs, and release 1.2's sign-off by ``make release-1.2``.
