Lane port budgets
=================

Every port of ``fbc_lane`` is one wire and one flop on each side: the lane
registers each input at its pin and drives each output from a register, and
the top does the same at its end of the link. A budget therefore splits one
clock period between the wire and flop on the top's side and the wire and
flop inside the lane. We start from the split that the specification gives
in its section on budgets: inputs leave 60% of the period to the top and 40%
to the lane, outputs 30% to the lane and 70% to the top.

The delays are set against the mean clock arrival at the lane's registers
(``at_mean_arrival`` of the sign-off helper), with a minimum of zero, so they
follow the clock tree once it is built. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF, which stands for the first
repeater of the top.

Budgets
-------

The functional clock is 909 ps. In shift the clock is 10 ns and the same
shares hold. A delay below is what the top takes, outside the lane.

============== ================================= ===== ========= ======== =========
port group     ports                             dir   func (ps) shift    lane gets
============== ================================= ===== ========= ======== =========
input link     ``in_valid``, ``in_data[127:0]``  in    545.4     6.0 ns   40%
input link     ``in_credit``                     out   636.3     7.0 ns   30%
output link    ``out_credit``                    in    545.4     6.0 ns   40%
output link    ``out_ready``, ``out_size[4:0]``, out   636.3     7.0 ns   30%
               ``out_raw``, ``out_valid``,
               ``out_data[255:0]``, ``out_last``
reset          ``rst_core_n``                    in    545.4     6.0 ns   40%
scan           ``scan_en``, ``scan_in[3:0]``     in    545.4     6.0 ns   40%
scan           ``scan_out[3:0]``                 out   636.3     7.0 ns   30%
clock          ``clk_core``                      in                       no budget
============== ================================= ===== ========= ======== =========

The budgets are written in ``constraints/fbc_lane.func.sdc`` and
``constraints/fbc_lane.shift.sdc``, and the sign-off configuration
``signoff/fbc_lane.toml`` holds the same figures as its port limits, one
entry for each group and mode.

Why each group has its share
----------------------------

* Input link. The flit register of a stream sits in the distributor in the
  west column and feeds three lanes along its strip. The farthest input pins
  are those of ``u_lane_5`` (column 2, north row), about 420 um of wire from
  the flit register. That wire needs repeaters and most of the period, so the
  top keeps 60%. Inside the lane the pins of the input link lie over the west
  third of the north edge, right above the port registers.
* Input credit. ``in_credit`` leaves the lane from a register and ends at the
  distributor's credit capture register, whose output feeds the credit counter
  in the west column. The top keeps 70% so that the capture register may sit
  anywhere along that way, which keeps the credit loop at 4 clocks.
* Output link. The words go from the lane's output registers, which sit under
  the east third of the north edge, to the station of the lane in its strip.
  The station is close, but ``out_data`` is 256 bits wide and crowds the
  strip, so the top keeps 70% for detours. ``out_credit`` comes from the
  credit issuer in the east column and crosses the strip, like the flits.
* Reset. ``rst_core_n`` of a lane comes from a register stage in the top and
  is registered again at the lane's pin, so it is budgeted as a data input.
* Scan. The chains of the lane end at its pins in the middle of the north
  edge. ``scan_en`` is held by case analysis in both sign-off modes, and the
  flow times it at the functional clock so that its buffer tree is built.

Results at placement
--------------------

We placed the lane alone with these budgets (``make place-lane``, outline
138.672 x 92.88 um) and the top with six lanes and the lane's abstract
(``make place-top``), both at the slow corner with ideal clocks, derates and
uncertainty. The top's figures are those of the two lanes in the last column
(column 2), which are the farthest from the distributor. Figures that rest on the SRAM
views or on the lane abstract are estimates, because the SRAM views are
typical only.

================ ========= ================= ================= ===============================
port group       lane (ps) top, ``u_lane_4`` top, ``u_lane_5`` path at the top
================ ========= ================= ================= ===============================
input flits      258.1     87.3              53.2              flit register to ``in_data``
input credit     114.9     544.3             291.7             ``in_credit`` to capture
output credit    253.6     496.2             264.0             issuer to ``out_credit``
output words     101.9     245.6             322.1             ``out_valid`` or ``out_data``
                                                               to station
reset            274.5     not reported      not reported
scan in          269.1     not reported      not reported
scan out         99.1      not reported      not reported
================ ========= ================= ================= ===============================

The tightest share is still the top's part of the input link, so that is
where a budget would move first. These are placement figures of run trial-2.
On the routed layout at RTL freeze (run trial-4) every port budget passes
sign-off's timing at both levels, at both corners and in both modes, and
flat timing of the top with its lanes meets setup and hold with no flat path
failing while its budgets pass.
