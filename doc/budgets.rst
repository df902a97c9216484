Lane port budgets
=================

Every port of ``fbc_lane`` is one wire and one flop on each side: the lane
registers each input at its pin and drives each output from a register, and
the top does the same at its end of the link. A budget therefore splits one
clock period between the wire and flop on the top's side and the wire and
flop inside the lane. We start from the split that the specification gives
in its section on budgets: inputs leave 60% of the period to the top and 40%
to the lane, outputs 30% to the lane and 70% to the top. Six groups moved
from there after the routed layout was measured in all six placements, and
the top's layout reads the lane through budget views (below), so that it
closes its own share of every port.

The delays are set against the mean clock arrival at the lane's registers
(``at_mean_arrival`` of the sign-off helper), so they follow the clock tree
once it is built. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF, which stands for the first
repeater of the top.

Budgets
-------

The functional clock is 909 ps. In shift the clock is 10 ns and the same
shares hold. A delay below is what the top takes, outside the lane. A
negative minimum moves hold to the lane: at an input the lane takes data
that far ahead of its reference clock, at an output it guarantees that much
clock-to-output.

============== ================================= ===== ========== ========= ========== =========
port group     ports                             dir   max, func  max,      min (ps)   lane gets
                                                       (ps)       shift
============== ================================= ===== ========== ========= ========== =========
input link     ``in_valid``, ``in_data[127:0]``  in    563.6      6.2 ns    -25        38%
input credit   ``in_credit``                     out   636.3      7.0 ns    -10        30%
output credit  ``out_credit``                    in    545.4      6.0 ns    0          40%
output link    ``out_ready``, ``out_size[4:0]``, out   599.9      6.6 ns    -40        34%
               ``out_raw``, ``out_valid``,
               ``out_data[255:0]``, ``out_last``
reset          ``rst_core_n``                    in    545.4      6.0 ns    0          40%
scan           ``scan_en``, ``scan_in[3:0]``     in    545.4      6.0 ns    -35        40%
scan           ``scan_out[3:0]``                 out   599.9      6.6 ns    -50        34%
clock          ``clk_core``                      in                                    no budget
============== ================================= ===== ========== ========= ========== =========

The lane's pins, with layer, edge, offset and port group, are listed in the
lane pin table (``doc/lane_pins.csv``) and the top's by interface in the top
pin table (``doc/top_pins.csv``), both written by the floorplan script
(``make pin-tables``).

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
  top keeps most of it (62% since trial-6). Inside the lane the pins of the input link lie over the west
  third of the north edge, right above the port registers.
* Input credit. ``in_credit`` leaves the lane from a register and ends at the
  distributor's credit capture register, whose output feeds the credit counter
  in the west column. The top keeps 70% so that the capture register may sit
  anywhere along that way, which keeps the credit loop at 4 clocks.
* Output link. The words go from the lane's output registers, which sit under
  the east third of the north edge, to the station of the lane in its strip.
  The station is close, but ``out_data`` is 256 bits wide and crowds the
  strip, so the top keeps most of the period for detours (66% since trial-6, to
  give the lane room for its hold padding). ``out_credit`` comes from the
  credit issuer in the east column and crosses the strip, like the flits.
* Reset. ``rst_core_n`` of a lane comes from a register stage in the top and
  is registered again at the lane's pin, so it is budgeted as a data input.
* Scan. The chains of the lane end at its pins in the middle of the north
  edge. ``scan_en`` is held by case analysis in both sign-off modes, and the
  flow times it at the functional clock so that its buffer tree is built.

Budgets in the six placements
-----------------------------

The lane is hardened once and placed six times, in two orientations, so a
budget closes only when the top meets its share at every instance. We
measure the top's share on the routed top with its six routed lanes, each
lane with its own extraction, as flat timing reads them. Setup is taken at
SS and hold at FF, in func and in shift. Beside it stands the lane's own
share, the slack at each port of the routed lane alone under its own
constraints and extraction.

The lane's constraints count every budget from one register, the one nearest
the lane's mean clock arrival (``at_mean_arrival``), and that register stands
in for the lane's registers at the top as well. For an input it is the
capturing register, and for an output the launching one. The top's register
is then checked against it as the timer checks two registers, with the
budget as the lane's part of the period:

* Input, setup: the early clock arrival at the reference register, plus the
  budget, less the late data arrival at the lane's first cell behind the pin.
* Input, hold: the early data arrival at that cell, less the late clock
  arrival at the reference register and the minimum budget.
