Trial-7: the lane budgets closed in all six placements
======================================================

Trial-7f is the build at flow commit ``f1988fc`` (RTL ``2e8977e``, frozen),
made by ``make gds-top`` in one folder and signed off by whole runs of both
levels, lane first, with ``--record``. Trial-7a to trial-7e were the steps
to it; each is a full build of both levels at the commit named below, with
``make lane-budgets`` on the routed result.

What changed since trial-6
--------------------------

* Two lane budgets moved: the input credit's hold minimum to -10 ps and scan
  out's to -50 ps (``76e3d6f``; budgets note, Where each budget stands). The
  lane was laid out again; its layout is the same in trial-7b to trial-7f.
* The top's layout, from floorplan to ECO, reads budget views of the lane
  (``69621e5``): the lane's routed views with each port's arcs moved so that
  the top's repair closes the top's own share of the budget. The final
  stage, the hand-off views, flat timing and sign-off read the real views.
* The views' guard bands are set by direction (``7507381``, ``f1988fc``):
  25 ps at setup and -5 ps at hold for the lane's outputs, none for its
  inputs (budgets note, Budget views).

The steps
---------

======== ========================================== =========================================
run      change                                     outcome
======== ========================================== =========================================
trial-7a output link 68%, the two minimums; the top lane budgets missed in five group
         read the real views                        placements (worst -38.9 ps, reset at
                                                    ``u_lane_3``); the views' error was
                                                    measured on this top
trial-7b output link back to 66%; budget views,     every budget met; 3,129 hold cells at
         guard 25 ps at setup, none at hold         the top (1,623 on the output link's
                                                    station registers)
trial-7d guards: setup 25 ps, output hold -10 ps    global route missed the route gate by
                                                    65.2 ps on the input link
                                                    (``u_lane_4/in_data[122]``)
trial-7e no setup guard on inputs                   routed; 1,265 hold cells; output link
                                                    hold at ``u_lane_2`` 0.02 ps short in
                                                    func and shift
trial-7f output hold guard -5 ps                    every budget met in func and shift;
                                                    1,502 hold cells
======== ========================================== =========================================

Trial-7a to trial-7d ran in an earlier session whose build folder is lost;
their figures are those written down at the time. Trial-7e and trial-7f
ran at ``7507381`` and ``f1988fc``.

Hold cells and clock latency
----------------------------

============= ========= ================ ======= ======== ===== ======
level, run    latency   port registers   hold    hold     hold  total
              SS (ps)   from mean (ps)   tree    routes   ECO
============= ========= ================ ======= ======== ===== ======
top trial-6   287-532   -7.2 to +21.0    772     28       9     809
top trial-7b                             1,796   1,330    3     3,129
top trial-7e  296-535   -8.8 to +21.1    1,188   71       6     1,265
top trial-7f  296-535   -8.8 to +21.1    1,415   70       17    1,502
lane trial-6  230-235                    650     193      29    872
lane trial-7f 222-251   -0.6 to +9.9     654     210      53    917
============= ========= ================ ======= ======== ===== ======

Counts are the hold repair's own lines in each stage's log. The top's final
netlist holds 1,502 hold cells, 1,375 of them HB delay cells: 835 before the
pixel input skid registers, 490 before the output link's station registers, 34
before the write FIFO, the rest spread. The lane's final netlist holds 880,
since later repairs removed some. The lane's latency is the range over all
its registers at SS from the tree stage (trial-6 gave a narrower figure by
another measure).

Sign-off and own checks
-----------------------

=============================== ==================== ====================
figure                          lane                 top
=============================== ==================== ====================
result                          SIGNOFF PASS         SIGNOFF PASS, 29 passed
setup, SS (sign-off)            +22.5 ps             +46.0 ps
hold, FF (sign-off)             +9.6 ps              +3.3 ps
power                           38.4 mW              245.9 mW
global-route overflow           0                    0
router markers                  0                    0
SLVT, final database            5.7%            8.5%
=============================== ==================== ====================

Lane budgets (``make lane-budgets``): PASS in func and shift, every group in
every placement (budgets note, Results on the routed layout). The thinnest
figure is the output link's hold at ``u_lane_2``, 3.6 ps.

Flat timing (``make flat-timing``): met at SS and FF in func and shift, worst
flat setup +12.0 ps (func SS, equal to the lane alone), worst flat hold
+2.5 ps (FF; +3.3 ps at the top alone). No flat endpoint fails.

Own checks on this build: lane utilization at freeze 55.7%, channels 7.344
and 4.050 um, context loop setup +70.0 ps (SS) and hold +40.6 ps (FF) over
1,056 registers, top scan shift clean on 30 chains (9,987 bits; core chains
of 1,685 to 1,737 flops, fabric chain 304), every hand-off view read back
(``make views``). IR drop summed per rail: VDD 0.614% + 1.881% = 2.494%,
VSS 0.577% + 1.718% = 2.295% of 0.7 V, within 3%, the same as trial-6.

The top's SLVT share rose from 5.9% to 8.5%: the setup repair on global
routes, against the budget views' tighter arcs, changed the threshold of
1,751 cells. The lane's setup at sign-off is +22.5 ps, against +33.4 ps in
trial-6; the lane was laid out again under the new hold minimums.

Lines from the reports::

    lane: SIGNOFF PASS fbc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    top: figures: bench_pixels_per_kcycle=3000 bench_noise_pixels_per_kcycle=3000 ... power_mw=245.95
         period_ns=0.909 setup_slack_ns=0.046016 hold_slack_ns=0.003286
    top: SIGNOFF PASS fbc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    top: PASS drc 3 of 3 items passed, 2268 s (the deck ran on 226 of the die's 1128 windows)
    ir sum: PASS VDD sum 17.460 mV (2.494%), PASS VSS sum 16.067 mV (2.295%), at most 21.000 mV
    flat: PASS: flat timing meets setup and hold in every corner and mode
    budgets: PASS: the top's share of every port group meets the lane's budget in every placement

Surviving mutants are those of trial-4 (lane 6, 8, 10; top 5, 92, 104,
110). The top's hold of +3.3 ps at sign-off and the output link's hold share
of 3.6 ps are thin.

Not checked in this run: the drc deck ran on a sample of windows, as
sign-off draws them; the budget views' error was measured on trial-7a and
trial-7e, not on trial-7f; the top's latency and port-register figures of
trial-7b were not written down.
