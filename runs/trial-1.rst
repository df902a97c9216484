Trial 1: first full synthesis and placement, eight lanes
========================================================

Run at commit ``ee2acc7`` with ``make ci-flow place-top`` on 8 threads. Both
levels were synthesized at the slow corner with mixed thresholds and placed
with scan flops, clock gates, 5% derates and the uncertainty in, with ideal
clocks. The top held eight lanes.

Cell count and lane number
--------------------------

=================================== ========= =========
level                               cells     registers
=================================== ========= =========
``fbc_lane``                        28,579    6,377
``fbc_top`` alone, 8 lanes          27,783    11,795
``fbc_top`` alone, 6 lanes (side)   26,355    11,216
=================================== ========= =========

Eight lanes total 256,415 cells and six 197,829. Six is nearest to 215,000,
so ``NUM_LANES`` was set to 6 after this run. The lane is over its estimate of
25,000 because of the 10-word write queue (2,620 flops), and the top is over
19,000 because the staging pool, write FIFO and stations alone hold about
9,500 flops.

Lane outline
------------

At the first outline of 105 x 93 um the placed lane read 72.5% utilization,
far above the 56% target. Placed cells came to 4,699 um2 and macros with taps
to 2,077 um2, so the outline was grown to 118.8 x 105.84 um, which read 57.3%.

Timing at placement
-------------------

======================================================= ===========
path (slow corner, ideal clocks)                        worst slack
======================================================= ===========
lane WNS / TNS                                          +43.1 / 0 ps
lane, ``u_residual.hit_first[15]`` to
``u_context.mantissa_rice_first[0]``                    +43.1 ps
context loop (accumulator and count registers)          +113.2 ps
top WNS / TNS                                           -13.0 / -16.7 ps
top, ``axi_wready`` to ``u_write_fifo.count[3]``        -13.0 ps
top, ``axi_wready`` to ``u_issuer.reserved[1]``         -3.7 ps
lane 7 flit, ``u_distributor.streams[1].flit_q[82]``
to ``u_lane_7/in_data[82]``                             +56.4 ps
lane 7 input credit, ``in_credit`` to
``u_distributor.credit_capture[7]``                     +365.7 ps
lane 7 output credit to ``out_credit``                  +572.8 ps
======================================================= ===========

SLVT cells were 7.3% of the placed lane and 6.2% of the placed top.

Cause and fix
-------------

The only failing path ran from the ``axi_wready`` pin, after its 455 ps
budget, through the write FIFO pop into the FIFO count and the issuer's
reservation count. We added a spare W register in the AXI master, so the pop
now depends on registers only and ``axi_wready`` reaches just the enables of
the two W registers. The smoke run of the top still gave 4000 pixels per 1000
clocks on compressible content and 3989 on all-raw content.

Not run: clock tree, routing, hold, the fast corner and the shift mode.