* Output, setup: the latest time at which the data may leave the lane's last
  cell and still meet setup at the top's capturing register, less the late
  clock arrival at the reference register and the period less the budget.
* Output, hold: the early clock arrival at the reference register, less the
  minimum budget and the earliest time at which the data may leave the lane's
  last cell without breaking hold at the top's register.

All clock arrivals run from the top's clock pin with the derates of the
constraints. The pessimism on the clock route that the top's register shares
with the reference register is removed, down to the lane's clock pin and no
further, since the lane's own run counts its tree from there. A lane pin fed
straight from a top input port counts from the reference pin of that port's
input delay, with no pessimism removed, as the timer does. The clock
uncertainty is left out of the top's share because the lane's own checks
carry it. The top's driver and the whole wire across the boundary belong to
the top.

With these definitions the top's share and the lane's own share of a path add
up to at most its flat slack. The gap is mostly the spread between early and
late arrival at the reference register, which the lane's constraints take on
the pessimistic side. In run trial-4 the flat slack at every boundary pin
exceeded the sum of the two shares by 0.1 to 52 ps, and in trial-7f by 4.8
to 72.6 ps at setup (SS) and 0.5 to 47.9 ps at hold (FF), pin by pin in func
over 2,422 and 2,424 pins. Trial-6 was not compared in this way. In trial-7a
the sum exceeded the flat slack at some
output link pins, by up to 71.2 ps, and scan out pins, by up to 32.8 ps, at
setup; the flat slack is read at the top's first cell behind the pin, which
other paths reach too, and those pins were not traced further.

``scan_en`` is held by case analysis in both modes and starts no path, and
``clk_core`` has no budget. The top leaves ``out_last`` unconnected, so 264 of
the 265 output link ports are timed at the top.

Budget views
------------

The top's layout does not see the budgets by itself. Read through the lane's
routed timing views, every port shows the lane's real delays, and where the
lane finishes well inside its share the top's repair spends the difference
and may leave its own share short. Run trial-7a showed it: laid out against
the real views, the top missed its share in five group placements, by up to
38.9 ps (reset at ``u_lane_3``) where flat timing had 149.7 ps.

The top's stages from floorplan to ECO therefore read budget views of the
lane, written after the lane's views by ``scripts/budget_views.py`` (stage
``7_budget`` of the Makefile). Each is the lane's routed view of one corner
with the arcs of every port moved by the sum of:

* the lane's own share at that port, from the lane's run alone in func mode,
  setup at SS and hold at FF;
* the spread between the late and the early clock arrival at the budgets'
  reference register in that run (37.4 ps at SS and 19.6 ps at FF in
  trial-7f), because the lane's constraints count a budget from one side of
  that spread and the top's share from the other;
* a guard band by direction: for the lane's outputs 25 ps at setup and
  -5 ps at hold, for its inputs none.

At SS the clock-to-output arcs of the outputs move later and the setup
constraints of the inputs move up; at FF the clock-to-output arcs move
earlier and the hold constraints move up. A clock-to-output move is divided
by the top's cell derate (1.05 late, 0.95 early), which the timer applies to
the arc again. A port where the lane misses its own share keeps its real
arcs. The final stage, the hand-off views, flat timing and sign-off read the
lane's real views.

Before the views were used, they were read into the timer on the routed top
of trial-7a, and the slack at each lane pin was set beside the top's share
of the same pin from ``make lane-budgets``. The median difference per group
lay within 11 ps at setup and at hold. For pins whose share was below 80 ps,
the views read setup up to 23.6 ps better than the share at the output link
and up to 29.4 ps at the input link, where the median was 2.2 ps worse; they
read hold mostly worse (median 8.5 ps worse at the output link) but up to
13.3 ps better at the input link. Hence the outputs' setup guard of 25 ps.

A first build with the same guard of 25 ps on inputs and outputs and none at
hold (trial-7b) met every budget, but the top took 3,129 hold cells, 1,623 of
them on the output link's station registers, where the views read hold too
badly. Trial-7d put a hold guard of -10 ps on the outputs; its global route
then missed the route gate by 65.2 ps on the input link, whose 25 ps setup
guard the measured error had not called for. Without that guard the top
routed (trial-7e). On trial-7e the views read the output link's hold against the share with a
median error of -0.7 ps, -2.2 to +1.2 ps by lane, but with a tail to
14.4 ps too well, and one pin of ``u_lane_2`` came out 0.02 ps short. With
-5 ps the top's 3 ps hold margin covers an error up to 8 ps, which 26 of
the 1,584 output link pins of trial-7e exceeded; the closure build
(trial-7f) uses it. The check below, not the views, decides whether a
budget is met.

