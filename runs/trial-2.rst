Trial 2: six lanes placed on the derived floorplan
==================================================

Run at commit ``fa5db36`` with ``make ci-flow place-top congestion-top`` on 8
threads, after ``NUM_LANES`` became 6 (see trial 1). Both levels were placed
at the slow corner with scan flops, clock gates, 5% derates and the
uncertainty in, with ideal clocks. Logs: ``build/flow/fbc_lane/3_place.log``
and ``build/flow/fbc_top/3_place.log``.

What changed
------------

* The lane was reshaped from 118.8 x 105.84 um to 138.672 x 92.88 um at the
  same area, so that three columns of lanes give a die of 2.02 to 1.
* The first six-lane placement missed by 27.4 ps. The core reset
  synchronizer had been placed in the north strip, while its output gates
  ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` at the east pins. It is
  now held beside the ``rst_core_n`` pin through global placement (+1.9 ps),
  and the spare W register of the AXI master took the top to +8.1 ps.
* A global route of the placed top overflowed on 944 edges, nearly all in
  the east column below mid-height, with a 12 um column. At 18 um it
  overflowed on 23 edges (M2 7, M4 15, M6 1); at 24 um on 29 edges with less
  slack, so 18 um was kept.

Results
-------

=============================================== ==================
figure                                          value
=============================================== ==================
lane cells after synthesis / placed             28,579 / 31,061
top cells after synthesis (six lanes)           27,075
lane utilization (cells, taps, macros)          56.1%
die                                             456.624 x 225.99 um
lane WNS / TNS                                  +36.1 / 0 ps
top WNS / TNS                                   +8.1 / 0 ps
context loop                                    +125.4 ps
context unit, any path                          +49.5 ps
lane 5 flit to ``in_data``                      +53.2 ps
lane 5 ``in_credit`` to credit capture          +291.7 ps
lane 5 issuer to ``out_credit``                 +264.0 ps
lane 4 flit to ``in_data``                      +87.3 ps
lane 4 issuer to ``out_credit``                 +496.2 ps
SLVT, lane / top                                7.7% / 5.2%
global route overflow, top                      23 edges
=============================================== ==================

Report lines::

    worst slack max 8.1
    tns max 0.0
    lane 5 flit: worst slack 53.2 ps, from u_distributor.streams[1].flit_q[69] to u_lane_5/in_data[69]
    context loop: worst slack 125.4 ps, from u_context.mantissa_accumulator[19][1] to u_context.mantissa_accumulator[19][15]

The lane was timed alone and the top with the lane's abstract from the
placed lane (ideal clocks), so the figures across the boundary are
estimates. SRAM timing rests on typical-only views derated by 10%.

Not run: clock tree, routing, hold, the fast corner and the shift mode.
