G8-top: release 2.1's top with eight gated lanes
================================================

``fbc8lp_top`` is release 2.0's top RTL with the gated lane of run
g8-lane-4, on the die of 502.416 x 258.93 um that the lane's outline gives
(specification, Clock-gated eight-lane block). Runs 1 to 3 were made from
the working tree before ``146f985``; runs 4 and 5 are ``146f985`` and the
ECO of ``f838c94`` on run 4's routed top (made in a copy of its folder).

.. image:: pictures/g8-top-5-routed.png

Runs 1 to 3
-----------

Run 1 took the lane of run g8-lane-3, whose bank gates sat under the coder
gate. It placed at +39.5 ps and met +3.5 ps after the tree, but the global
route's parasitics put the distributor's flit registers 107 ps later than
the placement's estimate did, through the top's deeper tree, and lane 7's
flit link read -147 ps before repair and -49 ps after it, under the floor
of -10 ps, so detailed routing never started::

    worst slack max -49.0
    Error: route.tcl, 30 setup slack -49.00004577636719 ps at global route, below -10 ps

The top's tree matches the lane's insertion delay, which had grown from 211
to 261 ps at SS (``4_lane_clocks.txt``), so the lane's gates moved to the free
clock (run g8-lane-4). Run 2 took that lane and placed at -81.6 ps: the
placer had pulled the frame descriptor into the east column, 440 um from
the ``pix_sof`` pin, and every failing end was ``pix_sof`` or ``pix_valid``
into its header copy registers. Run 3 fenced the whole descriptor into the
south strip at 60 to 80% of the width, where release 2.0's placement had
left it; that missed by 96 ps after the tree and overflowed the global route
(913 nets across the edge at x 365 um).

Fix
---

Only the copy registers load from the pins; their data and their readers
have the whole period. Run 4 fences the 174 copy registers alone into the
south strip's west end beside the ``pix_valid`` and ``pix_sof`` pins
(``FRAME_DESC_FENCE=west``). It placed at +55.1 ps, routed with no overflow
and no router marker, and met in the flow at setup +0.2 ps and hold
+4.3 ps.

Sign-off of run 4 failed on four checks (``146f985``)::

    fail setup/func/SS: -0.002905 ns (at least 0), axi_wready to u_axi_master.u_spare_gate.u_icg/ENA; 1 of 25421 endpoints miss, by 0.002905 ns in all
    fail slew/func/SS: 1 pins over; worst rebuffer16256/A 0.3417 ns (at most 0.32)
    fail synth/test=workload: fails from seed1, seed2, seed3: %Error: fbc_lane_packer.sv:310: Assertion failed in fbc_tb.dut.u_lanes_6_7.u_lane_6.u_packer.word_zero_above_fill
    fail fbc_lane: build/signoff/fbc8lp_lane/report.json says PASS, but changed since: rtl/lane_lp/fbc_lane_receive.sv, ...
    SIGNOFF FAIL fbc8lp_top (not signed off): 25 passed; failed: gatesim, slack, electrical, levels

* The setup miss is ``axi_wready`` into a clock gate of the W skid, whose
  clock pin sits 190 ps earlier in the tree than the registers that the port
  budget counts from; the flow's own extraction read it 3 ps better.
* The slew is a 139 um wire into a repeater (373 ps by the flow's own
  extraction, which no stage of the top repairs after the global route).
* The gate-level runs simulate the lanes from their RTL, and the gate rules
  that then stood in the lane RTL as assertions fired at time 0 from random
  starts, where the lane's reset is not unknown. They moved into a checker
  of the lane assertion check (``e61b93b``).
* The levels check failed because the lane's RTL had changed since the lane
  run (those assertions), although its netlist had not.

Run 5 is the ECO stage of ``f838c94`` on run 4's routed top: setup
repaired where the flow reads it under 5 ps, and a repeater halfway along
every wire whose input reads within 5% of the slew limit. It added 3
repeaters, rerouted 6 nets, and sign-off's slack and electrical checks
passed on it::

    eco: repeater for _43882_/A (328.6 ps) at 295.20 17.41
    eco: repeater for rebuffer16256/A (373.5 ps) at 248.65 238.54
    eco: repeater for u_lane_5/in_data[97] (345.0 ps) at 230.73 237.87
    PASS  electrical   13 of 13 items passed, 463 s
    PASS  slack        36 of 36 items passed, 466 s
    figures: period_ns=0.909 setup_slack_ns=0.015534 hold_slack_ns=0.001637

A first try of the slew repair with ``repair_design`` buffered 3,488 nets for
its own wire length and edge rules and lost 90 ps of setup; it was dropped.

Result
------

======================= ============= =============== ===============
figure                  release 2.0   run 4           run 5
======================= ============= =============== ===============
setup, sign-off (ps)    +12.6         -2.9            +15.5
hold, sign-off (ps)     +2.4          +1.6            +1.6
slew over the limit     none          1 pin           none
power_mw                335.644       261.18          not run
hold cells              1,520         1,288           1,288
die (um2)               143,649       130,091         130,091
======================= ============= =============== ===============

Run 4's power is that of its routed netlist with the lane's run (8 x
29.115 mW for the lanes). Its DRC ran on 266 of the die's 1,326 windows and
passed, and its mutants check passed the bars with four survivors (29, 93,
95, 108), which the README answers. Run 5 was signed off only for slack and
electrical; the whole runs of both levels are the release run's.

Run 6: release 2.1.1
--------------------

Run 6 lays the top out again around run g8-lane-5's lane (113.184 x
108.0 um) with the ``STATUS`` patch synthesized in (``f3ed100``): the die is
511.056 x 263.25 um (134,535 um2), and every setting is run 5's, the
fence and the ECO's setup floor and slew repeaters included (five repeaters
this time). The flow met setup at +36.2 ps and hold at +3.4 ps, and
sign-off's slack and electrical checks passed::

    PASS  electrical   13 of 13 items passed, 610 s
    PASS  slack        36 of 36 items passed, 611 s
    figures: period_ns=0.909 setup_slack_ns=0.031266 hold_slack_ns=0.003374

.. image:: pictures/g8-top-6-routed.png

Its first whole sign-off run failed gate simulation alone, in the 12 runs
of the synthesized netlist from the first random start, where the lane
packer's write queue assertion fired at the first clock edge, before the
lane's reset had acted::

    fail synth/test=workload: fails from seed1: %Error: fbc_lane_packer.sv:288: Assertion failed in fbc_tb.dut.u_u_lane_0.u_packer.queue_overflow: 'assert' failed.

Run 5's netlist drew another random start there. The rule moved into a
checker of the lane assertion check, like the gate rules before it
(``a40bcee``), and the lane synthesizes to the same bytes. The release run
rel-2.1.1 signs run 6 off whole.