Results on the routed layout
----------------------------

The tables below are run trial-7f. Slack is in ps. The lane column is the
lane's own share, the same in every placement. A negative figure would be a
miss of the top's share; trial-7f has none.

.. table:: func, clock period 909 ps

   ============= ===== ====== ===== ============= ============= ============= ============= ============= =============
   port group    check budget lane  u_lane_0 (MX) u_lane_1 (R0) u_lane_2 (MX) u_lane_3 (R0) u_lane_4 (MX) u_lane_5 (R0)
   ============= ===== ====== ===== ============= ============= ============= ============= ============= =============
   input link    setup 563.6  37.6  239.5         135.2         150.3         170.6         96.1          111.8
   input link    hold  -25.0  11.0  52.2          53.7          98.8          93.8          141.1         129.5
   input credit  setup 636.3  65.9  489.9         361.9         412.6         409.9         263.7         225.5
   input credit  hold  -10.0  33.4  18.6          83.2          31.8          43.1          129.4         140.4
   output link   setup 599.9  15.5  277.0         149.5         90.0          126.3         99.7          103.5
   output link   hold  -40.0  10.1  43.8          37.2          3.6           10.2          12.1          11.4
   output credit setup 545.4  149.9 290.9         188.4         333.4         193.5         289.9         166.2
   output credit hold  0.0    18.7  67.1          127.0         33.4          122.6         67.7          134.9
   reset         setup 545.4  148.1 277.5         224.1         247.3         219.2         296.6         192.8
   reset         hold  0.0    23.6  55.1          109.2         77.8          104.4         84.0          142.7
   scan in       setup 545.4  52.4  249.5         150.9         330.3         149.4         115.2         186.5
   scan in       hold  -35.0  13.7  35.6          97.3          18.8          103.8         48.7          97.1
   scan out      setup 599.9  39.1  442.4         428.6         449.9         456.0         459.1         464.0
   scan out      hold  -50.0  13.5  37.4          31.2          23.8          15.3          40.0          10.0
   ============= ===== ====== ===== ============= ============= ============= ============= ============= =============

.. table:: shift, clock period 10000 ps

   ============= ===== ====== ====== ============= ============= ============= ============= ============= =============
   port group    check budget lane   u_lane_0 (MX) u_lane_1 (R0) u_lane_2 (MX) u_lane_3 (R0) u_lane_4 (MX) u_lane_5 (R0)
   ============= ===== ====== ====== ============= ============= ============= ============= ============= =============
   input link    setup 6200.0 3492.2 5876.0        5771.6        5786.7        5807.0        5732.5        5748.2
   input link    hold  -25.0  11.0   52.2          53.7          98.8          93.8          141.1         129.5
   input credit  setup 7000.0 2793.2 6853.6        6725.6        6776.3        6773.6        6627.4        6589.2
   input credit  hold  -10.0  33.4   18.6          83.2          31.8          43.1          129.5         140.3
   output link   setup 6600.0 3106.4 6277.1        6149.6        6090.1        6126.3        6099.8        6103.6
   output link   hold  -40.0  10.1   43.8          37.2          3.6           10.2          12.1          11.4
   output credit setup 6000.0 3786.3 5745.5        5643.0        5788.0        5648.1        5744.5        5620.8
   output credit hold  0.0    18.7   67.1          127.0         33.4          122.6         67.7          134.9
   reset         setup 6000.0 3784.5 5732.1        5678.7        5701.9        5673.8        5751.2        5647.4
   reset         hold  0.0    23.6   55.1          109.2         77.8          104.4         84.0          142.7
   scan in       setup 6000.0 3688.8 4795.0        4696.4        4875.8        4694.9        4660.7        4732.0
   scan in       hold  -35.0  13.7   35.6          97.3          18.8          103.8         48.7          97.1
   scan out      setup 6600.0 3130.0 6442.4        6428.7        6449.9        6456.0        6459.2        6464.0
   scan out      hold  -50.0  13.5   37.4          31.2          23.8          15.3          40.0          10.0
   ============= ===== ====== ====== ============= ============= ============= ============= ============= =============

They are regenerated from the routed levels of the build by::

    make lane-budgets

which writes them, a table of every group and placement with the worst port,
the top's register at the far end and the flat slack, and a summary. The
target fails when the top's share of any group misses in any placement, or
when a group has no path at the top or in the lane's run.

