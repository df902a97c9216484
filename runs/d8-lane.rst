D8-lane: the eight-lane derivative's lane on its new outline
============================================================

``fbc8_lane`` is the frozen lane RTL on the derivative's outline of
117.504 x 112.32 um (specification, Eight-lane derivative), built by
``make gds-lane`` and signed off by ``make signoff-lane``. Five runs set its
port budgets. Each rebuilt the lane from synthesis, because the budgets are
in the constraints that synthesis reads. Runs 2 to 4 were made from the
working tree after ``ffc78a4`` and have no commit of their own.

.. image:: pictures/d8-lane-5-routed.png

Cause
-----

The first run took the plan's split of 85% of the period to the top on the
long links, which a single flop at the lane's pin seemed to allow. Sign-off
failed hold on the whole input link::

    fail hold/func/SS: -0.06496 ns (at least 0), in_data[25] to u_receive.flit_data[25]$_DFF_P_/D; 130 of 13175 endpoints miss, by 7.771 ns in all
    fail output_hold/func/FF: -0.00266 ns (at least 0), u_send.out_size[4]$_SDFFE_PP0P_/QN to out_size[4]; 5 of 270 endpoints miss, by 0.008954 ns in all

The input link's minimum delay of -25 ps asks for about 60 ps of delay at
FF between the pin and the port register, and the repair's delay cells cost
twice that at SS, where only 84 ps were left. The repair took the buffers
back (``137 endpoints that miss hold take setup slack ... That is taken
back``). The lane's port registers also take the clock up to 45 ps after
the mean arrival at SS and 25 ps before it at FF, and the budgets count from
the mean, so both corners lose that much.

Fix
---

The top's shares came down until the lane's side held its hold buffers, its
scan flop's QN inverter and that swing, each still above the 59% of the
period that the longest wire needs at the top (budgets note, Eight-lane
derivative):

======== =============================================== ======= ======= ==============
run      budgets (top's share)                           setup   hold    hold misses
======== =============================================== ======= ======= ==============
1        long inputs 85%, long outputs 80%               +14.2   -65.0   135
2        input link 75%, out_credit 80%, outputs 75%     ok      -12.4   96 at FF
3        input link 70%                                  +4.4    -7.3    1 (out_credit)
4        out_credit 75%                                  -10.9   +0.8    none (flow)
5        long outputs 70%, station link 62%              +10.8   +4.8    none
======== =============================================== ======= ======= ==============

Setup and hold are sign-off's worst at any corner (ps), except run 2, whose
run was stopped after its slack check, and run 4, which is the flow's own
extraction and was not signed off. Run 4 missed setup at 13 outputs behind
the delay cell that output hold put at the port, ``out_data[52]`` worst::

    u_send.out_data[52]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)     96.75
    _29535_/Y (INVx1_ASAP7_75t_L)                              62.59
    output341/Y (HB1xp67_ASAP7_75t_R)                          97.48
    -10.87   slack (VIOLATED)

Result
------

Run 5 (``make signoff-lane SIGNOFF_FLAGS=--record``)::

    PASS  slack        36 of 36 items passed, 262 s
    PASS  ir           2 of 2 items passed, 675 s
    PASS  gatesim      24 of 24 items passed, 754 s
    figures: bench_cycles_per_tile=128 synth_cells=28576 die_area_um2=13198 core_area_um2=12706 cell_area_um2=5056.7 wire_length_um=2.1808e+05 power_mw=38.458 period_ns=0.909 setup_slack_ns=0.010814 hold_slack_ns=0.004805 timed_endpoints=26890 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS fbc8_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================== =========================================
item                                 run 5
==================================== =========================================
outline                              117.504 x 112.32 um (13,198 um2)
utilization                          54.7% placed, 56.1% routed (freeze check)
SLVT share                           6.6% of the routed lane's cells
context loop                         setup +66.8 ps (SS), hold +40.3 ps (FF)
power                                38.5 mW
global route, router                 no overflow, 0 router markers
equivalence of the placed netlist    equal to the RTL
==================================== =========================================

Not checked here: the lane's budgets against the top's share in all eight
placements, which needs the routed top (``make lane-budgets``), and the
lane's own IR drop summed with the top's.