Where each budget stands
------------------------

Every budget was first set from the split of the specification's section on
budgets. Run trial-4 measured the top's share in all six placements (below)
and found misses in five groups while flat timing met everywhere, so the
shares, not the chip, were wrong. Trial-6 moved four groups and left three
group placements open. Trial-7a moved the output link to 68% and the two
hold minimums below, with the top laid out as before: the output link and
scan out then met, but five other group placements missed, since the top's
layout moves from run to run and did not look at its share. From trial-7b
on, the output link is back at 66%, the two minimums stay, and the top is
laid out against the budget views; in trial-7f every group meets in every
placement, in func and in shift. The worst figures below are trial-7f's, in
func.

============= ============================ ======= ======================================
port group    budget                       moved   reason and run
============= ============================ ======= ======================================
input link    62% to the top, min -25 ps   yes     top missed setup by 7.2 ps (u_lane_5)
                                                   and hold by 10.1 ps (trial-5b) where
                                                   the lane had 129.5 and 19.2 ps; met
                                                   in trial-6 and trial-7f (worst
                                                   96.1 ps setup, 52.2 ps hold)
input credit  70% to the top, min -10 ps   yes     top had 2.0 ps of hold (u_lane_0) where
                                                   the lane had 42.3 ps (trial-6); met in
                                                   trial-7f (worst 225.5 ps setup,
                                                   18.6 ps hold)
output link   66% to the top, min -40 ps   yes     top missed hold by up to 32.4 ps
                                                   (u_lane_3) where the lane's
                                                   clock-to-output gave 37.5 ps; setup
                                                   missed by 10.9 ps at u_lane_2 in
                                                   trial-6; met in trial-7f (worst
                                                   90.0 ps setup, 3.6 ps hold)
output credit 60% to the top, min 0        no      met in trial-4, trial-6 and trial-7f
                                                   (worst 166.2 ps setup, 33.4 ps hold)
reset         60% to the top, min 0        no      met in trial-4, trial-6 and trial-7f
                                                   (worst 192.8 ps setup, 55.1 ps hold)
scan in       60% to the top, min -35 ps   yes     top missed hold by up to 22.7 ps
                                                   (u_lane_2) where the lane had 19.8 ps
                                                   and ample setup to pad; met in trial-6
                                                   and trial-7f (worst 18.8 ps hold)
scan out      66% to the top, min -50 ps   yes     top missed hold by up to 34.8 ps
                                                   (u_lane_3) where the lane had 44.4 ps,
                                                   and by 2.2 ps at u_lane_5 in trial-6
                                                   where the lane had 15.1 ps; met in
                                                   trial-7f (worst 10.0 ps hold)
============= ============================ ======= ======================================

The output link's hold, 3.6 ps at ``u_lane_2`` in trial-7f, is the thinnest
figure; it rests on the budget views' guard (above), and a later layout of
the top may move it either way.

The hold misses of trial-4 and trial-5 come from the budgets' reference. Each
side is checked against one lane register with the 5% derates on the whole
clock path below the point where the top's register and the lane's clock pin
part, and at the fast corner that costs 20 to 35 ps on each side of a link.
The lane's own hold repair pads its ports back to its 10 ps margin under the
new minimums, so the lane's column stays at or above 10 ps.

Results at placement
--------------------

We placed the lane alone with the first budgets (``make place-lane``, outline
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

Eight-lane derivative
---------------------

The derivative's lane (``fbc8_lane``) has the same ports and the same one
flop on each side of every link, but the eight-lane floorplan moves the far
ends. The longest one-cycle wires are ``out_credit`` and ``out_ready``
between the east column and ``u_lane_0`` and ``u_lane_1`` (490 to 580 um)
and the input link of ``u_lane_7`` from the west column (500 to 530 um), and
the longest of them needs about 540 ps of the top, 59% of the period
(specification, Eight-lane derivative). The budgets are written in
``constraints/fbc8_lane.func.sdc`` and ``constraints/fbc8_lane.shift.sdc``,
and ``signoff/fbc8_lane.toml`` holds the same figures. The lane's pins are
listed in ``doc/fbc8_lane_pins.csv``.

============== ================================= ===== ========== ========= ========== =========
port group     ports                             dir   max, func  max,      min (ps)   lane gets
                                                       (ps)       shift
============== ================================= ===== ========== ========= ========== =========
input link     ``in_valid``, ``in_data[127:0]``  in    636.3      7.0 ns    -25        30%
input credit   ``in_credit``                     out   636.3      7.0 ns    -10        30%
output credit  ``out_credit``                    in    681.8      7.5 ns    0          25%
output size    ``out_ready``, ``out_size[4:0]``, out   636.3      7.0 ns    -40        30%
               ``out_raw``
station link   ``out_valid``, ``out_last``,      out   563.6      6.2 ns    -40        38%
               ``out_data[255:0]``
reset          ``rst_core_n``                    in    545.4      6.0 ns    0          40%
scan           ``scan_en``, ``scan_in[3:0]``     in    545.4      6.0 ns    -35        40%
scan           ``scan_out[3:0]``                 out   599.9      6.6 ns    -50        34%
clock          ``clk_core``                      in                                    no budget
============== ================================= ===== ========== ========= ========== =========

The plan's first guess gave these long links 85% at the top and 15% to the
lane, since a single flop at the pin needs little. The routed lane showed
what the lane's share must also hold:

* The lane's port registers take the clock up to 45 ps after the mean
  arrival at SS and 25 ps before it at FF, so the lane's side must cover that
  swing at both corners.
* An input whose minimum delay is negative needs hold buffers inside the
  lane, about 60 ps at FF for the input link, which cost about twice that at
  SS.
* An output must guarantee its minimum clock-to-output at FF, which a delay
  cell at the port gives and which costs up to 100 ps at SS, on top of the
  scan flop's QN inverter.

So the input link gives the top 70%, ``out_credit`` 75%, and the other long
outputs 70%, each still above the 59% that the longest wire needs. The
station link moves from 66% to 62%, because its station sits in the strip
beside its lane and the six-lane top met it with 90 ps to spare (trial-7f).
Scan and reset keep release 1.2's budgets, and so do the hold minimums,
which release 1.2 moved to where the top met them.

================ ================================ ========================================
run              budgets (top's share)            result
================ ================================ ========================================
d8-lane-1        inputs 85%, outputs 80%          sign-off: 130 input link ends miss hold
                                                  (-65.0 ps at SS), 5 ``out_size`` ends
                                                  miss output hold by up to 2.7 ps
d8-lane-2        input link 75%, ``out_credit``   sign-off: 96 input link ends miss hold
                 80%, long outputs 75%            at FF (-12.4 ps)
d8-lane-3        input link 70%                   sign-off's slack check: ``out_credit``
                                                  misses hold by 7.3 ps, every other end
                                                  meets
d8-lane-4        ``out_credit`` 75%               flow's extraction: 13 output ends miss
                                                  setup, worst ``out_data[52]`` -10.9 ps,
                                                  behind a delay cell for output hold;
                                                  not signed off
d8-lane-5        long outputs 70%, station link   sign-off: every slack item met, setup
                 62%                              and hold (run record d8-lane)
================ ================================ ========================================

Whether the top meets its share in all eight placements is measured on the
routed top, as for release 1.2 (``make lane-budgets``).

Clock-gated eight-lane block
----------------------------

Release 2.1.1's lane (``fbc8lp_lane``) has release 2.0's ports, pin order
and port registers on a smaller outline, so its budgets were derived again
from the new coordinates. The lanes' columns stand 4.3 um closer, the
longest one-cycle wires shorten by about 13 um (lane 7's input link starts
381 um from the die's west edge, the output links of lanes 0 and 1 end
363 um from the east column), and the top's shares of release 2.0 were set
for the longer wires. Every group therefore keeps release 2.0's budget, and
release 2.1.1's lane and its sign-off configuration take release 2.0's
constraints and budget file. The output link moved into the east 40.5 um of
the north edge, which keeps its pins at three tracks.

The measured shares of the routed levels (run rel-2.1.1, ``make
lane-budgets``) meet every budget in all eight placements, in func and
shift. The thinnest, in ps of slack against the budget:

================ ===== ================================ ========================
port group       check thinnest top share               lane's own share
================ ===== ================================ ========================
input link       setup 61.7 at ``lanes_6_7.u_lane_6``   3.1
input link       hold  36.6 at ``u_lane_0``             1.9
output credit    hold  7.3 at ``u_lane_4``              21.9
station link     hold  12.0 at ``lanes_6_7.u_lane_7``   10.1
scan out         hold  18.3 at ``u_lane_0``             8.1
================ ===== ================================ ========================

The lane's own input link shares are the thinnest of any group: 3.1 ps of
setup and 1.9 ps of hold inside the lane (release 2.0: 11.2 ps of setup).
